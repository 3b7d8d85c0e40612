module lockstep_delay_line #(
  parameter int LENGTH = 127
) (
  input  logic        clk,
  input  logic        running,
  input  int          cycle,
  input  logic [23:0] data_in
);

  localparam int SHOWN = 3;

  logic        rst_n;
  logic [23:0] old_data;
  logic [23:0] new_data;

  int compared;
  int known;
  int held;
  int mismatches;
  int resets;

  cfr_ifft_delay_r20 #(
    .LENGTH (LENGTH)
  ) u_old (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (data_in),
    .data_out (old_data)
  );

  cfr_ifft_delay #(
    .LENGTH (LENGTH)
  ) u_new (
    .clk         (clk),
    .free_clk    (clk),
    .unit_enable (1'b1),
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

  always @(posedge clk) begin
    if (running) begin
      compared++;
      if (!$isunknown(old_data)) begin
        known++;
      end else if (!$isunknown(new_data)) begin
        held++;
      end
      if (((old_data ^ new_data) & known_bits(old_data)) !== '0) begin
        mismatches++;
        if (mismatches <= SHOWN) begin
          $display("cycle %0d: length %0d data_out old %h new %h", cycle, LENGTH, old_data, new_data);
        end
      end
    end
  end

  // the first run is long enough to pass words through the whole line; later
  // resets fall at any count phase
  initial begin
    compared = 0;
    known = 0;
    held = 0;
    mismatches = 0;
    resets = 0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat ($urandom_range(2 * LENGTH, 3 * LENGTH)) @(negedge clk);
    while (running) begin
      rst_n = 1'b0;
      resets++;
      repeat ($urandom_range(1, 6)) @(negedge clk);
      rst_n = 1'b1;
      repeat ($urandom_range(LENGTH / 2, 2 * LENGTH)) @(negedge clk);
    end
  end

  function automatic bit report();
    bit failed;
    failed = 1'b0;
    $display("lockstep delay %0d: %0d resets, old output known in %0d cycles, %0d more with only the new known",
             LENGTH, resets, known, held);
    if (known < compared / 2) begin
      $display("lockstep delay %0d: FAIL too few cycles with a known old output", LENGTH);
      failed = 1'b1;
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

  logic        clk;
  logic        running;
  logic [23:0] data_in;

  int cycle;
  int compared;
  int mismatches;
  bit failed;

  lockstep_delay_line #(.LENGTH (127)) u_line127 (.clk, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (255)) u_line255 (.clk, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (511)) u_line511 (.clk, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (1023)) u_line1023 (.clk, .running, .cycle, .data_in);
  lockstep_delay_line #(.LENGTH (2047)) u_line2047 (.clk, .running, .cycle, .data_in);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    data_in <= 24'($urandom());
  end

  initial begin
    cycle = 0;
    mismatches = 0;
    failed = 1'b0;
    running = 1'b0;
    repeat (2) @(negedge clk);
    running = 1'b1;
    repeat (CYCLES) @(negedge clk);
    running = 1'b0;

    failed |= u_line127.report();
    failed |= u_line255.report();
    failed |= u_line511.report();
    failed |= u_line1023.report();
    failed |= u_line2047.report();
    mismatches = u_line127.mismatches + u_line255.mismatches + u_line511.mismatches
                 + u_line1023.mismatches + u_line2047.mismatches;
    compared = u_line127.compared;
    $display("lockstep delay: %0d cycles compared, %0d mismatches", compared, mismatches);
    if (mismatches != 0 || failed) begin
      $fatal(1, "lockstep delay bench failed");
    end
    $finish;
  end

endmodule
