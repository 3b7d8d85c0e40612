module tone_sum_tb;

  parameter int P = 2;

  localparam int DEPTH = 1 << 16;
  localparam int STIMULUS_WIDTH = 8 + 24 * P;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [12*P-1:0] tone_re = '0;
  logic [12*P-1:0] tone_im = '0;
  logic [7:0]      weight = '0;
  logic [15:0]     delta_re;
  logic [15:0]     delta_im;

  cfr_tone_sum #(.P(P)) dut (.*);

  always #5 clk = ~clk;

  logic [STIMULUS_WIDTH-1:0] stimulus [DEPTH];
  logic [31:0]               expected [DEPTH];
  logic [31:0]               counts [2];
  bit                        pending [$];
  string                     folder;
  int                        checks = 0;
  int                        errors = 0;

  task automatic compare();
    if ({delta_re, delta_im} !== expected[checks]) begin
      errors++;
      if (errors <= 10) begin
        $display("sample %0d: delta %h %h, expected %h", checks, delta_re, delta_im, expected[checks]);
      end
    end
    checks++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no vector folder, give +vectors=DIR");
    end
    $readmemh({folder, "/sum_count.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 0 || counts[1] == 0
        || counts[0] > DEPTH || counts[1] > DEPTH) begin
      $fatal(1, "no usable vectors in %s", folder);
    end
    $readmemh({folder, "/sum_stim.hex"}, stimulus, 0, counts[0] - 1);
    $readmemh({folder, "/sum_expect.hex"}, expected, 0, counts[1] - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int line = 0; line < counts[0] + dut.LATENCY + 4; line++) begin
      @(negedge clk);
      if (pending.size() == dut.LATENCY) begin
        if (pending.pop_front()) begin
          compare();
        end
      end
      if (line < counts[0]) begin
        {weight, tone_re, tone_im} = stimulus[line];
      end
      pending.push_back(line < counts[0]);
    end

    if (checks != counts[1]) begin
      $fatal(1, "%0d of %0d sums were checked", checks, counts[1]);
    end
    $display("tone_sum_tb P=%0d: %0d sums, %0d mismatches", P, checks, errors);
    if (errors != 0) begin
      $fatal(1, "tone sum failed");
    end
    $finish;
  end

endmodule
