module activation_tb;

  localparam int SET_WIDTH = 51;
  localparam logic [SET_WIDTH-1:0] DEFAULT_SET = {3'd4, 8'h20, 8'h40, 8'hFF, 24'h064000};

  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] DONE = 2'd1;

  localparam logic [7:0] ADDRESS_COMMIT = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_STROBE_COUNT = 8'h09;
  localparam logic [7:0] ADDRESS_COMMIT_AT = 8'h0B;

  localparam logic [7:0] STATUS_DEFAULT = 8'h10;
  localparam logic [7:0] STATUS_PENDING = 8'h20;
  localparam logic [7:0] STATUS_LATE = 8'h40;
  localparam logic [7:0] STATUS_TIMED = 8'h80;

  localparam time NS = 1000;
  localparam time US = 1000000;
  localparam time STATUS_SETTLE = 1200 * NS;

  typedef logic [SET_WIDTH-1:0] set_t;

  typedef struct {
    set_t       active;
    set_t       pending;
    bit         pending_valid;
    bit         pending_timed;
    logic [7:0] target;
    bit         late;
    logic [7:0] count;
    bit         reload;
  } model_t;

  typedef struct {
    bit         timed;
    logic [7:0] at;
    set_t       set;
  } snapshot_t;

  typedef struct packed {
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
  } frame_t;

  // checks
  int passes = 0;
  int failures = 0;
  int mismatches = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      if (failures < 80)
        $display("%0t activation_tb: FAIL %s", $time, what);
    end
  endfunction

  // cycle mismatches, judged per case
  function automatic void mismatch(input string what);
    mismatches++;
    if (mismatches < 40)
      $display("%0t activation_tb: FAIL %s", $time, what);
  endfunction

  // core-side reference
  function automatic void model_reset(inout model_t model);
    model.active = DEFAULT_SET;
    model.pending = DEFAULT_SET;
    model.pending_valid = 1'b0;
    model.pending_timed = 1'b0;
    model.target = 8'h00;
    model.late = 1'b0;
    model.count = 8'h00;
    model.reload = 1'b1;
  endfunction

  // a strobe takes the set pending before it, and a snapshot is judged against the count after its cycle
  function automatic void model_step(inout model_t model, input bit strobe, input bit valid, input bit timed,
                                     input logic [7:0] at, input set_t set);
    logic [7:0] next_count;
    logic [7:0] distance;
    next_count = model.count + 8'(strobe);
    if (strobe && model.pending_valid && (!model.pending_timed || next_count == model.target)) begin
      model.active = model.pending;
      model.pending_valid = 1'b0;
    end
    if (valid) begin
      distance = at - next_count;
      model.pending = set;
      model.pending_valid = 1'b1;
      model.pending_timed = timed && !model.reload && distance >= 8'd1 && distance <= 8'd4;
      model.target = at;
      model.late = timed && !model.pending_timed;
      model.reload = 1'b0;
    end
    model.count = next_count;
  endfunction

  function automatic logic [7:0] model_status(input model_t model);
    return {model.pending_valid && model.pending_timed, model.late, model.pending_valid,
            model.active == DEFAULT_SET, 4'h0};
  endfunction

  function automatic set_t random_set();
    set_t set;
    do
      set = {3'($urandom), 16'($urandom), 32'($urandom)};
    while (set == DEFAULT_SET);
    return set;
  endfunction

  function automatic logic [7:0] default_bit(input set_t set);
    return set === DEFAULT_SET ? STATUS_DEFAULT : 8'h00;
  endfunction

  // clocks, the core period stretched now and then so that the phase to the ring drifts
  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;

  always #4000 clk_ring = ~clk_ring;

  initial begin
    #137;
    forever begin
      #470 clk_core = 1'b1;
      #471 clk_core = 1'b0;
      if ($urandom_range(31) == 0)
        #($urandom_range(120));
    end
  end

  task automatic core_step();
    @(posedge clk_core);
    #100;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) core_step();
  endtask

  // strobe stage alone
  logic        stage_rst_n = 1'b0;
  logic        stage_strobe_in = 1'b0;
  logic        stage_valid = 1'b0;
  logic        stage_reload = 1'b0;
  logic        stage_timed = 1'b0;
  logic [7:0]  stage_at = 8'h00;
  set_t        stage_set = DEFAULT_SET;
  wire         stage_strobe;
  wire  [23:0] stage_threshold;
  wire  [7:0]  stage_weight_unused;
  wire  [7:0]  stage_weight_qpsk;
  wire  [7:0]  stage_weight_16qam;
  wire  [2:0]  stage_iterations;
  wire         stage_default;
  wire         stage_pending;
  wire         stage_set_timed;
  wire         stage_late;
  wire  [7:0]  stage_count;

  cfr_strobe u_stage (
    .clk                  (clk_core),
    .rst_n                (stage_rst_n),
    .strobe_in            (stage_strobe_in),
    .strobe_out           (stage_strobe),
    .cfg_valid            (stage_valid),
    .cfg_reload           (stage_reload),
    .cfg_timed            (stage_timed),
    .cfg_count            (stage_at),
    .cfg_threshold        (stage_set[23:0]),
    .cfg_weight_unused    (stage_set[31:24]),
    .cfg_weight_qpsk      (stage_set[39:32]),
    .cfg_weight_16qam     (stage_set[47:40]),
    .cfg_iterations       (stage_set[50:48]),
    .active_threshold     (stage_threshold),
    .active_weight_unused (stage_weight_unused),
    .active_weight_qpsk   (stage_weight_qpsk),
    .active_weight_16qam  (stage_weight_16qam),
    .active_iterations    (stage_iterations),
    .running_default      (stage_default),
    .set_pending          (stage_pending),
    .set_timed            (stage_set_timed),
    .set_late             (stage_late),
    .strobe_count         (stage_count)
  );

  wire [SET_WIDTH-1:0] stage_active = {stage_iterations, stage_weight_16qam, stage_weight_qpsk,
                                       stage_weight_unused, stage_threshold};
  wire [7:0] stage_status = {stage_set_timed, stage_late, stage_pending, stage_default, 4'h0};

  // sequencer on the stage's active set, short slot
  logic        symbol_close = 1'b0;
  logic        pass_done = 1'b0;
  logic        excess_done = 1'b0;
  wire         symbol_done;
  wire  [23:0] symbol_threshold;
  wire  [7:0]  symbol_weight_unused;
  wire  [7:0]  symbol_weight_qpsk;
  wire  [7:0]  symbol_weight_16qam;
  wire         pass_start;
  wire         pass_output;
  wire         sequencer_busy;
  wire  [7:0]  symbol_count;

  cfr_sequencer #(
    .SLOT (64)
  ) u_sequencer (
    .clk                  (clk_core),
    .rst_n                (stage_rst_n),
    .symbol_close         (symbol_close),
    .close_grid           (1'b0),
    .close_received       (12'd3276),
    .symbol_done          (symbol_done),
    .active_threshold     (stage_threshold),
    .active_weight_unused (stage_weight_unused),
    .active_weight_qpsk   (stage_weight_qpsk),
    .active_weight_16qam  (stage_weight_16qam),
    .active_iterations    (stage_iterations),
    .threshold            (symbol_threshold),
    .weight_unused        (symbol_weight_unused),
    .weight_qpsk          (symbol_weight_qpsk),
    .weight_16qam         (symbol_weight_16qam),
    .process_grid         (),
    .received             (),
    .pass_start           (pass_start),
    .pass_output          (pass_output),
    .feed_starting        (1'b0),
    .pass_done            (pass_done),
    .tone_enable          (sequencer_busy),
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
  int pass_timer = 0;
  bit pass_is_output = 1'b0;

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

  wire [SET_WIDTH-1:0] symbol_set = {u_sequencer.iterations, symbol_weight_16qam, symbol_weight_qpsk,
                                     symbol_weight_unused, symbol_threshold};

  function automatic set_t as_latched(input set_t set);
    logic [2:0] iterations;
    iterations = set[50:48];
    if (iterations == 3'd0)
      iterations = 3'd1;
    else if (iterations > 3'd4)
      iterations = 3'd4;
    return {iterations, set[47:0]};
  endfunction

  // one instance through the ring
  logic        ring_reset_pin_n = 1'b0;
  logic        core_reset_pin_n = 1'b0;
  wire         ring_rst_n;
  wire         core_rst_n;
  logic        source_valid = 1'b0;
  logic [7:0]  source_data = 8'h00;
  wire         sink_valid;
  wire  [7:0]  sink_data;
  logic        block_strobe_in = 1'b0;
  wire         block_strobe;
  wire  [23:0] shadow_threshold;
  wire  [7:0]  shadow_weight_unused;
  wire  [7:0]  shadow_weight_qpsk;
  wire  [7:0]  shadow_weight_16qam;
  wire  [2:0]  shadow_iterations;
  wire         commit;
  wire         commit_timed;
  wire  [7:0]  commit_count;
  wire         commit_busy;
  wire  [7:0]  ring_status;
  wire  [7:0]  ring_strobe_count;
  wire  [7:0]  ring_symbol_count;
  wire         cfg_valid;
  wire         cfg_reload;
  wire         cfg_timed;
  wire  [7:0]  cfg_count;
  wire  [23:0] cfg_threshold;
  wire  [7:0]  cfg_weight_unused;
  wire  [7:0]  cfg_weight_qpsk;
  wire  [7:0]  cfg_weight_16qam;
  wire  [2:0]  cfg_iterations;
  wire  [23:0] block_threshold;
  wire  [7:0]  block_weight_unused;
  wire  [7:0]  block_weight_qpsk;
  wire  [7:0]  block_weight_16qam;
  wire  [2:0]  block_iterations;
  wire         block_default;
  wire         block_pending;
  wire         block_set_timed;
  wire         block_late;
  wire  [7:0]  block_count;
  wire  [7:0]  block_status = {block_set_timed, block_late, block_pending, block_default, 4'h0};

  cfr_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .rst_async_n (ring_reset_pin_n),
    .test_mode   (1'b0),
    .rst_n       (ring_rst_n)
  );

  cfr_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (core_reset_pin_n),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  cfr_ring_node u_node (
    .clk                  (clk_ring),
    .rst_n                (ring_rst_n),
    .ring_in_valid        (source_valid),
    .ring_in_data         (source_data),
    .ring_out_valid       (sink_valid),
    .ring_out_data        (sink_data),
    .shadow_threshold     (shadow_threshold),
    .shadow_weight_unused (shadow_weight_unused),
    .shadow_weight_qpsk   (shadow_weight_qpsk),
    .shadow_weight_16qam  (shadow_weight_16qam),
    .shadow_iterations    (shadow_iterations),
    .commit               (commit),
    .commit_timed         (commit_timed),
    .commit_count         (commit_count),
    .commit_busy          (commit_busy),
    .status               (ring_status),
    .strobe_count         (ring_strobe_count),
    .symbol_count         (ring_symbol_count)
  );

  cfr_config_sync u_config (
    .clk_ring             (clk_ring),
    .rst_ring_n           (ring_rst_n),
    .commit               (commit),
    .commit_timed         (commit_timed),
    .commit_count         (commit_count),
    .shadow_threshold     (shadow_threshold),
    .shadow_weight_unused (shadow_weight_unused),
    .shadow_weight_qpsk   (shadow_weight_qpsk),
    .shadow_weight_16qam  (shadow_weight_16qam),
    .shadow_iterations    (shadow_iterations),
    .commit_busy          (commit_busy),
    .ring_status          (ring_status),
    .ring_strobe_count    (ring_strobe_count),
    .ring_symbol_count    (ring_symbol_count),
    .clk_core             (clk_core),
    .rst_core_n           (core_rst_n),
    .cfg_valid            (cfg_valid),
    .cfg_reload           (cfg_reload),
    .cfg_timed            (cfg_timed),
    .cfg_count            (cfg_count),
    .cfg_threshold        (cfg_threshold),
    .cfg_weight_unused    (cfg_weight_unused),
    .cfg_weight_qpsk      (cfg_weight_qpsk),
    .cfg_weight_16qam     (cfg_weight_16qam),
    .cfg_iterations       (cfg_iterations),
    .core_status          (block_status),
    .core_strobe_count    (block_count),
    .core_symbol_count    (8'h00)
  );

  cfr_strobe u_strobe (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .strobe_in            (block_strobe_in),
    .strobe_out           (block_strobe),
    .cfg_valid            (cfg_valid),
    .cfg_reload           (cfg_reload),
    .cfg_timed            (cfg_timed),
    .cfg_count            (cfg_count),
    .cfg_threshold        (cfg_threshold),
    .cfg_weight_unused    (cfg_weight_unused),
    .cfg_weight_qpsk      (cfg_weight_qpsk),
    .cfg_weight_16qam     (cfg_weight_16qam),
    .cfg_iterations       (cfg_iterations),
    .active_threshold     (block_threshold),
    .active_weight_unused (block_weight_unused),
    .active_weight_qpsk   (block_weight_qpsk),
    .active_weight_16qam  (block_weight_16qam),
    .active_iterations    (block_iterations),
    .running_default      (block_default),
    .set_pending          (block_pending),
    .set_timed            (block_set_timed),
    .set_late             (block_late),
    .strobe_count         (block_count)
  );

  wire [SET_WIDTH-1:0] block_active = {block_iterations, block_weight_16qam, block_weight_qpsk,
                                       block_weight_unused, block_threshold};
  wire [SET_WIDTH-1:0] cfg_set = {cfg_iterations, cfg_weight_16qam, cfg_weight_qpsk, cfg_weight_unused,
                                  cfg_threshold};

  // references and event records, cycle k running from edge k to edge k+1
  int         core_cycle = 0;
  model_t     stage_model;
  model_t     block_model;
  bit         stage_strobe_seen = 1'b0;
  bit         block_strobe_seen = 1'b0;
  bit         stage_checking = 1'b0;
  bit         block_checking = 1'b0;
  int         stage_strobe_cycle = -100;
  int         stage_valid_cycle = -100;
  int         close_cycle = -100;
  int         block_strobe_cycle = -100;
  int         block_valid_cycle = -100;
  snapshot_t  block_known [$];
  snapshot_t  block_last;
  int         block_snapshots = 0;

  function automatic bit snapshot_known(input snapshot_t snapshot);
    foreach (block_known[k])
      if (block_known[k].timed == snapshot.timed && block_known[k].set === snapshot.set
          && (!snapshot.timed || block_known[k].at === snapshot.at))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    if (stage_rst_n !== 1'b1)
      model_reset(stage_model);
    else
      model_step(stage_model, stage_strobe_seen, stage_valid === 1'b1, stage_timed, stage_at, stage_set);
    if (stage_strobe_seen)
      stage_strobe_cycle = core_cycle;
    if (stage_valid === 1'b1)
      stage_valid_cycle = core_cycle;
    if (symbol_close === 1'b1)
      close_cycle = core_cycle;
    stage_strobe_seen = stage_strobe_in === 1'b1;

    if (block_checking && cfg_valid === 1'b1) begin
      block_last = '{timed: cfg_timed, at: cfg_count, set: cfg_set};
      block_snapshots++;
      block_valid_cycle = core_cycle;
      if (!snapshot_known(block_last))
        mismatch($sformatf("instance: snapshot %h timed %b A %0d was never committed", cfg_set, cfg_timed, cfg_count));
    end
    if (core_rst_n !== 1'b1)
      model_reset(block_model);
    else
      model_step(block_model, block_strobe_seen, cfg_valid === 1'b1, cfg_timed, cfg_count, cfg_set);
    if (block_strobe_seen)
      block_strobe_cycle = core_cycle;
    block_strobe_seen = block_strobe_in === 1'b1;

    core_cycle++;
  end

  // comparison and changes of the active set
  int         stage_change_cycle = -100;
  logic [7:0] stage_change_count;
  set_t       stage_previous;
  set_t       stage_activated [$];
  int         block_change_cycle = -100;
  logic [7:0] block_change_count;
  set_t       block_previous;
  set_t       block_activated [$];

  always @(negedge clk_core) begin
    if (stage_checking) begin
      if (stage_strobe !== stage_strobe_seen || stage_active !== stage_model.active
          || stage_status !== model_status(stage_model) || stage_count !== stage_model.count)
        mismatch($sformatf("strobe stage: strobe %b active %h status %h count %0d, reference %b %h %h %0d",
                           stage_strobe, stage_active, stage_status, stage_count, stage_strobe_seen,
                           stage_model.active, model_status(stage_model), stage_model.count));
      if (stage_active !== stage_previous) begin
        stage_change_cycle = core_cycle - 1;
        stage_change_count = stage_count;
        stage_activated.push_back(stage_active);
      end
    end
    stage_previous = stage_active;

    if (block_checking) begin
      if (block_strobe !== block_strobe_seen || block_active !== block_model.active
          || block_status !== model_status(block_model) || block_count !== block_model.count)
        mismatch($sformatf("instance: strobe %b active %h status %h count %0d, reference %b %h %h %0d",
                           block_strobe, block_active, block_status, block_count, block_strobe_seen,
                           block_model.active, model_status(block_model), block_model.count));
      if (block_active !== block_previous) begin
        block_change_cycle = core_cycle - 1;
        block_change_count = block_count;
        block_activated.push_back(block_active);
      end
    end
    block_previous = block_active;
  end

  function automatic bit ever_active(input set_t activated [$], input int from, input set_t set);
    for (int n = from; n < activated.size(); n++)
      if (activated[n] === set)
        return 1'b1;
    return 1'b0;
  endfunction

  // strobe stage drivers, 100 ps after the edge
  task automatic stage_present(input bit timed, input logic [7:0] at, input set_t set);
    stage_valid = 1'b1;
    stage_reload = stage_model.reload;
    stage_timed = timed;
    stage_at = at;
    stage_set = set;
  endtask

  // noise between snapshots
  task automatic stage_idle();
    stage_valid = 1'b0;
    stage_reload = 1'($urandom);
    stage_timed = 1'($urandom);
    stage_at = 8'($urandom);
    stage_set = random_set();
  endtask

  task automatic stage_pulse();
    stage_strobe_in = 1'b1;
    core_step();
    stage_strobe_in = 1'b0;
    core_wait(3);
  endtask

  // snapshot clear of strobes
  task automatic stage_deliver(input bit timed, input logic [7:0] at, input set_t set);
    core_wait(2);
    stage_present(timed, at, set);
    core_step();
    stage_idle();
    core_wait(2);
  endtask

  // registered strobe in cycle 1, snapshot in cycle 1 + offset
  task automatic stage_deliver_near(input int offset, input bit timed, input logic [7:0] at, input set_t set);
    for (int k = 0; k < 4; k++) begin
      stage_strobe_in = k == 0;
      if (k == 1 + offset)
        stage_present(timed, at, set);
      else
        stage_idle();
      core_step();
    end
    stage_idle();
    core_wait(2);
    check(stage_valid_cycle - stage_strobe_cycle == offset,
          $sformatf("strobe stage: snapshot %0d cycles from the strobe, driven %0d", stage_valid_cycle - stage_strobe_cycle,
                    offset));
  endtask

  task automatic stage_make_active(input set_t set);
    stage_deliver(1'b0, 8'($urandom), set);
    stage_pulse();
    check(stage_active === set && stage_pending === 1'b0, $sformatf("strobe stage: set %h made active", set));
  endtask

  task automatic stage_advance_to(input logic [7:0] count);
    for (int n = 0; n < 256 && stage_count !== count; n++) begin
      stage_strobe_in = 1'b1;
      core_step();
      stage_strobe_in = 1'b0;
      core_step();
    end
    core_wait(2);
    check(stage_count === count, $sformatf("strobe stage: count brought to %0d", count));
  endtask

  task automatic stage_expect(input set_t set, input logic [7:0] status, input string what);
    check(stage_active === set && stage_status === status,
          $sformatf("%s: active %h status %h, expected %h %h", what, stage_active, stage_status, set, status));
  endtask

  // snapshot near or clear of a strobe, A relative to the count before it
  task automatic stage_case(input string what, input bit timed, input int ahead, input bit near, input int offset,
                            input int from = -1);
    set_t       previous;
    set_t       next;
    logic [7:0] start;
    logic [7:0] at;
    logic [7:0] after;
    logic [7:0] distance;
    logic [7:0] expected;
    bit         in_time;
    int         seen;
    int         pulses;

    seen = mismatches;
    stage_make_active(random_set());
    if (from >= 0)
      stage_advance_to(8'(from));
    previous = stage_active;
    next = random_set();
    start = stage_count;
    at = start + 8'(ahead);
    after = start + ((near && offset >= 0) ? 8'd1 : 8'd0);
    distance = at - after;
    in_time = timed && distance >= 8'd1 && distance <= 8'd4;
    expected = in_time ? at : after + 8'd1;
    what = $sformatf("%s (count %0d, A %0d, d %0d)", what, start, at, distance);

    if (near)
      stage_deliver_near(offset, timed, at, next);
    else
      stage_deliver(timed, at, next);

    pulses = 0;
    while (stage_count !== expected && pulses < 6) begin
      stage_expect(previous, {in_time, timed && !in_time, 1'b1, 1'b0, 4'h0},
                   $sformatf("%s, waiting at count %0d", what, stage_count));
      stage_pulse();
      pulses++;
    end
    stage_expect(next, {1'b0, timed && !in_time, 2'b00, 4'h0}, {what, ", after the activating strobe"});
    check(stage_change_cycle == stage_strobe_cycle && stage_change_count === expected,
          $sformatf("%s: set changed in cycle %0d at count %0d, strobe in cycle %0d, expected count %0d", what,
                    stage_change_cycle, stage_change_count, stage_strobe_cycle, expected));
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // a second snapshot before the first is active
  task automatic stage_replace_cases();
    set_t       previous;
    set_t       first;
    set_t       second;
    logic [7:0] start;
    int         mark;
    int         seen;
    string      what;

    // timed over timed, the second due earlier
    what = "strobe stage, timed over timed, second due earlier";
    seen = mismatches;
    previous = random_set();
    stage_make_active(previous);
    first = random_set();
    second = random_set();
    start = stage_count;
    mark = stage_activated.size();
    stage_deliver(1'b1, start + 8'd4, first);
    stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", first pending"});
    stage_deliver(1'b1, start + 8'd2, second);
    stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", second pending"});
    stage_pulse();
    stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", one strobe on"});
    stage_pulse();
    stage_expect(second, 8'h00, {what, ", at the second's A"});
    check(stage_change_count === start + 8'd2, {what, ": changed at the second's A"});
    stage_pulse();
    stage_pulse();
    stage_expect(second, 8'h00, {what, ", at the first's A"});
    check(!ever_active(stage_activated, mark, first), {what, ": first never active"});
    check(mismatches == seen, {what, ": every cycle as the reference"});

    // timed over timed, the second due later
    what = "strobe stage, timed over timed, second due later";
    seen = mismatches;
    previous = stage_active;
    first = random_set();
    second = random_set();
    start = stage_count;
    mark = stage_activated.size();
    stage_deliver(1'b1, start + 8'd2, first);
    stage_pulse();
    stage_deliver(1'b1, start + 8'd4, second);
    stage_pulse();
    stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", at the first's A"});
    stage_pulse();
    stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", one strobe before the second's A"});
    stage_pulse();
    stage_expect(second, 8'h00, {what, ", at the second's A"});
    check(stage_change_count === start + 8'd4, {what, ": changed at the second's A"});
    check(!ever_active(stage_activated, mark, first), {what, ": first never active"});
    check(mismatches == seen, {what, ": every cycle as the reference"});

    // second near the first's strobe
    for (int offset = -1; offset <= 1; offset++) begin
      what = $sformatf("strobe stage, timed over timed, second %0d cycles from the first's strobe", offset);
      seen = mismatches;
      previous = stage_active;
      first = random_set();
      second = random_set();
      start = stage_count;
      mark = stage_activated.size();
      stage_deliver(1'b1, start + 8'd2, first);
      stage_pulse();
      stage_deliver_near(offset, 1'b1, start + 8'd4, second);
      if (offset < 0) begin
        stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", first replaced before its strobe"});
        check(!ever_active(stage_activated, mark, first), {what, ": first never active"});
      end else begin
        stage_expect(first, STATUS_TIMED | STATUS_PENDING, {what, ", first active, second pending"});
        check(stage_change_count === start + 8'd2, {what, ": first changed at its A"});
      end
      stage_pulse();
      check(stage_active !== second && stage_pending === 1'b1, {what, ", one strobe before the second's A"});
      stage_pulse();
      stage_expect(second, 8'h00, {what, ", at the second's A"});
      check(stage_change_count === start + 8'd4, {what, ": second changed at its A"});
      check(mismatches == seen, {what, ": every cycle as the reference"});
    end

    // untimed over timed
    what = "strobe stage, untimed over timed";
    seen = mismatches;
    previous = stage_active;
    first = random_set();
    second = random_set();
    start = stage_count;
    mark = stage_activated.size();
    stage_deliver(1'b1, start + 8'd3, first);
    stage_pulse();
    stage_deliver(1'b0, start + 8'd3, second);
    stage_expect(previous, STATUS_PENDING, {what, ", second pending untimed"});
    stage_pulse();
    stage_expect(second, 8'h00, {what, ", next strobe"});
    check(stage_change_count === start + 8'd2, {what, ": changed at the next strobe"});
    stage_pulse();
    stage_expect(second, 8'h00, {what, ", at the first's A"});
    check(!ever_active(stage_activated, mark, first), {what, ": first never active"});
    check(mismatches == seen, {what, ": every cycle as the reference"});

    // timed over untimed
    what = "strobe stage, timed over untimed";
    seen = mismatches;
    previous = stage_active;
    first = random_set();
    second = random_set();
    start = stage_count;
    mark = stage_activated.size();
    stage_deliver(1'b0, 8'($urandom), first);
    stage_deliver(1'b1, start + 8'd3, second);
    stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", second pending timed"});
    stage_pulse();
    stage_pulse();
    stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", two strobes on"});
    stage_pulse();
    stage_expect(second, 8'h00, {what, ", at the second's A"});
    check(stage_change_count === start + 8'd3, {what, ": changed at the second's A"});
    check(!ever_active(stage_activated, mark, first), {what, ": first never active"});
    check(mismatches == seen, {what, ": every cycle as the reference"});

    // late over timed, then in time over late
    what = "strobe stage, late over timed";
    seen = mismatches;
    previous = stage_active;
    first = random_set();
    second = random_set();
    start = stage_count;
    mark = stage_activated.size();
    stage_deliver(1'b1, start + 8'd3, first);
    stage_deliver(1'b1, start, second);
    stage_expect(previous, STATUS_LATE | STATUS_PENDING, {what, ", second pending late"});
    stage_pulse();
    stage_expect(second, STATUS_LATE, {what, ", next strobe"});
    stage_pulse();
    stage_pulse();
    check(!ever_active(stage_activated, mark, first), {what, ": first never active"});
    check(mismatches == seen, {what, ": every cycle as the reference"});

    what = "strobe stage, in time over late";
    seen = mismatches;
    previous = stage_active;
    first = random_set();
    second = random_set();
    start = stage_count;
    mark = stage_activated.size();
    stage_deliver(1'b1, start - 8'd1, first);
    stage_expect(previous, STATUS_LATE | STATUS_PENDING, {what, ", first pending late"});
    stage_deliver(1'b1, start + 8'd2, second);
    stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", second pending in time"});
    stage_pulse();
    stage_expect(previous, STATUS_TIMED | STATUS_PENDING, {what, ", one strobe on"});
    stage_pulse();
    stage_expect(second, 8'h00, {what, ", at the second's A"});
    check(!ever_active(stage_activated, mark, first), {what, ": first never active"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // core reset while a timed set waits
  task automatic stage_reset_case(input string what, input bit reload_timed, input bit in_window, input bit near,
                                  input int offset);
    set_t       first;
    logic [7:0] start;
    logic [7:0] at;
    logic [7:0] after;
    int         seen;
    int         mark;

    seen = mismatches;
    stage_make_active(random_set());
    first = random_set();
    start = stage_count;
    mark = stage_activated.size();
    stage_deliver(1'b1, start + 8'd3, first);
    stage_expect(stage_active, STATUS_TIMED | STATUS_PENDING, {what, ", pending before the reset"});

    stage_rst_n = 1'b0;
    core_wait(3);
    stage_rst_n = 1'b1;
    core_wait(2);
    stage_expect(DEFAULT_SET, STATUS_DEFAULT, {what, ", after the reset"});
    check(stage_count === 8'd0, {what, ": count restarted"});

    at = in_window ? 8'd2 : start + 8'd3;
    if (near)
      stage_deliver_near(offset, reload_timed, at, first);
    else
      stage_deliver(reload_timed, at, first);
    after = (near && offset >= 0) ? 8'd1 : 8'd0;
    if (!(near && offset < 0)) begin
      stage_expect(DEFAULT_SET, STATUS_DEFAULT | STATUS_PENDING | (reload_timed ? STATUS_LATE : 8'h00),
                   {what, ", reload pending"});
      stage_pulse();
    end
    stage_expect(first, reload_timed ? STATUS_LATE : 8'h00, {what, ", reload active"});
    check(stage_change_count === after + 8'd1 && stage_change_cycle == stage_strobe_cycle,
          $sformatf("%s: reload active at count %0d, expected %0d", what, stage_change_count, after + 8'd1));

    // only the first snapshot is a reload
    first = random_set();
    start = stage_count;
    stage_deliver(1'b1, start + 8'd2, first);
    stage_expect(stage_active, STATUS_TIMED | STATUS_PENDING, {what, ", next commit in time"});
    stage_pulse();
    stage_pulse();
    stage_expect(first, 8'h00, {what, ", next commit active at its A"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // ring reset default over a timed set
  task automatic stage_ring_reset_case();
    set_t       first;
    logic [7:0] start;
    int         seen;
    int         mark;
    string      what;
    what = "strobe stage, default set over a timed set";
    seen = mismatches;
    stage_make_active(random_set());
    first = random_set();
    start = stage_count;
    mark = stage_activated.size();
    stage_deliver(1'b1, start + 8'd2, first);
    stage_deliver(1'b0, 8'h00, DEFAULT_SET);
    stage_expect(stage_active, STATUS_PENDING, {what, ", default pending"});
    stage_pulse();
    stage_expect(DEFAULT_SET, STATUS_DEFAULT, {what, ", next strobe"});
    stage_pulse();
    stage_pulse();
    stage_expect(DEFAULT_SET, STATUS_DEFAULT, {what, ", past the timed set's A"});
    check(!ever_active(stage_activated, mark, first), {what, ": timed set never active"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // timed strobe near processing start
  task automatic stage_start_case(input int offset, input bit activating);
    set_t       previous;
    set_t       next;
    set_t       expected;
    logic [7:0] start;
    int         seen;
    int         changes;
    string      what;
    what = $sformatf("strobe stage, %s strobe %0d cycles from processing start", activating ? "activating" : "earlier",
                     offset);
    seen = mismatches;
    stage_make_active(random_set());
    previous = stage_active;
    next = random_set();
    start = stage_count;
    stage_deliver(1'b1, start + (activating ? 8'd1 : 8'd2), next);
    check(sequencer_busy === 1'b0, {what, ": sequencer idle"});

    for (int k = 0; k < 5; k++) begin
      core_step();
      stage_strobe_in = k == 1 + offset;
      symbol_close = k == 2;
    end
    stage_strobe_in = 1'b0;
    symbol_close = 1'b0;
    core_wait(2);
    check(stage_strobe_cycle - close_cycle == offset,
          $sformatf("%s: strobe seen %0d cycles from the close", what, stage_strobe_cycle - close_cycle));
    expected = as_latched(activating && offset < 0 ? next : previous);
    check(sequencer_busy === 1'b1 && symbol_set === expected,
          $sformatf("%s: symbol latched %h, expected %h", what, symbol_set, expected));
    stage_expect(activating ? next : previous, activating ? 8'h00 : STATUS_TIMED | STATUS_PENDING,
                 {what, ", after the strobe"});

    if (!activating) begin
      stage_pulse();
      stage_expect(next, 8'h00, {what, ", at A during the symbol"});
    end
    changes = 0;
    do begin
      if (symbol_set !== expected)
        changes++;
      core_step();
    end while (symbol_done !== 1'b1);
    check(changes == 0, $sformatf("%s: latched set changed in %0d cycles of the symbol", what, changes));
    core_wait(4);
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // random stimulus
  task automatic stage_random(input int cycles);
    int seen;
    int quiet;
    int reset_left;
    bit previous_strobe;
    int counts [4];
    seen = mismatches;
    quiet = 0;
    reset_left = 0;
    previous_strobe = 1'b0;
    counts = '{0, 0, 0, 0};
    for (int k = 0; k < cycles; k++) begin
      stage_strobe_in = !previous_strobe && $urandom_range(3) == 0;
      previous_strobe = stage_strobe_in;
      if (quiet >= 2 && $urandom_range(5) == 0) begin
        if ($urandom_range(7) == 0)
          stage_present($urandom_range(2) != 0, 8'($urandom), random_set());
        else
          stage_present($urandom_range(2) != 0, stage_count + 8'($urandom_range(9)) - 8'd2, random_set());
        quiet = 0;
        counts[0]++;
      end else begin
        stage_idle();
        quiet++;
      end
      if (reset_left == 0 && $urandom_range(1500) == 0) begin
        reset_left = $urandom_range(3, 1);
        counts[1]++;
      end
      stage_rst_n = reset_left == 0;
      if (reset_left > 0)
        reset_left--;
      if (stage_strobe_in)
        counts[2]++;
      core_step();
      if (stage_pending === 1'b1 && stage_set_timed === 1'b1)
        counts[3]++;
    end
    stage_strobe_in = 1'b0;
    stage_rst_n = 1'b1;
    stage_idle();
    core_wait(4);
    $display("activation_tb: random strobe stage: %0d snapshots, %0d resets, %0d strobes, %0d cycles with a timed set waiting",
             counts[0], counts[1], counts[2], counts[3]);
    check(counts[3] > 0 && counts[1] > 0, "random strobe stage: timed sets waited and resets came");
    check(mismatches == seen, "random strobe stage: every cycle as the reference");
  endtask

  task automatic stage_run(input int random_cycles);
    stage_idle();
    core_wait(4);
    stage_checking = 1'b1;
    stage_rst_n = 1'b1;
    core_wait(2);
    stage_expect(DEFAULT_SET, STATUS_DEFAULT, "strobe stage after reset");

    // reload after reset
    stage_deliver(1'b0, 8'h00, DEFAULT_SET);
    stage_pulse();
    stage_expect(DEFAULT_SET, STATUS_DEFAULT, "strobe stage, default taken at the first strobe");

    // snapshot near a strobe
    for (int ahead = 0; ahead <= 6; ahead++)
      for (int offset = -1; offset <= 1; offset++)
        stage_case($sformatf("timed, snapshot %0d cycles from a strobe", offset), 1'b1, ahead, 1'b1, offset);
    for (int offset = -1; offset <= 1; offset++)
      stage_case($sformatf("untimed, snapshot %0d cycles from a strobe", offset), 1'b0, 1, 1'b1, offset);

    // snapshot clear of strobes
    for (int ahead = -3; ahead <= 7; ahead++)
      stage_case("timed, clear of strobes", 1'b1, ahead, 1'b0, 0);
    stage_case("timed, far ahead", 1'b1, 127, 1'b0, 0);
    stage_case("timed, far ahead", 1'b1, 128, 1'b0, 0);
    stage_case("timed, far ahead", 1'b1, 129, 1'b0, 0);
    stage_case("timed, far ahead", 1'b1, 200, 1'b0, 0);
    stage_case("timed, far ahead", 1'b1, 254, 1'b0, 0);
    stage_case("untimed, clear of strobes", 1'b0, 2, 1'b0, 0);

    // wrap-around
    stage_case("wrap-around", 1'b1, 2, 1'b0, 0, 254);
    stage_case("wrap-around", 1'b1, 3, 1'b0, 0, 254);
    stage_case("wrap-around", 1'b1, 1, 1'b0, 0, 255);
    stage_case("wrap-around", 1'b1, 2, 1'b0, 0, 255);
    for (int offset = -1; offset <= 1; offset++)
      stage_case($sformatf("wrap-around, snapshot %0d cycles from the strobe to 255", offset), 1'b1, 2, 1'b1, offset, 254);
    stage_case("wrap-around, far ahead", 1'b1, 5, 1'b0, 0, 253);

    stage_replace_cases();

    stage_reset_case("strobe stage, core reset, timed reload", 1'b1, 1'b0, 1'b0, 0);
    stage_reset_case("strobe stage, core reset, timed reload with A in the window", 1'b1, 1'b1, 1'b0, 0);
    stage_reset_case("strobe stage, core reset, untimed reload", 1'b0, 1'b0, 1'b0, 0);
    for (int offset = -1; offset <= 1; offset++)
      stage_reset_case($sformatf("strobe stage, core reset, timed reload %0d cycles from a strobe", offset), 1'b1, 1'b1,
                       1'b1, offset);

    stage_ring_reset_case();

    for (int offset = -1; offset <= 1; offset++) begin
      stage_start_case(offset, 1'b1);
      stage_start_case(offset, 1'b0);
    end

    stage_random(random_cycles);
    stage_checking = 1'b0;
  endtask

  // ring controller, driving 100 ps after the edge
  frame_t     returned [$];
  logic [7:0] return_beats [3];
  int         return_count = 0;
  int         landed_snapshots = 0;

  always @(posedge clk_ring) begin
    if (sink_valid === 1'b1) begin
      if (return_count < 3)
        return_beats[return_count] = sink_data;
      return_count++;
    end else begin
      if (return_count == 3)
        returned.push_back({return_beats[0], return_beats[1], return_beats[2]});
      else if (return_count != 0)
        check(1'b0, $sformatf("returned frame of %0d beats", return_count));
      return_count = 0;
    end
    if (u_node.access === 1'b1)
      landed_snapshots = block_snapshots;
  end

  task automatic send_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
    @(posedge clk_ring);
    #100;
    source_valid = 1'b1;
    source_data = header;
    @(posedge clk_ring);
    #100;
    source_data = address;
    @(posedge clk_ring);
    #100;
    source_data = data;
    @(posedge clk_ring);
    #100;
    source_valid = 1'b0;
    source_data = 8'h00;
  endtask

  task automatic ring_access(input bit read, input logic [7:0] address, input logic [7:0] data,
                             output logic [7:0] value);
    frame_t frame;
    returned.delete();
    send_frame({PENDING, read, 1'b0, 4'd0}, address, data);
    for (int wait_cycles = 0; wait_cycles < 8 && returned.size() == 0; wait_cycles++)
      @(posedge clk_ring);
    if (returned.size() == 0) begin
      check(1'b0, $sformatf("%s of %h: frame did not come back", read ? "read" : "write", address));
      value = 8'hxx;
      return;
    end
    frame = returned.pop_front();
    check(frame.header === {DONE, read, 5'd0} && frame.address === address,
          $sformatf("%s of %h: returned header %h address %h", read ? "read" : "write", address, frame.header,
                    frame.address));
    value = frame.data;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    ring_access(1'b1, address, 8'($urandom), value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    ring_access(1'b0, address, data, value);
  endtask

  task automatic block_write_set(input set_t set);
    for (int a = 0; a < 7; a++)
      ring_write(8'(a), 8'(set >> (8 * a)));
  endtask

  task automatic block_read_set(input set_t set, input string what);
    logic [7:0] value;
    logic [7:0] expected;
    for (int a = 0; a < 7; a++) begin
      ring_read(8'(a), value);
      expected = a == 6 ? {5'd0, set[50:48]} : 8'(set >> (8 * a));
      check(value === expected, $sformatf("%s: register %0d reads %h, expected %h", what, a, value, expected));
    end
  endtask

  task automatic block_pulse();
    block_strobe_in = 1'b1;
    core_step();
    block_strobe_in = 1'b0;
    core_wait(3);
  endtask

  // a read that lands before the snapshot has arrived must see the transfer in progress
  task automatic block_poll(input int arrivals, input string what);
    logic [7:0] value;
    int         busy_reads;
    busy_reads = 0;
    ring_read(ADDRESS_COMMIT_AT, value);
    check(value === 8'h01, $sformatf("%s: COMMIT_AT reads %h right after the commit, expected 01", what, value));
    while (value === 8'h01 && busy_reads < 40) begin
      busy_reads++;
      ring_read(ADDRESS_COMMIT_AT, value);
      if (landed_snapshots <= arrivals)
        check(value === 8'h01, $sformatf("%s: COMMIT_AT reads %h before the snapshot arrived", what, value));
    end
    check(value === 8'h00 && landed_snapshots > arrivals,
          $sformatf("%s: COMMIT_AT reads %h after %0d busy reads, %0d snapshots when it landed", what, value,
                    busy_reads, landed_snapshots - arrivals));
  endtask

  task automatic block_commit(input bit timed, input logic [7:0] at, input set_t set, input string what);
    int arrivals;
    block_write_set(set);
    arrivals = block_snapshots;
    block_known.push_back('{timed: timed, at: at, set: set});
    ring_write(timed ? ADDRESS_COMMIT_AT : ADDRESS_COMMIT, at);
    block_poll(arrivals, what);
    check(block_snapshots == arrivals + 1 && block_last.set === set && block_last.timed == timed
          && (!timed || block_last.at === at),
          $sformatf("%s: snapshot %h timed %b A %0d, expected %h %b %0d", what, block_last.set, block_last.timed,
                    block_last.at, set, timed, at));
  endtask

  task automatic block_expect(input set_t set, input logic [7:0] status, input logic [7:0] count, input string what);
    logic [7:0] value;
    check(block_active === set, $sformatf("%s: active %h, expected %h", what, block_active, set));
    #(STATUS_SETTLE);
    ring_read(ADDRESS_STATUS, value);
    check(value === status, $sformatf("%s: STATUS %h, expected %h", what, value, status));
    ring_read(ADDRESS_STROBE_COUNT, value);
    check(value === count, $sformatf("%s: STROBE_COUNT %0d, expected %0d", what, value, count));
  endtask

  task automatic block_wait_snapshot(input int arrivals, input string what);
    for (int n = 0; n < 400 && block_snapshots == arrivals; n++)
      @(posedge clk_ring);
    check(block_snapshots == arrivals + 1, $sformatf("%s: %0d snapshots arrived, expected 1", what,
                                                     block_snapshots - arrivals));
    core_wait(3);
  endtask

  task automatic block_advance_to(input logic [7:0] count);
    for (int n = 0; n < 256 && block_count !== count; n++) begin
      block_strobe_in = 1'b1;
      core_step();
      block_strobe_in = 1'b0;
      core_step();
    end
    core_wait(2);
    check(block_count === count, $sformatf("instance: count brought to %0d", count));
  endtask

  // the request reaches cfg_valid two core cycles after it enters the first synchronizer stage, which
  // places the strobe to the cycle
  bit commit_sent;

  task automatic block_commit_near(input int offset, input bit timed, input logic [7:0] at, input set_t set,
                                   input string what);
    block_write_set(set);
    block_known.push_back('{timed: timed, at: at, set: set});
    commit_sent = 1'b0;
    fork
      begin
        ring_write(timed ? ADDRESS_COMMIT_AT : ADDRESS_COMMIT, at);
        commit_sent = 1'b1;
      end
    join_none
    do
      core_step();
    while (u_config.u_config_request_sync.stage1 !== 1'b1);
    for (int k = 0; k < 6; k++) begin
      if (k > 0)
        core_step();
      block_strobe_in = k == 1 - offset;
    end
    block_strobe_in = 1'b0;
    core_wait(2);
    wait (commit_sent);
    check(block_valid_cycle - block_strobe_cycle == offset,
          $sformatf("%s: snapshot %0d cycles from the strobe, driven %0d", what, block_valid_cycle - block_strobe_cycle,
                    offset));
    check(block_last.set === set && block_last.timed == timed, {what, ": snapshot carries the set"});
    #(500 * NS);
  endtask

  // COMMIT_AT in time
  task automatic block_in_time_case(input int ahead);
    set_t       previous;
    set_t       next;
    logic [7:0] start;
    int         seen;
    string      what;
    what = $sformatf("instance, COMMIT_AT at the count plus %0d", ahead);
    seen = mismatches;
    previous = block_active;
    next = random_set();
    start = block_count;
    block_commit(1'b1, start + 8'(ahead), next, what);
    block_expect(previous, STATUS_PENDING | STATUS_TIMED | default_bit(previous), start, {what, ", committed"});
    block_read_set(next, what);
    for (int n = 1; n < ahead; n++) begin
      block_pulse();
      block_expect(previous, STATUS_PENDING | STATUS_TIMED | default_bit(previous), start + 8'(n),
                   $sformatf("%s, %0d strobes on", what, n));
    end
    block_pulse();
    check(block_change_cycle == block_strobe_cycle && block_change_count === start + 8'(ahead),
          $sformatf("%s: changed at count %0d", what, block_change_count));
    block_expect(next, 8'h00, start + 8'(ahead), {what, ", at A"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  task automatic block_late_case(input int ahead);
    set_t       previous;
    set_t       next;
    logic [7:0] start;
    int         seen;
    string      what;
    what = $sformatf("instance, COMMIT_AT at the count plus %0d", ahead);
    seen = mismatches;
    previous = block_active;
    next = random_set();
    start = block_count;
    block_commit(1'b1, start + 8'(ahead), next, what);
    block_expect(previous, STATUS_PENDING | STATUS_LATE | default_bit(previous), start, {what, ", committed"});
    block_pulse();
    check(block_change_cycle == block_strobe_cycle && block_change_count === start + 8'd1,
          $sformatf("%s: changed at count %0d", what, block_change_count));
    block_expect(next, STATUS_LATE, start + 8'd1, {what, ", next strobe"});

    // late holds until the next snapshot, which clears it when untimed
    next = random_set();
    block_commit(1'b0, 8'($urandom), next, {what, ", then COMMIT"});
    block_expect(block_active, STATUS_PENDING, start + 8'd1, {what, ", then COMMIT"});
    block_pulse();
    block_expect(next, 8'h00, start + 8'd2, {what, ", then COMMIT, next strobe"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // second COMMIT_AT during a transfer
  task automatic block_second_commit_case();
    set_t       previous;
    set_t       first;
    set_t       second;
    logic [7:0] start;
    int         arrivals;
    int         seen;
    int         mark;
    string      what;
    what = "instance, second COMMIT_AT during the first transfer";
    seen = mismatches;
    previous = block_active;
    first = random_set();
    second = first;
    second[7:0] = ~first[7:0];
    start = block_count;
    mark = block_activated.size();
    block_write_set(first);
    arrivals = block_snapshots;
    block_known.push_back('{timed: 1'b1, at: start + 8'd4, set: first});
    block_known.push_back('{timed: 1'b1, at: start + 8'd2, set: second});
    ring_write(ADDRESS_COMMIT_AT, start + 8'd4);
    ring_write(8'h00, second[7:0]);
    ring_write(ADDRESS_COMMIT_AT, start + 8'd2);
    block_poll(arrivals + 1, what);
    check(block_snapshots == arrivals + 2 && block_last.set === second && block_last.at === start + 8'd2,
          $sformatf("%s: %0d snapshots, the last %h A %0d", what, block_snapshots - arrivals, block_last.set,
                    block_last.at));
    block_expect(previous, STATUS_PENDING | STATUS_TIMED | default_bit(previous), start, {what, ", committed"});
    block_pulse();
    block_pulse();
    check(block_change_count === start + 8'd2, {what, ": changed at the second's A"});
    block_expect(second, 8'h00, start + 8'd2, {what, ", at the second's A"});
    block_pulse();
    block_pulse();
    check(!ever_active(block_activated, mark, first), {what, ": first never active"});

    // COMMIT after COMMIT_AT sends the set untimed
    what = "instance, COMMIT over COMMIT_AT";
    previous = block_active;
    first = random_set();
    second = random_set();
    start = block_count;
    mark = block_activated.size();
    block_commit(1'b1, start + 8'd3, first, what);
    block_pulse();
    block_commit(1'b0, start + 8'd3, second, what);
    block_expect(previous, STATUS_PENDING | default_bit(previous), start + 8'd1, {what, ", committed"});
    block_pulse();
    block_expect(second, 8'h00, start + 8'd2, {what, ", next strobe"});
    block_pulse();
    check(!ever_active(block_activated, mark, first), {what, ": timed set never active"});

    // COMMIT_AT over COMMIT
    what = "instance, COMMIT_AT over COMMIT";
    previous = block_active;
    first = random_set();
    second = random_set();
    start = block_count;
    mark = block_activated.size();
    block_commit(1'b0, 8'($urandom), first, what);
    block_commit(1'b1, start + 8'd2, second, what);
    block_expect(previous, STATUS_PENDING | STATUS_TIMED | default_bit(previous), start, {what, ", committed"});
    block_pulse();
    block_expect(previous, STATUS_PENDING | STATUS_TIMED | default_bit(previous), start + 8'd1,
                 {what, ", one strobe on"});
    block_pulse();
    block_expect(second, 8'h00, start + 8'd2, {what, ", at A"});
    check(!ever_active(block_activated, mark, first), {what, ": untimed set never active"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // snapshot near the strobe to A
  task automatic block_near_cases();
    set_t       previous;
    set_t       next;
    logic [7:0] start;
    int         seen;
    string      what;
    for (int timed = 1; timed >= 0; timed--) begin
      for (int offset = -1; offset <= 1; offset++) begin
        what = $sformatf("instance, %s snapshot %0d cycles from the strobe to A", timed ? "COMMIT_AT" : "COMMIT", offset);
        seen = mismatches;
        previous = block_active;
        next = random_set();
        start = block_count;
        block_commit_near(offset, timed[0], start + 8'd1, next, what);
        if (offset < 0) begin
          check(block_active === next && block_change_count === start + 8'd1 && block_change_cycle == block_strobe_cycle,
                {what, ": active at that strobe"});
          block_expect(next, 8'h00, start + 8'd1, what);
        end else begin
          block_expect(previous, STATUS_PENDING | (timed ? STATUS_LATE : 8'h00) | default_bit(previous),
                       start + 8'd1, {what, ", waits"});
          block_pulse();
          check(block_change_count === start + 8'd2 && block_change_cycle == block_strobe_cycle,
                {what, ": active at the next strobe"});
          block_expect(next, timed ? STATUS_LATE : 8'h00, start + 8'd2, {what, ", next strobe"});
        end
        check(mismatches == seen, {what, ": every cycle as the reference"});
      end
    end
  endtask

  task automatic block_wrap_case();
    set_t previous;
    set_t next;
    int   seen;
    string what;
    what = "instance, COMMIT_AT 0 at count 254";
    seen = mismatches;
    block_advance_to(8'd254);
    previous = block_active;
    next = random_set();
    block_commit(1'b1, 8'd0, next, what);
    block_expect(previous, STATUS_PENDING | STATUS_TIMED | default_bit(previous), 8'd254, {what, ", committed"});
    block_pulse();
    block_expect(previous, STATUS_PENDING | STATUS_TIMED | default_bit(previous), 8'd255, {what, ", at 255"});
    block_pulse();
    check(block_change_count === 8'd0, {what, ": changed as the count wrapped to 0"});
    block_expect(next, 8'h00, 8'd0, {what, ", at 0"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // core reset after COMMIT_AT
  task automatic block_core_reset_case(input string what);
    set_t       first;
    logic [7:0] start;
    logic [7:0] at;
    int         arrivals;
    int         seen;
    seen = mismatches;
    first = random_set();
    start = block_count;
    at = start + 8'd2;
    block_commit(1'b1, at, first, what);
    block_expect(block_active, STATUS_PENDING | STATUS_TIMED | default_bit(block_active), start,
                 {what, ", committed"});

    arrivals = block_snapshots;
    core_reset_pin_n = 1'b0;
    #($urandom_range(60000, 20000));
    core_reset_pin_n = 1'b1;
    block_wait_snapshot(arrivals, what);
    check(block_last.timed && block_last.at === at && block_last.set === first && cfg_reload === 1'b1,
          {what, ": reload carries the committed timed set"});
    block_expect(DEFAULT_SET, STATUS_PENDING | STATUS_LATE | STATUS_DEFAULT, 8'd0, {what, ", reload arrived"});
    block_pulse();
    check(block_change_count === 8'd1 && block_change_cycle == block_strobe_cycle,
          {what, ": reload active at the first strobe"});
    block_expect(first, STATUS_LATE, 8'd1, {what, ", first strobe"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // ring reset after COMMIT_AT
  task automatic block_ring_reset_case();
    set_t       previous;
    set_t       first;
    logic [7:0] start;
    int         arrivals;
    int         seen;
    int         mark;
    string      what;
    what = "instance, ring reset after COMMIT_AT";
    seen = mismatches;
    previous = block_active;
    first = random_set();
    start = block_count;
    mark = block_activated.size();
    block_commit(1'b1, start + 8'd2, first, what);
    block_expect(previous, STATUS_PENDING | STATUS_TIMED | default_bit(previous), start, {what, ", committed"});

    arrivals = block_snapshots;
    block_known.push_back('{timed: 1'b0, at: 8'h00, set: DEFAULT_SET});
    ring_reset_pin_n = 1'b0;
    #($urandom_range(100000, 20000));
    ring_reset_pin_n = 1'b1;
    block_wait_snapshot(arrivals, what);
    check(!block_last.timed && block_last.set === DEFAULT_SET, {what, ": default set sent untimed"});
    #(200 * NS);
    block_expect(previous, STATUS_PENDING | default_bit(previous), start, {what, ", default pending"});
    block_read_set(DEFAULT_SET, what);
    block_pulse();
    check(block_change_count === start + 8'd1 && block_change_cycle == block_strobe_cycle,
          {what, ": default active at the next strobe"});
    block_expect(DEFAULT_SET, STATUS_DEFAULT, start + 8'd1, {what, ", next strobe"});
    block_pulse();
    block_expect(DEFAULT_SET, STATUS_DEFAULT, start + 8'd2, {what, ", at the timed set's A"});
    check(!ever_active(block_activated, mark, first), {what, ": timed set never active"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  task automatic block_run();
    logic [7:0] value;
    block_checking = 1'b1;
    block_known.push_back('{timed: 1'b0, at: 8'h00, set: DEFAULT_SET});
    #(200 * NS);
    ring_reset_pin_n = 1'b1;
    core_reset_pin_n = 1'b1;
    #(US);
    check(block_snapshots == 1 && block_last.set === DEFAULT_SET && !block_last.timed,
          "instance: default set sent after power-up");
    block_expect(DEFAULT_SET, STATUS_PENDING | STATUS_DEFAULT, 8'd0, "instance, power-up");
    ring_read(ADDRESS_COMMIT_AT, value);
    check(value === 8'h00, "instance: COMMIT_AT reads 0 when idle");
    block_pulse();
    block_expect(DEFAULT_SET, STATUS_DEFAULT, 8'd1, "instance, first strobe");

    block_in_time_case(2);
    block_in_time_case(1);
    block_in_time_case(4);
    block_late_case(0);
    block_late_case(5);
    block_late_case(200);
    block_second_commit_case();
    block_near_cases();
    block_wrap_case();
    block_advance_to(8'd10);
    block_core_reset_case("instance, core reset after COMMIT_AT");
    block_core_reset_case("instance, core reset after COMMIT_AT, A in the window of the restarted count");
    block_in_time_case(2);
    block_ring_reset_case();
    block_in_time_case(3);
    block_checking = 1'b0;
  endtask

  initial begin
    int random_cycles;
    random_cycles = 40000;
    void'($value$plusargs("random_cycles=%d", random_cycles));
    model_reset(stage_model);
    model_reset(block_model);

    stage_run(random_cycles);
    block_run();

    check(mismatches == 0, $sformatf("%0d cycles away from the reference", mismatches));
    $display("activation_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $fatal(1, "activation_tb: failed");
    $finish;
  end

  initial begin
    #(5000 * US);
    $fatal(1, "activation_tb: timeout");
  end

endmodule
