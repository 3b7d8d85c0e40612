// verilator lint_off ZERODLY
module ring_tb;

  localparam int NODES = 4;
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

  localparam time NS = 1000;
  localparam time US = 1000000;
  localparam time SETTLE = 1500 * NS;

  localparam int PHASES = 7;
  localparam int KINDS = 4;
  localparam int RING_ALONE = 0;
  localparam int CORE_ALONE = 1;
  localparam int RING_FIRST = 2;
  localparam int CORE_FIRST = 3;

  typedef struct packed {
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
  } frame_t;

  // checks
  int passes = 0;
  int failures = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("%0t ring_tb: FAIL %s", $time, what);
    end
  endfunction

  function automatic void monitor_fail(input string what);
    failures++;
    if (failures < 50)
      $display("%0t ring_tb: FAIL %s", $time, what);
  endfunction

  // clocks, the core period stretched now and then so that the phase drifts
  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;

  always #4000 clk_ring = ~clk_ring;

  initial begin
    forever begin
      #470 clk_core = 1'b1;
      #471 clk_core = 1'b0;
      if ($urandom_range(31) == 0)
        #($urandom_range(120));
    end
  end

  // resets
  logic [NODES-1:0] ring_reset_pin_n = '0;
  logic             core_reset_pin_n = 1'b0;
  wire  [NODES-1:0] node_rst_n;
  wire              core_rst_n;
  time              reset_activity_at = 0;

  for (genvar i = 0; i < NODES; i++) begin : g_ring_reset
    cfr_reset_sync u_reset_sync (
      .clk         (clk_ring),
      .rst_async_n (ring_reset_pin_n[i]),
      .test_mode   (1'b0),
      .rst_n       (node_rst_n[i])
    );
  end

  cfr_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (core_reset_pin_n),
    .test_mode   (1'b0),
    .rst_n       (core_rst_n)
  );

  // ring chain
  logic                   source_valid = 1'bx;
  logic [7:0]             source_data = 8'hxx;
  wire  [NODES:0]         ring_valid;
  wire  [NODES:0][7:0]    ring_data;
  wire  [NODES-1:0]       commit;
  wire  [NODES-1:0]       commit_timed;
  wire  [NODES-1:0][7:0]  commit_count;
  wire  [NODES-1:0]       commit_busy;
  wire  [NODES-1:0][7:0]  node_status;
  wire  [NODES-1:0][7:0]  node_strobe_count;
  wire  [NODES-1:0][7:0]  node_symbol_count;
  wire  [NODES-1:0][23:0] shadow_threshold;
  wire  [NODES-1:0][7:0]  shadow_weight_unused;
  wire  [NODES-1:0][7:0]  shadow_weight_qpsk;
  wire  [NODES-1:0][7:0]  shadow_weight_16qam;
  wire  [NODES-1:0][2:0]  shadow_iterations;

  assign ring_valid[0] = source_valid;
  assign ring_data[0] = source_data;

  for (genvar i = 0; i < NODES; i++) begin : g_node
    cfr_ring_node u_node (
      .clk                  (clk_ring),
      .rst_n                (node_rst_n[i]),
      .ring_in_valid        (ring_valid[i]),
      .ring_in_data         (ring_data[i]),
      .ring_out_valid       (ring_valid[i+1]),
      .ring_out_data        (ring_data[i+1]),
      .shadow_threshold     (shadow_threshold[i]),
      .shadow_weight_unused (shadow_weight_unused[i]),
      .shadow_weight_qpsk   (shadow_weight_qpsk[i]),
      .shadow_weight_16qam  (shadow_weight_16qam[i]),
      .shadow_iterations    (shadow_iterations[i]),
      .commit               (commit[i]),
      .commit_timed         (commit_timed[i]),
      .commit_count         (commit_count[i]),
      .commit_busy          (commit_busy[i]),
      .status               (node_status[i]),
      .strobe_count         (node_strobe_count[i]),
      .symbol_count         (node_symbol_count[i])
    );

    if (i > 0) begin : g_fixed_status
      assign commit_busy[i] = 1'b0;
      assign node_status[i] = 8'h10 + 8'(i);
      assign node_strobe_count[i] = 8'h20 + 8'(i);
      assign node_symbol_count[i] = 8'h30 + 8'(i);
    end
  end

  // configuration crossing on the first node
  logic [7:0]  core_status = 8'h3C;
  logic [7:0]  core_strobe_count = 8'h00;
  logic [7:0]  core_symbol_count = 8'hA5;
  wire         cfg_valid;
  wire         cfg_reload;
  wire         cfg_timed;
  wire  [7:0]  cfg_count;
  wire  [23:0] cfg_threshold;
  wire  [7:0]  cfg_weight_unused;
  wire  [7:0]  cfg_weight_qpsk;
  wire  [7:0]  cfg_weight_16qam;
  wire  [2:0]  cfg_iterations;

  cfr_config_sync u_config (
    .clk_ring             (clk_ring),
    .rst_ring_n           (node_rst_n[0]),
    .commit               (commit[0]),
    .commit_timed         (commit_timed[0]),
    .commit_count         (commit_count[0]),
    .shadow_threshold     (shadow_threshold[0]),
    .shadow_weight_unused (shadow_weight_unused[0]),
    .shadow_weight_qpsk   (shadow_weight_qpsk[0]),
    .shadow_weight_16qam  (shadow_weight_16qam[0]),
    .shadow_iterations    (shadow_iterations[0]),
    .commit_busy          (commit_busy[0]),
    .ring_status          (node_status[0]),
    .ring_strobe_count    (node_strobe_count[0]),
    .ring_symbol_count    (node_symbol_count[0]),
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
    .core_status          (core_status),
    .core_strobe_count    (core_strobe_count),
    .core_symbol_count    (core_symbol_count)
  );

  wire [SET_WIDTH-1:0] cfg_set = {cfg_iterations, cfg_weight_16qam, cfg_weight_qpsk,
                                  cfg_weight_unused, cfg_threshold};

  // register model
  logic [7:0]           reset_bytes [7] = '{8'h00, 8'h40, 8'h06, 8'hFF, 8'h40, 8'h20, 8'h04};
  logic [7:0]           shadow_model [NODES][7];
  logic [SET_WIDTH-1:0] committed_model = DEFAULT_SET;
  logic [SET_WIDTH-1:0] known_sets [$];

  function automatic logic [SET_WIDTH-1:0] shadow_set(input int node);
    return {shadow_model[node][6][2:0], shadow_model[node][5], shadow_model[node][4],
            shadow_model[node][3], shadow_model[node][2], shadow_model[node][1],
            shadow_model[node][0]};
  endfunction

  function automatic void reset_node_model(input int node);
    for (int a = 0; a < 7; a++)
      shadow_model[node][a] = reset_bytes[a];
    if (node == 0)
      committed_model = DEFAULT_SET;
  endfunction

  function automatic void apply_write(input int node, input logic [7:0] address, input logic [7:0] data);
    if (address < 8'h06) begin
      shadow_model[node][address[2:0]] = data;
    end else if (address == 8'h06) begin
      shadow_model[node][6] = {5'd0, data[2:0]};
    end else if ((address == ADDRESS_COMMIT || address == ADDRESS_COMMIT_AT) && node == 0) begin
      committed_model = shadow_set(0);
      known_sets.push_back(committed_model);
    end
  endfunction

  // status words that the core sends, tied so that a torn copy shows
  function automatic logic [23:0] status_word(input logic [7:0] index);
    return {index ^ 8'hA5, index, index + 8'h3C};
  endfunction

  // returned frames
  frame_t     returned [$];
  logic [7:0] return_beats [3];
  int         return_count = 0;
  bit         monitors_on = 1'b0;

  always @(posedge clk_ring) begin
    if (ring_valid[NODES] === 1'b1) begin
      if (return_count < 3)
        return_beats[return_count] = ring_data[NODES];
      return_count++;
    end else if (ring_valid[NODES] === 1'b0) begin
      if (return_count == 3)
        returned.push_back({return_beats[0], return_beats[1], return_beats[2]});
      else if (return_count != 0)
        monitor_fail($sformatf("returned frame of %0d beats", return_count));
      return_count = 0;
    end
  end

  // four-state recovery of the pass-through
  logic [NODES:0]   valid_known = '0;
  logic [NODES-1:0] idle_seen = '0;

  always @(posedge clk_ring) begin
    for (int i = 0; i < NODES; i++)
      if (ring_valid[i] === 1'b0)
        idle_seen[i] <= 1'b1;
  end

  always @(negedge clk_ring) begin
    for (int i = 0; i < NODES; i++) begin
      if (valid_known[i] && $isunknown(ring_valid[i+1]))
        monitor_fail($sformatf("node %0d valid unknown after a known input", i));
      if (idle_seen[i] && ring_valid[i+1] === 1'b1 && $isunknown(ring_data[i+1]))
        monitor_fail($sformatf("node %0d data unknown after an idle beat", i));
    end
    for (int i = 0; i <= NODES; i++)
      valid_known[i] = !$isunknown(ring_valid[i]);
  end

  // snapshots in the core
  int unsigned          snapshot_count = 0;
  logic [SET_WIDTH-1:0] snapshots [$];
  logic [SET_WIDTH-1:0] previous_cfg_set;
  logic                 previous_core_rst_n = 1'b0;

  always @(posedge clk_core) begin
    if (monitors_on) begin
      if (cfg_valid === 1'b1) begin
        bit found;
        found = 1'b0;
        foreach (known_sets[k])
          if (known_sets[k] === cfg_set)
            found = 1'b1;
        if (!found)
          monitor_fail($sformatf("snapshot %h was never committed", cfg_set));
        snapshot_count++;
        snapshots.push_back(cfg_set);
      end else if (cfg_set !== previous_cfg_set && previous_core_rst_n === 1'b1) begin
        monitor_fail("configuration changed without cfg_valid");
      end
      if (core_rst_n === 1'b1 && previous_core_rst_n === 1'b0 && cfg_set !== DEFAULT_SET)
        monitor_fail("core reset left a set other than the default");
    end
    previous_cfg_set = cfg_set;
    previous_core_rst_n = core_rst_n;
  end

  // status words in the ring domain
  logic [7:0] status_index = 8'h00;
  time        status_changed_at = 0;
  bit         status_paused = 1'b0;

  initial begin
    forever begin
      #($urandom_range(3000, 100) * NS);
      @(posedge clk_core);
      #50;
      if (!status_paused) begin
        status_index = status_index + 8'd1 + 8'($urandom_range(6));
        {core_symbol_count, core_strobe_count, core_status} = status_word(status_index);
        status_changed_at = $time;
      end
    end
  end

  wire [23:0] status_copy = {node_symbol_count[0], node_strobe_count[0], node_status[0]};

  always @(posedge clk_ring) begin
    if (monitors_on) begin
      if (status_copy !== 24'h0 && status_copy !== status_word(status_copy[15:8]))
        monitor_fail($sformatf("torn status copy %h", status_copy));
      if ($time - status_changed_at > US && $time - reset_activity_at > US
          && core_reset_pin_n && ring_reset_pin_n[0] && status_copy !== status_word(status_index))
        monitor_fail($sformatf("status copy %h behind the core word %h by over 1 us",
                               status_copy, status_word(status_index)));
    end
  end

  // crossing data changes only while the far side holds no request that it has yet to capture
  always @(posedge clk_ring) begin
    if (monitors_on && node_rst_n[0] === 1'b1 && u_config.config_load === 1'b1 && core_rst_n === 1'b1
        && (u_config.u_config_request_sync.stage1 === 1'b1 || u_config.config_request_core === 1'b1)
        && u_config.config_acknowledge === 1'b0)
      monitor_fail("snapshot reloaded under a request the core has not captured");
  end

  always @(posedge clk_core) begin
    if (monitors_on && core_rst_n === 1'b1 && u_config.status_load === 1'b1 && node_rst_n[0] === 1'b1
        && (u_config.u_status_request_sync.stage1 === 1'b1 || u_config.status_request_ring === 1'b1)
        && u_config.status_acknowledge === 1'b0)
      monitor_fail("status words reloaded under a request the ring has not captured");
  end

  // commits that land during a transfer
  int unsigned busy_commits = 0;

  always @(posedge clk_ring) begin
    if (commit[0] === 1'b1
        && (u_config.config_armed || u_config.config_request || u_config.config_acknowledge_ring))
      busy_commits++;
  end

  // ring controller, driving 100 ps after the edge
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
    source_data = 8'hxx;
  endtask

  task automatic receive_frame(output frame_t frame);
    for (int wait_cycles = 0; wait_cycles < 16 && returned.size() == 0; wait_cycles++)
      @(posedge clk_ring);
    if (returned.size() == 0) begin
      check(1'b0, "frame did not come back");
      frame = 'x;
    end else begin
      frame = returned.pop_front();
    end
  endtask

  function automatic logic [7:0] header_of(input logic [1:0] status, input bit read, input int hop);
    return {status, read, 1'b0, 4'(hop)};
  endfunction

  function automatic logic [7:0] returned_header(input logic [1:0] status, input bit read, input int hop);
    if (hop >= NODES)
      return header_of(status, read, hop - NODES);
    return header_of(status, read, 0);
  endfunction

  task automatic write_register(input int hop, input logic [7:0] address, input logic [7:0] data,
                                input logic [1:0] expected = DONE);
    frame_t frame;
    send_frame(header_of(PENDING, 1'b0, hop), address, data);
    receive_frame(frame);
    check(frame.header === returned_header(expected, 1'b0, hop),
          $sformatf("write hop %0d address %h: header %h", hop, address, frame.header));
    check(frame.address === address && frame.data === data,
          $sformatf("write hop %0d address %h: beats changed", hop, address));
    if (expected == DONE && hop < NODES)
      apply_write(hop, address, data);
  endtask

  task automatic read_register(input int hop, input logic [7:0] address, output logic [7:0] value,
                               input logic [1:0] expected = DONE);
    frame_t frame;
    logic [7:0] filler;
    filler = 8'($urandom);
    send_frame(header_of(PENDING, 1'b1, hop), address, filler);
    receive_frame(frame);
    check(frame.header === returned_header(expected, 1'b1, hop),
          $sformatf("read hop %0d address %h: header %h", hop, address, frame.header));
    check(frame.address === address, $sformatf("read hop %0d address %h: address changed", hop, address));
    if (expected != DONE)
      check(frame.data === filler, $sformatf("read hop %0d address %h: data changed", hop, address));
    value = frame.data;
  endtask

  task automatic check_register(input int hop, input logic [7:0] address);
    logic [7:0] value;
    logic [7:0] expected;
    read_register(hop, address, value);
    if (address < 8'h07)
      expected = shadow_model[hop][address[2:0]];
    else if (address == ADDRESS_STATUS && hop > 0)
      expected = 8'h10 + 8'(hop);
    else if (address == ADDRESS_STROBE_COUNT && hop > 0)
      expected = 8'h20 + 8'(hop);
    else if (address == ADDRESS_SYMBOL_COUNT && hop > 0)
      expected = 8'h30 + 8'(hop);
    else
      expected = 8'h00;
    check(value === expected, $sformatf("node %0d register %h reads %h, expected %h", hop, address, value, expected));
  endtask

  task automatic check_shadows(input int node);
    for (int a = 0; a < 7; a++)
      check_register(node, 8'(a));
  endtask

  task automatic write_set(input int node, input logic [SET_WIDTH-1:0] set);
    for (int a = 0; a < 6; a++)
      write_register(node, 8'(a), set[8*a +: 8]);
    write_register(node, 8'h06, {5'd0, set[50:48]});
  endtask

  function automatic logic [SET_WIDTH-1:0] random_set();
    logic [SET_WIDTH-1:0] set;
    set = {3'($urandom), 16'($urandom), 32'($urandom)};
    return set;
  endfunction

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring);
  endtask

  // handshake phases of the configuration transfer
  function automatic bit in_phase(input int phase);
    case (phase)
      0: return !u_config.config_armed && !u_config.config_request && !u_config.config_acknowledge
                && !u_config.config_acknowledge_ring && !u_config.commit_pending
                && !u_config.reload && !u_config.reload_ring;
      1: return u_config.config_armed;
      2: return u_config.config_request && !u_config.config_acknowledge;
      3: return u_config.config_request && u_config.config_acknowledge && !u_config.config_acknowledge_ring;
      4: return !u_config.config_request && u_config.config_acknowledge;
      5: return !u_config.config_request && !u_config.config_acknowledge && u_config.config_acknowledge_ring;
      6: return u_config.reload && !u_config.config_request && core_rst_n;
      default: return 1'b0;
    endcase
  endfunction

  // handshake phases of the status transfer
  function automatic bit in_status_phase(input int phase);
    case (phase)
      0: return u_config.status_request && !u_config.u_status_request_sync.stage1;
      1: return u_config.status_request && u_config.u_status_request_sync.stage1 && !u_config.status_acknowledge;
      2: return u_config.status_request && u_config.status_acknowledge;
      3: return !u_config.status_request && u_config.status_acknowledge;
      4: return !u_config.status_request && !u_config.status_acknowledge && u_config.status_acknowledge_core;
      default: return 1'b0;
    endcase
  endfunction

  localparam int STATUS_PHASES = 5;

  string status_phase_names [STATUS_PHASES] = '{"request high, not yet sampled", "request in the synchronizer",
                                                "request and acknowledge high", "acknowledge high after request",
                                                "acknowledge low, not yet seen"};
  int    status_phase_hits [STATUS_PHASES][2];

  string phase_names [PHASES] = '{"idle", "armed", "request high, no acknowledge",
                                  "request and acknowledge high", "acknowledge high after request",
                                  "acknowledge low, not yet seen", "reload pending"};
  string kind_names [KINDS] = '{"ring reset", "core reset", "ring then core reset",
                                "core then ring reset"};
  int    phase_hits [PHASES][KINDS];
  int unsigned snapshots_at_release = 0;

  task automatic note_reset();
    reset_activity_at = $time;
  endtask

  // resets are asserted and released at arbitrary times within a cycle
  task automatic pulse_core_reset(input int hold_ps);
    core_reset_pin_n = 1'b0;
    note_reset();
    #(hold_ps);
    core_reset_pin_n = 1'b1;
    note_reset();
  endtask

  task automatic apply_reset(input int kind);
    int first_hold;
    int second_hold;
    first_hold = $urandom_range(20000, 200);
    second_hold = $urandom_range(6000, 100);
    case (kind)
      RING_ALONE: begin
        ring_reset_pin_n[0] = 1'b0;
        note_reset();
        #(first_hold);
        ring_reset_pin_n[0] = 1'b1;
      end
      CORE_ALONE: begin
        pulse_core_reset(second_hold);
      end
      RING_FIRST: begin
        ring_reset_pin_n[0] = 1'b0;
        note_reset();
        #($urandom_range(10000, 1));
        core_reset_pin_n = 1'b0;
        #(second_hold);
        if ($urandom_range(1) == 1) begin
          core_reset_pin_n = 1'b1;
          #($urandom_range(10000, 1));
          ring_reset_pin_n[0] = 1'b1;
        end else begin
          ring_reset_pin_n[0] = 1'b1;
          #($urandom_range(10000, 1));
          core_reset_pin_n = 1'b1;
        end
      end
      default: begin
        core_reset_pin_n = 1'b0;
        note_reset();
        #($urandom_range(3000, 1));
        ring_reset_pin_n[0] = 1'b0;
        #(first_hold);
        if ($urandom_range(1) == 1) begin
          core_reset_pin_n = 1'b1;
          #($urandom_range(10000, 1));
          ring_reset_pin_n[0] = 1'b1;
        end else begin
          ring_reset_pin_n[0] = 1'b1;
          #($urandom_range(10000, 1));
          core_reset_pin_n = 1'b1;
        end
      end
    endcase
    note_reset();
    snapshots_at_release = snapshot_count;
    if (kind != CORE_ALONE)
      reset_node_model(0);
  endtask

  // settle and check the outcome of a reset
  task automatic check_settled(input string what);
    logic [7:0] busy;
    #(SETTLE);
    @(posedge clk_ring);
    check(in_phase(0), {what, ": handshake idle"});
    check(cfg_set === committed_model,
          $sformatf("%s: core holds %h, expected %h", what, cfg_set, committed_model));
    check(snapshot_count > snapshots_at_release, {what, ": a snapshot arrived after the reset"});
    read_register(0, ADDRESS_COMMIT, busy);
    check(busy === 8'h00, {what, ": COMMIT reads idle"});
    check_shadows(0);
  endtask

  function automatic bit in_either_phase(input bit status_side, input int phase);
    return status_side ? in_status_phase(phase) : in_phase(phase);
  endfunction

  task automatic hunt_phase(input int phase, input int kind, output bit hit, input bit status_side = 1'b0);
    hit = 1'b0;
    for (int step = 0; step < 200 && !hit; step++) begin
      @(negedge clk_core or negedge clk_ring);
      if (in_either_phase(status_side, phase)) begin
        #($urandom_range(300));
        if (in_either_phase(status_side, phase)) begin
          hit = 1'b1;
          apply_reset(kind);
        end
      end
    end
  endtask

  task automatic reset_episode(input int phase, input int kind);
    bit hit;
    frame_t frame;
    logic [SET_WIDTH-1:0] set;
    string what;
    what = $sformatf("%s in phase '%s'", kind_names[kind], phase_names[phase]);
    hit = 1'b0;
    for (int attempt = 0; attempt < 20 && !hit; attempt++) begin
      // shadow writes that the reset must not send
      if (kind == CORE_ALONE)
        write_register(0, 8'($urandom_range(5)), 8'($urandom));

      if (phase == 0) begin
        hunt_phase(0, kind, hit);
      end else if (phase == 6) begin
        pulse_core_reset($urandom_range(3000, 100));
        hunt_phase(6, kind, hit);
        if (!hit)
          #(SETTLE);
      end else begin
        set = random_set();
        write_set(0, set);
        known_sets.push_back(set);
        send_frame(header_of(PENDING, 1'b0, 0), ADDRESS_COMMIT, 8'($urandom));
        committed_model = set;
        fork
          hunt_phase(phase, kind, hit);
          begin
            receive_frame(frame);
            check(frame.header === header_of(DONE, 1'b0, 0), {what, ": commit frame done"});
            if (kind == CORE_ALONE)
              write_register(0, 8'($urandom_range(5)), 8'($urandom));
          end
        join
        if (!hit)
          #(SETTLE);
      end
    end
    check(hit, {what, ": phase reached"});
    if (hit) begin
      phase_hits[phase][kind]++;
      check_settled(what);
    end
  endtask

  task automatic status_episode(input int phase, input int kind);
    bit hit;
    string what;
    what = $sformatf("%s in status phase '%s'", kind_names[kind], status_phase_names[phase]);
    hunt_phase(phase, kind, hit, 1'b1);
    check(hit, {what, ": phase reached"});
    if (hit) begin
      status_phase_hits[phase][kind]++;
      check_settled(what);
      check(status_copy === status_word(status_index) || $time - status_changed_at < US,
            {what, ": status copy follows the core"});
    end
  endtask

  // random reset times against the transfer
  task automatic random_episode(input int index);
    int kind;
    frame_t frame;
    logic [SET_WIDTH-1:0] set;
    kind = $urandom_range(KINDS - 1);
    set = random_set();
    write_set(0, set);
    send_frame(header_of(PENDING, 1'b0, 0), ADDRESS_COMMIT, 8'h00);
    known_sets.push_back(set);
    committed_model = set;
    #($urandom_range(150000));
    apply_reset(kind);
    receive_frame(frame);
    check(frame.header === header_of(DONE, 1'b0, 0), "random episode: commit frame done");
    check_settled($sformatf("random episode %0d (%s)", index, kind_names[kind]));
  endtask

  // tests
  int episodes = 3;
  int random_episodes = 40;

  initial begin
    frame_t frame;
    logic [7:0] value;
    logic [7:0] values [3];
    logic [SET_WIDTH-1:0] first_set;
    logic [SET_WIDTH-1:0] second_set;
    int unsigned count;
    int unsigned busy_before;

    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("random_episodes=%d", random_episodes));
    for (int n = 0; n < NODES; n++)
      reset_node_model(n);
    known_sets.push_back(DEFAULT_SET);
    for (int p = 0; p < PHASES; p++)
      for (int k = 0; k < KINDS; k++)
        phase_hits[p][k] = 0;
    for (int p = 0; p < STATUS_PHASES; p++)
      for (int k = 0; k < 2; k++)
        status_phase_hits[p][k] = 0;

    // unknown ring, every node in reset
    wait_ring(3);
    @(posedge clk_ring);
    #100;
    source_valid = 1'b0;
    write_register(1, 8'h00, 8'h11, REFUSED);
    write_register(3, 8'h01, 8'h22, REFUSED);
    write_register(6, 8'h02, 8'h33, PENDING);
    read_register(0, 8'h03, value, REFUSED);
    read_register(2, 8'h03, value, REFUSED);
    check(!$isunknown(ring_valid), "valid known through nodes in reset");

    // release, the ring sends the default set
    monitors_on = 1'b1;
    core_reset_pin_n = 1'b1;
    ring_reset_pin_n = '1;
    note_reset();
    #(SETTLE);
    check(snapshot_count == 1 && snapshots[0] === DEFAULT_SET, "default set sent after the first reset");
    check(in_phase(0), "handshake idle after the first reset");

    // every register of every node
    for (int hop = 0; hop < NODES; hop++) begin
      for (int a = 0; a < 12; a++)
        if (hop > 0 || a < 7 || a > 10)
          check_register(hop, 8'(a));
      check_register(hop, 8'h7F);
      check_register(hop, 8'hFF);
      for (int a = 0; a < 7; a++)
        write_register(hop, 8'(a), 8'($urandom));
      write_register(hop, ADDRESS_STATUS, 8'h5A);
      if (hop == 0)
        apply_write(0, ADDRESS_COMMIT_AT, 8'h5A);
      write_register(hop, 8'h0B, 8'h5A);
      write_register(hop, 8'hC3, 8'h5A);
    end
    for (int hop = 0; hop < NODES; hop++) begin
      for (int a = 0; a < 12; a++)
        if (hop > 0 || a < 7 || a > 10)
          check_register(hop, 8'(a));
    end

    // frames past the end of the chain and frames already handled
    write_register(4, 8'h00, 8'hE1, PENDING);
    write_register(9, 8'h01, 8'hE2, PENDING);
    read_register(15, 8'h02, value, PENDING);
    for (int s = 1; s < 4; s++) begin
      send_frame(header_of(2'(s), 1'b0, 0), 8'h00, 8'hE4);
      receive_frame(frame);
      check(frame.header === header_of(2'(s), 1'b0, 0) && frame.data === 8'hE4,
            $sformatf("status %0d frame passes unchanged", s));
    end
    for (int hop = 0; hop < NODES; hop++)
      check_shadows(hop);

    // node 2 held in reset while frames for the others pass
    ring_reset_pin_n[2] = 1'b0;
    note_reset();
    reset_node_model(2);
    wait_ring(4);
    for (int hop = 0; hop < NODES; hop++) begin
      if (hop == 2) begin
        write_register(2, 8'h00, 8'h77, REFUSED);
        read_register(2, 8'h01, value, REFUSED);
      end else begin
        write_register(hop, 8'h04, 8'($urandom));
        check_register(hop, 8'h04);
      end
    end

    // release so that a header reaches node 2 in its first cycle out of reset
    fork
      send_frame(header_of(PENDING, 1'b0, 2), 8'h00, 8'h78);
      begin
        @(posedge clk_ring);
        #100;
        ring_reset_pin_n[2] = 1'b1;
        note_reset();
        @(posedge clk_ring);
        @(posedge clk_ring);
        check(node_rst_n[2] === 1'b0 && ring_valid[2] === 1'b0, "node 2 in reset ahead of the header");
        @(posedge clk_ring);
        check(node_rst_n[2] === 1'b1 && ring_valid[2] === 1'b1, "header in the first cycle after release");
      end
    join
    send_frame(header_of(PENDING, 1'b0, 2), 8'h01, 8'h79);
    receive_frame(frame);
    check(frame.header === header_of(REFUSED, 1'b0, 0), "header in the first cycle after release refused");
    receive_frame(frame);
    check(frame.header === header_of(DONE, 1'b0, 0), "header after one idle beat accepted");
    apply_write(2, 8'h01, 8'h79);
    check_shadows(2);

    // node 1 reset after it marked a header: the access is dropped, the frame passes whole
    fork
      send_frame(header_of(PENDING, 1'b1, 1), 8'h03, 8'h5C);
      begin
        wait_ring(3);
        #100;
        ring_reset_pin_n[1] = 1'b0;
        note_reset();
      end
    join
    receive_frame(frame);
    check(frame.header === header_of(DONE, 1'b1, 0) && frame.address === 8'h03 && frame.data === 8'h5C,
          "read cut by a reset after its header");
    reset_node_model(1);

    // a frame for node 3 passes node 1 as its reset is released
    fork
      send_frame(header_of(PENDING, 1'b0, 3), 8'h05, 8'h6D);
      begin
        wait_ring(2);
        #100;
        ring_reset_pin_n[1] = 1'b1;
        note_reset();
      end
    join
    receive_frame(frame);
    check(frame.header === header_of(DONE, 1'b0, 0) && frame.data === 8'h6D, "frame for node 3 passes node 1");
    apply_write(3, 8'h05, 8'h6D);

    // a frame for node 1 as its reset is released in mid-frame
    ring_reset_pin_n[1] = 1'b0;
    note_reset();
    wait_ring(3);
    fork
      send_frame(header_of(PENDING, 1'b0, 1), 8'h02, 8'h4E);
      begin
        wait_ring(1);
        #100;
        ring_reset_pin_n[1] = 1'b1;
        note_reset();
      end
    join
    receive_frame(frame);
    check(frame.header === header_of(REFUSED, 1'b0, 0) && frame.data === 8'h4E,
          "frame for node 1 refused across its release");
    // a frame for node 3 passes node 1 as its reset is asserted
    fork
      send_frame(header_of(PENDING, 1'b1, 3), 8'h05, 8'h00);
      begin
        wait_ring(3);
        #100;
        ring_reset_pin_n[1] = 1'b0;
        note_reset();
      end
    join
    receive_frame(frame);
    check(frame.header === header_of(DONE, 1'b1, 0) && frame.data === 8'h6D, "read of node 3 through a reset node 1");
    #(40 * NS);
    ring_reset_pin_n[1] = 1'b1;
    note_reset();
    wait_ring(4);
    for (int hop = 0; hop < NODES; hop++)
      check_shadows(hop);

    // commit and snapshot
    first_set = random_set();
    write_set(0, first_set);
    count = snapshot_count;
    apply_write(0, ADDRESS_COMMIT, 8'h00);
    send_frame(header_of(PENDING, 1'b0, 0), ADDRESS_COMMIT, 8'h00);
    send_frame(header_of(PENDING, 1'b1, 0), ADDRESS_COMMIT, 8'h00);
    receive_frame(frame);
    check(frame.header === header_of(DONE, 1'b0, 0), "commit frame done");
    receive_frame(frame);
    check(frame.data === 8'h01, "COMMIT reads busy during the transfer");
    value = 8'h01;
    for (int poll = 0; poll < 10 && value !== 8'h00; poll++)
      read_register(0, ADDRESS_COMMIT, value);
    check(value === 8'h00, "COMMIT reads idle after the transfer");
    check(snapshot_count == count + 1 && cfg_set === first_set, "committed set reached the core");

    // shadow writes alone send nothing
    write_register(0, 8'h00, ~first_set[7:0]);
    write_register(0, 8'h05, ~first_set[47:40]);
    #(US);
    check(snapshot_count == count + 1 && cfg_set === first_set, "shadow writes leave the core alone");

    // a shadow write and a commit during a transfer
    first_set = shadow_set(0);
    count = snapshot_count;
    apply_write(0, ADDRESS_COMMIT, 8'h00);
    apply_write(0, 8'h01, ~first_set[15:8]);
    apply_write(0, ADDRESS_COMMIT, 8'h00);
    second_set = shadow_set(0);
    send_frame(header_of(PENDING, 1'b0, 0), ADDRESS_COMMIT, 8'h00);
    send_frame(header_of(PENDING, 1'b0, 0), 8'h01, ~first_set[15:8]);
    send_frame(header_of(PENDING, 1'b0, 0), ADDRESS_COMMIT, 8'h00);
    for (int f = 0; f < 3; f++) begin
      receive_frame(frame);
      check(frame.header === header_of(DONE, 1'b0, 0), "back-to-back frames done");
    end
    #(US);
    check(snapshot_count == count + 2 && snapshots[count] === first_set && snapshots[count + 1] === second_set,
          "back-to-back commits arrive in order");

    // a COMMIT_AT in the frame after a COMMIT lands during its transfer
    count = snapshot_count;
    busy_before = busy_commits;
    apply_write(0, ADDRESS_COMMIT, 8'h00);
    apply_write(0, ADDRESS_COMMIT_AT, 8'h66);
    send_frame(header_of(PENDING, 1'b0, 0), ADDRESS_COMMIT, 8'h00);
    send_frame(header_of(PENDING, 1'b0, 0), ADDRESS_COMMIT_AT, 8'h66);
    for (int f = 0; f < 2; f++) begin
      receive_frame(frame);
      check(frame.header === header_of(DONE, 1'b0, 0), "commit frames done");
    end
    #(US);
    check(busy_commits == busy_before + 1, "second commit landed during the first transfer");
    check(snapshot_count == count + 2 && cfg_set === committed_model && cfg_timed === 1'b1 && cfg_count === 8'h66,
          "commit during a transfer sent with its kind and A when the transfer ends");

    // commits while the core is in reset: none is sent until the core is out of it, and then only the last
    count = snapshot_count;
    core_reset_pin_n = 1'b0;
    note_reset();
    write_set(0, random_set());
    write_register(0, ADDRESS_COMMIT, 8'h00);
    check(u_config.config_request === 1'b0, "no transfer to the core in reset");
    write_set(0, random_set());
    write_register(0, ADDRESS_COMMIT, 8'h00);
    second_set = committed_model;
    write_set(0, random_set());
    check(u_config.config_request === 1'b0, "still no transfer");
    core_reset_pin_n = 1'b1;
    note_reset();
    #(US);
    check(snapshot_count == count + 1 && snapshots[count] === second_set,
          "the last commit in the core reset is the first snapshot after the release");
    check(cfg_set === second_set, "core holds the last commit, not the shadow registers");
    check(busy_commits > 0, "commits landed during transfers");

    // status words follow the core
    status_paused = 1'b1;
    @(posedge clk_core);
    #50;
    status_index = status_index + 8'd17;
    {core_symbol_count, core_strobe_count, core_status} = status_word(status_index);
    status_changed_at = $time;
    #(US);
    read_register(0, ADDRESS_STATUS, values[0]);
    read_register(0, ADDRESS_STROBE_COUNT, values[1]);
    read_register(0, ADDRESS_SYMBOL_COUNT, values[2]);
    check({values[2], values[1], values[0]} === status_word(status_index), "status registers read the core words");
    status_paused = 1'b0;

    // resets in every phase of the transfer
    for (int phase = 0; phase < PHASES; phase++)
      for (int kind = 0; kind < KINDS; kind++)
        for (int repeat_index = 0; repeat_index < episodes; repeat_index++)
          reset_episode(phase, kind);
    for (int phase = 0; phase < PHASES; phase++)
      for (int kind = 0; kind < KINDS; kind++)
        check(phase_hits[phase][kind] > 0,
              $sformatf("%s hit in phase '%s'", kind_names[kind], phase_names[phase]));

    for (int phase = 0; phase < STATUS_PHASES; phase++)
      for (int kind = 0; kind < 2; kind++)
        for (int repeat_index = 0; repeat_index < episodes; repeat_index++)
          status_episode(phase, kind);
    for (int phase = 0; phase < STATUS_PHASES; phase++)
      for (int kind = 0; kind < 2; kind++)
        check(status_phase_hits[phase][kind] > 0,
              $sformatf("%s hit in status phase '%s'", kind_names[kind], status_phase_names[phase]));

    for (int index = 0; index < random_episodes; index++)
      random_episode(index);

    for (int hop = 0; hop < NODES; hop++)
      check_shadows(hop);

    $display("ring_tb: %0d commits during transfers, %0d snapshots", busy_commits, snapshot_count);
    $display("ring_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $fatal(1, "ring_tb: failed");
    $finish;
  end

  initial begin
    #(20000 * US);
    $fatal(1, "ring_tb: timeout");
  end

endmodule
