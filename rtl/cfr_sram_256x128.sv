module cfr_sram_256x128 (
  input  logic             clk,
  input  logic             free_clk,
  input  logic             unit_enable,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic             macro_clk;
  logic             read_done;
  logic [127:0] macro_data;

  // the macro is clocked only in the cycles of its accesses. Behind a unit gate the
  // gate takes the free clock and both enables, so that the macro clock passes one
  // gate only and can be balanced against the registers that feed it.
  cfr_clock_gate u_clock_gate (
    .clk         (free_clk),
    .enable      (enable & unit_enable),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // typical-only macro view, so the output is registered before any logic; it
  // loads in the cycle after a read only, and holds the word read until the next
  always_ff @(posedge clk) begin
    read_done <= enable & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
