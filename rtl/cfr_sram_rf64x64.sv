module cfr_sram_rf64x64 (
  input  logic             clk,
  input  logic             free_clk,
  input  logic             unit_enable,
  input  logic             scan_en,
  input  logic             read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic             write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  logic        read_clk;
  logic        write_clk;
  logic        read_done;
  logic [63:0] macro_data;

  // each port is clocked only in the cycles of its accesses. Behind a unit gate the
  // gates take the free clock and both enables, so that the macro clocks pass one
  // gate only and can be balanced against the registers that feed them.
  cfr_clock_gate u_read_gate (
    .clk         (free_clk),
    .enable      (read_enable & unit_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  cfr_clock_gate u_write_gate (
    .clk         (free_clk),
    .enable      (write_enable & unit_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  // typical-only macro view, so the output is registered before any logic; it
  // loads in the cycle after a read only, and holds the word read until the next
  always_ff @(posedge clk) begin
    read_done <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
