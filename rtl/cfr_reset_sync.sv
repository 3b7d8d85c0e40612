module cfr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // assertion is asynchronous, release follows two clock edges
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan controls the reset straight from the pin. The bypass is a fixed
  // and-or cell, because a mux left to synthesis gains a consensus term in
  // which the raw reset reaches the logic without test_mode.
  INVx1_ASAP7_75t_L u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n)
  );

endmodule
