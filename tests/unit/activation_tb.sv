module activation_tb;

  localparam int SET_WIDTH = 51;
  localparam logic [SET_WIDTH-1:0] DEFAULT_SET = {3'd4, 8'h20, 8'h40, 8'hFF, 24'h064000};

  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;

  localparam logic [7:0] ADDRESS_COMMIT = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_STROBE_COUNT = 8'h09;
  localparam logic [7:0] ADDRESS_SYMBOL_COUNT = 8'h0A;
  localparam logic [7:0] ADDRESS_COMMIT_AT = 8'h0B;

  localparam logic [7:0] STATUS_DEFAULT = 8'h10;
  localparam logic [7:0] STATUS_PENDING = 8'h20;
  localparam logic [7:0] STATUS_LATE = 8'h40;
  localparam logic [7:0] STATUS_TIMED = 8'h80;

  localparam time NS = 1000;
  localparam time US = 1000000;
  localparam time STATUS_SETTLE = 1200 * NS;
  localparam time CORE_PERIOD = 941;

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

  // checks, counted by group for the closing lines
  int    passes = 0;
  int    failures = 0;
  int    mismatches = 0;
  string group = "strobe stage";
  string groups [$];
  int    group_checks [string];
  int    group_failures [string];

  function automatic void check(input bit condition, input string what);
    if (!group_checks.exists(group)) begin
      groups.push_back(group);
      group_checks[group] = 0;
      group_failures[group] = 0;
    end
    group_checks[group]++;
    if (condition) begin
      passes++;
    end else begin
      failures++;
      group_failures[group]++;
      if (group_failures[group] <= 40)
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
  wire  [7:0]  block_symbol_count;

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
    .core_symbol_count    (block_symbol_count)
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

  // sequencer on the instance's active set, short slot
  logic        block_close = 1'b0;
  logic        block_pass_done = 1'b0;
  logic        block_excess_done = 1'b0;
  wire         block_symbol_done;
  wire  [23:0] block_symbol_threshold;
  wire  [7:0]  block_symbol_weight_unused;
  wire  [7:0]  block_symbol_weight_qpsk;
  wire  [7:0]  block_symbol_weight_16qam;
  wire         block_pass_start;
  wire         block_pass_output;
  wire         block_busy;

  cfr_sequencer #(
    .SLOT (64)
  ) u_block_sequencer (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .symbol_close         (block_close),
    .close_grid           (1'b0),
    .close_received       (12'd3276),
    .symbol_done          (block_symbol_done),
    .active_threshold     (block_threshold),
    .active_weight_unused (block_weight_unused),
    .active_weight_qpsk   (block_weight_qpsk),
    .active_weight_16qam  (block_weight_16qam),
    .active_iterations    (block_iterations),
    .threshold            (block_symbol_threshold),
    .weight_unused        (block_symbol_weight_unused),
    .weight_qpsk          (block_symbol_weight_qpsk),
    .weight_16qam         (block_symbol_weight_16qam),
    .process_grid         (),
    .received             (),
    .pass_start           (block_pass_start),
    .pass_output          (block_pass_output),
    .feed_starting        (1'b0),
    .pass_done            (block_pass_done),
    .tone_enable          (block_busy),
    .tone_clear           (),
    .ifft_active          (),
    .ifft_out_valid       (1'b0),
    .peak_clear           (),
    .excess_start         (),
    .excess_done          (block_excess_done),
    .output_stalled       (1'b0),
    .symbol_count         (block_symbol_count)
  );

  int block_pass_timer = 0;
  bit block_pass_is_output = 1'b0;

  always @(posedge clk_core) begin
    block_pass_done <= 1'b0;
    block_excess_done <= 1'b0;
    if (block_pass_start === 1'b1) begin
      block_pass_timer <= 10;
      block_pass_is_output <= block_pass_output;
    end else if (block_pass_timer > 0) begin
      block_pass_timer <= block_pass_timer - 1;
      if (block_pass_timer == 1) begin
        block_pass_done <= 1'b1;
        block_excess_done <= !block_pass_is_output;
      end
    end
  end

  wire [SET_WIDTH-1:0] block_symbol_set = {u_block_sequencer.iterations, block_symbol_weight_16qam,
                                           block_symbol_weight_qpsk, block_symbol_weight_unused,
                                           block_symbol_threshold};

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
  snapshot_t  block_arrived [$];
  int         block_arrived_cycle [$];
  // the start of each arrival cycle, and the core clock's stretch up to it
  time        block_arrived_time [$];
  time        block_arrived_stretch [$];
  time        core_edge_last = 0;
  time        core_stretch = 0;

  function automatic bit snapshot_known(input snapshot_t snapshot);
    foreach (block_known[k])
      if (block_known[k].timed == snapshot.timed && block_known[k].set === snapshot.set
          && (!snapshot.timed || block_known[k].at === snapshot.at))
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    if (core_edge_last > 0 && $time - core_edge_last > CORE_PERIOD)
      core_stretch += $time - core_edge_last - CORE_PERIOD;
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
      block_arrived.push_back(block_last);
      block_arrived_cycle.push_back(core_cycle);
      block_arrived_time.push_back(core_edge_last);
      block_arrived_stretch.push_back(core_stretch);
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
    core_edge_last = $time;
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

  time last_data_beat = 0;
  time last_data_stretch = 0;
  bit  last_data_idle = 1'b0;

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
    // the edge that samples the data beat, and whether a snapshot was in transfer then
    last_data_beat = $time;
    last_data_stretch = core_stretch;
    last_data_idle = u_config.config_idle === 1'b1;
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

  // ring reads end on a ring edge, which the drifting core clock can meet in the same step, so the
  // strobe is raised after a core edge to have exactly one edge sample it
  task automatic block_pulse();
    core_step();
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

  // The crossing's times of doc/interface.rst (Registers). The table gives whole nanoseconds, so
  // each bound is taken to 0.5 ns, and the core clock's stretched cycles in the interval (this
  // bench's jitter) are added to the upper bound.
  int  crossing_checked [string];
  time crossing_min [string];
  time crossing_max [string];

  function automatic bit crossing_within(input time elapsed, input time stretch, input int low_ns, input int high_ns);
    return elapsed + 500 >= low_ns * NS && elapsed <= high_ns * NS + 500 + stretch;
  endfunction

  function automatic void crossing_note(input string row, input time elapsed);
    if (!crossing_checked.exists(row)) begin
      crossing_checked[row] = 0;
      crossing_min[row] = elapsed;
      crossing_max[row] = elapsed;
    end
    crossing_checked[row]++;
    crossing_min[row] = elapsed < crossing_min[row] ? elapsed : crossing_min[row];
    crossing_max[row] = elapsed > crossing_max[row] ? elapsed : crossing_max[row];
  endfunction

  function automatic void crossing_check(input string row, input time elapsed, input time stretch, input int low_ns,
                                         input int high_ns, input string what);
    crossing_note(row, elapsed);
    check(crossing_within(elapsed, stretch, low_ns, high_ns),
          $sformatf("%s: %s after %0d ps, the interface gives %0d to %0d ns (core clock stretched %0d ps)", what,
                    row, elapsed, low_ns, high_ns, stretch));
  endfunction

  // a row's closing line; a row that no case reached fails
  function automatic void crossing_report(input string row);
    check(crossing_checked.exists(row), {"crossing time never measured: ", row});
    if (crossing_checked.exists(row))
      $display("activation_tb: crossing time, %s: %0d to %0d ps (%0d cases)", row, crossing_min[row],
               crossing_max[row], crossing_checked[row]);
  endfunction

  task automatic block_commit(input bit timed, input logic [7:0] at, input set_t set, input string what);
    int  arrivals;
    int  listed;
    time sampled;
    time stretch;
    bit  idle;
    block_write_set(set);
    arrivals = block_snapshots;
    listed = block_arrived.size();
    block_known.push_back('{timed: timed, at: at, set: set});
    ring_write(timed ? ADDRESS_COMMIT_AT : ADDRESS_COMMIT, at);
    sampled = last_data_beat;
    stretch = last_data_stretch;
    idle = last_data_idle;
    block_poll(arrivals, what);
    if (block_checking && block_arrived.size() > listed) begin
      stretch = block_arrived_stretch[listed] - stretch;
      if (idle)
        crossing_check("commit to snapshot, no transfer in progress", block_arrived_time[listed] - sampled, stretch,
                       26, 27, what);
      else
        crossing_check("commit to snapshot, behind a transfer", block_arrived_time[listed] - sampled, stretch, 26, 75,
                       what);
    end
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

  // a symbol closed now, with the set it must latch
  task automatic block_symbol(input set_t expected, input string what);
    int cycles;
    check(block_busy === 1'b0, {what, ": sequencer idle"});
    block_close = 1'b1;
    core_step();
    block_close = 1'b0;
    core_step();
    check(block_busy === 1'b1 && block_symbol_set === as_latched(expected),
          $sformatf("%s: symbol latched %h, expected %h", what, block_symbol_set, as_latched(expected)));
    cycles = 0;
    while (block_symbol_done !== 1'b1 && cycles < 2000) begin
      core_step();
      cycles++;
    end
    check(block_symbol_done === 1'b1, {what, ": symbol done"});
    core_wait(2);
  endtask

  function automatic bit only_active(input set_t activated [$], input int from, input set_t first, input set_t second);
    for (int n = from; n < activated.size(); n++)
      if (activated[n] !== first && activated[n] !== second)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [7:0] reset_byte(input logic [7:0] address);
    return address == 8'h06 ? {5'd0, DEFAULT_SET[50:48]} : 8'(DEFAULT_SET >> (8 * address));
  endfunction

  // frame driven from now, 100 ps after an edge
  task automatic drive_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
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

  task automatic take_frame(output frame_t frame, input string what);
    for (int wait_cycles = 0; wait_cycles < 8 && returned.size() == 0; wait_cycles++)
      @(posedge clk_ring);
    check(returned.size() == 1, $sformatf("%s: %0d frames came back, expected 1", what, returned.size()));
    frame = returned.size() > 0 ? returned.pop_front() : 'x;
  endtask

  // register at a value of its own, so that a lost write and a lost read show
  task automatic block_mark_register(input logic [7:0] address, output logic [7:0] value);
    value = ~reset_byte(address);
    ring_write(address, value);
  endtask

  // after a ring reset: the default set sent, and the register read back
  task automatic block_after_ring_reset(input int arrivals, input logic [7:0] address, input logic [7:0] expected,
                                        input string what);
    logic [7:0] value;
    block_wait_snapshot(arrivals, what);
    check(!block_last.timed && block_last.set === DEFAULT_SET, {what, ": default set sent"});
    ring_read(address, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // rst_ring_n asserted lead ps ahead of the edge that samples the header, or the data beat
  task automatic block_assertion_case(input bit read, input int lead, input bit at_data);
    logic [7:0] address;
    logic [7:0] marked;
    logic [7:0] data;
    logic [7:0] header;
    logic [7:0] expected;
    frame_t     frame;
    int         arrivals;
    int         seen;
    string      what;
    what = $sformatf("instance, ring reset %0d ps before the %s of a %s", lead, at_data ? "data beat" : "header",
                     read ? "read" : "write");
    seen = mismatches;
    address = 8'($urandom_range(5));
    block_mark_register(address, marked);
    data = marked ^ 8'h5A;
    header = {PENDING, read, 5'd0};
    arrivals = block_snapshots;

    returned.delete();
    @(posedge clk_ring);
    #100;
    fork
      drive_frame(header, address, data);
      begin
        #((at_data ? 3 : 1) * 8 * NS - 100 - lead);
        ring_reset_pin_n = 1'b0;
      end
    join
    take_frame(frame, what);
    expected = {at_data ? DONE : REFUSED, read, 5'd0};
    check(frame.header === expected && frame.address === address,
          $sformatf("%s: header %h address %h, expected %h %h", what, frame.header, frame.address, expected, address));
    check(frame.data === data, $sformatf("%s: data beat %h, sent %h", what, frame.data, data));
    #($urandom_range(200, 40) * NS);
    ring_reset_pin_n = 1'b1;
    block_after_ring_reset(arrivals, address, reset_byte(address), what);
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // rst_ring_n pulse between two edges, header sampled 'after' cycles past the first edge after it
  task automatic block_short_reset_case(input bit read, input int after);
    logic [7:0] address;
    logic [7:0] marked;
    logic [7:0] data;
    logic [7:0] header;
    logic [7:0] expected;
    frame_t     frame;
    bit         taken;
    int         arrivals;
    int         seen;
    string      what;
    taken = after >= 3;
    what = $sformatf("instance, %s header %0d cycles after a short ring reset", read ? "read" : "write", after);
    seen = mismatches;
    address = 8'($urandom_range(5));
    block_mark_register(address, marked);
    data = marked ^ 8'hC3;
    header = {PENDING, read, 5'd0};
    arrivals = block_snapshots;

    returned.delete();
    @(posedge clk_ring);
    #100;
    fork
      begin
        #($urandom_range(3000, 100));
        ring_reset_pin_n = 1'b0;
        #($urandom_range(3000, 100));
        ring_reset_pin_n = 1'b1;
      end
      begin
        repeat (after) @(posedge clk_ring);
        if (after > 0)
          #100;
        drive_frame(header, address, data);
      end
    join
    take_frame(frame, what);
    expected = {taken ? DONE : REFUSED, read, 5'd0};
    check(frame.header === expected && frame.address === address,
          $sformatf("%s: header %h address %h, expected %h %h", what, frame.header, frame.address, expected, address));
    if (read && taken)
      check(frame.data === reset_byte(address), $sformatf("%s: read %h, expected %h", what, frame.data,
                                                          reset_byte(address)));
    else
      check(frame.data === data, $sformatf("%s: data beat %h, sent %h", what, frame.data, data));
    block_after_ring_reset(arrivals, address, !read && taken ? data : reset_byte(address), what);
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // first snapshot after a core release, and its cycle from the release
  task automatic block_first_after(input int arrivals, input int release_cycle, output snapshot_t first,
                                   output int arrival, input string what);
    for (int n = 0; n < 400 && block_arrived.size() == arrivals; n++)
      core_step();
    check(block_arrived.size() > arrivals, {what, ": a snapshot arrived after the release"});
    if (block_arrived.size() > arrivals) begin
      first = block_arrived[arrivals];
      arrival = block_arrived_cycle[arrivals] - release_cycle;
    end else begin
      first = '{timed: 1'bx, at: 8'hxx, set: 'x};
      arrival = -1;
    end
  endtask

  // S2 with other weights and iterations than S1
  function automatic set_t other_set(input set_t first);
    set_t second;
    second = first;
    second[47:32] = ~first[47:32];
    second[50:48] = first[50:48] == 3'd2 ? 3'd3 : 3'd2;
    return second;
  endfunction

  int reload_arrival_min = 1 << 30;
  int reload_arrival_max = -1;
  int flight_arrival_min = 1 << 30;
  int flight_arrival_max = -1;
  int flight_hits = 0;

  // rst_core_n asserted now: the ring's status words, if any is not 0, read 0 within the interface's time
  task automatic core_reset_blank(input string what);
    time asserted;
    time stretch;
    time edge_at;
    asserted = $time;
    stretch = core_stretch;
    core_reset_pin_n = 1'b0;
    if (u_config.ring_status === 8'h00 && u_config.ring_strobe_count === 8'h00 && u_config.ring_symbol_count === 8'h00)
      return;
    edge_at = asserted;
    for (int n = 0; n < 8; n++) begin
      @(posedge clk_ring);
      edge_at = $time;
      #1;
      if (u_config.ring_status === 8'h00 && u_config.ring_strobe_count === 8'h00
          && u_config.ring_symbol_count === 8'h00)
        break;
    end
    crossing_check("core reset to the status blank", edge_at - asserted, core_stretch - stretch, 16, 25, what);
  endtask

  // S1 active, S2 committed during a core reset, the first strobe 'offset' cycles after the release
  task automatic block_reset_commit_case(input bit timed, input int offset);
    set_t       first;
    set_t       second;
    set_t       expected;
    logic [7:0] at;
    snapshot_t  reload;
    int         arrivals;
    int         release_cycle;
    int         arrival;
    int         mark;
    int         seen;
    bit         arrived;
    time        released;
    time        stretch;
    string      what;
    what = $sformatf("instance, %s in a core reset, strobe %0d cycles after the release", timed ? "COMMIT_AT" : "COMMIT",
                     offset);
    seen = mismatches;

    // S1 timed, late and active
    first = random_set();
    block_commit(1'b1, block_count + 8'd50, first, {what, ", S1"});
    block_pulse();
    check(block_active === first, {what, ": S1 active before the reset"});
    #(3 * US);

    // A in the window of the restarted count, which the reload must not wait for
    second = other_set(first);
    at = timed ? 8'd3 : 8'($urandom);
    core_reset_blank(what);
    core_wait(300);
    block_write_set(second);
    block_known.push_back('{timed: timed, at: at, set: second});
    ring_write(timed ? ADDRESS_COMMIT_AT : ADDRESS_COMMIT, at);
    core_wait(2000);

    arrivals = block_arrived.size();
    mark = block_activated.size();
    #($urandom_range(900));
    core_reset_pin_n = 1'b1;
    released = $time;
    stretch = core_stretch;
    core_step();
    release_cycle = core_cycle - 1;
    while (core_cycle < release_cycle + offset - 1)
      core_step();
    block_strobe_in = 1'b1;
    core_step();
    block_strobe_in = 1'b0;
    core_wait(2);
    check(block_strobe_cycle == release_cycle + offset,
          $sformatf("%s: strobe %0d cycles after the release", what, block_strobe_cycle - release_cycle));
    arrived = block_arrived.size() > arrivals && block_arrived_cycle[arrivals] < block_strobe_cycle;
    expected = arrived ? second : DEFAULT_SET;
    check(block_active === expected, $sformatf("%s: active %h after the first strobe, expected %s %h", what,
                                               block_active, arrived ? "S2" : "the default set", expected));

    block_first_after(arrivals, release_cycle, reload, arrival, what);
    if (arrival >= 0)
      crossing_check("core release to the reload", block_arrived_time[arrivals] - released,
                     block_arrived_stretch[arrivals] - stretch, 28, 38, what);
    check(reload.set === second && reload.timed == timed && (!timed || reload.at === at),
          $sformatf("%s: first snapshot %h timed %b A %0d, expected S2 %h %b %0d", what, reload.set, reload.timed,
                    reload.at, second, timed, at));
    check(block_late === timed, $sformatf("%s: late %b at the first snapshot", what, block_late));
    if (arrival >= 0) begin
      reload_arrival_min = arrival < reload_arrival_min ? arrival : reload_arrival_min;
      reload_arrival_max = arrival > reload_arrival_max ? arrival : reload_arrival_max;
    end
    $display("activation_tb: %s: first snapshot %0d cycles after the release", what, arrival);

    while (core_cycle < block_strobe_cycle + 16)
      core_step();
    block_symbol(expected, {what, ", symbol after the first strobe"});

    // further strobes
    block_pulse();
    check(block_active === second && block_change_count === (arrived ? 8'd1 : 8'd2),
          $sformatf("%s: S2 active from count %0d, expected from the first strobe after its arrival", what,
                    block_change_count));
    block_pulse();
    block_symbol(second, {what, ", symbol after further strobes"});
    block_expect(second, timed ? STATUS_LATE : 8'h00, 8'd3, {what, ", further strobes"});
    check(!ever_active(block_activated, mark, first), {what, ": S1 never active after the release"});
    check(only_active(block_activated, mark, DEFAULT_SET, second), {what, ": default set, then S2 only"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // a commit still in transfer at the core reset's assertion, another during the reset
  task automatic block_reset_flight_case(input int delay);
    set_t      first;
    set_t      second;
    snapshot_t reload;
    frame_t    frame;
    int        arrivals;
    int        release_cycle;
    int        arrival;
    int        mark;
    int        seen;
    bit        in_flight;
    time       released;
    time       stretch;
    time       elapsed;
    string     what;
    what = $sformatf("instance, core reset %0d ring cycles after a COMMIT", delay);
    seen = mismatches;
    first = random_set();
    second = other_set(first);
    block_write_set(first);
    block_known.push_back('{timed: 1'b0, at: 8'h00, set: first});
    returned.delete();
    send_frame({PENDING, 1'b0, 1'b0, 4'd0}, ADDRESS_COMMIT, 8'h00);
    repeat (delay) @(posedge clk_ring);
    #($urandom_range(7800, 200));
    in_flight = commit || u_config.commit_pending || u_config.config_armed || u_config.config_request
                || u_config.config_acknowledge_ring;
    core_reset_pin_n = 1'b0;
    if (in_flight)
      flight_hits++;
    take_frame(frame, what);
    check(frame.header === {DONE, 6'd0}, {what, ": commit frame done"});

    core_wait(300);
    block_write_set(second);
    block_known.push_back('{timed: 1'b0, at: 8'h00, set: second});
    ring_write(ADDRESS_COMMIT, 8'h00);
    core_wait(2000);

    arrivals = block_arrived.size();
    mark = block_activated.size();
    #($urandom_range(900));
    core_reset_pin_n = 1'b1;
    released = $time;
    stretch = core_stretch;
    core_step();
    release_cycle = core_cycle - 1;
    block_first_after(arrivals, release_cycle, reload, arrival, what);
    // a snapshot that the ring loaded before it saw the core reset is in transfer at the reset
    if (arrival >= 0) begin
      elapsed = block_arrived_time[arrivals] - released;
      stretch = block_arrived_stretch[arrivals] - stretch;
      if (crossing_within(elapsed, stretch, 28, 38))
        crossing_note("core release to the reload", elapsed);
      else
        crossing_check("core release to the reload, a snapshot in transfer at the reset", elapsed, stretch, 54, 64,
                       what);
    end
    check(reload.set === second && !reload.timed,
          $sformatf("%s: first snapshot %h timed %b, expected the commit made in the reset %h", what, reload.set,
                    reload.timed, second));
    if (arrival >= 0 && in_flight) begin
      flight_arrival_min = arrival < flight_arrival_min ? arrival : flight_arrival_min;
      flight_arrival_max = arrival > flight_arrival_max ? arrival : flight_arrival_max;
    end
    $display("activation_tb: %s: transfer %s at the assertion, first snapshot %0d cycles after the release", what,
             in_flight ? "in flight" : "idle", arrival);
    core_wait(20);
    block_pulse();
    block_pulse();
    block_symbol(second, {what, ", symbol after two strobes"});
    block_expect(second, 8'h00, 8'd2, {what, ", two strobes on"});
    check(!ever_active(block_activated, mark, first), {what, ": set in flight never active after the release"});
    check(only_active(block_activated, mark, DEFAULT_SET, second), {what, ": default set, then the later commit only"});
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  // words the core held since a ring release
  wire  [23:0] core_words = {block_symbol_count, block_count, block_status};
  logic [23:0] words_held [$];
  bit          words_logging = 1'b0;

  always @(posedge clk_core)
    if (words_logging && words_held[$] !== core_words)
      words_held.push_back(core_words);

  // a read returns the status registers of its data beat's cycle, and a stale copy can last a
  // single ring cycle between two reads, so every ring edge is checked as if read there
  int stale_edges = 0;

  always @(posedge clk_ring)
    if (words_logging
        && !((u_config.ring_status === 8'h00 || word_held(ADDRESS_STATUS, u_config.ring_status))
             && (u_config.ring_strobe_count === 8'h00 || word_held(ADDRESS_STROBE_COUNT, u_config.ring_strobe_count))
             && (u_config.ring_symbol_count === 8'h00 || word_held(ADDRESS_SYMBOL_COUNT, u_config.ring_symbol_count))))
      stale_edges++;

  function automatic bit word_held(input logic [7:0] address, input logic [7:0] value);
    foreach (words_held[k])
      if ((address == ADDRESS_STATUS && words_held[k][7:0] === value)
          || (address == ADDRESS_STROBE_COUNT && words_held[k][15:8] === value)
          || (address == ADDRESS_SYMBOL_COUNT && words_held[k][23:16] === value))
        return 1'b1;
    return 1'b0;
  endfunction

  time status_blank_min = 0;
  time status_blank_max = 0;
  int  status_cases = 0;

  // rst_ring_n held while strobes and a symbol move the core's words, then reads back to back
  task automatic block_status_reset_case(input int hold);
    logic [7:0] addresses [$];
    time        read_at [$];
    logic [7:0] address;
    logic [7:0] stale_count;
    frame_t     frame;
    time        released;
    time        blank;
    int         arrivals;
    int         seen;
    int         done;
    bit         copied;
    time        asserted;
    string      what;
    what = $sformatf("instance, status reads after a ring reset of %0d us", hold);
    seen = mismatches;
    block_pulse();
    block_symbol(block_active, {what, ", symbol ahead of the reset"});
    #(STATUS_SETTLE);
    arrivals = block_snapshots;

    ring_reset_pin_n = 1'b0;
    asserted = $time;
    stale_count = block_count;
    #(US);
    for (int n = 0; n < 3; n++) begin
      block_pulse();
      core_wait(200);
    end
    block_symbol(block_active, {what, ", symbol in the reset"});
    check(block_count !== stale_count && block_count !== 8'h00, {what, ": core count moved in the reset"});
    if ($time < asserted + hold * US)
      #(asserted + hold * US - $time);
    @(posedge clk_ring);
    #($urandom_range(7900, 100));
    words_held.delete();
    words_held.push_back(core_words);
    stale_edges = 0;
    words_logging = 1'b1;
    ring_reset_pin_n = 1'b1;
    released = $time;

    // counts first, since a stale copy would show there
    returned.delete();
    for (int n = 0; n < 80; n++) begin
      if (n < 16)
        address = n % 2 ? ADDRESS_SYMBOL_COUNT : ADDRESS_STROBE_COUNT;
      else
        address = n % 3 == 0 ? ADDRESS_STATUS : n % 3 == 1 ? ADDRESS_STROBE_COUNT : ADDRESS_SYMBOL_COUNT;
      send_frame({PENDING, 1'b1, 1'b0, 4'd0}, address, 8'hFF);
      addresses.push_back(address);
      read_at.push_back($time - 100);
    end
    repeat (4) @(posedge clk_ring);
    words_logging = 1'b0;
    check(returned.size() == 80, $sformatf("%s: %0d of 80 reads came back", what, returned.size()));

    done = 0;
    copied = 1'b0;
    blank = 0;
    for (int n = 0; n < returned.size() && n < 80; n++) begin
      frame = returned[n];
      if (frame.header === {REFUSED, 1'b1, 5'd0} && done == 0)
        continue;
      check(frame.header === {DONE, 1'b1, 5'd0} && frame.address === addresses[n],
            $sformatf("%s: read %0d returned header %h address %h", what, n, frame.header, frame.address));
      done++;
      check(frame.data === 8'h00 || word_held(addresses[n], frame.data),
            $sformatf("%s: register %h reads %h %0d ns after the release, a word the core held only before it",
                      what, addresses[n], frame.data, (read_at[n] - released) / NS));
      if (!copied && addresses[n] == ADDRESS_STROBE_COUNT && frame.data === block_count) begin
        copied = 1'b1;
        blank = read_at[n] - released;
      end
    end
    check(stale_edges == 0, $sformatf("%s: status registers held a word from before the release at %0d ring edges",
                                      what, stale_edges));
    check(done > 60, $sformatf("%s: %0d reads taken", what, done));
    check(copied && blank < US, $sformatf("%s: first STROBE_COUNT read with the count sampled %0d ns after the release",
                                          what, blank / NS));
    if (copied) begin
      status_blank_min = status_cases == 0 || blank < status_blank_min ? blank : status_blank_min;
      status_blank_max = status_cases == 0 || blank > status_blank_max ? blank : status_blank_max;
      status_cases++;
    end
    block_wait_snapshot(arrivals, what);
    check(mismatches == seen, {what, ": every cycle as the reference"});
  endtask

  task automatic block_run();
    logic [7:0] value;
    int         leads [4];
    group = "instance";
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

    group = "ring reset at a frame";
    leads = '{100, 1000, 4000, $urandom_range(7800, 100)};
    foreach (leads[k])
      for (int read = 0; read <= 1; read++)
        block_assertion_case(read[0], leads[k], 1'b0);
    for (int read = 0; read <= 1; read++) begin
      block_assertion_case(read[0], 100, 1'b1);
      block_assertion_case(read[0], 4000, 1'b1);
    end

    group = "short ring reset";
    for (int after = 0; after <= 3; after++)
      for (int read = 0; read <= 1; read++)
        block_short_reset_case(read[0], after);

    group = "commit in a core reset";
    for (int timed = 0; timed <= 1; timed++)
      for (int offset = 10; offset <= 70; offset += 10)
        block_reset_commit_case(timed[0], offset);
    for (int delay = 0; delay <= 6; delay++)
      block_reset_flight_case(delay);
    check(flight_hits > 0, $sformatf("core reset with a transfer in flight in %0d of 7 cases", flight_hits));
    $display("activation_tb: reload after a core reset: first snapshot %0d to %0d cycles after the release",
             reload_arrival_min, reload_arrival_max);
    $display("activation_tb: reload behind a transfer in flight: first snapshot %0d to %0d cycles after the release",
             flight_arrival_min, flight_arrival_max);
    crossing_report("core reset to the status blank");
    crossing_report("core release to the reload");
    crossing_report("core release to the reload, a snapshot in transfer at the reset");

    group = "status after a ring reset";
    block_status_reset_case(3);
    block_status_reset_case(5);
    block_status_reset_case(8);
    // the sampling edge of the first STROBE_COUNT read's data beat with the count; reads of it are 64 ns apart
    $display("activation_tb: status after a ring reset: count first read %0d to %0d ns after the release (%0d cases)",
             status_blank_min / NS, status_blank_max / NS, status_cases);
    crossing_report("commit to snapshot, no transfer in progress");
    if (crossing_checked.exists("commit to snapshot, behind a transfer"))
      crossing_report("commit to snapshot, behind a transfer");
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

    group = "all cases";
    check(mismatches == 0, $sformatf("%0d cycles away from the reference", mismatches));
    foreach (groups[k])
      $display("activation_tb: %s: %0d checks, %0d failed", groups[k], group_checks[groups[k]],
               group_failures[groups[k]]);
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
