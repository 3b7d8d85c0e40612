module tone_gen_tb;

  localparam int DEPTH = 1 << 18;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        enable = 1'b0;
  logic        clear = 1'b0;
  logic        load = 1'b0;
  logic [11:0] coef_re = '0;
  logic [11:0] coef_im = '0;
  logic [11:0] coef_time = '0;
  logic        bin_valid = 1'b0;
  logic        bin_first = 1'b0;
  logic        order = 1'b0;
  logic [11:0] tone_re;
  logic [11:0] tone_im;

  cfr_tone_gen dut (.*);

  always #5 clk = ~clk;

  logic [63:0] stimulus [DEPTH];
  logic [23:0] expected [DEPTH];
  logic [31:0] counts [2];
  bit          pending [$];
  string       folder;
  int          checks = 0;
  int          errors = 0;

  task automatic compare();
    if ({tone_re, tone_im} !== expected[checks]) begin
      errors++;
      if (errors <= 10) begin
        $display("bin %0d: tone %h %h, expected %h", checks, tone_re, tone_im, expected[checks]);
      end
    end
    checks++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no vector folder, give +vectors=DIR");
    end
    $readmemh({folder, "/tone_count.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 0 || counts[1] == 0
        || counts[0] > DEPTH || counts[1] > DEPTH) begin
      $fatal(1, "no usable vectors in %s", folder);
    end
    $readmemh({folder, "/tone_stim.hex"}, stimulus, 0, counts[0] - 1);
    $readmemh({folder, "/tone_expect.hex"}, expected, 0, counts[1] - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int line = 0; line < counts[0] + dut.LATENCY + 4; line++) begin
      logic [63:0] word;
      @(negedge clk);
      if (pending.size() == dut.LATENCY) begin
        if (pending.pop_front()) begin
          compare();
        end
      end
      word = line < counts[0] ? stimulus[line] : '0;
      scan_en = word[60];
      enable = word[56];
      clear = word[52];
      load = word[48];
      bin_valid = word[44];
      bin_first = word[40];
      order = word[36];
      {coef_re, coef_im, coef_time} = word[35:0];
      pending.push_back(bin_valid);
    end

    if (checks != counts[1]) begin
      $fatal(1, "%0d of %0d tones were checked", checks, counts[1]);
    end
    $display("tone_gen_tb: %0d tones, %0d mismatches", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tone generator failed");
    end
    $finish;
  end

endmodule
