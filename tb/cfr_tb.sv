`timescale 1ns/1ps

module cfr_tb;

  localparam int SUBCARRIERS = 3276;
  localparam int LAST_SUBCARRIER = 3275;
  localparam int MAX_SYMBOLS = 32;
  localparam int FILE_BEATS = 16384;
  localparam int STORE_BEATS = 65536;
  localparam int LATENCY_LIMIT = 37900;
  localparam int SYMBOL_CYCLES_LIMIT = 37900;
  localparam int STALL_BUDGET = 850;
  localparam int STROBE_GUARD = 16;
  // the egress FIFO and its output register hold at most 33 beats when the output pass ends, so with
  // more beats of the last started symbol still to leave the engine is busy
  localparam int ENGINE_SLACK = 64;
  localparam int RISE_LIMIT = 2;
  localparam int IDLE_LIMIT = 60000;
  localparam int RUN_LIMIT = 400000;
  localparam int ALIGN_LIMIT = 64;
  localparam int COMMIT_POLLS = 64;
  localparam int CLEAR_RELEASES = 4;
  localparam int CLEAR_READS = 12;
  localparam int READY_ATTEMPTS = 4;
  localparam real RING_HALF_NS = 4.0;
  localparam real RING_PHASE_NS = 2.718;

  // status reaches the ring within 1 us, so reads wait 140 ring cycles
  localparam int STATUS_SETTLE = 140;

  localparam logic [51:0] DEFAULT_SET = {24'h064000, 8'hff, 8'h40, 8'h20, 1'b0, 3'd4};

  localparam logic [7:0] REG_THRESHOLD0 = 8'h00;
  localparam logic [7:0] REG_THRESHOLD1 = 8'h01;
  localparam logic [7:0] REG_THRESHOLD2 = 8'h02;
  localparam logic [7:0] REG_ITERATIONS = 8'h06;
  localparam logic [7:0] REG_COMMIT = 8'h07;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_STROBE_COUNT = 8'h09;
  localparam logic [7:0] REG_SYMBOL_COUNT = 8'h0a;
  localparam logic [7:0] REG_COMMIT_AT = 8'h0b;

  localparam logic [7:0] STATUS_LONG = 8'h01;
  localparam logic [7:0] STATUS_SHORT = 8'h02;
  localparam logic [7:0] STATUS_RESYNC = 8'h04;
  localparam logic [7:0] STATUS_STALL = 8'h08;
  localparam logic [7:0] STATUS_DEFAULT = 8'h10;
  localparam logic [7:0] STATUS_PENDING = 8'h20;
  localparam logic [7:0] STATUS_LATE = 8'h40;
  localparam logic [7:0] STATUS_TIMED = 8'h80;
  localparam logic [7:0] STATUS_ACTIVATION = 8'hf0;
  localparam logic [7:0] STATUS_STICKY = 8'h0f;

  localparam logic [1:0] FRAME_PENDING = 2'd0;
  localparam logic [1:0] FRAME_DONE = 2'd1;
  localparam logic [1:0] FRAME_REFUSED = 2'd2;
  localparam logic [1:0] FRAME_RESERVED = 2'd3;

  // ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic sym_strobe_in = 1'b0;
  logic sym_strobe_out;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cfr dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .sym_strobe_in(sym_strobe_in),
    .sym_strobe_out(sym_strobe_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  string case_directory = "tests/cases";
  int errors = 0;
  int core_cycle = 0;
  int last_activity = 0;
  bit latency_reported = 1'b0;
  int latency_max = 0;
  int symbols_checked = 0;
  int symbols_lost = 0;

  // clocks
  real period_ns = 0.941;
  realtime core_high = 0.470;
  realtime core_low = 0.471;
  realtime core_fall = -1.0;
  realtime ring_fall = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high = $rtoi(period_ns * 500.0) / 1000.0;
    core_low = period_ns - core_high;
    forever begin
      #(core_low) clk_core = 1'b1;
      #(core_high) core_fall = $realtime;
      clk_core = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      clk_ring = 1'b1;
      #(RING_HALF_NS) ring_fall = $realtime;
      clk_ring = 1'b0;
      #(RING_HALF_NS);
    end
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
    $error("%s", message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: run abandoned after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic string beat_text(logic [35:0] beat);
    return $sformatf("tlast %b tuser %0d tdata %h", beat[34], beat[33:32], beat[31:0]);
  endfunction

  // case vectors
  logic [51:0] file_config [MAX_SYMBOLS];
  logic [31:0] file_length [MAX_SYMBOLS];
  logic [35:0] file_input [FILE_BEATS];
  logic [35:0] file_output [FILE_BEATS];

  logic [35:0] input_store [STORE_BEATS];
  logic [35:0] output_store [STORE_BEATS];
  int input_used = 0;
  int output_used = 0;
  int symbols_loaded = 0;

  string symbol_case [MAX_SYMBOLS];
  int symbol_number [MAX_SYMBOLS];
  int symbol_length [MAX_SYMBOLS];
  int symbol_close [MAX_SYMBOLS];
  int symbol_input_base [MAX_SYMBOLS];
  int symbol_output_base [MAX_SYMBOLS];
  logic [51:0] symbol_config [MAX_SYMBOLS];
  int symbol_sent [MAX_SYMBOLS];
  int symbol_close_cycle [MAX_SYMBOLS];

  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic abandon(input string message);
    fail(message);
    $display("BENCH FAIL %s: run abandoned", test_name);
    $finish;
  endtask

  task automatic load_case(input string name, input int needed, output int first, output int count);
    string stem;
    int lengths;
    int input_beats;
    int output_beats;

    stem = {case_directory, "/", name};
    foreach (file_config[i]) file_config[i] = '1;
    foreach (file_length[i]) file_length[i] = '1;
    foreach (file_input[i]) file_input[i] = '1;
    foreach (file_output[i]) file_output[i] = '1;

    if (!file_present({stem, ".cfg.hex"}) || !file_present({stem, ".len.hex"})
        || !file_present({stem, ".in.hex"}) || !file_present({stem, ".out.hex"}))
      abandon($sformatf("vectors of case %s missing under %s", name, case_directory));
    $readmemh({stem, ".cfg.hex"}, file_config);
    $readmemh({stem, ".len.hex"}, file_length);
    $readmemh({stem, ".in.hex"}, file_input);
    $readmemh({stem, ".out.hex"}, file_output);

    count = 0;
    while (count < MAX_SYMBOLS && file_config[count][3] === 1'b0) count++;
    lengths = 0;
    while (lengths < MAX_SYMBOLS && file_length[lengths] !== '1) lengths++;
    input_beats = 0;
    while (input_beats < FILE_BEATS && file_input[input_beats][35] === 1'b0) input_beats++;
    output_beats = 0;
    while (output_beats < FILE_BEATS && file_output[output_beats][35] === 1'b0) output_beats++;

    if (count < needed || lengths != count || output_beats != count * SUBCARRIERS)
      abandon($sformatf("case %s: %0d configurations, %0d lengths, %0d output beats, %0d symbols needed",
                        name, count, lengths, output_beats, needed));
    if (symbols_loaded + count > MAX_SYMBOLS || input_used + input_beats > STORE_BEATS
        || output_used + output_beats > STORE_BEATS)
      abandon($sformatf("case %s does not fit the vector store", name));

    first = symbols_loaded;
    for (int symbol = 0; symbol < count; symbol++) begin
      int index = first + symbol;
      symbol_case[index] = name;
      symbol_number[index] = symbol + 1;
      symbol_length[index] = int'(file_length[symbol]);
      symbol_config[index] = file_config[symbol];
      symbol_input_base[index] = input_used;
      symbol_output_base[index] = output_used + symbol * SUBCARRIERS;
      symbol_sent[index] = 0;
      symbol_close_cycle[index] = -1;
      input_used += symbol_length[index];
    end
    // closing beat: tlast or subcarrier 3275
    lengths = 0;
    for (int symbol = 0; symbol < count; symbol++) begin
      int index = first + symbol;
      symbol_close[index] = -1;
      for (int beat = 0; beat < symbol_length[index] && symbol_close[index] < 0; beat++)
        if (file_input[lengths + beat][34] || beat == LAST_SUBCARRIER) symbol_close[index] = beat;
      if (symbol_close[index] < 0) abandon($sformatf("case %s symbol %0d never closes", name, symbol + 1));
      lengths += symbol_length[index];
    end
    if (lengths != input_beats)
      abandon($sformatf("case %s: lengths add up to %0d input beats, the file holds %0d", name, lengths, input_beats));

    for (int beat = 0; beat < input_beats; beat++) input_store[symbol_input_base[first] + beat] = file_input[beat];
    for (int beat = 0; beat < output_beats; beat++) output_store[output_used + beat] = file_output[beat];
    output_used += output_beats;
    symbols_loaded += count;
  endtask

  // configuration model
  logic [7:0] shadow_model [7];
  logic [51:0] committed_model = DEFAULT_SET;
  logic [51:0] active_model = DEFAULT_SET;
  logic [51:0] pending_model = DEFAULT_SET;
  bit pending_valid = 1'b0;
  bit pending_timed = 1'b0;
  logic [7:0] pending_target = '0;
  int strobe_model = 0;
  int symbol_model = 0;
  logic [7:0] sticky_model = '0;

  function automatic logic [7:0] set_register(logic [51:0] set, int index);
    case (index)
      0: return set[35:28];
      1: return set[43:36];
      2: return set[51:44];
      3: return set[27:20];
      4: return set[19:12];
      5: return set[11:4];
      default: return {5'd0, set[2:0]};
    endcase
  endfunction

  function automatic logic [51:0] shadow_set();
    return {shadow_model[2], shadow_model[1], shadow_model[0], shadow_model[3], shadow_model[4],
            shadow_model[5], 1'b0, shadow_model[6][2:0]};
  endfunction

  function automatic logic [51:0] effective_set(logic [51:0] set);
    logic [2:0] iterations = set[2:0];
    if (iterations == 3'd0) iterations = 3'd1;
    else if (iterations > 3'd4) iterations = 3'd4;
    return {set[51:4], 1'b0, iterations};
  endfunction

  function automatic void reset_ring_model();
    for (int index = 0; index < 7; index++) shadow_model[index] = set_register(DEFAULT_SET, index);
    committed_model = DEFAULT_SET;
    pending_model = DEFAULT_SET;
    pending_valid = 1'b1;
    pending_timed = 1'b0;
  endfunction

  initial reset_ring_model();

  // input stream
  bit ingress_up = 1'b0;
  bit abort_input = 1'b0;
  int reset_beat = -1;
  bit input_gaps = 1'b0;
  int last_close_cycle = -100000;
  int last_strobe_cycle = -100000;
  int expect_queue [$];

  // inputs change on falling edges and outputs are sampled on rising ones, because a nonblocking write
  // that a waiting task makes at a rising edge reaches Verilator's clocked blocks in the same step
  task automatic core_fall_align();
    if ($realtime != core_fall) @(negedge clk_core);
  endtask

  task automatic drive_idle();
    core_fall_align();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= $urandom();
    s_axis_tuser <= 2'($urandom());
    s_axis_tlast <= 1'($urandom());
  endtask

  // engine state as far as the ports show it: busy while the last started symbol has more than
  // ENGINE_SLACK beats to send, free once every started symbol has left and none is deferred
  int closed_short = -1;
  int closed_short_cycle = 0;
  bit closed_short_busy = 1'b0;
  bit closed_short_free = 1'b0;
  int deferred_symbol = -1;
  int deferred_close_cycle = 0;
  int last_output_cycle = 0;
  int deferrals = 0;
  int shorts_at_once = 0;

  function automatic bit engine_busy();
    if (expect_queue.size() == 0) return 1'b0;
    return expect_queue.size() > 1 || output_beat < SUBCARRIERS - ENGINE_SLACK;
  endfunction

  function automatic bit engine_free();
    return expect_queue.size() == 0 && deferred_symbol < 0 && closed_short < 0;
  endfunction

  // beat 3,275 may wait while the engine can be busy, and every beat may wait while a deferred short
  // symbol holds the ready low
  function automatic bit must_accept(int index);
    if (deferred_symbol >= 0 || closed_short >= 0) return 1'b0;
    if (index == LAST_SUBCARRIER) return engine_free();
    return 1'b1;
  endfunction

  // offers a beat until it is accepted, aborted or over the limit
  task automatic offer_beat(input logic [35:0] beat, input int symbol, input int index, input bit checked,
                            input int limit, output bit accepted, output int waited);
    bit refused = 1'b0;
    waited = 0;
    core_fall_align();
    s_axis_tvalid <= 1'b1;
    s_axis_tdata <= beat[31:0];
    s_axis_tuser <= beat[33:32];
    s_axis_tlast <= beat[34];
    accepted = 1'b0;
    while (!accepted) begin
      @(posedge clk_core);
      if (s_axis_tready === 1'b1 && rst_core_n === 1'b1) begin
        accepted = 1'b1;
        last_activity = core_cycle;
      end else begin
        if (checked && ingress_up && !refused && rst_core_n === 1'b1 && must_accept(index)) begin
          refused = 1'b1;
          fail($sformatf("case %s symbol %0d beat %0d: s_axis_tready low for a beat that must be accepted at once",
                         symbol_case[symbol], symbol_number[symbol], index));
        end
        waited++;
        if (abort_input || (limit > 0 && waited >= limit)) break;
      end
    end
  endtask

  // processing start, from the closing beat or, for a deferred short symbol, from the rise of the ready
  function automatic void start_symbol(int symbol, int cycle);
    symbol_close_cycle[symbol] = cycle;
    last_close_cycle = cycle;
    if (cycle - last_strobe_cycle < STROBE_GUARD)
      fail($sformatf("bench: %s symbol %0d started %0d cycles after a strobe",
                     symbol_case[symbol], symbol_number[symbol], cycle - last_strobe_cycle));
    if (effective_set(symbol_config[symbol]) !== effective_set(active_model))
      fail($sformatf("bench: %s symbol %0d started on set %h, its case expects %h",
                     symbol_case[symbol], symbol_number[symbol], active_model, symbol_config[symbol]));
    symbol_model++;
    expect_queue.push_back(symbol);
  endfunction

  // a short symbol is started or deferred by the ready of the next cycle, which deferral_monitor reads
  function automatic void close_symbol(int symbol);
    logic [35:0] closing;
    closing = input_store[symbol_input_base[symbol] + symbol_close[symbol]];
    if (symbol_close[symbol] < LAST_SUBCARRIER) begin
      sticky_model |= STATUS_SHORT;
      closed_short = symbol;
      closed_short_cycle = core_cycle;
      closed_short_busy = engine_busy();
      closed_short_free = engine_free();
      return;
    end
    if (!closing[34]) sticky_model |= STATUS_LONG;
    if (engine_busy() || deferred_symbol >= 0)
      fail($sformatf("case %s symbol %0d: beat 3,275 accepted while the engine is busy, %0d beats ahead to send",
                     symbol_case[symbol], symbol_number[symbol], SUBCARRIERS - output_beat));
    start_symbol(symbol, core_cycle);
  endfunction

  // ready is a register, so on a falling edge it shows what the next rising edge samples
  always @(negedge clk_core) begin : deferral_monitor
    if (rst_core_n !== 1'b1) begin
      closed_short = -1;
    end else if (closed_short >= 0) begin
      if (s_axis_tready === 1'b0) begin
        if (closed_short_free)
          fail($sformatf("case %s symbol %0d: closed while the engine is free, s_axis_tready low in the next cycle",
                         symbol_case[closed_short], symbol_number[closed_short]));
        deferred_symbol = closed_short;
        deferred_close_cycle = closed_short_cycle;
      end else begin
        if (closed_short_busy)
          fail($sformatf("case %s symbol %0d: closed while the engine is busy, s_axis_tready high in the next cycle",
                         symbol_case[closed_short], symbol_number[closed_short]));
        shorts_at_once++;
        start_symbol(closed_short, closed_short_cycle);
      end
      closed_short = -1;
    end else if (deferred_symbol >= 0) begin
      if (s_axis_tready === 1'b1) begin
        if (engine_busy())
          fail($sformatf("case %s symbol %0d: s_axis_tready rose with %0d beats of the symbol ahead to send",
                         symbol_case[deferred_symbol], symbol_number[deferred_symbol], SUBCARRIERS - output_beat));
        if (expect_queue.size() == 0)
          $display("NOTE %s symbol %0d deferred: s_axis_tready low for %0d cycles, high %0d after the last beat ahead",
                   symbol_case[deferred_symbol], symbol_number[deferred_symbol], core_cycle - deferred_close_cycle - 1,
                   core_cycle - last_output_cycle);
        else
          $display("NOTE %s symbol %0d deferred: s_axis_tready low for %0d cycles, high with %0d beats ahead to send",
                   symbol_case[deferred_symbol], symbol_number[deferred_symbol], core_cycle - deferred_close_cycle - 1,
                   SUBCARRIERS - output_beat);
        deferrals++;
        start_symbol(deferred_symbol, core_cycle);
        deferred_symbol = -1;
      end else if (expect_queue.size() == 0 && core_cycle - last_output_cycle > RISE_LIMIT) begin
        fail($sformatf("case %s symbol %0d: s_axis_tready still low %0d cycles after the last beat ahead",
                       symbol_case[deferred_symbol], symbol_number[deferred_symbol], core_cycle - last_output_cycle));
        deferred_symbol = -1;
      end
    end
  end

  task automatic send_symbol(input int symbol);
    bit accepted;
    int waited;
    logic [35:0] beat;
    symbol_sent[symbol] = 0;
    symbol_close_cycle[symbol] = -1;
    for (int index = 0; index < symbol_length[symbol]; index++) begin
      if (input_gaps && $urandom_range(15) == 0) begin
        drive_idle();
        repeat ($urandom_range(4, 1)) @(posedge clk_core);
      end
      beat = input_store[symbol_input_base[symbol] + index];
      if (index == reset_beat) begin
        core_fall_align();
        rst_core_n <= 1'b0;
        ingress_up = 1'b0;
        reset_beat = -1;
      end
      offer_beat(beat, symbol, index, 1'b1, 0, accepted, waited);
      if (!accepted) return;
      symbol_sent[symbol] = index + 1;
      if (index == symbol_close[symbol]) close_symbol(symbol);
    end
  endtask

  // output stream
  bit output_stalls = 1'b0;
  bit output_hold = 1'b0;
  int stall_left = 0;
  int stall_budget = STALL_BUDGET;

  always @(negedge clk_core) begin : stall_driver
    int length;
    if (output_stalls && stall_left == 0 && stall_budget > 0 && m_axis_tvalid === 1'b1 && $urandom_range(63) == 0) begin
      length = $urandom_range(40, 1);
      stall_left = length < stall_budget ? length : stall_budget;
    end
    if (output_hold) begin
      m_axis_tready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      stall_budget--;
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  bit core_outputs_known = 1'b0;
  int output_beat = 0;
  bit output_held = 1'b0;
  logic [35:0] held_beat = '0;

  always @(posedge clk_core) begin : output_monitor
    logic [35:0] seen;
    logic [35:0] expected;
    int symbol;
    int latency;
    seen = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (rst_core_n !== 1'b1) begin
      if (core_outputs_known && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        fail($sformatf("s_axis_tready %b m_axis_tvalid %b while rst_core_n is asserted", s_axis_tready, m_axis_tvalid));
      symbols_lost += expect_queue.size() + (deferred_symbol >= 0);
      expect_queue.delete();
      deferred_symbol = -1;
      stall_budget = STALL_BUDGET;
      output_beat = 0;
      output_held = 1'b0;
    end else begin
      if (output_held && (m_axis_tvalid !== 1'b1 || seen !== held_beat))
        fail($sformatf("m_axis beat withdrawn or changed before acceptance: held %s, now tvalid %b %s",
                       beat_text(held_beat), m_axis_tvalid, beat_text(seen)));
      output_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_beat = seen;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        last_activity = core_cycle;
        if (expect_queue.size() == 0) begin
          fail($sformatf("output beat with no symbol outstanding: %s", beat_text(seen)));
        end else begin
          symbol = expect_queue[0];
          expected = output_store[symbol_output_base[symbol] + output_beat];
          if (seen !== expected)
            fail($sformatf("case %s symbol %0d beat %0d: expected %s, seen %s", symbol_case[symbol],
                           symbol_number[symbol], output_beat, beat_text(expected), beat_text(seen)));
          output_beat++;
          if (output_beat == SUBCARRIERS) begin
            latency = core_cycle - symbol_close_cycle[symbol];
            if (latency > latency_max) latency_max = latency;
            latency_reported = 1'b1;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("case %s symbol %0d: latency %0d cycles, limit %0d", symbol_case[symbol],
                             symbol_number[symbol], latency, LATENCY_LIMIT));
            void'(expect_queue.pop_front());
            last_output_cycle = core_cycle;
            stall_budget = STALL_BUDGET;
            output_beat = 0;
            symbols_checked++;
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (core_outputs_known && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast}))
      fail($sformatf("unknown output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast));
  end

  // symbol strobe
  logic strobe_sampled = 1'b0;
  int strobe_edges = 0;

  always @(posedge clk_core) begin
    if (strobe_edges >= 2 && sym_strobe_out !== strobe_sampled)
      fail($sformatf("sym_strobe_out %b, sym_strobe_in one cycle earlier %b", sym_strobe_out, strobe_sampled));
    strobe_sampled = sym_strobe_in;
    if (strobe_edges < 2) strobe_edges++;
  end

  task automatic pulse_strobe();
    core_fall_align();
    while (core_cycle - last_close_cycle < STROBE_GUARD || deferred_symbol >= 0 || closed_short >= 0)
      @(negedge clk_core);
    sym_strobe_in <= 1'b1;
    last_strobe_cycle = core_cycle;
    @(negedge clk_core);
    sym_strobe_in <= 1'b0;
    strobe_model++;
    if (pending_valid && (!pending_timed || 8'(strobe_model) == pending_target)) begin
      active_model = pending_model;
      pending_valid = 1'b0;
    end
  endtask

  // ring monitor: every beat leaves one cycle after it entered
  logic ring_valid_sampled = 1'b0;
  logic [7:0] ring_data_sampled = '0;
  int ring_position_sampled = 0;
  int ring_edges = 0;
  bit ring_targeted = 1'b0;
  bit ring_read_done = 1'b0;
  logic [23:0] ring_frame_in = '0;
  logic [23:0] ring_frame_out = '0;
  logic [47:0] ring_returned [$];

  always @(posedge clk_ring) begin : ring_monitor
    logic [7:0] expected;
    bit any;
    if (ring_edges >= 2) begin
      if (ring_out_valid !== ring_valid_sampled) begin
        fail($sformatf("ring_out_valid %b, ring_in_valid one cycle earlier %b", ring_out_valid, ring_valid_sampled));
      end else if (ring_valid_sampled) begin
        expected = ring_data_sampled;
        any = 1'b0;
        if (ring_position_sampled == 0) begin
          ring_targeted = ring_data_sampled[7:6] == FRAME_PENDING && ring_data_sampled[3:0] == 4'd0;
          ring_read_done = 1'b0;
          if (ring_data_sampled[7:6] == FRAME_PENDING && !ring_targeted) expected[3:0] = ring_data_sampled[3:0] - 4'd1;
          if (ring_targeted) begin
            if (ring_out_data[5:0] !== ring_data_sampled[5:0]
                || (ring_out_data[7:6] !== FRAME_DONE && ring_out_data[7:6] !== FRAME_REFUSED))
              fail($sformatf("ring header %h for this node came back as %h", ring_data_sampled, ring_out_data));
            ring_read_done = ring_data_sampled[5] && ring_out_data[7:6] === FRAME_DONE;
            any = 1'b1;
          end
        end else if (ring_position_sampled == 2 && ring_read_done) begin
          any = 1'b1;
        end
        if (!any && ring_out_data !== expected)
          fail($sformatf("ring beat %0d entered as %h, expected out %h, seen %h", ring_position_sampled,
                         ring_data_sampled, expected, ring_out_data));
        if (ring_position_sampled < 3) begin
          ring_frame_in[23 - 8 * ring_position_sampled -: 8] = ring_data_sampled;
          ring_frame_out[23 - 8 * ring_position_sampled -: 8] = ring_out_data;
        end
        if (ring_position_sampled == 2) ring_returned.push_back({ring_frame_in, ring_frame_out});
      end
    end
    if (ring_edges < 2) ring_edges++;
    ring_position_sampled = ring_in_valid && ring_valid_sampled ? ring_position_sampled + 1 : 0;
    ring_valid_sampled = ring_in_valid;
    ring_data_sampled = ring_in_data;
  end

  // ring controller
  bit ring_busy = 1'b0;

  task automatic ring_fall_align();
    if ($realtime != ring_fall) @(negedge clk_ring);
  endtask

  task automatic ring_take();
    while (ring_busy) @(negedge clk_ring);
    ring_busy = 1'b1;
  endtask

  // the monitor fills ring_returned on rising edges, so it is read on falling ones
  task automatic ring_collect(output logic [47:0] frame);
    int waited = 0;
    while (ring_returned.size() == 0 && waited < 4) begin
      @(negedge clk_ring);
      waited++;
    end
    if (ring_returned.size() == 0) begin
      fail("ring frame did not come back");
      frame = '1;
    end else begin
      frame = ring_returned.pop_front();
    end
    last_activity = core_cycle;
  endtask

  // sends header, address and data on consecutive beats and returns {sent, received}; frames sent
  // back to back are one idle beat apart, the least the ring allows
  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                            output logic [47:0] frame);
    ring_take();
    ring_returned.delete();
    ring_fall_align();
    ring_in_valid <= 1'b1;
    ring_in_data <= header;
    @(negedge clk_ring);
    ring_in_data <= address;
    @(negedge clk_ring);
    ring_in_data <= data;
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'($urandom());
    ring_collect(frame);
    ring_busy = 1'b0;
  endtask

  function automatic string frame_text(logic [47:0] frame);
    return $sformatf("sent %h %h %h, returned %h %h %h", frame[47:40], frame[39:32], frame[31:24],
                     frame[23:16], frame[15:8], frame[7:0]);
  endfunction

  task automatic ring_access(input bit read, input logic [7:0] address, input logic [7:0] data,
                             input logic [1:0] status, output logic [7:0] result);
    logic [47:0] frame;
    ring_frame({FRAME_PENDING, read, 1'b0, 4'd0}, address, data, frame);
    result = frame[7:0];
    if (frame[23:22] !== status) begin
      fail($sformatf("ring %s of 0x%h: status %0d, expected %0d (%s)", read ? "read" : "write", address,
                     frame[23:22], status, frame_text(frame)));
    end else if (status == FRAME_DONE && !read) begin
      if (address < 8'h07) shadow_model[address[2:0]] = data;
      if (address == REG_COMMIT || address == REG_COMMIT_AT) committed_model = shadow_set();
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] result;
    ring_access(1'b0, address, data, FRAME_DONE, result);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    ring_access(1'b1, address, 8'($urandom()), FRAME_DONE, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] mask, input logic [7:0] value,
                                 input string what);
    logic [7:0] data;
    ring_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register 0x%h %s: read %h, expected %h under mask %h", address, what, data, value, mask));
  endtask

  task automatic expect_status(input logic [7:0] mask, input logic [7:0] value, input string what);
    repeat (STATUS_SETTLE) @(posedge clk_ring);
    expect_register(REG_STATUS, mask, value, what);
  endtask

  task automatic expect_counts(input string what);
    repeat (STATUS_SETTLE) @(posedge clk_ring);
    expect_register(REG_SYMBOL_COUNT, 8'hff, 8'(symbol_model), {"SYMBOL_COUNT ", what});
    expect_register(REG_STROBE_COUNT, 8'hff, 8'(strobe_model), {"STROBE_COUNT ", what});
  endtask

  // frames for other hops, and frames this node must not take
  task automatic ring_pass_sweep(input int frames);
    logic [47:0] frame;
    logic [7:0] header;
    for (int index = 0; index < frames; index++) begin
      header = 8'($urandom());
      header[4] = 1'b0;
      if (index % 3 == 2) begin
        header[3:0] = 4'd0;
        header[7:6] = 2'(index % 9 / 3 + 1);
      end else begin
        header[7:6] = FRAME_PENDING;
        header[3:0] = 4'($urandom_range(15, 1));
      end
      ring_frame(header, 8'($urandom_range(10)), 8'($urandom()), frame);
    end
  endtask

  // with aliases, one iteration is written as 0 and four as 4 to 7
  bit alias_iterations = 1'b0;
  int alias_count = 0;

  task automatic write_set(input logic [51:0] set);
    logic [7:0] iterations;
    for (int index = 0; index < 6; index++) ring_write(8'(index), set_register(set, index));
    iterations = set_register(set, 6);
    if (alias_iterations && iterations == 8'd1) iterations = 8'd0;
    if (alias_iterations && iterations == 8'd4) begin
      iterations = 8'(4 + alias_count % 4);
      alias_count++;
    end
    ring_write(REG_ITERATIONS, iterations);
  endtask

  task automatic wait_transfer(output int busy_reads);
    logic [7:0] data;
    busy_reads = 0;
    ring_read(REG_COMMIT, data);
    while (data[0] === 1'b1 && busy_reads < COMMIT_POLLS) begin
      busy_reads++;
      ring_read(REG_COMMIT, data);
    end
    if (data[0] !== 1'b0) fail($sformatf("COMMIT bit 0 still %b after %0d reads", data[0], busy_reads + 1));
  endtask

  task automatic commit_set();
    int busy_reads;
    ring_write(REG_COMMIT, 8'($urandom()));
    wait_transfer(busy_reads);
    pending_model = committed_model;
    pending_valid = 1'b1;
    pending_timed = 1'b0;
  endtask

  // write, commit, wait, strobe
  task automatic configure(input logic [51:0] set);
    write_set(set);
    commit_set();
    expect_status(STATUS_PENDING, STATUS_PENDING, "after a commit");
    pulse_strobe();
    if (effective_set(set) !== effective_set(DEFAULT_SET))
      expect_status(STATUS_PENDING | STATUS_DEFAULT, 8'h00, "after the strobe of a committed set");
    else
      expect_status(STATUS_PENDING, 8'h00, "after the strobe");
    expect_register(REG_STROBE_COUNT, 8'hff, 8'(strobe_model), "STROBE_COUNT after the strobe");
  endtask

  // resets
  task automatic assert_core_reset();
    core_fall_align();
    rst_core_n <= 1'b0;
    ingress_up = 1'b0;
    last_activity = core_cycle;
  endtask

  // the alignment beat is offered in the first cycle after the release
  task automatic release_core(input bit keep_valid);
    bit accepted;
    int waited;
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    offer_beat({2'b01, 2'($urandom()), 32'($urandom())}, 0, -1, 1'b0, ALIGN_LIMIT, accepted, waited);
    if (!accepted) fail($sformatf("alignment beat offered from the first cycle after release not accepted in %0d cycles",
                                  ALIGN_LIMIT));
    else if (waited == 0) fail("s_axis_tready high in the first cycle after the core reset release");
    if (!keep_valid) drive_idle();
    ingress_up = 1'b1;
    active_model = DEFAULT_SET;
    pending_model = committed_model;
    pending_valid = 1'b1;
    pending_timed = 1'b0;
    strobe_model = 0;
    symbol_model = 0;
    sticky_model = STATUS_RESYNC;
  endtask

  // with keep_valid the caller sends in the cycle after the alignment beat
  // test_mode is raised inside the reset only, where it changes nothing
  task automatic power_up(input bit core_first, input bit keep_valid);
    repeat (24) @(posedge clk_core);
    core_outputs_known = 1'b1;
    core_fall_align();
    test_mode <= core_first;
    repeat (24) @(posedge clk_core);
    core_fall_align();
    test_mode <= 1'b0;
    repeat (32) @(posedge clk_core);
    if (core_first) begin
      release_core(1'b0);
      @(negedge clk_ring);
      rst_ring_n <= 1'b1;
      reset_ring_model();
      repeat (4) @(posedge clk_ring);
    end else begin
      @(negedge clk_ring);
      rst_ring_n <= 1'b1;
      reset_ring_model();
      repeat (4) @(posedge clk_ring);
      release_core(keep_valid);
    end
  endtask

  task automatic wait_drained(input int symbols);
    while (expect_queue.size() > 0 || output_beat != 0) @(negedge clk_core);
    if (symbols_checked != symbols) fail($sformatf("%0d symbols checked, %0d expected", symbols_checked, symbols));
  endtask

  task automatic end_run();
    repeat (64) @(posedge clk_core);
    if (latency_reported) $display("FIGURE latency_cycles %0d", latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // watchdog
  always @(posedge clk_core) begin
    if (core_cycle - last_activity > IDLE_LIMIT || core_cycle > RUN_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles without a beat, %0d symbols outstanding, output beat %0d",
                     core_cycle - last_activity, expect_queue.size(), output_beat));
      $display("BENCH FAIL %s: run abandoned", test_name);
      $finish;
    end
  end

  // runs
  task automatic run_workload();
    int first;
    int count;
    int symbol_cycles;
    load_case("workload", 4, first, count);
    power_up(1'b0, 1'b1);
    for (int symbol = first; symbol < first + 4; symbol++) send_symbol(symbol);
    drive_idle();
    wait_drained(4);
    symbol_cycles = (symbol_close_cycle[first + 3] - symbol_close_cycle[first + 1] + 1) / 2;
    $display("FIGURE symbol_cycles %0d", symbol_cycles);
    if (symbol_cycles > SYMBOL_CYCLES_LIMIT)
      fail($sformatf("%0d cycles per symbol, limit %0d", symbol_cycles, SYMBOL_CYCLES_LIMIT));
    expect_status(STATUS_STICKY, sticky_model, "after the workload");
  endtask

  task automatic run_powerup();
    int first;
    int count;
    logic [7:0] value;
    logic [47:0] frame;
    load_case("workload", 1, first, count);
    power_up(1'b1, 1'b0);
    send_symbol(first);
    drive_idle();

    // reset values and counters
    expect_status(8'h3f, STATUS_RESYNC | STATUS_DEFAULT | STATUS_PENDING, "after power-up");
    expect_register(REG_SYMBOL_COUNT, 8'hff, 8'd1, "SYMBOL_COUNT after the first symbol");
    expect_register(REG_STROBE_COUNT, 8'hff, 8'd0, "STROBE_COUNT after power-up");
    expect_register(REG_COMMIT, 8'h01, 8'h00, "COMMIT after power-up");
    expect_register(REG_COMMIT_AT, 8'hff, 8'h00, "COMMIT_AT after power-up");
    for (int index = 0; index < 7; index++)
      expect_register(8'(index), index == 6 ? 8'h07 : 8'hff, set_register(DEFAULT_SET, index), "reset value");
    for (int address = 12; address < 256; address += 23)
      expect_register(8'(address), 8'hff, 8'h00, "unused address");

    // shadow registers hold what is written, other addresses ignore it
    for (int index = 0; index < 6; index++) begin
      value = 8'($urandom());
      ring_write(8'(index), value);
      ring_write(8'h0c + 8'(index), ~value);
    end
    ring_write(REG_ITERATIONS, 8'd3);
    ring_write(REG_STATUS, 8'hff);
    ring_write(REG_SYMBOL_COUNT, 8'h5a);
    for (int index = 0; index < 7; index++)
      expect_register(8'(index), index == 6 ? 8'h07 : 8'hff, shadow_model[index], "written value");
    for (int index = 0; index < 6; index++)
      expect_register(8'h0c + 8'(index), 8'hff, 8'h00, "unused address after a write");
    expect_register(REG_SYMBOL_COUNT, 8'hff, 8'd1, "SYMBOL_COUNT after a write to it");

    // frames for other nodes and finished frames pass untouched
    ring_pass_sweep(24);
    ring_frame({FRAME_DONE, 1'b0, 1'b0, 4'd0}, REG_THRESHOLD0, ~shadow_model[0], frame);
    ring_frame({FRAME_RESERVED, 1'b0, 1'b0, 4'd0}, REG_THRESHOLD1, ~shadow_model[1], frame);
    ring_frame({FRAME_REFUSED, 1'b0, 1'b0, 4'd0}, REG_THRESHOLD2, ~shadow_model[2], frame);
    for (int index = 0; index < 3; index++)
      expect_register(8'(index), 8'hff, shadow_model[index], "after a finished frame passed");

    // the pending default set becomes active at the strobe
    pulse_strobe();
    expect_status(8'h3f, STATUS_RESYNC | STATUS_DEFAULT, "after the first strobe");
    expect_register(REG_STROBE_COUNT, 8'hff, 8'd1, "STROBE_COUNT after the first strobe");
    wait_drained(1);
  endtask

  task automatic play_case(input string name, input bit configure_each, output int first, output int count);
    int checked;
    load_case(name, 1, first, count);
    checked = symbols_checked;
    alias_iterations = configure_each;
    for (int symbol = first; symbol < first + count; symbol++) begin
      if (configure_each || effective_set(symbol_config[symbol]) !== effective_set(active_model))
        configure(symbol_config[symbol]);
      send_symbol(symbol);
      drive_idle();
      expect_status(STATUS_STICKY, sticky_model, $sformatf("after %s symbol %0d entered", name, symbol - first + 1));
      expect_register(REG_SYMBOL_COUNT, 8'hff, 8'(symbol_model), "SYMBOL_COUNT");
    end
    wait_drained(checked + count);
  endtask

  task automatic run_case(input string name, input bit configure_each, input bit stress, input string extra = "");
    int first;
    int count;
    power_up(stress, 1'b0);
    input_gaps = stress;
    output_stalls = stress;
    play_case(name, configure_each, first, count);
    if (extra != "") play_case(extra, configure_each, first, count);
    expect_status(STATUS_STICKY, sticky_model, "after the last output");
  endtask

  // the short symbol closes while the long one is processed and is deferred, the normal one waits
  // behind it, and the short one is sent again once the engine is free
  task automatic run_longshort();
    int first;
    int count;
    power_up(1'b0, 1'b0);
    play_case("longshort", 1'b0, first, count);
    if (symbol_close[first + 1] >= LAST_SUBCARRIER) abandon("case longshort: symbol 2 is not short");
    send_symbol(first + 1);
    drive_idle();
    expect_status(STATUS_STICKY, sticky_model, "after the short symbol entered again");
    expect_register(REG_SYMBOL_COUNT, 8'hff, 8'(symbol_model), "SYMBOL_COUNT after the short symbol again");
    wait_drained(count + 1);
    if (deferrals != 1 || shorts_at_once != 1)
      fail($sformatf("bench: %0d short symbols deferred and %0d started at once, 1 of each expected",
                     deferrals, shorts_at_once));
    expect_status(STATUS_STICKY, sticky_model, "after the last output");
  endtask

  task automatic run_commit();
    int first;
    logic [51:0] set_new;
    int busy_reads;
    int transfer_reads;
    int count;
    load_case("commit", 2, first, count);
    power_up(1'b0, 1'b0);
    set_new = symbol_config[first + 1];
    if (effective_set(symbol_config[first]) !== effective_set(DEFAULT_SET))
      abandon("case commit: symbol 1 is not on the default set");

    // a commit written during a transfer follows it, shadow writes leave a transfer alone
    write_set(set_new ^ {8'h3c, 44'd0});
    ring_write(REG_COMMIT, 8'($urandom()));
    wait_transfer(transfer_reads);
    ring_write(REG_COMMIT, 8'($urandom()));
    ring_write(REG_THRESHOLD2, set_register(set_new, 2));
    ring_write(REG_COMMIT, 8'($urandom()));
    ring_write(REG_THRESHOLD2, ~set_register(set_new, 2));
    wait_transfer(busy_reads);
    pending_model = committed_model;
    pending_valid = 1'b1;
    ring_write(REG_THRESHOLD2, set_register(set_new, 2));
    $display("NOTE a transfer held COMMIT bit 0 for %0d reads, the second commit came two frames after the first",
             transfer_reads);
    expect_status(STATUS_PENDING | STATUS_DEFAULT, STATUS_PENDING | STATUS_DEFAULT, "with a set pending");

    // the symbol closed before the strobe keeps the old set
    send_symbol(first);
    drive_idle();
    pulse_strobe();
    expect_status(STATUS_PENDING | STATUS_DEFAULT, 8'h00, "after the strobe");
    expect_counts("after the strobe");
    send_symbol(first + 1);
    drive_idle();
    wait_drained(2);
    expect_counts("after both symbols");
  endtask

  // COMMIT_AT, polled until the transfer has ended
  task automatic commit_at(input logic [7:0] at, input bit in_time);
    logic [7:0] data;
    int busy_reads;
    ring_write(REG_COMMIT_AT, at);
    ring_read(REG_COMMIT_AT, data);
    if (data !== 8'h01) fail($sformatf("COMMIT_AT read %h right after the commit, 01 expected", data));
    busy_reads = 0;
    while (data === 8'h01 && busy_reads < COMMIT_POLLS) begin
      busy_reads++;
      ring_read(REG_COMMIT_AT, data);
    end
    if (data !== 8'h00) fail($sformatf("COMMIT_AT read %h after %0d busy reads, 00 expected", data, busy_reads));
    pending_model = committed_model;
    pending_valid = 1'b1;
    pending_timed = in_time;
    pending_target = at;
  endtask

  // COMMIT_AT at the count plus two keeps symbol 1 on the default set and gives symbol 2 the new one
  task automatic run_activation();
    int first;
    int count;
    logic [51:0] set_new;
    logic [7:0] at;
    load_case("commit", 2, first, count);
    power_up(1'b0, 1'b0);
    set_new = symbol_config[first + 1];
    if (effective_set(symbol_config[first]) !== effective_set(DEFAULT_SET))
      abandon("case commit: symbol 1 is not on the default set");
    if (effective_set(set_new) === effective_set(DEFAULT_SET))
      abandon("case commit: symbol 2 is on the default set");

    expect_status(STATUS_ACTIVATION, STATUS_PENDING | STATUS_DEFAULT, "after power-up");
    repeat (3) pulse_strobe();
    expect_status(STATUS_ACTIVATION, STATUS_DEFAULT, "before COMMIT_AT");
    expect_counts("before COMMIT_AT");

    write_set(set_new);
    at = 8'(strobe_model + 2);
    commit_at(at, 1'b1);
    expect_status(STATUS_ACTIVATION, STATUS_TIMED | STATUS_PENDING | STATUS_DEFAULT, "after COMMIT_AT");
    expect_counts("after COMMIT_AT");

    pulse_strobe();
    expect_status(STATUS_ACTIVATION, STATUS_TIMED | STATUS_PENDING | STATUS_DEFAULT, "one strobe before A");
    expect_counts("one strobe before A");
    send_symbol(first);
    drive_idle();

    pulse_strobe();
    expect_status(STATUS_ACTIVATION, 8'h00, "after the strobe to A");
    expect_counts("after the strobe to A");
    send_symbol(first + 1);
    drive_idle();
    wait_drained(2);

    // late, A already reached
    write_set(DEFAULT_SET);
    at = 8'(strobe_model);
    commit_at(at, 1'b0);
    expect_status(STATUS_ACTIVATION, STATUS_LATE | STATUS_PENDING, "after COMMIT_AT at the current count");
    pulse_strobe();
    expect_status(STATUS_ACTIVATION, STATUS_LATE | STATUS_DEFAULT, "late set after the next strobe");
    expect_counts("late set after the next strobe");
    send_symbol(first);
    drive_idle();

    // late, A five strobes ahead
    write_set(set_new);
    at = 8'(strobe_model + 5);
    commit_at(at, 1'b0);
    expect_status(STATUS_ACTIVATION, STATUS_LATE | STATUS_PENDING | STATUS_DEFAULT, "after COMMIT_AT five strobes ahead");
    pulse_strobe();
    expect_status(STATUS_ACTIVATION, STATUS_LATE, "set five strobes ahead after the next strobe");
    send_symbol(first + 1);
    drive_idle();
    wait_drained(4);
    expect_counts("after the last symbol");

    // a plain COMMIT clears late
    commit_set();
    expect_status(STATUS_ACTIVATION, STATUS_PENDING, "after a plain COMMIT");
    expect_register(REG_COMMIT_AT, 8'hff, 8'h00, "COMMIT_AT at the end");
  endtask

  // a core reset must leave the ring's copy of the status clear until the fresh status arrives, and the
  // strobe count raised beforehand makes a stale copy visible. A read takes four ring cycles, so four
  // releases one ring cycle apart meet every sampling phase of the back-to-back reads
  task automatic check_status_cleared();
    for (int release_delay = 0; release_delay < CLEAR_RELEASES; release_delay++) begin
      pulse_strobe();
      expect_counts("before a short core reset");
      assert_core_reset();
      repeat (8) @(posedge clk_ring);
      fork
        begin
          repeat (release_delay) @(posedge clk_ring);
          release_core(1'b0);
        end
        for (int read = 0; read < CLEAR_READS; read++)
          expect_register(REG_STROBE_COUNT, 8'hff, 8'h00, $sformatf("read %0d across a core release", read));
      join
    end
  endtask

  task automatic run_core_reset();
    int work;
    int other;
    logic [51:0] set_a;
    int count;
    load_case("workload", 4, work, count);
    load_case("commit", 2, other, count);
    power_up(1'b0, 1'b0);
    set_a = symbol_config[other + 1];

    // set A committed, a different threshold left in the shadow registers
    write_set(set_a);
    commit_set();
    ring_write(REG_THRESHOLD0, 8'h00);
    ring_write(REG_THRESHOLD1, 8'h08);
    ring_write(REG_THRESHOLD2, set_register(set_a, 2) ^ 8'h01);
    expect_status(STATUS_RESYNC, STATUS_RESYNC, "before the core reset");

    // reset at beat 1,000 of the second symbol, the first in processing
    send_symbol(work);
    reset_beat = 1000;
    fork
      send_symbol(work + 1);
      begin
        while (rst_core_n !== 1'b0) @(negedge clk_core);
        repeat (12) @(negedge clk_core);
        abort_input = 1'b1;
      end
    join
    drive_idle();
    abort_input = 1'b0;
    if (symbol_sent[work + 1] != 1000)
      fail($sformatf("%0d beats of the second symbol accepted, 1000 expected", symbol_sent[work + 1]));

    // the ring works while the core is held
    ring_pass_sweep(6);
    expect_register(REG_THRESHOLD2, 8'hff, shadow_model[2], "shadow during the core reset");
    expect_status(STATUS_STICKY, 8'h00, "during the core reset");
    release_core(1'b0);
    expect_status(8'h3f, STATUS_RESYNC | STATUS_DEFAULT | STATUS_PENDING, "after the core reset");
    expect_counts("after the core reset");
    check_status_cleared();

    // the committed set, not the shadow, is activated
    pulse_strobe();
    expect_status(STATUS_PENDING | STATUS_DEFAULT, 8'h00, "after the strobe");
    send_symbol(other + 1);
    drive_idle();
    write_set(DEFAULT_SET);
    commit_set();
    pulse_strobe();
    send_symbol(work + 2);
    drive_idle();

    // a stall over 900 cycles, then a reset in the middle of the output burst of the third symbol
    while (!(expect_queue.size() > 0 && expect_queue[0] == work + 2 && output_beat >= SUBCARRIERS / 4))
      @(negedge clk_core);
    output_hold = 1'b1;
    repeat (1000) @(negedge clk_core);
    output_hold = 1'b0;
    sticky_model |= STATUS_STALL;
    expect_status(STATUS_STICKY, sticky_model, "after a stall of 1,000 cycles");
    while (!(expect_queue.size() > 0 && expect_queue[0] == work + 2 && output_beat >= SUBCARRIERS / 2))
      @(negedge clk_core);
    if (output_beat > SUBCARRIERS * 3 / 4) fail("bench: output burst too far on for the reset");
    assert_core_reset();
    ring_pass_sweep(3);
    repeat (64) @(posedge clk_core);
    release_core(1'b0);
    send_symbol(work + 3);
    drive_idle();
    wait_drained(2);
    if (symbols_lost != 2) fail($sformatf("%0d symbols lost to the resets, 2 expected", symbols_lost));
  endtask

  task automatic ring_reset_sequence();
    logic [47:0] frame;
    logic [7:0] value;
    int attempts;

    // a frame for hop 3 cut by the reset keeps going
    ring_take();
    ring_returned.delete();
    @(negedge clk_ring);
    ring_in_valid <= 1'b1;
    ring_in_data <= {FRAME_PENDING, 1'b0, 1'b0, 4'd3};
    @(negedge clk_ring);
    ring_in_data <= 8'h12;
    rst_ring_n <= 1'b0;
    @(negedge clk_ring);
    ring_in_data <= 8'h34;
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_collect(frame);
    ring_busy = 1'b0;
    if (frame[23:0] !== {FRAME_PENDING, 1'b0, 1'b0, 4'd2, 8'h12, 8'h34})
      fail($sformatf("hop 3 frame across the ring reset: %s", frame_text(frame)));
    reset_ring_model();

    // passing and refused frames in reset
    ring_pass_sweep(6);
    ring_access(1'b1, REG_STATUS, 8'h00, FRAME_REFUSED, value);
    ring_access(1'b0, REG_THRESHOLD0, 8'h77, FRAME_REFUSED, value);
    ring_pass_sweep(3);

    // a header in the first cycle after the release is refused
    ring_take();
    ring_returned.delete();
    @(negedge clk_ring);
    rst_ring_n <= 1'b1;
    ring_in_valid <= 1'b1;
    ring_in_data <= {FRAME_PENDING, 1'b1, 1'b0, 4'd0};
    @(negedge clk_ring);
    ring_in_data <= REG_THRESHOLD1;
    @(negedge clk_ring);
    ring_in_data <= 8'h99;
    @(negedge clk_ring);
    ring_in_valid <= 1'b0;
    ring_collect(frame);
    ring_busy = 1'b0;
    if (frame[23:22] !== FRAME_REFUSED)
      fail($sformatf("header in the first cycle after the ring release: %s", frame_text(frame)));

    // ready after an idle beat
    attempts = 0;
    do begin
      ring_frame({FRAME_PENDING, 1'b1, 1'b0, 4'd0}, REG_THRESHOLD0, 8'h00, frame);
      attempts++;
    end while (frame[23:22] !== FRAME_DONE && attempts < READY_ATTEMPTS);
    if (frame[23:22] !== FRAME_DONE) fail($sformatf("node still refuses %0d frames after the ring release", attempts));
    for (int index = 0; index < 7; index++)
      expect_register(8'(index), index == 6 ? 8'h07 : 8'hff, set_register(DEFAULT_SET, index),
                      "after the ring reset");
    wait_transfer(attempts);
    expect_status(STATUS_PENDING, STATUS_PENDING, "after the ring reset");
  endtask

  task automatic run_ring_reset();
    int work;
    int other;
    int count;
    load_case("workload", 1, work, count);
    load_case("commit", 2, other, count);
    power_up(1'b1, 1'b0);
    configure(symbol_config[other + 1]);

    // symbols stream on while the ring is reset
    fork
      begin
        send_symbol(other + 1);
        drive_idle();
      end
      begin
        while (symbol_sent[other + 1] < 300) @(negedge clk_core);
        ring_reset_sequence();
      end
    join
    if (symbol_close_cycle[other + 1] < 0) fail("symbol not started during the ring reset");

    // the default set returns at the next strobe
    pulse_strobe();
    expect_status(STATUS_PENDING | STATUS_DEFAULT, STATUS_DEFAULT, "after the strobe");
    send_symbol(work);
    drive_idle();
    wait_drained(2);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    case (test_name)
      "workload": run_workload();
      "iterations", "thresholds", "classes": run_case(test_name, 1'b1, 1'b0);
      "saturate": run_case(test_name, 1'b1, 1'b1);
      "longshort": run_longshort();
      "ties": run_case(test_name, 1'b0, 1'b0, "rounding");
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "commit": run_commit();
      "activation": run_activation();
      "powerup": run_powerup();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    end_run();
  end

endmodule
