module lockstep_ifft_tb;

  localparam int POINTS = 4096;
  localparam int SHOWN = 5;

  logic               clk;
  logic               rst_n;
  logic               active;
  logic               start;
  logic signed [11:0] in_re;
  logic signed [11:0] in_im;
  logic               old_valid;
  logic signed [11:0] old_re;
  logic signed [11:0] old_im;
  logic [11:0]        old_time;
  logic               new_valid;
  logic signed [11:0] new_re;
  logic signed [11:0] new_im;
  logic [11:0]        new_time;
  logic [35:0]        old_outputs;
  logic [35:0]        new_outputs;

  int cycle;
  int compared;
  int known;
  int valid_outputs;
  int stale_outputs;
  int mismatches;
  int latency;
  bit running;

  cfr_ifft_r21 u_old (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .active    (active),
    .start     (start),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (old_valid),
    .out_re    (old_re),
    .out_im    (old_im),
    .out_time  (old_time)
  );

  cfr_ifft u_new (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .active    (active),
    .start     (start),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (new_valid),
    .out_re    (new_re),
    .out_im    (new_im),
    .out_time  (new_time)
  );

  assign old_outputs = {old_time, old_im, old_re};
  assign new_outputs = {new_time, new_im, new_re};

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // out_valid is compared wherever the old one is known, the outputs only while
  // the old out_valid is high. After a reset the stale words leave a delay line in
  // another order, and they reach the outputs only while out_valid is low.
  always @(posedge clk) begin
    if (running) begin
      compared++;
      if (!$isunknown(old_valid)) begin
        known++;
      end
      if (old_valid === 1'b1) begin
        valid_outputs++;
      end else if (old_valid === 1'b0 && new_outputs !== old_outputs) begin
        stale_outputs++;
      end
      if ((!$isunknown(old_valid) && new_valid !== old_valid)
          || (old_valid === 1'b1 && ($isunknown(new_outputs) || new_outputs !== old_outputs))) begin
        mismatches++;
        if (mismatches <= SHOWN) begin
          $display("cycle %0d: old valid %b time %h im %h re %h, new valid %b time %h im %h re %h",
                   cycle, old_valid, old_time, old_im, old_re, new_valid, new_time, new_im, new_re);
        end
      end
    end
    cycle++;
  end

  task automatic idle();
    @(negedge clk);
    active = 1'b0;
    start = 1'bx;
    in_re = 'x;
    in_im = 'x;
  endtask

  task automatic feed(input logic first);
    @(negedge clk);
    active = 1'b1;
    start = first;
    {in_im, in_re} = 24'($urandom());
  endtask

  // a frame of random bins with random pauses in active, then its drain;
  // samples stops the frame early, for a reset in mid-traffic
  task automatic run_frame(input int samples, input bit drain);
    int sample;
    int drained;
    sample = 0;
    while (sample < samples) begin
      if ($urandom_range(0, 7) == 0) begin
        idle();
      end else begin
        feed(sample == 0);
        sample++;
      end
    end
    drained = 0;
    while (drain && drained < latency + int'($urandom_range(0, 200))) begin
      if ($urandom_range(0, 7) == 0) begin
        idle();
      end else begin
        feed(1'b0);
        drained++;
      end
    end
  endtask

  initial begin
    cycle = 0;
    compared = 0;
    known = 0;
    valid_outputs = 0;
    stale_outputs = 0;
    mismatches = 0;
    running = 1'b0;
    latency = u_new.LATENCY;
    rst_n = 1'b0;
    active = 1'b0;
    start = 1'b0;
    in_re = '0;
    in_im = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
    repeat (3) idle();

    run_frame(POINTS, 1'b1);

    // reset inside the next frame, then a whole frame from the reset state
    run_frame($urandom_range(POINTS / 8, POINTS - 1), 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat ($urandom_range(1, 5)) begin
      if ($urandom_range(0, 1) == 0) begin
        idle();
      end else begin
        feed(1'b0);
      end
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) idle();

    run_frame(POINTS, 1'b1);
    repeat (20) idle();

    $display("lockstep ifft: %0d cycles with out_valid, old out_valid known in %0d cycles",
             valid_outputs, known);
    $display("lockstep ifft: outputs differ in %0d cycles without out_valid", stale_outputs);
    if (valid_outputs < 2 * POINTS || known < compared / 2) begin
      $display("lockstep ifft: FAIL too few valid outputs or cycles with a known old out_valid");
    end
    $display("lockstep ifft: %0d cycles compared, %0d mismatches", compared, mismatches);
    if (mismatches != 0 || valid_outputs < 2 * POINTS || known < compared / 2) begin
      $fatal(1, "lockstep ifft bench failed");
    end
    $finish;
  end

endmodule
