module sram_single_check #(
  parameter int WIDTH = 256,
  parameter bit GATED = 1'b1,
  parameter int HALF = 4,
  parameter int CYCLES = 3000,
  parameter int SCAN_FIRST = 1800,
  parameter int SCAN_CYCLES = 120
) (
  input  logic free_clk,
  output int   checks,
  output int   errors,
  output bit   done
);

  localparam int  ROWS = 256;
  localparam time PERIOD = time'(2 * HALF);
  localparam time RISE = time'(HALF);

  logic             clk;
  logic             unit_enable = 1'b0;
  logic             scan_en = 1'b0;
  logic             enable = 1'b0;
  logic             write = 1'b0;
  logic [7:0]       address = '0;
  logic [WIDTH-1:0] write_data = '0;
  logic [WIDTH-1:0] read_data;
  logic             wrapper_unit_enable;
  logic             macro_clk;

  // clocking as the IFFT stages have it, or as the grid buffer has it
  generate
    if (GATED) begin : g_gated
      cfr_clock_gate u_unit_gate (
        .clk         (free_clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gclk        (clk)
      );
      assign wrapper_unit_enable = unit_enable;
    end else begin : g_free
      assign clk = free_clk;
      assign wrapper_unit_enable = 1'b1;
    end
  endgenerate

  generate
    if (WIDTH == 256) begin : g_256x256
      cfr_sram_256x256 u_wrapper (
        .clk         (clk),
        .free_clk    (free_clk),
        .unit_enable (wrapper_unit_enable),
        .scan_en     (scan_en),
        .enable      (enable),
        .write       (write),
        .address     (address),
        .write_data  (write_data),
        .read_data   (read_data)
      );
      assign macro_clk = u_wrapper.u_macro.clk;
    end else if (WIDTH == 128) begin : g_256x128
      cfr_sram_256x128 u_wrapper (
        .clk         (clk),
        .free_clk    (free_clk),
        .unit_enable (wrapper_unit_enable),
        .scan_en     (scan_en),
        .enable      (enable),
        .write       (write),
        .address     (address),
        .write_data  (write_data),
        .read_data   (read_data)
      );
      assign macro_clk = u_wrapper.u_macro.clk;
    end else begin : g_256x64
      cfr_sram_256x64 u_wrapper (
        .clk         (clk),
        .free_clk    (free_clk),
        .unit_enable (wrapper_unit_enable),
        .scan_en     (scan_en),
        .enable      (enable),
        .write       (write),
        .address     (address),
        .write_data  (write_data),
        .read_data   (read_data)
      );
      assign macro_clk = u_wrapper.u_macro.clk;
    end
  endgenerate

  // macro clock edges, on and off the free clock's rising edges
  int  macro_edges = 0;
  int  stray_edges = 0;
  int  stray_changes = 0;
  bit  holding = 1'b0;

  always @(posedge macro_clk) begin
    if ($time % PERIOD == RISE) macro_edges++;
    else stray_edges++;
  end

  always @(read_data) begin
    if (holding && $time % PERIOD != RISE) stray_changes++;
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) word[i +: 32] = $urandom();
    return word;
  endfunction

  task automatic report(int cycle, string text);
    errors++;
    if (errors <= 8) $display("sram %0dx%0d %s cycle %0d: %s", ROWS, WIDTH, GATED ? "gated" : "free", cycle, text);
  endtask

  // through most of the high phase the enables are high and the other inputs random, so that a
  // gate that does not hold its enable while the clock is high shows stray edges.
  task automatic drive_noise();
    unit_enable = 1'b1;
    enable = 1'b1;
    write = 1'($urandom_range(1));
    address = 8'($urandom());
    write_data = random_word();
  endtask

  logic [WIDTH-1:0] reference [ROWS];
  bit               written [ROWS];
  int               rows_written [$];

  initial begin
    bit               scan;
    bit               unit;
    bit               clock_edge;
    int               expected_edges;
    bit               pending;
    logic [WIDTH-1:0] pending_word;
    logic [WIDTH-1:0] held_word;
    logic [7:0]       last_read;
    int               choice;
    checks = 0;
    errors = 0;
    done = 1'b0;
    expected_edges = 0;
    pending = 1'b0;
    last_read = '0;
    foreach (written[row]) written[row] = 1'b0;

    @(posedge free_clk);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      // the rising edge just passed
      #1;
      checks++;
      if (macro_edges != expected_edges || stray_edges != 0)
        report(cycle, $sformatf("%0d macro clock edges and %0d stray, expected %0d", macro_edges, stray_edges,
          expected_edges));
      macro_edges = 0;
      stray_edges = 0;
      if (holding) begin
        checks++;
        if (read_data !== held_word) report(cycle, $sformatf("read_data %h, expected %h", read_data, held_word));
        if (stray_changes != 0) report(cycle, $sformatf("read_data changed %0d times off the clock edge", stray_changes));
        stray_changes = 0;
      end
      if (cycle == CYCLES) break;
      drive_noise();

      // the access of the next rising edge
      #2;
      scan = cycle >= SCAN_FIRST && cycle < SCAN_FIRST + SCAN_CYCLES;
      scan_en = scan;
      unit_enable = $urandom_range(3) != 0;
      unit = !GATED || unit_enable;
      choice = rows_written.size() == 0 ? 0 : $urandom_range(9);
      enable = choice < 7;
      write = choice < 3;
      if (write) address = $urandom_range(1) != 0 ? last_read : 8'($urandom());
      else if (enable) address = 8'(rows_written[$urandom_range(rows_written.size() - 1)]);
      else address = 8'($urandom());
      write_data = random_word();

      // what that edge does
      clock_edge = scan || unit;
      expected_edges = scan || (enable && unit) ? 1 : 0;
      if (clock_edge) begin
        if (pending) begin
          held_word = pending_word;
          holding = 1'b1;
        end
        pending = enable && !write;
        if (pending) begin
          pending_word = reference[address];
          last_read = address;
        end
        if (enable && write) begin
          reference[address] = write_data;
          if (!written[address]) rows_written.push_back(int'(address));
          written[address] = 1'b1;
        end
      end

      @(posedge free_clk);
    end
    done = 1'b1;
  end

endmodule

module sram_regfile_check #(
  parameter int ROW_BITS = 7,
  parameter bit GATED = 1'b1,
  parameter int HALF = 4,
  parameter int CYCLES = 3000,
  parameter int SCAN_FIRST = 1800,
  parameter int SCAN_CYCLES = 120
) (
  input  logic free_clk,
  output int   checks,
  output int   errors,
  output bit   done
);

  localparam int  ROWS = 1 << ROW_BITS;
  localparam time PERIOD = time'(2 * HALF);
  localparam time RISE = time'(HALF);

  logic                clk;
  logic                unit_enable = 1'b0;
  logic                scan_en = 1'b0;
  logic                read_enable = 1'b0;
  logic [ROW_BITS-1:0] read_address = '0;
  logic [63:0]         read_data;
  logic                write_enable = 1'b0;
  logic [ROW_BITS-1:0] write_address = '0;
  logic [63:0]         write_data = '0;
  logic                wrapper_unit_enable;
  logic                read_clk;
  logic                write_clk;

  generate
    if (GATED) begin : g_gated
      cfr_clock_gate u_unit_gate (
        .clk         (free_clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gclk        (clk)
      );
      assign wrapper_unit_enable = unit_enable;
    end else begin : g_free
      assign clk = free_clk;
      assign wrapper_unit_enable = 1'b1;
    end
  endgenerate

  generate
    if (ROW_BITS == 7) begin : g_rf128x64
      cfr_sram_rf128x64 u_wrapper (
        .clk           (clk),
        .free_clk      (free_clk),
        .unit_enable   (wrapper_unit_enable),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
      );
      assign read_clk = u_wrapper.u_macro.rclk;
      assign write_clk = u_wrapper.u_macro.wclk;
    end else begin : g_rf64x64
      cfr_sram_rf64x64 u_wrapper (
        .clk           (clk),
        .free_clk      (free_clk),
        .unit_enable   (wrapper_unit_enable),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
      );
      assign read_clk = u_wrapper.u_macro.rclk;
      assign write_clk = u_wrapper.u_macro.wclk;
    end
  endgenerate

  // port clock edges, on and off the free clock's rising edges
  int  read_edges = 0;
  int  write_edges = 0;
  int  stray_edges = 0;
  int  stray_changes = 0;
  bit  holding = 1'b0;

  always @(posedge read_clk) begin
    if ($time % PERIOD == RISE) read_edges++;
    else stray_edges++;
  end

  always @(posedge write_clk) begin
    if ($time % PERIOD == RISE) write_edges++;
    else stray_edges++;
  end

  always @(read_data) begin
    if (holding && $time % PERIOD != RISE) stray_changes++;
  end

  task automatic report(int cycle, string text);
    errors++;
    if (errors <= 8) $display("sram rf%0dx64 %s cycle %0d: %s", ROWS, GATED ? "gated" : "free", cycle, text);
  endtask

  task automatic drive_noise();
    unit_enable = 1'b1;
    read_enable = 1'b1;
    read_address = ROW_BITS'($urandom());
    write_enable = 1'b1;
    write_address = ROW_BITS'($urandom());
    write_data = {$urandom(), $urandom()};
  endtask

  logic [63:0] reference [ROWS];
  bit          written [ROWS];
  int          rows_written [$];

  initial begin
    bit          scan;
    bit          unit;
    bit          clock_edge;
    int          expected_reads;
    int          expected_writes;
    bit          pending;
    logic [63:0] pending_word;
    logic [63:0] held_word;
    int          last_read;
    checks = 0;
    errors = 0;
    done = 1'b0;
    expected_reads = 0;
    expected_writes = 0;
    pending = 1'b0;
    last_read = 0;
    foreach (written[row]) written[row] = 1'b0;

    @(posedge free_clk);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      // the rising edge just passed
      #1;
      checks += 2;
      if (read_edges != expected_reads || write_edges != expected_writes || stray_edges != 0)
        report(cycle, $sformatf("rclk %0d and wclk %0d edges, %0d stray, expected %0d and %0d", read_edges,
          write_edges, stray_edges, expected_reads, expected_writes));
      read_edges = 0;
      write_edges = 0;
      stray_edges = 0;
      if (holding) begin
        checks++;
        if (read_data !== held_word) report(cycle, $sformatf("read_data %h, expected %h", read_data, held_word));
        if (stray_changes != 0) report(cycle, $sformatf("read_data changed %0d times off the clock edge", stray_changes));
        stray_changes = 0;
      end
      if (cycle == CYCLES) break;
      drive_noise();

      // the accesses of the next rising edge; a read never meets a write of its row, which the
      // model answers with unknowns
      #2;
      scan = cycle >= SCAN_FIRST && cycle < SCAN_FIRST + SCAN_CYCLES;
      scan_en = scan;
      unit_enable = $urandom_range(3) != 0;
      unit = !GATED || unit_enable;
      write_enable = rows_written.size() == 0 || $urandom_range(9) < 4;
      write_address = $urandom_range(1) != 0 ? ROW_BITS'(last_read) : ROW_BITS'($urandom());
      write_data = {$urandom(), $urandom()};
      read_enable = rows_written.size() != 0 && $urandom_range(9) < 5;
      read_address = read_enable ? ROW_BITS'(rows_written[$urandom_range(rows_written.size() - 1)])
                                 : ROW_BITS'($urandom());
      if (read_enable && write_enable && read_address == write_address) read_enable = 1'b0;

      // what that edge does
      clock_edge = scan || unit;
      expected_reads = scan || (read_enable && unit) ? 1 : 0;
      expected_writes = scan || (write_enable && unit) ? 1 : 0;
      if (clock_edge) begin
        if (pending) begin
          held_word = pending_word;
          holding = 1'b1;
        end
        pending = read_enable;
        if (pending) begin
          pending_word = reference[read_address];
          last_read = int'(read_address);
        end
        if (write_enable) begin
          reference[write_address] = write_data;
          if (!written[write_address]) rows_written.push_back(int'(write_address));
          written[write_address] = 1'b1;
        end
      end

      @(posedge free_clk);
    end
    done = 1'b1;
  end

endmodule

module sram_tb;

  localparam int HALF = 4;
  localparam int UNITS = 10;

  logic  free_clk = 1'b0;
  int    checks [UNITS];
  int    errors [UNITS];
  bit    done [UNITS];
  string names [UNITS] = '{"256x256 gated", "256x256 free", "256x128 gated", "256x128 free", "256x64 gated",
                           "256x64 free", "rf128x64 gated", "rf128x64 free", "rf64x64 gated", "rf64x64 free"};

  always #(HALF) free_clk = ~free_clk;

  sram_single_check #(.WIDTH(256), .GATED(1'b1), .HALF(HALF)) u_256x256_gated (
    .free_clk (free_clk), .checks (checks[0]), .errors (errors[0]), .done (done[0]));
  sram_single_check #(.WIDTH(256), .GATED(1'b0), .HALF(HALF)) u_256x256_free (
    .free_clk (free_clk), .checks (checks[1]), .errors (errors[1]), .done (done[1]));
  sram_single_check #(.WIDTH(128), .GATED(1'b1), .HALF(HALF)) u_256x128_gated (
    .free_clk (free_clk), .checks (checks[2]), .errors (errors[2]), .done (done[2]));
  sram_single_check #(.WIDTH(128), .GATED(1'b0), .HALF(HALF)) u_256x128_free (
    .free_clk (free_clk), .checks (checks[3]), .errors (errors[3]), .done (done[3]));
  sram_single_check #(.WIDTH(64), .GATED(1'b1), .HALF(HALF)) u_256x64_gated (
    .free_clk (free_clk), .checks (checks[4]), .errors (errors[4]), .done (done[4]));
  sram_single_check #(.WIDTH(64), .GATED(1'b0), .HALF(HALF)) u_256x64_free (
    .free_clk (free_clk), .checks (checks[5]), .errors (errors[5]), .done (done[5]));
  sram_regfile_check #(.ROW_BITS(7), .GATED(1'b1), .HALF(HALF)) u_rf128x64_gated (
    .free_clk (free_clk), .checks (checks[6]), .errors (errors[6]), .done (done[6]));
  sram_regfile_check #(.ROW_BITS(7), .GATED(1'b0), .HALF(HALF)) u_rf128x64_free (
    .free_clk (free_clk), .checks (checks[7]), .errors (errors[7]), .done (done[7]));
  sram_regfile_check #(.ROW_BITS(6), .GATED(1'b1), .HALF(HALF)) u_rf64x64_gated (
    .free_clk (free_clk), .checks (checks[8]), .errors (errors[8]), .done (done[8]));
  sram_regfile_check #(.ROW_BITS(6), .GATED(1'b0), .HALF(HALF)) u_rf64x64_free (
    .free_clk (free_clk), .checks (checks[9]), .errors (errors[9]), .done (done[9]));

  initial begin
    int passed;
    int failed;
    for (int index = 0; index < UNITS; index++) wait (done[index]);
    passed = 0;
    failed = 0;
    for (int index = 0; index < UNITS; index++) begin
      $display("sram %s: %0d checks, %0d errors", names[index], checks[index], errors[index]);
      if (errors[index] == 0 && checks[index] > 0) passed++;
      else failed++;
    end
    $display("sram: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "memory wrapper checks failed");
    $finish;
  end

  initial begin
    #1000000;
    $display("sram: watchdog expired, 0 passed, %0d failed", UNITS);
    $fatal(1, "memory wrapper bench did not finish");
  end

endmodule
