module core_smoke_tb;

  localparam int MAX_BEATS = 16384;
  localparam int MAX_SYMBOLS = 8;
  localparam longint LATENCY_LIMIT = 37900;
  localparam logic [51:0] DEFAULT_SET = 52'h064000ff40204;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always begin
    #470 clk_core = 1'b1;
    #471 clk_core = 1'b0;
  end

  // the ring clock drifts against the core clock
  always begin
    #4003 clk_ring = 1'b1;
    #4003 clk_ring = 1'b0;
  end

  // ports
  logic [31:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        sym_strobe_in = 1'b0;
  logic        sym_strobe_out;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  cfr dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .sym_strobe_in  (sym_strobe_in),
    .sym_strobe_out (sym_strobe_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // case files
  string       name;
  string       gaps_arg;
  logic [35:0] in_beats [MAX_BEATS];
  logic [35:0] out_beats [MAX_BEATS];
  logic [15:0] lengths [MAX_SYMBOLS];
  logic [51:0] configs [MAX_SYMBOLS];
  int          in_count;
  int          out_count;
  int          symbols;
  int          input_gaps;
  int          output_stalls;

  initial begin
    if (!$value$plusargs("case=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("gaps=%d", input_gaps)) begin
      input_gaps = 0;
    end
    if (!$value$plusargs("stalls=%d", output_stalls)) begin
      output_stalls = 0;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_beats[i] = '1;
      out_beats[i] = '1;
    end
    for (int i = 0; i < MAX_SYMBOLS; i++) begin
      lengths[i] = '1;
      configs[i] = '1;
    end
    $readmemh({"tests/cases/", name, ".in.hex"}, in_beats);
    $readmemh({"tests/cases/", name, ".out.hex"}, out_beats);
    $readmemh({"tests/cases/", name, ".len.hex"}, lengths);
    $readmemh({"tests/cases/", name, ".cfg.hex"}, configs);
    in_count = 0;
    while (in_count < MAX_BEATS && !in_beats[in_count][35]) begin
      in_count++;
    end
    out_count = 0;
    while (out_count < MAX_BEATS && !out_beats[out_count][35]) begin
      out_count++;
    end
    symbols = 0;
    while (symbols < MAX_SYMBOLS && lengths[symbols] != '1) begin
      symbols++;
    end
    if (in_count == 0 || out_count == 0 || symbols == 0 || out_count != 3276 * symbols) begin
      $fatal(1, "case %s unreadable: %0d input beats, %0d output beats, %0d symbols", name, in_count, out_count, symbols);
    end
    $display("case %s: %0d symbols, %0d input beats, %0d output beats", name, symbols, in_count, out_count);
  end

  // core cycle count
  longint cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // register ring controller
  // inputs from initial blocks change on the falling edge
  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data);
    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(negedge clk_ring);
    ring_in_data = address;
    @(negedge clk_ring);
    ring_in_data = data;
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (2) @(negedge clk_ring);
  endtask

  logic [7:0] returned [3];
  int         returned_beat = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      if (returned_beat < 3) begin
        returned[returned_beat] <= ring_out_data;
      end
      returned_beat <= returned_beat + 1;
    end else begin
      returned_beat <= 0;
    end
  end

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    ring_frame(8'h20, address, 8'h00);
    if (returned[0][7:6] != 2'd1 || returned[1] != address) begin
      $fatal(1, "ring read of 0x%02x came back as %02x %02x", address, returned[0], returned[1]);
    end
    value = returned[2];
  endtask

  task automatic apply_config(input logic [51:0] set);
    logic [7:0] busy;
    ring_frame(8'h00, 8'h00, set[35:28]);
    ring_frame(8'h00, 8'h01, set[43:36]);
    ring_frame(8'h00, 8'h02, set[51:44]);
    ring_frame(8'h00, 8'h03, set[27:20]);
    ring_frame(8'h00, 8'h04, set[19:12]);
    ring_frame(8'h00, 8'h05, set[11:4]);
    ring_frame(8'h00, 8'h06, {5'd0, set[2:0]});
    ring_frame(8'h00, 8'h07, 8'h01);
    busy = 8'h01;
    while (busy[0]) begin
      ring_read(8'h07, busy);
    end
    repeat (100) @(negedge clk_core);
    sym_strobe_in = 1'b1;
    @(negedge clk_core);
    sym_strobe_in = 1'b0;
  endtask

  // stimulus
  longint close_cycle [MAX_SYMBOLS];
  longint done_cycle [MAX_SYMBOLS];
  int     closed = 0;
  int     sent = 0;
  logic   source_on = 1'b0;
  logic   aligned = 1'b0;
  logic   checks_on = 1'b0;
  int     beat_in_symbol = 0;
  logic   dropping = 1'b0;
  int     received_beats = 0;
  int     errors = 0;

  initial begin
    repeat (4) @(negedge clk_core);
    checks_on = 1'b1;
    repeat (16) @(negedge clk_core);
    rst_ring_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (200) @(negedge clk_ring);
    align();
    if (configs[0] != DEFAULT_SET) begin
      apply_config(configs[0]);
    end
    @(negedge clk_core);
    source_on = 1'b1;
  end

  task automatic align();
    @(negedge clk_core);
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    @(posedge clk_core);
    while (!s_axis_tready) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    aligned = 1'b1;
  endtask

  // core reset in the middle of an output burst, then the whole case again
  int reset_at;

  initial begin
    if (!$value$plusargs("midreset=%d", reset_at)) begin
      reset_at = 0;
    end
    if (reset_at > 0) begin
      wait (symbols > 0);
      for (int s = 0; s < symbols; s++) begin
        if (configs[s] != DEFAULT_SET) begin
          $fatal(1, "a core reset in the run needs the default set in every symbol");
        end
      end
      wait (received_beats >= reset_at);
      @(negedge clk_core);
      source_on = 1'b0;
      aligned = 1'b0;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      rst_core_n = 1'b0;
      $display("core reset after %0d output beats, at cycle %0d", received_beats, cycle);
      repeat (8) @(negedge clk_core);
      sent = 0;
      received_beats = 0;
      closed = 0;
      beat_in_symbol = 0;
      dropping = 1'b0;
      rst_core_n = 1'b1;
      repeat (20) @(negedge clk_core);
      align();
      @(negedge clk_core);
      source_on = 1'b1;
    end
  end

  // input beats
  always @(posedge clk_core) begin
    if (source_on) begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (dropping) begin
          dropping <= !s_axis_tlast;
        end else if (s_axis_tlast || beat_in_symbol == 3275) begin
          close_cycle[closed] <= cycle;
          closed <= closed + 1;
          beat_in_symbol <= 0;
          dropping <= !s_axis_tlast;
        end else begin
          beat_in_symbol <= beat_in_symbol + 1;
        end
        sent = sent + 1;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (sent < in_count && (input_gaps == 0 || $urandom_range(99) >= input_gaps)) begin
          s_axis_tvalid <= 1'b1;
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= in_beats[sent][34:0];
        end else begin
          s_axis_tvalid <= 1'b0;
          s_axis_tlast <= 1'b0;
        end
      end
    end
  end

  // the next symbol's set goes in once its predecessor has started
  initial begin
    for (int s = 1; s < MAX_SYMBOLS; s++) begin
      wait (closed >= s);
      if (s < symbols && configs[s] != configs[s-1]) begin
        repeat (20) @(negedge clk_core);
        apply_config(configs[s]);
      end
    end
  end

  // output beats

  always @(posedge clk_core) begin
    if (aligned) begin
      m_axis_tready <= output_stalls == 0 || $urandom_range(99) >= output_stalls;
    end
    if (checks_on && m_axis_tvalid && m_axis_tready) begin
      if (received_beats >= out_count) begin
        errors++;
        $display("extra output beat %08x", m_axis_tdata);
      end else if ({1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata} !== out_beats[received_beats][35:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("symbol %0d subcarrier %0d: got %0d %0d %08x, expected %09x",
                   received_beats / 3276, received_beats % 3276, m_axis_tlast, m_axis_tuser, m_axis_tdata,
                   out_beats[received_beats]);
        end
      end
      if (m_axis_tlast) begin
        done_cycle[received_beats / 3276] <= cycle;
      end
      received_beats++;
    end
  end

  // control outputs stay known after reset
  logic strobe_seen = 1'b0;
  logic ring_idle_seen = 1'b0;

  always @(posedge clk_core) begin
    if (sym_strobe_in) begin
      strobe_seen <= 1'b1;
    end
    if (checks_on) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        errors++;
        $display("unknown stream control at cycle %0d: tready %b tvalid %b tlast %b",
                 cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
      if (!rst_core_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        errors++;
        $display("stream handshake active in reset at cycle %0d", cycle);
      end
      if (strobe_seen && $isunknown(sym_strobe_out)) begin
        errors++;
        $display("unknown sym_strobe_out at cycle %0d", cycle);
      end
    end
  end

  always @(posedge clk_ring) begin
    if (!ring_in_valid) begin
      ring_idle_seen <= 1'b1;
    end
    if (ring_idle_seen && $isunknown(ring_out_valid)) begin
      errors++;
      $display("unknown ring_out_valid at %0t", $time);
    end
  end

  // loop trace
  logic trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk_core) begin
    if (trace && dut.excess_done) begin
      $display("cycle %0d: peaks valid %b mag %h time %h re %h im %h, coefficients re %h im %h time %h",
               cycle, dut.peak_valid, dut.peak_mag, dut.peak_time, dut.peak_re, dut.peak_im,
               dut.coef_re, dut.coef_im, dut.coef_time);
    end
  end

  // latencies of the loop units against the constants of the top
  initial begin
    if (dut.TONE_LATENCY != dut.gen_tone[0].u_tone_gen.LATENCY
        || dut.SUM_LATENCY != dut.u_tone_sum.LATENCY
        || dut.PEAK_LATENCY != dut.u_peak_finder.LATENCY) begin
      $fatal(1, "loop unit latencies changed: tone %0d, sum %0d, peak %0d",
             dut.gen_tone[0].u_tone_gen.LATENCY, dut.u_tone_sum.LATENCY, dut.u_peak_finder.LATENCY);
    end
  end

  // end of run
  initial begin
    logic [7:0] status;
    logic [7:0] count;
    longint     worst;
    longint     limit;

    wait (symbols > 0);
    limit = 60000 + 45000 * symbols;
    if (reset_at > 0) begin
      limit = 2 * limit;
    end
    while (received_beats < out_count && cycle < limit) begin
      @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    if (received_beats != out_count) begin
      errors++;
      $display("received %0d of %0d output beats by cycle %0d", received_beats, out_count, cycle);
    end

    worst = 0;
    for (int s = 0; s < symbols && s < received_beats / 3276; s++) begin
      if (done_cycle[s] - close_cycle[s] > worst) begin
        worst = done_cycle[s] - close_cycle[s];
      end
    end
    $display("latency: worst %0d cycles from closing beat to last output beat", worst);
    if (symbols > 1) begin
      $display("symbol period: %0d cycles", close_cycle[symbols-1] - close_cycle[symbols-2]);
    end
    if (output_stalls == 0 && worst > LATENCY_LIMIT) begin
      errors++;
      $display("latency over %0d cycles", LATENCY_LIMIT);
    end

    ring_read(8'h0a, count);
    if (count != 8'(symbols)) begin
      errors++;
      $display("SYMBOL_COUNT reads %0d, expected %0d", count, symbols);
    end
    ring_read(8'h08, status);
    $display("STATUS 0x%02x", status);
    if (!status[2]) begin
      errors++;
      $display("STATUS.resync not set by the aligning beat");
    end

    if (errors == 0) begin
      $display("case %s passed", name);
      $finish;
    end else begin
      $display("case %s failed with %0d errors", name, errors);
      $fatal(1, "core smoke test failed");
    end
  end

endmodule
