module excess_tb;

  parameter int P = 2;

  localparam int DEPTH = 1 << 16;
  localparam int STIMULUS_WIDTH = 4 * ((4 + 61 * P + 3) / 4);
  localparam int COEFFICIENT_WIDTH = 36 * P;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            start = 1'b0;
  logic [P-1:0]    peak_valid = '0;
  logic [24*P-1:0] peak_mag = '0;
  logic [12*P-1:0] peak_time = '0;
  logic [12*P-1:0] peak_re = '0;
  logic [12*P-1:0] peak_im = '0;
  logic            done;
  logic [12*P-1:0] coef_re;
  logic [12*P-1:0] coef_im;
  logic [12*P-1:0] coef_time;

  cfr_excess #(.P(P)) dut (.*);

  always #5 clk = ~clk;

  logic [STIMULUS_WIDTH-1:0]    stimulus [DEPTH];
  logic [COEFFICIENT_WIDTH-1:0] expected [DEPTH];
  logic [31:0]                  counts [2];
  bit                           pending [$];
  string                        folder;
  int                           checks = 0;
  int                           errors = 0;

  task automatic compare(input bit due);
    if (done !== due) begin
      errors++;
      if (errors <= 10) begin
        $display("done is %b, expected %b, after %0d lists", done, due, checks);
      end
    end
    if (due) begin
      if ({coef_re, coef_im, coef_time} !== expected[checks]) begin
        errors++;
        if (errors <= 10) begin
          $display("list %0d: re %h im %h time %h, expected %h", checks, coef_re, coef_im, coef_time, expected[checks]);
        end
      end
      checks++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no vector folder, give +vectors=DIR");
    end
    $readmemh({folder, "/excess_count.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1]) || counts[0] == 0 || counts[1] == 0
        || counts[0] > DEPTH || counts[1] > DEPTH) begin
      $fatal(1, "no usable vectors in %s", folder);
    end
    $readmemh({folder, "/excess_stim.hex"}, stimulus, 0, counts[0] - 1);
    $readmemh({folder, "/excess_expect.hex"}, expected, 0, counts[1] - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int line = 0; line < counts[0] + dut.LATENCY + 4; line++) begin
      logic [STIMULUS_WIDTH-1:0] word;
      @(negedge clk);
      if (pending.size() == dut.LATENCY) begin
        compare(pending.pop_front());
      end
      word = line < counts[0] ? stimulus[line] : '0;
      {start, peak_valid, peak_mag, peak_time, peak_re, peak_im} = word[4+61*P-4:0];
      pending.push_back(start);
    end

    if (checks != counts[1]) begin
      $fatal(1, "%0d of %0d coefficient sets were checked", checks, counts[1]);
    end
    $display("excess_tb P=%0d: %0d lists, %0d mismatches", P, checks, errors);
    if (errors != 0) begin
      $fatal(1, "excess unit failed");
    end
    $finish;
  end

endmodule
