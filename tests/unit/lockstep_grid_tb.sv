module lockstep_grid_tb;

  localparam int CYCLES = 40000;
  localparam int SHOWN = 5;

  logic         clk;
  logic         rst_n;
  logic         fill_write;
  logic         fill_grid;
  logic [8:0]   fill_address;
  logic [255:0] fill_data;
  logic         process_grid;
  logic         process_read;
  logic [8:0]   process_read_address;
  logic         process_write;
  logic [8:0]   process_write_address;
  logic [255:0] process_write_data;
  logic [255:0] old_read_data;
  logic [255:0] new_read_data;

  int cycle;
  int compared;
  int known;
  int held;
  int mismatches;
  int fills;
  int reads;
  int writes;
  int resets;
  bit running;

  cfr_grid_buffer_r21 u_old (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .fill_write            (fill_write),
    .fill_grid             (fill_grid),
    .fill_address          (fill_address),
    .fill_data             (fill_data),
    .process_grid          (process_grid),
    .process_read          (process_read),
    .process_read_address  (process_read_address),
    .process_write         (process_write),
    .process_write_address (process_write_address),
    .process_write_data    (process_write_data),
    .process_read_data     (old_read_data)
  );

  cfr_grid_buffer u_new (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (1'b0),
    .fill_write            (fill_write),
    .fill_grid             (fill_grid),
    .fill_address          (fill_address),
    .fill_data             (fill_data),
    .process_grid          (process_grid),
    .process_read          (process_read),
    .process_read_address  (process_read_address),
    .process_write         (process_write),
    .process_write_address (process_write_address),
    .process_write_data    (process_write_data),
    .process_read_data     (new_read_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [255:0] known_bits(input logic [255:0] value);
    logic [255:0] mask;
    for (int index = 0; index < 256; index++) begin
      mask[index] = !$isunknown(value[index]);
    end
    return mask;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int index = 0; index < 8; index++) begin
      word[32*index +: 32] = $urandom();
    end
    return word;
  endfunction

  // comparison, on the values each edge samples
  always @(posedge clk) begin
    if (running) begin
      logic [255:0] care;
      care = known_bits(old_read_data);
      compared++;
      if (care == '1) begin
        known++;
      end else if (!$isunknown(new_read_data)) begin
        held++;
      end
      if (((old_read_data ^ new_read_data) & care) !== '0) begin
        mismatches++;
        if (mismatches <= SHOWN) begin
          $display("cycle %0d: process_read_data old %h", cycle, old_read_data);
          $display("cycle %0d: process_read_data new %h", cycle, new_read_data);
        end
      end
    end
    cycle++;
  end

  task automatic quiet();
    fill_write = 1'b0;
    fill_grid = 1'bx;
    fill_address = 'x;
    fill_data = 'x;
    process_grid = 1'bx;
    process_read = 1'b0;
    process_read_address = 'x;
    process_write = 1'b0;
    process_write_address = 'x;
    process_write_data = 'x;
  endtask

  // one cycle of traffic at the given odds in percent; an operation that would
  // share a macro with one already placed this cycle is dropped
  task automatic traffic(input int fill_odds, input int read_odds, input int write_odds,
                         input int same_grid_odds);
    logic [1:0] fill_macro;
    logic [1:0] read_macro;
    logic [1:0] write_macro;
    bit grid_chosen;

    @(negedge clk);
    quiet();
    grid_chosen = 1'b0;

    if ($urandom_range(0, 99) < fill_odds) begin
      fill_write = 1'b1;
      fill_grid = 1'($urandom());
      fill_address = 9'($urandom());
      fill_data = random_word();
      fill_macro = {fill_grid, fill_address[8]};
      fills++;
    end

    if ($urandom_range(0, 99) < read_odds) begin
      process_grid = fill_write && $urandom_range(0, 99) >= same_grid_odds ? ~fill_grid : 1'($urandom());
      process_read_address = 9'($urandom());
      read_macro = {process_grid, process_read_address[8]};
      if (fill_write && read_macro == fill_macro) begin
        process_read_address = 'x;
      end else begin
        process_read = 1'b1;
        grid_chosen = 1'b1;
        reads++;
      end
    end

    if ($urandom_range(0, 99) < write_odds) begin
      if (!grid_chosen) begin
        process_grid = fill_write && $urandom_range(0, 99) >= same_grid_odds ? ~fill_grid : 1'($urandom());
      end
      process_write_address = 9'($urandom());
      write_macro = {process_grid, process_write_address[8]};
      if ((fill_write && write_macro == fill_macro) || (process_read && write_macro == read_macro)) begin
        process_write_address = 'x;
      end else begin
        process_write = 1'b1;
        process_write_data = random_word();
        writes++;
      end
    end

    if (!process_read && !process_write) begin
      process_grid = 1'bx;
    end
  endtask

  // a burst keeps one mix of operations; gaps are idle
  task automatic burst();
    int length;
    int fill_odds;
    int read_odds;
    int write_odds;
    int same_grid_odds;
    length = $urandom_range(1, 80);
    fill_odds = $urandom_range(0, 100);
    read_odds = $urandom_range(20, 100);
    write_odds = $urandom_range(0, 80);
    same_grid_odds = $urandom_range(0, 50);
    repeat (length) traffic(fill_odds, read_odds, write_odds, same_grid_odds);
    if ($urandom_range(0, 2) == 0) begin
      repeat ($urandom_range(1, 12)) begin
        @(negedge clk);
        quiet();
      end
    end
  endtask

  // reset starts at a random point inside the traffic and lasts a few cycles
  initial begin
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (running);
    while (cycle < CYCLES) begin
      repeat ($urandom_range(1500, 4500)) @(negedge clk);
      rst_n = 1'b0;
      resets++;
      repeat ($urandom_range(1, 5)) @(negedge clk);
      rst_n = 1'b1;
    end
  end

  initial begin
    cycle = 0;
    compared = 0;
    known = 0;
    held = 0;
    mismatches = 0;
    fills = 0;
    reads = 0;
    writes = 0;
    resets = 0;
    running = 1'b0;
    quiet();
    repeat (6) @(negedge clk);

    // both grids filled once, so that reads return known words
    running = 1'b1;
    for (int word = 0; word < 1024; word++) begin
      @(negedge clk);
      quiet();
      fill_write = 1'b1;
      {fill_grid, fill_address} = 10'(word);
      fill_data = random_word();
      fills++;
    end

    while (cycle < CYCLES) begin
      burst();
    end
    repeat (8) begin
      @(negedge clk);
      quiet();
    end

    $display("lockstep grid: %0d fills, %0d reads, %0d writes, %0d resets", fills, reads, writes,
             resets);
    $display("lockstep grid: old output known in %0d cycles, %0d more with only the new known", known, held);
    if (known < compared / 2) begin
      $display("lockstep grid: FAIL too few cycles with a known old output");
    end
    if (resets < 3) begin
      $display("lockstep grid: FAIL only %0d resets in the traffic", resets);
    end
    $display("lockstep grid: %0d cycles compared, %0d mismatches", compared, mismatches);
    if (mismatches != 0 || known < compared / 2 || resets < 3) begin
      $fatal(1, "lockstep grid bench failed");
    end
    $finish;
  end

endmodule
