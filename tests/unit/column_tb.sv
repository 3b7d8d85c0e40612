module column_tb;

  localparam int INSTANCES = 16;
  localparam int SET_WIDTH = 51;
  localparam logic [SET_WIDTH-1:0] DEFAULT_SET = {3'd4, 8'h20, 8'h40, 8'hFF, 24'h064000};

  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;

  localparam logic [7:0] ADDRESS_COMMIT = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_STROBE_COUNT = 8'h09;
  localparam logic [7:0] ADDRESS_COMMIT_AT = 8'h0B;

  localparam time NS = 1000;
  localparam time US = 1000000;
  localparam time STATUS_DELAY = US;
  localparam int  STROBE_CYCLES = 6400;
  localparam int  TIMED_STROBE_CYCLES = 8500;
  localparam time PASS_GAP = 2100 * NS;
  localparam time COMMIT_BUDGET = 30 * US;

  localparam int PLACE_NONE = -1;
  localparam int PLACE_BEFORE_PASSES = -2;
  localparam int PLACE_BETWEEN_PASSES = -3;
  localparam int PLACE_AFTER = -4;

  typedef logic [SET_WIDTH-1:0] set_t;

  typedef struct packed {
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
  } frame_t;

  typedef struct {
    int         target;
    bit         read;
    logic [7:0] address;
    logic [7:0] data;
  } request_t;

  typedef struct {
    bit         read;
    logic [7:0] address;
    logic [7:0] data;
    time        at;
  } landing_t;

  typedef struct {
    int   strobe;
    set_t set;
  } activation_t;

  // checks
  int passes = 0;
  int failures = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      if (failures < 60)
        $display("%0t column_tb: FAIL %s", $time, what);
    end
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
  logic [INSTANCES-1:0] ring_reset_pin_n = '0;
  logic [INSTANCES-1:0] core_reset_pin_n = '0;
  wire  [INSTANCES-1:0] ring_rst_n;
  wire  [INSTANCES-1:0] core_rst_n;
  time                  ring_released_at [INSTANCES];

  // column
  logic                       source_valid = 1'b0;
  logic [7:0]                 source_data = 8'h00;
  logic                       strobe_source = 1'b0;
  wire  [INSTANCES:0]         ring_valid;
  wire  [INSTANCES:0][7:0]    ring_data;
  wire  [INSTANCES:0]         strobe;
  wire  [INSTANCES-1:0]       commit;
  wire  [INSTANCES-1:0][SET_WIDTH-1:0] active_set;
  wire  [INSTANCES-1:0][SET_WIDTH-1:0] cfg_set;
  wire  [INSTANCES-1:0]       cfg_valid;
  wire  [INSTANCES-1:0]       running_default;
  wire  [INSTANCES-1:0]       set_pending;
  wire  [INSTANCES-1:0][7:0]  strobe_count;

  assign ring_valid[0] = source_valid;
  assign ring_data[0] = source_data;
  assign strobe[0] = strobe_source;

  // bench records, filled by the monitors of each instance
  landing_t    landed [INSTANCES][$];
  activation_t activations [INSTANCES][$];
  time         count_times [INSTANCES][$];
  logic [7:0]  count_values [INSTANCES][$];
  set_t        snapshots [INSTANCES][$];
  time         snapshot_times [INSTANCES][$];
  int          strobes_seen [INSTANCES];
  bit          monitors_on = 1'b0;

  for (genvar i = 0; i < INSTANCES; i++) begin : g_instance
    logic [23:0] shadow_threshold;
    logic [7:0]  shadow_weight_unused;
    logic [7:0]  shadow_weight_qpsk;
    logic [7:0]  shadow_weight_16qam;
    logic [2:0]  shadow_iterations;
    logic        commit_timed;
    logic [7:0]  commit_count;
    logic        commit_busy;
    logic [7:0]  ring_status;
    logic [7:0]  ring_strobe_count;
    logic [7:0]  ring_symbol_count;
    logic        cfg_reload;
    logic        cfg_timed;
    logic [7:0]  cfg_count;
    logic [23:0] cfg_threshold;
    logic [7:0]  cfg_weight_unused;
    logic [7:0]  cfg_weight_qpsk;
    logic [7:0]  cfg_weight_16qam;
    logic [2:0]  cfg_iterations;
    logic [23:0] active_threshold;
    logic [7:0]  active_weight_unused;
    logic [7:0]  active_weight_qpsk;
    logic [7:0]  active_weight_16qam;
    logic [2:0]  active_iterations;
    logic        set_timed;
    logic        set_late;

    cfr_reset_sync u_ring_reset (
      .clk         (clk_ring),
      .rst_async_n (ring_reset_pin_n[i]),
      .test_mode   (1'b0),
      .rst_n       (ring_rst_n[i])
    );

    cfr_reset_sync u_core_reset (
      .clk         (clk_core),
      .rst_async_n (core_reset_pin_n[i]),
      .test_mode   (1'b0),
      .rst_n       (core_rst_n[i])
    );

    cfr_ring_node u_node (
      .clk                  (clk_ring),
      .rst_n                (ring_rst_n[i]),
      .ring_in_valid        (ring_valid[i]),
      .ring_in_data         (ring_data[i]),
      .ring_out_valid       (ring_valid[i+1]),
      .ring_out_data        (ring_data[i+1]),
      .shadow_threshold     (shadow_threshold),
      .shadow_weight_unused (shadow_weight_unused),
      .shadow_weight_qpsk   (shadow_weight_qpsk),
      .shadow_weight_16qam  (shadow_weight_16qam),
      .shadow_iterations    (shadow_iterations),
      .commit               (commit[i]),
      .commit_timed         (commit_timed),
      .commit_count         (commit_count),
      .commit_busy          (commit_busy),
      .status               (ring_status),
      .strobe_count         (ring_strobe_count),
      .symbol_count         (ring_symbol_count)
    );

    cfr_config_sync u_config (
      .clk_ring             (clk_ring),
      .rst_ring_n           (ring_rst_n[i]),
      .commit               (commit[i]),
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
      .rst_core_n           (core_rst_n[i]),
      .cfg_valid            (cfg_valid[i]),
      .cfg_reload           (cfg_reload),
      .cfg_timed            (cfg_timed),
      .cfg_count            (cfg_count),
      .cfg_threshold        (cfg_threshold),
      .cfg_weight_unused    (cfg_weight_unused),
      .cfg_weight_qpsk      (cfg_weight_qpsk),
      .cfg_weight_16qam     (cfg_weight_16qam),
      .cfg_iterations       (cfg_iterations),
      .core_status          ({set_timed, set_late, set_pending[i], running_default[i], 4'h0}),
      .core_strobe_count    (strobe_count[i]),
      .core_symbol_count    (8'h00)
    );

    cfr_strobe u_strobe (
      .clk                  (clk_core),
      .rst_n                (core_rst_n[i]),
      .strobe_in            (strobe[i]),
      .strobe_out           (strobe[i+1]),
      .cfg_valid            (cfg_valid[i]),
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
      .running_default      (running_default[i]),
      .set_pending          (set_pending[i]),
      .set_timed            (set_timed),
      .set_late             (set_late),
      .strobe_count         (strobe_count[i])
    );

    assign active_set[i] = {active_iterations, active_weight_16qam, active_weight_qpsk,
                            active_weight_unused, active_threshold};
    assign cfg_set[i] = {cfg_iterations, cfg_weight_16qam, cfg_weight_qpsk, cfg_weight_unused, cfg_threshold};

    // register accesses that land here
    always @(posedge clk_ring) begin
      if (u_node.access === 1'b1)
        landed[i].push_back('{read: u_node.target_read, address: u_node.address,
                              data: u_node.target_read ? u_node.read_data : ring_data[i], at: $time});
    end

    // strobes, activations and snapshots in the core
    bit   strobe_edge = 1'b0;
    set_t previous_active;

    always @(posedge clk_core) begin
      strobe_edge = strobe[i+1] === 1'b1;
      if (strobe_edge)
        strobes_seen[i]++;
      if (monitors_on && cfg_valid[i] === 1'b1) begin
        snapshots[i].push_back(cfg_set[i]);
        snapshot_times[i].push_back($time);
      end
    end

    always @(negedge clk_core) begin
      if (monitors_on && active_set[i] !== previous_active) begin
        if (core_rst_n[i] !== 1'b1)
          check(active_set[i] === DEFAULT_SET, $sformatf("instance %0d takes the default set in core reset", i));
        else if (!strobe_edge)
          check(1'b0, $sformatf("instance %0d active set changed without a strobe", i));
        else
          activations[i].push_back('{strobe: strobes_seen[i], set: active_set[i]});
      end
      previous_active = active_set[i];
      if (count_values[i].size() == 0 || strobe_count[i] !== count_values[i][$]) begin
        count_times[i].push_back($time);
        count_values[i].push_back(strobe_count[i]);
      end
    end
  end

  // strobe source, one pulse every strobe_period core cycles or on request
  int  strobe_period = STROBE_CYCLES;
  int  strobe_number = 0;
  time strobe_times [$];
  bit  strobes_on = 1'b0;
  bit  strobe_request = 1'b0;
  int  strobe_trigger = -1;

  initial begin
    int cycles;
    cycles = 0;
    forever begin
      @(posedge clk_core);
      #100;
      cycles++;
      if (strobe_source) begin
        strobe_source = 1'b0;
      end else if (strobes_on && (cycles >= strobe_period || strobe_request)) begin
        strobe_source = 1'b1;
        strobe_request = 1'b0;
        cycles = 0;
        strobe_number++;
        strobe_times.push_back($time);
      end
    end
  end

  // a strobe requested up to 30 ns after the commit of one instance
  always @(posedge clk_ring) begin
    if (strobe_trigger >= 0 && commit[strobe_trigger] === 1'b1) begin
      strobe_trigger = -1;
      #($urandom_range(30000));
      strobe_request = 1'b1;
    end
  end

  // returned frames
  frame_t     returned [$];
  logic [7:0] return_beats [3];
  int         return_count = 0;

  always @(posedge clk_ring) begin
    if (monitors_on && $isunknown(ring_valid[INSTANCES]))
      check(1'b0, "column output valid unknown");
    if (ring_valid[INSTANCES] === 1'b1) begin
      if (return_count < 3)
        return_beats[return_count] = ring_data[INSTANCES];
      return_count++;
    end else begin
      if (return_count == 3)
        returned.push_back({return_beats[0], return_beats[1], return_beats[2]});
      else if (return_count != 0)
        check(1'b0, $sformatf("returned frame of %0d beats", return_count));
      return_count = 0;
    end
  end

  // register model
  logic [7:0] reset_bytes [7] = '{8'h00, 8'h40, 8'h06, 8'hFF, 8'h40, 8'h20, 8'h04};
  logic [7:0] shadow_model [INSTANCES][7];
  set_t       committed [INSTANCES][$];
  time        committed_times [INSTANCES][$];

  function automatic set_t shadow_of(input int instance_index);
    return {shadow_model[instance_index][6][2:0], shadow_model[instance_index][5], shadow_model[instance_index][4],
            shadow_model[instance_index][3], shadow_model[instance_index][2], shadow_model[instance_index][1],
            shadow_model[instance_index][0]};
  endfunction

  function automatic void reset_shadow_model(input int instance_index);
    for (int a = 0; a < 7; a++)
      shadow_model[instance_index][a] = reset_bytes[a];
    committed[instance_index].push_back(DEFAULT_SET);
    committed_times[instance_index].push_back($time);
  endfunction

  function automatic set_t random_set();
    set_t set;
    do
      set = {3'($urandom), 16'($urandom), 32'($urandom)};
    while (set == DEFAULT_SET);
    return set;
  endfunction

  // the ring copy of STROBE_COUNT may lag the core by up to STATUS_DELAY
  function automatic bit count_seen(input int instance_index, input logic [7:0] value, input time at);
    int size;
    size = count_times[instance_index].size();
    for (int n = 0; n < size; n++) begin
      time ends;
      ends = n + 1 < size ? count_times[instance_index][n + 1] : at;
      if (count_times[instance_index][n] <= at && ends + STATUS_DELAY >= at
          && count_values[instance_index][n] === value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit refusal_expected(input int instance_index);
    return ring_reset_pin_n[instance_index] === 1'b0 || $time - ring_released_at[instance_index] < 100 * NS;
  endfunction

  // ring controller, driving 100 ps after the edge
  int hop_error = -1;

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

  // frames go out back to back and return in order; each is checked against the
  // instance it addresses
  task automatic transact(input request_t requests [$], output logic [1:0] outcomes [$], output logic [7:0] values [$]);
    int hop;
    int count;
    frame_t frame;
    landing_t landing;
    outcomes = {};
    values = {};
    count = requests.size();
    foreach (requests[r]) begin
      hop = requests[r].target + (requests[r].target == hop_error ? 1 : 0);
      send_frame({PENDING, requests[r].read, 1'b0, 4'(hop)}, requests[r].address, requests[r].data);
    end
    for (int wait_cycles = 0; wait_cycles < INSTANCES + 8 && returned.size() < count; wait_cycles++)
      @(posedge clk_ring);
    check(returned.size() == count, $sformatf("%0d of %0d frames came back", returned.size(), count));

    foreach (requests[r]) begin
      request_t request;
      string what;
      request = requests[r];
      what = $sformatf("%s of instance %0d address %h", request.read ? "read" : "write", request.target, request.address);
      if (returned.size() == 0) begin
        outcomes.push_back(PENDING);
        values.push_back(8'hxx);
        continue;
      end
      frame = returned.pop_front();
      outcomes.push_back(frame.header[7:6]);
      values.push_back(frame.data);
      check(frame.header[5:0] === {request.read, 5'd0} && frame.address === request.address,
            $sformatf("%s: returned header %h address %h", what, frame.header, frame.address));
      if (!request.read)
        check(frame.data === request.data, {what, ": write data changed"});

      if (frame.header[7:6] === DONE) begin
        if (landed[request.target].size() == 0) begin
          check(1'b0, {what, ": done, yet it landed nowhere in its instance"});
          continue;
        end
        landing = landed[request.target].pop_front();
        check(landing.read == request.read && landing.address === request.address
              && landing.data === (request.read ? frame.data : request.data),
              $sformatf("%s: landed as %s of address %h data %h", what, landing.read ? "read" : "write",
                        landing.address, landing.data));
        if (request.read && request.address == ADDRESS_STROBE_COUNT) begin
          check(count_seen(request.target, frame.data, landing.at),
                $sformatf("%s: STROBE_COUNT %0d, not the core's count of the last microsecond", what, frame.data));
        end else if (request.read && request.address < 8'h07) begin
          check(frame.data === shadow_model[request.target][request.address[2:0]],
                $sformatf("%s: reads %h, expected %h", what, frame.data,
                          shadow_model[request.target][request.address[2:0]]));
        end else if (!request.read && request.address < 8'h07) begin
          shadow_model[request.target][request.address[2:0]] =
            request.address == 8'h06 ? {5'd0, request.data[2:0]} : request.data;
        end
      end else if (frame.header[7:6] === REFUSED) begin
        check(refusal_expected(request.target), {what, ": refused while the instance was out of reset"});
      end else begin
        check(1'b0, $sformatf("%s: returned with status %0d", what, frame.header[7:6]));
      end
    end

    for (int i = 0; i < INSTANCES; i++) begin
      check(landed[i].size() == 0, $sformatf("%0d accesses landed in instance %0d unasked", landed[i].size(), i));
      landed[i].delete();
    end
  endtask

  // shadow writes, with refused frames sent again until they land
  task automatic write_shadows(input set_t sets [INSTANCES], input bit retry, output int refused);
    request_t requests [$];
    request_t again [$];
    logic [1:0] outcomes [$];
    logic [7:0] values [$];
    for (int i = 0; i < INSTANCES; i++)
      for (int a = 0; a < 7; a++)
        requests.push_back('{target: i, read: 1'b0, address: 8'(a), data: 8'(sets[i] >> (8 * a))});
    refused = 0;
    for (int attempt = 0; attempt < 100 && requests.size() > 0; attempt++) begin
      transact(requests, outcomes, values);
      again = {};
      foreach (outcomes[r])
        if (outcomes[r] !== DONE)
          again.push_back(requests[r]);
      if (attempt == 0)
        refused = again.size();
      requests = again;
      if (!retry)
        break;
      if (requests.size() > 0)
        #(200 * NS);
    end
    if (retry)
      check(requests.size() == 0, "shadow writes landed after retries");
  endtask

  task automatic read_shadows(output int refused);
    request_t requests [$];
    logic [1:0] outcomes [$];
    logic [7:0] values [$];
    for (int i = 0; i < INSTANCES; i++)
      for (int a = 0; a < 7; a++)
        requests.push_back('{target: i, read: 1'b1, address: 8'(a), data: 8'($urandom)});
    transact(requests, outcomes, values);
    refused = 0;
    foreach (outcomes[r])
      if (outcomes[r] !== DONE)
        refused++;
  endtask

  task automatic read_counts(output logic [7:0] counts [INSTANCES]);
    request_t requests [$];
    logic [1:0] outcomes [$];
    logic [7:0] values [$];
    for (int i = 0; i < INSTANCES; i++)
      requests.push_back('{target: i, read: 1'b1, address: ADDRESS_STROBE_COUNT, data: 8'h00});
    transact(requests, outcomes, values);
    for (int i = 0; i < INSTANCES; i++) begin
      check(outcomes[i] === DONE, $sformatf("STROBE_COUNT read of instance %0d done", i));
      counts[i] = values[i];
    end
  endtask

  task automatic wait_strobe();
    int number;
    number = strobe_number;
    wait (strobe_number != number);
    repeat (3) @(posedge clk_ring);
  endtask

  // commit right after a strobe, read STROBE_COUNT of every instance before and
  // after, and commit again while a count moved in the window
  time commit_started_at;
  time commit_ended_at;

  task automatic commit_column(output int rounds);
    request_t requests [$];
    logic [1:0] outcomes [$];
    logic [7:0] values [$];
    logic [7:0] counts_before [INSTANCES];
    logic [7:0] counts_after [INSTANCES];
    bit moved;
    for (int i = 0; i < INSTANCES; i++)
      requests.push_back('{target: i, read: 1'b0, address: ADDRESS_COMMIT, data: 8'h00});
    rounds = 0;
    wait_strobe();

    // the counts read before must already hold the strobe just seen
    #(STATUS_DELAY);
    commit_started_at = $time;
    do begin
      read_counts(counts_before);
      for (int i = 0; i < INSTANCES; i++) begin
        committed[i].push_back(shadow_of(i));
        committed_times[i].push_back($time);
      end
      transact(requests, outcomes, values);
      foreach (outcomes[i])
        check(outcomes[i] === DONE, $sformatf("commit of instance %0d done", i));
      #(STATUS_DELAY);
      read_counts(counts_after);
      moved = 1'b0;
      for (int i = 0; i < INSTANCES; i++)
        if (counts_after[i] !== counts_before[i])
          moved = 1'b1;
      rounds++;
    end while (moved && rounds < 4);
    commit_ended_at = $time;
    check(!moved, "STROBE_COUNT steady over a commit round");
  endtask

  // the first strobe at which an instance made a set active, after a given strobe
  function automatic int activated_at(input int instance_index, input set_t set, input int after_strobe);
    for (int n = 0; n < activations[instance_index].size(); n++)
      if (activations[instance_index][n].strobe > after_strobe && activations[instance_index][n].set === set)
        return activations[instance_index][n].strobe;
    return -1;
  endfunction

  function automatic bit strobe_between(input time from, input time to);
    foreach (strobe_times[n])
      if (strobe_times[n] >= from && strobe_times[n] <= to)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic settle_strobes(input int count);
    repeat (count) wait_strobe();
    repeat (INSTANCES + 4) @(posedge clk_core);
    #100;
  endtask

  task automatic check_holds(input set_t sets [INSTANCES], input string what);
    for (int i = 0; i < INSTANCES; i++)
      check(active_set[i] === sets[i] && set_pending[i] === 1'b0 && running_default[i] === (sets[i] === DEFAULT_SET),
            $sformatf("%s: instance %0d holds %h, expected %h", what, i, active_set[i], sets[i]));
  endtask

  // every snapshot a core received is a set committed to its own instance before
  task automatic check_snapshots(input string what);
    for (int i = 0; i < INSTANCES; i++) begin
      for (int n = 0; n < snapshots[i].size(); n++) begin
        bit found;
        found = 1'b0;
        for (int c = 0; c < committed[i].size(); c++)
          if (committed[i][c] === snapshots[i][n] && committed_times[i][c] <= snapshot_times[i][n])
            found = 1'b1;
        check(found, $sformatf("%s: instance %0d received %h, not committed to it by then", what, i, snapshots[i][n]));
      end
      snapshots[i].delete();
      snapshot_times[i].delete();
    end
  endtask

  // a commit procedure with no strobe in its window: one round, one common strobe
  task automatic expect_common(input set_t sets [INSTANCES], input int rounds, input int from_strobe, input string what);
    int first;
    int common;
    bit quiet;
    quiet = !strobe_between(commit_started_at - STATUS_DELAY, commit_ended_at);
    first = strobe_number;
    settle_strobes(2);
    if (quiet)
      check(rounds == 1, $sformatf("%s: %0d commit rounds with no strobe in the window", what, rounds));
    common = activated_at(0, sets[0], from_strobe);
    check(common == first + 1, $sformatf("%s: instance 0 activated at strobe %0d, expected %0d", what, common, first + 1));
    for (int i = 1; i < INSTANCES; i++)
      check(activated_at(i, sets[i], from_strobe) == common,
            $sformatf("%s: instance %0d activated at strobe %0d, instance 0 at %0d", what, i,
                      activated_at(i, sets[i], from_strobe), common));
    check_holds(sets, what);
    check_snapshots(what);
    $display("column_tb: %s: all %0d instances activated at strobe %0d after %0d round%s", what, INSTANCES,
             common, rounds, rounds == 1 ? "" : "s");
  endtask

  task automatic read_all(input logic [7:0] address, output logic [7:0] results [INSTANCES]);
    request_t requests [$];
    logic [1:0] outcomes [$];
    logic [7:0] values [$];
    for (int i = 0; i < INSTANCES; i++)
      requests.push_back('{target: i, read: 1'b1, address: address, data: 8'($urandom)});
    transact(requests, outcomes, values);
    for (int i = 0; i < INSTANCES; i++) begin
      check(outcomes[i] === DONE, $sformatf("read of address %h in instance %0d done", address, i));
      results[i] = values[i];
    end
  endtask

  function automatic string placement_name(input int placement);
    case (placement)
      PLACE_NONE:           return "no strobe near the update";
      PLACE_BEFORE_PASSES:  return "strobe before the first pass";
      PLACE_BETWEEN_PASSES: return "strobe between the passes";
      PLACE_AFTER:          return "strobe after the commit frames";
      default:              return $sformatf("strobe at commit frame %0d", placement);
    endcase
  endfunction

  // timed column update
  task automatic update_column_timed(input set_t sets [INSTANCES], input int placement, output int early);
    request_t   requests [$];
    logic [1:0] outcomes [$];
    logic [7:0] values [$];
    logic [7:0] counts [INSTANCES];
    logic [7:0] previous [INSTANCES];
    logic [7:0] targets [INSTANCES];
    logic [7:0] statuses [INSTANCES];
    int         arrivals [INSTANCES];
    bit         agree;
    bit         busy;
    int         passes;
    int         polls;
    int         refused;
    int         base;
    int         common;
    time        pass_started;
    time        commits_sent;
    time        last_arrival;
    time        forced_at;
    string      what;
    what = {"timed update, ", placement_name(placement)};

    wait_strobe();
    #(US);
    read_all(ADDRESS_STATUS, statuses);
    for (int i = 0; i < INSTANCES; i++)
      check(statuses[i][5] === 1'b0, $sformatf("%s: instance %0d idle before the update, STATUS %h", what, i, statuses[i]));

    if (placement == PLACE_BEFORE_PASSES) begin
      strobe_request = 1'b1;
      #($urandom_range(600000));
    end

    // two passes that agree
    pass_started = $time;
    read_all(ADDRESS_STROBE_COUNT, counts);
    passes = 1;
    do begin
      previous = counts;
      if (placement == PLACE_BETWEEN_PASSES && passes == 1)
        fork
          begin
            #($urandom_range(900000));
            strobe_request = 1'b1;
          end
        join_none
      #(PASS_GAP);
      pass_started = $time;
      read_all(ADDRESS_STROBE_COUNT, counts);
      passes++;
      agree = 1'b1;
      for (int i = 0; i < INSTANCES; i++)
        if (counts[i] !== previous[i])
          agree = 1'b0;
    end while (!agree && passes < 6);
    check(agree, $sformatf("%s: two passes agree", what));
    if (placement == PLACE_BETWEEN_PASSES)
      check(passes == 3, $sformatf("%s: %0d passes, expected 3", what, passes));
    else if (placement != PLACE_BEFORE_PASSES)
      check(passes == 2, $sformatf("%s: %0d passes, expected 2", what, passes));

    // COMMIT_AT with the count plus two to every instance
    for (int i = 0; i < INSTANCES; i++) begin
      targets[i] = counts[i] + 8'd2;
      committed[i].push_back(shadow_of(i));
      committed_times[i].push_back($time);
      arrivals[i] = snapshots[i].size();
      requests.push_back('{target: i, read: 1'b0, address: ADDRESS_COMMIT_AT, data: targets[i]});
    end
    if (placement >= 0)
      strobe_trigger = placement;
    commits_sent = $time;
    transact(requests, outcomes, values);
    foreach (outcomes[i])
      check(outcomes[i] === DONE, $sformatf("%s: COMMIT_AT of instance %0d done", what, i));
    if (placement == PLACE_AFTER)
      fork
        begin
          #($urandom_range(300000));
          strobe_request = 1'b1;
        end
      join_none

    // poll until every transfer has ended
    requests = {};
    for (int i = 0; i < INSTANCES; i++)
      requests.push_back('{target: i, read: 1'b1, address: ADDRESS_COMMIT_AT, data: 8'h00});
    polls = 0;
    do begin
      transact(requests, outcomes, values);
      polls++;
      busy = 1'b0;
      foreach (values[i]) begin
        check(outcomes[i] === DONE && values[i][7:1] === 7'd0,
              $sformatf("%s: COMMIT_AT of instance %0d reads %h", what, i, values[i]));
        if (values[i][0] !== 1'b0)
          busy = 1'b1;
      end
    end while (busy && polls < 20);
    check(!busy, $sformatf("%s: transfers over after %0d polls", what, polls));

    last_arrival = 0;
    for (int i = 0; i < INSTANCES; i++) begin
      check(snapshots[i].size() == arrivals[i] + 1 && snapshots[i][$] === sets[i],
            $sformatf("%s: instance %0d received its set once", what, i));
      if (snapshots[i].size() > 0 && snapshot_times[i][$] > last_arrival)
        last_arrival = snapshot_times[i][$];
    end
    check(last_arrival - pass_started <= COMMIT_BUDGET,
          $sformatf("%s: %0t from the last pass to the last arrival", what, last_arrival - pass_started));

    // STATUS and counts after the arrivals
    #(1100 * NS);
    read_all(ADDRESS_STATUS, statuses);
    read_all(ADDRESS_STROBE_COUNT, values);
    for (int i = 0; i < INSTANCES; i++) begin
      logic [7:0] distance;
      distance = targets[i] - values[i];
      check(statuses[i][7:5] === 3'b101 && (distance == 8'd1 || distance == 8'd2),
            $sformatf("%s: instance %0d STATUS %h, A %0d, count %0d", what, i, statuses[i], targets[i], values[i]));
    end
    read_shadows(refused);
    check(refused == 0, $sformatf("%s: shadow read back", what));

    // snapshots ahead of the forced strobe
    early = 0;
    if (placement >= 0 || placement == PLACE_AFTER) begin
      forced_at = 0;
      foreach (strobe_times[n])
        if (forced_at == 0 && strobe_times[n] >= commits_sent)
          forced_at = strobe_times[n];
      for (int i = 0; i < INSTANCES; i++)
        if (snapshot_times[i][$] < forced_at + (i + 1) * 941)
          early++;
    end

    // A is two strobes after the agreed pass
    base = strobes_seen[0] - int'(8'(strobe_count[0] - counts[0]));
    for (int wait_cycles = 0; wait_cycles < 4 * TIMED_STROBE_CYCLES && strobes_seen[INSTANCES - 1] < base + 2;
         wait_cycles++)
      @(posedge clk_core);
    repeat (INSTANCES + 4) @(posedge clk_core);
    #100;
    common = activated_at(0, sets[0], base);
    for (int i = 0; i < INSTANCES; i++) begin
      check(activated_at(i, sets[i], base) == base + 2,
            $sformatf("%s: instance %0d activated at strobe %0d, expected %0d", what, i, activated_at(i, sets[i], base),
                      base + 2));
      check(strobe_count[i] === targets[i], $sformatf("%s: instance %0d at count %0d on activation, A %0d", what, i,
                                                      strobe_count[i], targets[i]));
    end
    check_holds(sets, what);
    check_snapshots(what);

    // STATUS and shadows after the activating strobe
    #(1100 * NS);
    read_all(ADDRESS_STATUS, statuses);
    for (int i = 0; i < INSTANCES; i++)
      check(statuses[i][7:5] === 3'b000, $sformatf("%s: instance %0d STATUS %h after activation", what, i, statuses[i]));
    read_shadows(refused);
    check(refused == 0, $sformatf("%s: shadow read back after activation", what));
    $display("column_tb: %s: %0d passes, %0d polls, %0d instances had the set before the strobe, all %0d activated at strobe %0d",
             what, passes, polls, early, INSTANCES, common);
  endtask

  // Timed column update with instance k in core reset through both read passes (doc/interface.rst,
  // Column update). The strobes are placed by hand: S1 after the last pass, S2 the column's
  // activating strobe, S3 the next. The reset ends
  //   RELEASE_AFTER_STROBE: after S1 and before the commits, so k misses S1, passes step 5 with
  //     (A - STROBE_COUNT) mod 256 = 2, takes the set at S3 and runs on the default set from S2
  //     to S3, which step 6 shows as pending = 1 and timed = 1;
  //   RELEASE_BEFORE_STROBE: 200 ns before S1, so k stays in step with the column;
  //   RELEASE_AFTER_COMMIT: after the commits are written, so the commit is the reload and step 5
  //     shows late = 1.
  localparam int RELEASE_AFTER_STROBE = 0;
  localparam int RELEASE_BEFORE_STROBE = 1;
  localparam int RELEASE_AFTER_COMMIT = 2;

  function automatic string release_name(input int release_kind);
    case (release_kind)
      RELEASE_AFTER_STROBE:  return "released after the first strobe after the passes";
      RELEASE_BEFORE_STROBE: return "released before that strobe";
      default:               return "released after the commits";
    endcase
  endfunction

  task automatic fire_strobe();
    strobe_request = 1'b1;
    wait_strobe();
    repeat (INSTANCES + 4) @(posedge clk_core);
    #100;
  endtask

  task automatic update_column_core_reset(input set_t sets [INSTANCES], input int k, input int release_kind);
    request_t   requests [$];
    logic [1:0] outcomes [$];
    logic [7:0] values [$];
    logic [7:0] counts [INSTANCES];
    logic [7:0] previous [INSTANCES];
    logic [7:0] targets [INSTANCES];
    logic [7:0] statuses [INSTANCES];
    bit         busy;
    int         polls;
    int         refused;
    int         base;
    int         late_at;
    string      what;
    what = $sformatf("timed update, instance %0d in core reset through both passes, %s", k, release_name(release_kind));

    // no strobe but those placed here
    wait_strobe();
    strobe_period = 1 << 30;
    #(US);
    read_all(ADDRESS_STATUS, statuses);
    for (int i = 0; i < INSTANCES; i++)
      check(statuses[i][5] === 1'b0, $sformatf("%s: instance %0d idle before the update, STATUS %h", what, i, statuses[i]));

    core_reset_pin_n[k] = 1'b0;
    #(100 * NS);

    // step 3: two passes, which agree, with 0 for instance k
    read_all(ADDRESS_STROBE_COUNT, previous);
    #(PASS_GAP);
    read_all(ADDRESS_STROBE_COUNT, counts);
    for (int i = 0; i < INSTANCES; i++)
      check(counts[i] === previous[i], $sformatf("%s: instance %0d passes read %0d and %0d", what, i, previous[i],
                                                 counts[i]));
    check(counts[k] === 8'd0, $sformatf("%s: instance %0d in reset reads STROBE_COUNT %0d", what, k, counts[k]));
    base = strobes_seen[0];

    if (release_kind == RELEASE_BEFORE_STROBE) begin
      core_reset_pin_n[k] = 1'b1;
      #(200 * NS);
    end
    fire_strobe();
    if (release_kind == RELEASE_AFTER_STROBE) begin
      core_reset_pin_n[k] = 1'b1;
      #(200 * NS);
    end

    // step 4
    for (int i = 0; i < INSTANCES; i++) begin
      targets[i] = counts[i] + 8'd2;
      committed[i].push_back(shadow_of(i));
      committed_times[i].push_back($time);
      requests.push_back('{target: i, read: 1'b0, address: ADDRESS_COMMIT_AT, data: targets[i]});
    end
    transact(requests, outcomes, values);
    foreach (outcomes[i])
      check(outcomes[i] === DONE, $sformatf("%s: COMMIT_AT of instance %0d done", what, i));
    if (release_kind == RELEASE_AFTER_COMMIT) begin
      #(100 * NS);
      core_reset_pin_n[k] = 1'b1;
    end

    // step 5
    requests = {};
    for (int i = 0; i < INSTANCES; i++)
      requests.push_back('{target: i, read: 1'b1, address: ADDRESS_COMMIT_AT, data: 8'h00});
    polls = 0;
    do begin
      transact(requests, outcomes, values);
      polls++;
      busy = 1'b0;
      foreach (values[i])
        if (outcomes[i] !== DONE || values[i] !== 8'h00)
          busy = 1'b1;
    end while (busy && polls < 20);
    check(!busy, $sformatf("%s: transfers over after %0d polls", what, polls));
    #(1100 * NS);
    read_all(ADDRESS_STATUS, statuses);
    read_all(ADDRESS_STROBE_COUNT, values);
    for (int i = 0; i < INSTANCES; i++) begin
      logic [7:0] distance;
      distance = targets[i] - values[i];
      if (i != k)
        check(statuses[i][7:5] === 3'b101 && distance == 8'd1,
              $sformatf("%s: step 5, instance %0d STATUS %h, A %0d, count %0d", what, i, statuses[i], targets[i],
                        values[i]));
      else if (release_kind == RELEASE_AFTER_STROBE)
        check(statuses[i][7:5] === 3'b101 && distance == 8'd2,
              $sformatf("%s: step 5, instance %0d STATUS %h, A %0d, count %0d, expected to pass with a distance of 2",
                        what, i, statuses[i], targets[i], values[i]));
      else if (release_kind == RELEASE_BEFORE_STROBE)
        check(statuses[i][7:5] === 3'b101 && distance == 8'd1,
              $sformatf("%s: step 5, instance %0d STATUS %h, A %0d, count %0d, expected in step", what, i,
                        statuses[i], targets[i], values[i]));
      else
        check(statuses[i][7:5] === 3'b011,
              $sformatf("%s: step 5, instance %0d STATUS %h, expected late = 1, timed = 0, pending = 1", what, i,
                        statuses[i]));
    end
    read_shadows(refused);
    check(refused == 0, $sformatf("%s: shadow read back", what));

    // the column's activating strobe, then step 6 before the next strobe
    fire_strobe();
    for (int i = 0; i < INSTANCES; i++)
      if (i != k || release_kind != RELEASE_AFTER_STROBE)
        check(activated_at(i, sets[i], base) == base + 2,
              $sformatf("%s: instance %0d activated at strobe %0d, expected %0d", what, i,
                        activated_at(i, sets[i], base), base + 2));
    if (release_kind == RELEASE_AFTER_STROBE)
      check(activated_at(k, sets[k], base) == -1 && active_set[k] === DEFAULT_SET && running_default[k] === 1'b1,
            $sformatf("%s: instance %0d runs on the default set from the column's strobe, active %h", what, k,
                      active_set[k]));
    #(1100 * NS);
    read_all(ADDRESS_STATUS, statuses);
    for (int i = 0; i < INSTANCES; i++) begin
      if (i == k && release_kind == RELEASE_AFTER_STROBE)
        check(statuses[i][7:5] === 3'b101,
              $sformatf("%s: step 6, instance %0d STATUS %h, expected pending = 1 and timed = 1", what, i,
                        statuses[i]));
      else if (i == k && release_kind == RELEASE_AFTER_COMMIT)
        check(statuses[i][5] === 1'b0,
              $sformatf("%s: step 6, instance %0d STATUS %h, expected pending = 0", what, i, statuses[i]));
      else
        check(statuses[i][7:5] === 3'b000,
              $sformatf("%s: step 6, instance %0d STATUS %h, expected pending, late and timed = 0", what, i,
                        statuses[i]));
    end

    // the next strobe
    fire_strobe();
    late_at = activated_at(k, sets[k], base);
    if (release_kind == RELEASE_AFTER_STROBE)
      check(late_at == base + 3, $sformatf("%s: instance %0d activated at strobe %0d, expected %0d, one after the column",
                                           what, k, late_at, base + 3));
    check_holds(sets, what);
    check_snapshots(what);
    strobe_period = TIMED_STROBE_CYCLES;
    $display("column_tb: %s: instance %0d STROBE_COUNT %0d, activated at strobe %0d, the column at %0d", what, k,
             strobe_count[k], late_at, base + 2);
  endtask

  initial begin
    set_t sets [INSTANCES];
    set_t old_sets [INSTANCES];
    set_t defaults [INSTANCES];
    int   rounds;
    int   refused;
    int   from_strobe;

    void'($value$plusargs("hop_error=%d", hop_error));
    for (int i = 0; i < INSTANCES; i++) begin
      reset_shadow_model(i);
      strobes_seen[i] = 0;
      ring_released_at[i] = 0;
      defaults[i] = DEFAULT_SET;
    end

    // power-up, every instance in both resets
    #(200 * NS);
    ring_reset_pin_n = '1;
    core_reset_pin_n = '1;
    #(US);
    monitors_on = 1'b1;
    strobes_on = 1'b1;
    settle_strobes(1);
    check_holds(defaults, "power-up");
    check_snapshots("power-up");

    // a plain update
    for (int i = 0; i < INSTANCES; i++)
      sets[i] = random_set();
    write_shadows(sets, 1'b1, refused);
    check(refused == 0, "no frame refused with every instance out of reset");
    read_shadows(refused);
    check(refused == 0, "no read refused with every instance out of reset");
    from_strobe = strobe_number;
    commit_column(rounds);
    expect_common(sets, rounds, from_strobe, "plain update");

    // a strobe among the 16 commits splits the column for one symbol, the
    // STROBE_COUNT reads show it, and the column agrees from the next strobe
    begin
      int split_strobe;
      int lower;
      bit prefix;
      for (int i = 0; i < INSTANCES; i++)
        sets[i] = random_set();
      write_shadows(sets, 1'b1, refused);
      from_strobe = strobe_number;
      strobe_trigger = $urandom_range(13, 2);
      commit_column(rounds);
      split_strobe = from_strobe + 2;
      settle_strobes(2);
      lower = 0;
      prefix = 1'b1;
      for (int i = 0; i < INSTANCES; i++) begin
        int at;
        at = activated_at(i, sets[i], from_strobe);
        if (at == split_strobe && lower == i)
          lower++;
        else if (at != split_strobe + 1)
          prefix = 1'b0;
      end
      check(prefix && lower > 0 && lower < INSTANCES,
            $sformatf("strobe among the commits: %0d lower instances at strobe %0d, the rest at the next, in order %b",
                      lower, split_strobe, prefix));
      check(rounds == 2, $sformatf("strobe among the commits: %0d commit rounds", rounds));
      check_holds(sets, "strobe among the commits");
      check_snapshots("strobe among the commits");
      $display("column_tb: strobe among the commits: instances 0 to %0d activated at strobe %0d, %0d to %0d at %0d, %0d rounds",
               lower - 1, split_strobe, lower, INSTANCES - 1, split_strobe + 1, rounds);
    end

    // one instance in ring reset while frames for the instances above it pass
    begin
      int held;
      held = $urandom_range(14, 1);
      old_sets = sets;
      for (int i = 0; i < INSTANCES; i++)
        sets[i] = random_set();
      ring_reset_pin_n[held] = 1'b0;
      reset_shadow_model(held);
      repeat (4) @(posedge clk_ring);
      write_shadows(sets, 1'b0, refused);
      check(refused == 7, $sformatf("ring reset: %0d writes refused, expected the 7 of instance %0d", refused, held));
      read_shadows(refused);
      check(refused == 7, $sformatf("ring reset: %0d reads refused, expected the 7 of instance %0d", refused, held));
      for (int i = 0; i < INSTANCES; i++)
        if (i != held)
          check(shadow_of(i) === sets[i], $sformatf("ring reset: instance %0d took its writes", i));
      check(shadow_of(held) === DEFAULT_SET, "ring reset: the instance in reset took none");

      // the core of the reset instance takes the default set at the next strobe
      wait_strobe();
      @(posedge clk_ring);
      #100;
      ring_reset_pin_n[held] = 1'b1;
      ring_released_at[held] = $time;
      from_strobe = strobe_number;
      settle_strobes(1);
      old_sets[held] = DEFAULT_SET;
      check_holds(old_sets, "ring reset released");

      write_shadows(sets, 1'b1, refused);
      read_shadows(refused);
      check(refused == 0, "ring reset released: no read refused");
      from_strobe = strobe_number;
      commit_column(rounds);
      expect_common(sets, rounds, from_strobe, $sformatf("ring reset of instance %0d", held));
    end

    // core reset of one instance with uncommitted writes pending: the core
    // takes the committed set back, never the shadow registers
    begin
      int reset_index;
      reset_index = $urandom_range(INSTANCES - 1);
      old_sets = sets;
      for (int i = 0; i < INSTANCES; i++)
        sets[i] = random_set();
      write_shadows(sets, 1'b1, refused);
      wait_strobe();
      #($urandom_range(900000, 100000));
      core_reset_pin_n[reset_index] = 1'b0;
      #($urandom_range(40000, 2000));
      check(active_set[reset_index] === DEFAULT_SET && running_default[reset_index] === 1'b1,
            "core reset: the default set in reset");
      core_reset_pin_n[reset_index] = 1'b1;
      #(200 * NS);
      check(active_set[reset_index] === DEFAULT_SET && set_pending[reset_index] === 1'b1
            && snapshots[reset_index].size() == 1 && snapshots[reset_index][0] === old_sets[reset_index],
            "core reset: the committed set came back and waits for the strobe");
      from_strobe = strobe_number;
      settle_strobes(1);
      check_holds(old_sets, "core reset, next strobe");
      check(strobe_count[reset_index] === 8'd1, "core reset: strobe count restarted");

      from_strobe = strobe_number;
      commit_column(rounds);
      expect_common(sets, rounds, from_strobe, $sformatf("core reset of instance %0d", reset_index));
    end

    // timed updates, strobe swept over the procedure
    begin
      int early;
      int placements [$];
      bit split_seen;
      strobe_period = TIMED_STROBE_CYCLES;
      placements = {PLACE_NONE, PLACE_BEFORE_PASSES, PLACE_BETWEEN_PASSES};
      for (int frame = 0; frame < INSTANCES; frame++)
        placements.push_back(frame);
      placements.push_back(PLACE_AFTER);
      split_seen = 1'b0;
      foreach (placements[p]) begin
        for (int i = 0; i < INSTANCES; i++)
          sets[i] = random_set();
        write_shadows(sets, 1'b1, refused);
        update_column_timed(sets, placements[p], early);
        if (placements[p] >= 1 && placements[p] <= INSTANCES - 2)
          check(early > 0 && early < INSTANCES,
                $sformatf("timed update, strobe at commit frame %0d: %0d instances before it", placements[p], early));
        if (early > 0 && early < INSTANCES)
          split_seen = 1'b1;
      end
      check(split_seen, "timed update: a strobe fell among the snapshots");
      strobe_period = STROBE_CYCLES;
    end

    // timed updates with one instance in core reset through both read passes
    begin
      strobe_period = TIMED_STROBE_CYCLES;
      for (int release_kind = RELEASE_AFTER_STROBE; release_kind <= RELEASE_AFTER_COMMIT; release_kind++) begin
        for (int i = 0; i < INSTANCES; i++)
          sets[i] = random_set();
        write_shadows(sets, 1'b1, refused);
        update_column_core_reset(sets, $urandom_range(INSTANCES - 1), release_kind);
      end
      strobe_period = STROBE_CYCLES;
    end

    $display("column_tb: %0d strobes", strobe_number);
    $display("column_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $fatal(1, "column_tb: failed");
    $finish;
  end

  initial begin
    #(3000 * US);
    $fatal(1, "column_tb: timeout");
  end

endmodule
