module lockstep_delay_line #(
  parameter int LENGTH = 127
) (
  input  logic        free_clk,
  input  logic        active,
  input  logic        running,
  input  int          cycle,
  input  logic [23:0] data_in
);

  localparam int SHOWN = 3;

  // lines in registers hold stale words in another order after a reset, so they
  // are compared only once a whole line has been written since the release
  localparam bit FILLED_ONLY = LENGTH < 64;

  logic        rst_n;
  logic        enable;
  logic        clk;
  logic [23:0] old_data;
  logic [23:0] new_data;

  int cycles;
  int compared;
  int known;
  int held;
  int mismatches;
  int resets;
  int filled;
  int refills;

  // gated as in the IFFT, so that reset reaches the line while it is paused
  assign enable = active | ~rst_n;

  cfr_clock_gate u_gate (
    .clk         (free_clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gclk        (clk)
  );

  cfr_ifft_delay_r21 #(
    .LENGTH (LENGTH)
  ) u_old (
    .clk         (clk),
    .free_clk    (free_clk),
    .unit_enable (enable),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .data_in     (data_in),
    .data_out    (old_data)
  );

  cfr_ifft_delay #(
    .LENGTH (LENGTH)
  ) u_new (
    .clk         (clk),
    .free_clk    (free_clk),
    .unit_enable (enable),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .data_in     (data_in),
    .data_out    (new_data)
  );

  function automatic logic [23:0] known_bits(input logic [23:0] value);
    logic [23:0] mask;
    for (int index = 0; index < 24; index++) begin
      mask[index] = !$isunknown(value[index]);
    end
    return mask;
  endfunction

  function automatic void show(input string rule);
    mismatches++;
    if (mismatches <= SHOWN) begin
      $display("cycle %0d: length %0d data_out old %h new %h (%s)", cycle, LENGTH, old_data, new_data, rule);
    end
  endfunction

  // enable and rst_n change on the falling edge, so at the rising edge they tell
  // whether the gated clock rises with it
  always @(posedge free_clk) begin
    if (running) begin
      cycles++;
      if (!FILLED_ONLY) begin
        compared++;
        if (!$isunknown(old_data)) begin
          known++;
        end else if (!$isunknown(new_data)) begin
          held++;
        end
        if (((old_data ^ new_data) & known_bits(old_data)) !== '0) begin
          show("old known bits");
        end
      end else if (filled >= LENGTH) begin
        compared++;
        if ($isunknown(new_data) || new_data !== old_data) begin
          show("filled line");
        end
      end
    end

    if (!rst_n) begin
      filled = 0;
    end else if (enable && filled < LENGTH) begin
      filled++;
      if (filled == LENGTH && running) begin
        refills++;
      end
    end
  end

  // a memory line's first run passes words through the whole line, and later
  // resets fall at any count phase. A line of words may also be reset before it
  // has filled again.
  initial begin
    cycles = 0;
    compared = 0;
    known = 0;
    held = 0;
    mismatches = 0;
    resets = 0;
    filled = 0;
    refills = 0;
    rst_n = 1'b0;
    repeat (4) @(negedge free_clk);
    rst_n = 1'b1;
    wait (running);
    if (!FILLED_ONLY) begin
      repeat ($urandom_range(2 * LENGTH, 3 * LENGTH)) @(negedge free_clk);
    end
    while (running) begin
      if (FILLED_ONLY) begin
        repeat ($urandom_range(1, 8 * LENGTH + 64)) @(negedge free_clk);
      end else begin
        repeat ($urandom_range(LENGTH / 2, 2 * LENGTH)) @(negedge free_clk);
      end
      rst_n = 1'b0;
      resets++;
      repeat ($urandom_range(1, 6)) @(negedge free_clk);
      rst_n = 1'b1;
    end
  end

  function automatic bit report();
    bit failed;
    failed = 1'b0;
    if (FILLED_ONLY) begin
      $display("lockstep delay %0d: %0d resets, line filled again %0d times, compared in %0d of %0d cycles",
               LENGTH, resets, refills, compared, cycles);
      if (compared < cycles / 2 || refills < 3) begin
        $display("lockstep delay %0d: FAIL too few cycles with a filled line", LENGTH);
        failed = 1'b1;
      end
    end else begin
      $display("lockstep delay %0d: %0d resets, old output known in %0d cycles, %0d more with only the new known",
               LENGTH, resets, known, held);
      if (known < compared / 2) begin
        $display("lockstep delay %0d: FAIL too few cycles with a known old output", LENGTH);
        failed = 1'b1;
      end
    end
    if (resets < 3) begin
      $display("lockstep delay %0d: FAIL only %0d resets in the traffic", LENGTH, resets);
      failed = 1'b1;
    end
    $display("lockstep delay %0d: %0d cycles compared, %0d mismatches", LENGTH, compared, mismatches);
    return failed;
  endfunction

endmodule

module lockstep_delay_tb;

  localparam int CYCLES = 30000;

  logic        free_clk;
  logic        active;
  logic        running;
  logic [23:0] data_in;

  int cycle;
  int paused;
  int compared;
  int mismatches;
  bit failed;

  lockstep_delay_line #(.LENGTH (1)) u_line1 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (3)) u_line3 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (7)) u_line7 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (15)) u_line15 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (31)) u_line31 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (63)) u_line63 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (127)) u_line127 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (255)) u_line255 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (511)) u_line511 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (1023)) u_line1023 (.free_clk, .active, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (2047)) u_line2047 (.free_clk, .active, .running, .cycle, .data_in);

  initial begin
    free_clk = 1'b0;
    forever #5 free_clk = ~free_clk;
  end

  always @(posedge free_clk) begin
    if (running && !active) begin
      paused++;
    end
    cycle++;
  end

  // new data in paused cycles too, so that a word written while its line is
  // stopped shows
  always @(negedge free_clk) begin
    data_in <= 24'($urandom());
  end

  // single paused cycles, and now and then a long pause
  initial begin
    active = 1'b1;
    forever begin
      repeat ($urandom_range(1, 60)) begin
        @(negedge free_clk);
        active <= $urandom_range(0, 7) != 0;
      end
      if ($urandom_range(0, 2) == 0) begin
        @(negedge free_clk);
        active <= 1'b0;
        repeat ($urandom_range(1, 40)) @(negedge free_clk);
        active <= 1'b1;
      end
    end
  end

  initial begin
    cycle = 0;
    paused = 0;
    failed = 1'b0;
    running = 1'b0;
    repeat (2) @(negedge free_clk);
    running = 1'b1;
    repeat (CYCLES) @(negedge free_clk);
    running = 1'b0;

    failed |= u_line1.report();
    failed |= u_line3.report();
    failed |= u_line7.report();
    failed |= u_line15.report();
    failed |= u_line31.report();
    failed |= u_line63.report();
    failed |= u_line127.report();
    failed |= u_line255.report();
    failed |= u_line511.report();
    failed |= u_line1023.report();
    failed |= u_line2047.report();
    compared = u_line1.compared + u_line3.compared + u_line7.compared + u_line15.compared
               + u_line31.compared + u_line63.compared + u_line127.compared + u_line255.compared
               + u_line511.compared + u_line1023.compared + u_line2047.compared;
    mismatches = u_line1.mismatches + u_line3.mismatches + u_line7.mismatches + u_line15.mismatches
                 + u_line31.mismatches + u_line63.mismatches + u_line127.mismatches
                 + u_line255.mismatches + u_line511.mismatches + u_line1023.mismatches
                 + u_line2047.mismatches;

    $display("lockstep delay: active low in %0d of %0d cycles", paused, CYCLES);
    if (paused < CYCLES / 20) begin
      $display("lockstep delay: FAIL too few paused cycles");
      failed = 1'b1;
    end
    $display("lockstep delay: %0d cycles compared, %0d mismatches", compared, mismatches);
    if (mismatches != 0 || failed) begin
      $fatal(1, "lockstep delay bench failed");
    end
    $finish;
  end

endmodule
