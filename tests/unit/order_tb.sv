module order_tb;

  localparam int SET_WIDTH = 51;
  localparam logic [SET_WIDTH-1:0] DEFAULT_SET = {3'd4, 8'h20, 8'h40, 8'hFF, 24'h064000};
  localparam time NS = 1000;

  // checks
  int passes = 0;
  int failures = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("%0t order_tb: FAIL %s", $time, what);
    end
  endfunction

  // clocks
  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;

  always #4000 clk_ring = ~clk_ring;

  initial begin
    #137;
    forever begin
      #470 clk_core = 1'b1;
      #471 clk_core = 1'b0;
    end
  end

  // ring side of the crossing
  logic                 rst_ring_n = 1'b0;
  logic                 commit = 1'b0;
  logic [SET_WIDTH-1:0] shadow_set = DEFAULT_SET;
  wire                  commit_busy;
  wire  [7:0]           ring_status;
  wire  [7:0]           ring_strobe_count;
  wire  [7:0]           ring_symbol_count;

  // core side
  logic        rst_core_n = 1'b0;
  logic        strobe_in = 1'b0;
  wire         strobe_out;
  wire         cfg_valid;
  wire         cfg_reload;
  wire         cfg_timed;
  wire  [7:0]  cfg_count;
  wire  [23:0] cfg_threshold;
  wire  [7:0]  cfg_weight_unused;
  wire  [7:0]  cfg_weight_qpsk;
  wire  [7:0]  cfg_weight_16qam;
  wire  [2:0]  cfg_iterations;
  wire  [23:0] active_threshold;
  wire  [7:0]  active_weight_unused;
  wire  [7:0]  active_weight_qpsk;
  wire  [7:0]  active_weight_16qam;
  wire  [2:0]  active_iterations;
  wire         running_default;
  wire         set_pending;
  wire         set_timed;
  wire         set_late;
  wire  [7:0]  strobe_count;
  wire  [7:0]  symbol_count;

  cfr_config_sync u_config (
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_n),
    .commit               (commit),
    .commit_timed         (1'b0),
    .commit_count         (8'h00),
    .shadow_threshold     (shadow_set[23:0]),
    .shadow_weight_unused (shadow_set[31:24]),
    .shadow_weight_qpsk   (shadow_set[39:32]),
    .shadow_weight_16qam  (shadow_set[47:40]),
    .shadow_iterations    (shadow_set[50:48]),
    .commit_busy          (commit_busy),
    .ring_status          (ring_status),
    .ring_strobe_count    (ring_strobe_count),
    .ring_symbol_count    (ring_symbol_count),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .cfg_valid            (cfg_valid),
    .cfg_reload           (cfg_reload),
    .cfg_timed            (cfg_timed),
    .cfg_count            (cfg_count),
    .cfg_threshold        (cfg_threshold),
    .cfg_weight_unused    (cfg_weight_unused),
    .cfg_weight_qpsk      (cfg_weight_qpsk),
    .cfg_weight_16qam     (cfg_weight_16qam),
    .cfg_iterations       (cfg_iterations),
    .core_status          ({set_timed, set_late, set_pending, running_default, 4'h0}),
    .core_strobe_count    (strobe_count),
    .core_symbol_count    (symbol_count)
  );

  cfr_strobe u_strobe (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .strobe_in            (strobe_in),
    .strobe_out           (strobe_out),
    .cfg_valid            (cfg_valid),
    .cfg_reload           (cfg_reload),
    .cfg_timed            (cfg_timed),
    .cfg_count            (cfg_count),
    .cfg_threshold        (cfg_threshold),
    .cfg_weight_unused    (cfg_weight_unused),
    .cfg_weight_qpsk      (cfg_weight_qpsk),
    .cfg_weight_16qam     (cfg_weight_16qam),
    .cfg_iterations       (cfg_iterations),
    .active_threshold     (active_threshold),
    .active_weight_unused (active_weight_unused),
    .active_weight_qpsk   (active_weight_qpsk),
    .active_weight_16qam  (active_weight_16qam),
    .active_iterations    (active_iterations),
    .running_default      (running_default),
    .set_pending          (set_pending),
    .set_timed            (set_timed),
    .set_late             (set_late),
    .strobe_count         (strobe_count)
  );

  wire [SET_WIDTH-1:0] active_set = {active_iterations, active_weight_16qam, active_weight_qpsk,
                                     active_weight_unused, active_threshold};

  // sequencer, with a short slot since the set is latched before the schedule starts
  logic        symbol_close = 1'b0;
  logic        pass_done = 1'b0;
  logic        excess_done = 1'b0;
  wire         symbol_done;
  wire  [23:0] threshold;
  wire  [7:0]  weight_unused;
  wire  [7:0]  weight_qpsk;
  wire  [7:0]  weight_16qam;
  wire         pass_start;
  wire         pass_output;
  wire         busy;

  cfr_sequencer #(
    .SLOT (64)
  ) u_sequencer (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .symbol_close         (symbol_close),
    .close_grid           (1'b0),
    .close_received       (12'd3276),
    .symbol_done          (symbol_done),
    .active_threshold     (active_threshold),
    .active_weight_unused (active_weight_unused),
    .active_weight_qpsk   (active_weight_qpsk),
    .active_weight_16qam  (active_weight_16qam),
    .active_iterations    (active_iterations),
    .threshold            (threshold),
    .weight_unused        (weight_unused),
    .weight_qpsk          (weight_qpsk),
    .weight_16qam         (weight_16qam),
    .process_grid         (),
    .received             (),
    .pass_start           (pass_start),
    .pass_output          (pass_output),
    .feed_starting        (1'b0),
    .pass_done            (pass_done),
    .tone_enable          (busy),
    .tone_clear           (),
    .ifft_active          (),
    .ifft_out_valid       (1'b0),
    .peak_clear           (),
    .excess_start         (),
    .excess_done          (excess_done),
    .output_stalled       (1'b0),
    .symbol_count         (symbol_count)
  );

  // passes end ten cycles after they start
  int  pass_timer = 0;
  bit  pass_is_output = 1'b0;

  always @(posedge clk_core) begin
    pass_done <= 1'b0;
    excess_done <= 1'b0;
    if (pass_start === 1'b1) begin
      pass_timer <= 10;
      pass_is_output <= pass_output;
    end else if (pass_timer > 0) begin
      pass_timer <= pass_timer - 1;
      if (pass_timer == 1) begin
        pass_done <= 1'b1;
        excess_done <= !pass_is_output;
      end
    end
  end

  function automatic logic [2:0] symbol_iterations(input logic [2:0] value);
    if (value == 3'd0)
      return 3'd1;
    if (value > 3'd4)
      return 3'd4;
    return value;
  endfunction

  wire [SET_WIDTH-1:0] symbol_set = {u_sequencer.iterations, weight_16qam, weight_qpsk, weight_unused, threshold};

  function automatic logic [SET_WIDTH-1:0] as_latched(input logic [SET_WIDTH-1:0] set);
    return {symbol_iterations(set[50:48]), set[47:0]};
  endfunction

  // core cycle numbers of the events, cycle k running from edge k to edge k+1
  int core_cycle = 0;
  int last_snapshot_cycle = -1;
  int last_strobe_cycle = -1;
  int last_close_cycle = -1;

  always @(posedge clk_core) begin
    if (cfg_valid === 1'b1)
      last_snapshot_cycle = core_cycle;
    if (strobe_out === 1'b1)
      last_strobe_cycle = core_cycle;
    if (symbol_close === 1'b1)
      last_close_cycle = core_cycle;
    core_cycle++;
  end

  // the latched set holds from processing start to the symbol's end
  logic [SET_WIDTH-1:0] held_set;
  bit                   symbol_running = 1'b0;

  always @(negedge clk_core) begin
    if (symbol_running && symbol_set !== held_set)
      check(1'b0, $sformatf("latched set changed to %h during the symbol", symbol_set));
  end

  // driving, 100 ps after the edge
  task automatic core_step();
    @(posedge clk_core);
    #100;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic wait_idle();
    do begin
      @(posedge clk_ring);
      #100;
    end while (commit_busy !== 1'b0 || u_config.u_config_request_sync.stage1 !== 1'b0);
    core_wait(4);
  endtask

  task automatic commit_set(input logic [SET_WIDTH-1:0] set);
    @(posedge clk_ring);
    #100;
    shadow_set = set;
    commit = 1'b1;
    @(posedge clk_ring);
    #100;
    commit = 1'b0;
    shadow_set = ~set;
  endtask

  // a lone strobe, with nothing else in the cycles around it
  task automatic lone_strobe();
    core_step();
    strobe_in = 1'b1;
    core_step();
    strobe_in = 1'b0;
    core_wait(4);
  endtask

  // a snapshot with no strobe near it
  task automatic deliver(input logic [SET_WIDTH-1:0] set);
    wait_idle();
    commit_set(set);
    wait_idle();
    check(cfg_valid === 1'b0 && set_pending === 1'b1, "snapshot delivered and pending");
  endtask

  task automatic make_active(input logic [SET_WIDTH-1:0] set);
    deliver(set);
    lone_strobe();
    check(active_set === set && set_pending === 1'b0 && running_default === 1'b0,
          $sformatf("set %h active, none pending", set));
  endtask

  // the snapshot reaches cfg_valid two core cycles after the request enters the
  // first synchronizer stage, which fixes the strobe cycle exactly
  task automatic deliver_with_strobe(input logic [SET_WIDTH-1:0] set, input int offset);
    int strobe_cycle;
    wait_idle();
    fork
      commit_set(set);
    join_none
    do
      core_step();
    while (u_config.u_config_request_sync.stage1 !== 1'b1);
    strobe_cycle = 1 + offset;
    for (int k = 0; k < 6; k++) begin
      if (k > 0)
        core_step();
      strobe_in = k == strobe_cycle;
    end
    strobe_in = 1'b0;
    core_wait(2);
    check(last_strobe_cycle - last_snapshot_cycle == offset,
          $sformatf("strobe driven %0d cycles from the snapshot, seen %0d", offset,
                    last_strobe_cycle - last_snapshot_cycle));
  endtask

  function automatic logic [SET_WIDTH-1:0] random_set();
    logic [SET_WIDTH-1:0] set;
    do
      set = {3'($urandom_range(1, 7)), 16'($urandom), 32'($urandom)};
    while (set == DEFAULT_SET);
    return set;
  endfunction

  // the strobe lands this many cycles off the intended one; expectations stay
  int strobe_shift = 0;

  // snapshot in the cycle of a strobe, and one cycle either side
  task automatic snapshot_case(input int offset, input bit earlier_pending);
    logic [SET_WIDTH-1:0] first;
    logic [SET_WIDTH-1:0] earlier;
    logic [SET_WIDTH-1:0] next;
    logic [SET_WIDTH-1:0] expected;
    logic [7:0]           count;
    string                what;
    what = $sformatf("strobe %0d cycles after the snapshot%s", offset, earlier_pending ? ", a set pending" : "");

    first = random_set();
    earlier = random_set();
    next = random_set();
    make_active(first);
    if (earlier_pending)
      deliver(earlier);
    count = strobe_count;

    deliver_with_strobe(next, offset + strobe_shift);
    if (offset > 0)
      expected = next;
    else
      expected = earlier_pending ? earlier : first;
    check(active_set === expected, $sformatf("%s: %h active after the strobe, expected %h", what, active_set, expected));
    check(set_pending === (offset <= 0), $sformatf("%s: pending flag %b", what, set_pending));
    check(strobe_count === count + 8'd1, $sformatf("%s: strobe count", what));

    lone_strobe();
    check(active_set === next, $sformatf("%s: %h active after the next strobe, expected %h", what, active_set, next));
    check(set_pending === 1'b0 && running_default === 1'b0, $sformatf("%s: nothing pending after the next strobe", what));
    check(strobe_count === count + 8'd2, $sformatf("%s: strobe count after the next strobe", what));
  endtask

  // strobe in the cycle of processing start, and one cycle either side
  task automatic start_case(input int offset);
    logic [SET_WIDTH-1:0] old_set;
    logic [SET_WIDTH-1:0] new_set;
    logic [SET_WIDTH-1:0] during;
    logic [SET_WIDTH-1:0] expected;
    logic [7:0]           symbols;
    string                what;
    what = $sformatf("strobe %0d cycles after processing start", offset);

    old_set = random_set();
    new_set = random_set();
    during = random_set();
    make_active(old_set);
    deliver(new_set);
    symbols = symbol_count;
    check(busy === 1'b0, {what, ": sequencer idle"});

    for (int k = 0; k < 5; k++) begin
      core_step();
      strobe_in = k == 1 + offset + strobe_shift;
      symbol_close = k == 2;
      if (k == 3) begin
        held_set = symbol_set;
        symbol_running = 1'b1;
      end
    end
    strobe_in = 1'b0;
    core_wait(2);

    expected = as_latched(offset < 0 ? new_set : old_set);
    check(last_strobe_cycle - last_close_cycle == offset + strobe_shift,
          $sformatf("%s: strobe seen %0d cycles from the close", what, last_strobe_cycle - last_close_cycle));
    check(symbol_count === symbols + 8'd1 && busy === 1'b1, {what, ": processing started"});
    check(symbol_set === expected, $sformatf("%s: symbol latched %h, expected %h", what, symbol_set, expected));
    check(active_set === new_set && set_pending === 1'b0, $sformatf("%s: strobe made the pending set active", what));

    // a further set and strobe during the symbol leave its set alone
    deliver(during);
    lone_strobe();
    check(active_set === during, {what, ": set changed during the symbol"});
    do
      core_step();
    while (symbol_done !== 1'b1);
    symbol_running = 1'b0;
    check(symbol_set === expected, {what, ": latched set held to the symbol's end"});
    core_wait(4);
  endtask

  initial begin
    void'($value$plusargs("strobe_shift=%d", strobe_shift));

    core_wait(4);
    @(posedge clk_ring);
    #100;
    rst_ring_n = 1'b1;
    core_step();
    rst_core_n = 1'b1;
    wait_idle();
    check(active_set === DEFAULT_SET && running_default === 1'b1, "default set active after reset");
    lone_strobe();
    check(active_set === DEFAULT_SET && set_pending === 1'b0, "default snapshot taken at the first strobe");

    for (int pending = 0; pending < 2; pending++)
      for (int offset = -1; offset <= 1; offset++)
        snapshot_case(offset, pending[0]);

    for (int offset = -1; offset <= 1; offset++)
      start_case(offset);

    $display("order_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $fatal(1, "order_tb: failed");
    $finish;
  end

  initial begin
    #(2000 * 1000 * NS);
    $fatal(1, "order_tb: timeout");
  end

endmodule
