module cfr_config_sync (
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        commit,
  input  logic        commit_timed,
  input  logic [7:0]  commit_count,
  input  logic [23:0] shadow_threshold,
  input  logic [7:0]  shadow_weight_unused,
  input  logic [7:0]  shadow_weight_qpsk,
  input  logic [7:0]  shadow_weight_16qam,
  input  logic [2:0]  shadow_iterations,
  output logic        commit_busy,
  output logic [7:0]  ring_status,
  output logic [7:0]  ring_strobe_count,
  output logic [7:0]  ring_symbol_count,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        cfg_valid,
  output logic        cfg_reload,
  output logic        cfg_timed,
  output logic [7:0]  cfg_count,
  output logic [23:0] cfg_threshold,
  output logic [7:0]  cfg_weight_unused,
  output logic [7:0]  cfg_weight_qpsk,
  output logic [7:0]  cfg_weight_16qam,
  output logic [2:0]  cfg_iterations,
  input  logic [7:0]  core_status,
  input  logic [7:0]  core_strobe_count,
  input  logic [7:0]  core_symbol_count
);

  localparam int SET_WIDTH = 60;
  localparam logic [SET_WIDTH-1:0] DEFAULT_SET = {1'b0, 8'h00, 3'd4, 8'h20, 8'h40, 8'hFF, 24'h064000};

  // ring domain: committed set and its transfer
  logic [SET_WIDTH-1:0] committed;
  logic [SET_WIDTH-1:0] send_set;
  logic                 commit_pending;
  logic                 config_armed;
  logic                 config_request;
  logic                 config_acknowledge_ring;
  logic                 reload_ring;
  logic                 reload_request_ring;
  logic                 core_resetting;
  logic                 config_idle;
  logic                 config_load;

  // core domain: snapshot capture
  logic                 config_request_core;
  logic                 config_acknowledge;
  logic                 config_capture;
  logic [1:0]           request_settle;
  logic                 request_fresh;
  logic                 reload;
  logic                 reload_request;

  // core domain: status source
  logic [23:0]          status_set;
  logic                 status_armed;
  logic                 status_request;
  logic                 status_acknowledge_core;
  logic [4:0]           status_hold;
  logic                 status_load;

  // ring domain: status capture
  logic                 status_request_ring;
  logic                 status_acknowledge;
  logic [1:0]           status_settle;
  logic                 status_fresh;
  logic                 status_capture;

  // crossings
  cfr_sync u_config_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  // the ring starts from an acknowledge seen high, so that it waits for a real low
  cfr_sync #(
    .RESET_VALUE (1'b1)
  ) u_config_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_ring)
  );

  cfr_sync u_reload_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (reload),
    .q     (reload_ring)
  );

  cfr_sync u_reload_request_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (reload_request),
    .q     (reload_request_ring)
  );

  cfr_sync u_status_request_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  cfr_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  // committed set and request
  // a core in reset, or not yet seen out of it, cannot take a set, so nothing is
  // loaded for it and a commit made meanwhile goes into its reload
  assign core_resetting = reload_ring && !reload_request_ring;
  assign config_idle = !config_armed && !config_request && !config_acknowledge_ring;
  assign config_load = config_idle && !core_resetting && (commit_pending || reload_request_ring);
  assign commit_busy = commit_pending || reload_ring || !config_idle;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      committed <= DEFAULT_SET;
      commit_pending <= 1'b1;
      config_armed <= 1'b0;
      config_request <= 1'b0;
    end else begin
      if (commit) begin
        committed <= {commit_timed, commit_count, shadow_iterations, shadow_weight_16qam, shadow_weight_qpsk,
                      shadow_weight_unused, shadow_threshold};
      end

      if (commit)
        commit_pending <= 1'b1;
      else if (config_load)
        commit_pending <= 1'b0;

      config_armed <= config_load;

      if (config_armed)
        config_request <= 1'b1;
      else if (config_acknowledge_ring)
        config_request <= 1'b0;
    end
  end

  // no reset, so that a ring reset never changes the snapshot under a request
  // that the core may still be capturing
  always_ff @(posedge clk_ring) begin
    if (config_load)
      send_set <= committed;
  end

  // snapshot capture
  // a request already high when the core leaves reset was loaded before it, so it
  // is acknowledged without a capture; only a request seen low first is taken
  assign config_capture = config_request_core && !config_acknowledge && request_fresh;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      config_acknowledge <= 1'b0;
      request_settle <= 2'b00;
      request_fresh <= 1'b0;
      reload <= 1'b1;
      reload_request <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_reload <= 1'b0;
      {cfg_timed, cfg_count, cfg_iterations, cfg_weight_16qam, cfg_weight_qpsk, cfg_weight_unused,
       cfg_threshold} <= DEFAULT_SET;
    end else begin
      request_settle <= {request_settle[0], 1'b1};
      if (request_settle[1] && !config_request_core)
        request_fresh <= 1'b1;
      config_acknowledge <= config_request_core;
      reload_request <= reload && !config_capture;
      cfg_valid <= config_capture;
      if (config_capture) begin
        reload <= 1'b0;
        cfg_reload <= reload;
        {cfg_timed, cfg_count, cfg_iterations, cfg_weight_16qam, cfg_weight_qpsk, cfg_weight_unused,
         cfg_threshold} <= send_set;
      end
    end
  end

  // status request
  // the words are held 31 core cycles after the request falls, longer than the
  // ring takes to capture, because a core reset can drop a request that the ring
  // has already sampled
  assign status_load = !status_armed && !status_request && !status_acknowledge_core && &status_hold;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      status_armed <= 1'b0;
      status_request <= 1'b0;
      status_hold <= 5'd0;
    end else begin
      status_armed <= status_load;

      if (status_armed)
        status_request <= 1'b1;
      else if (status_acknowledge_core)
        status_request <= 1'b0;

      if (status_request)
        status_hold <= 5'd0;
      else if (!(&status_hold))
        status_hold <= status_hold + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (status_load)
      status_set <= {core_symbol_count, core_strobe_count, core_status};
  end

  // status capture
  // a core reset raises reload, so the ring reads the cleared status from then
  // until the core has its set again. As for the snapshot, a request already high
  // when the ring leaves reset carries words from before it and is not taken.
  assign status_capture = status_request_ring && !status_acknowledge && status_fresh;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      status_acknowledge <= 1'b0;
      status_settle <= 2'b00;
      status_fresh <= 1'b0;
      ring_status <= 8'h00;
      ring_strobe_count <= 8'h00;
      ring_symbol_count <= 8'h00;
    end else begin
      status_settle <= {status_settle[0], 1'b1};
      if (status_settle[1] && !status_request_ring)
        status_fresh <= 1'b1;
      status_acknowledge <= status_request_ring;
      if (reload_ring) begin
        ring_status <= 8'h00;
        ring_strobe_count <= 8'h00;
        ring_symbol_count <= 8'h00;
      end else if (status_capture) begin
        {ring_symbol_count, ring_strobe_count, ring_status} <= status_set;
      end
    end
  end

endmodule
