`timescale 1ns/1ps

module scan_tb;

  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;

  // unknown until the first cycle, so the chains fill from unknown
  logic [7:0] scan_in = 'x;

  cfr dut (
    .clk_core(clk),
    .clk_ring(clk),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(2'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tuser(),
    .m_axis_tlast(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .sym_strobe_in(1'b0),
    .sym_strobe_out(),
    .ring_in_valid(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at 10 ns in shift mode
  always #5 clk = ~clk;

  // sample before driving, on the falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) begin
      $fatal(1, "scan_tb: no +pattern");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: +cycles missing or out of range");
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("shift %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("scan_tb: done");
    $finish;
  end

endmodule
