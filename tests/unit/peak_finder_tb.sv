module peak_finder_tb;

  parameter int P = 2;

  localparam int DEPTH = 1 << 17;
  localparam int STIMULUS_WIDTH = 72;
  localparam int LIST_WIDTH = 4 * ((61 * P + 3) / 4);

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            clear = 1'b0;
  logic [23:0]     threshold = '0;
  logic            in_valid = 1'b0;
  logic [11:0]     in_re = '0;
  logic [11:0]     in_im = '0;
  logic [11:0]     in_time = '0;
  logic [P-1:0]    peak_valid;
  logic [24*P-1:0] peak_mag;
  logic [12*P-1:0] peak_time;
  logic [12*P-1:0] peak_re;
  logic [12*P-1:0] peak_im;

  cfr_peak_finder #(.P(P)) dut (.*);

  always #5 clk = ~clk;

  logic [STIMULUS_WIDTH-1:0] stimulus [DEPTH];
  logic [LIST_WIDTH-1:0]     expected [DEPTH];
  logic [31:0]               counts [2];
  bit                        pending [$];
  string                     folder;
  int                        checks = 0;
  int                        errors = 0;

  task automatic compare();
    logic [P-1:0]    want_valid;
    logic [24*P-1:0] want_mag;
    logic [12*P-1:0] want_time;
    logic [12*P-1:0] want_re;
    logic [12*P-1:0] want_im;
    logic            bad;
    {want_valid, want_mag, want_time, want_re, want_im} = expected[checks][61*P-1:0];
    bad = peak_valid !== want_valid;
    // the data of an empty entry is free
    for (int i = 0; i < P; i++) begin
      if (want_valid[i]) begin
        bad |= peak_mag[24*i +: 24] !== want_mag[24*i +: 24];
        bad |= peak_time[12*i +: 12] !== want_time[12*i +: 12];
        bad |= peak_re[12*i +: 12] !== want_re[12*i +: 12];
        bad |= peak_im[12*i +: 12] !== want_im[12*i +: 12];
      end
    end
    if (bad) begin
      errors++;
      if (errors <= 10) begin
        $display("peak list %0d: valid %b mag %h time %h re %h im %h", checks, peak_valid, peak_mag, peak_time, peak_re, peak_im);
        $display("     expected: valid %b mag %h time %h re %h im %h", want_valid, want_mag, want_time, want_re, want_im);
      end
    end
    checks++;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no vector folder, give +vectors=DIR");
    end
    $readmemh({folder, "/peak_count.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 0 || counts[1] == 0
        || counts[0] > DEPTH || counts[1] > DEPTH) begin
      $fatal(1, "no usable vectors in %s", folder);
    end
    $readmemh({folder, "/peak_stim.hex"}, stimulus, 0, counts[0] - 1);
    $readmemh({folder, "/peak_expect.hex"}, expected, 0, counts[1] - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int line = 0; line < counts[0] + dut.LATENCY + 4; line++) begin
      logic       last;
      logic [2:0] pad_last;
      logic [2:0] pad_clear;
      logic [2:0] pad_valid;
      @(negedge clk);
      if (pending.size() == dut.LATENCY) begin
        if (pending.pop_front()) begin
          compare();
        end
      end
      if (line < counts[0]) begin
        {pad_last, last, pad_clear, clear, pad_valid, in_valid, threshold, in_re, in_im, in_time} = stimulus[line];
      end else begin
        {last, clear, in_valid} = '0;
      end
      pending.push_back(last);
    end

    if (checks != counts[1]) begin
      $fatal(1, "%0d of %0d peak lists were checked", checks, counts[1]);
    end
    $display("peak_finder_tb P=%0d: %0d lists, %0d mismatches", P, checks, errors);
    if (errors != 0) begin
      $fatal(1, "peak finder failed");
    end
    $finish;
  end

endmodule
