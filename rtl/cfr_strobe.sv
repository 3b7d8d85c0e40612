module cfr_strobe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe_in,
  output logic        strobe_out,
  input  logic        cfg_valid,
  input  logic        cfg_reload,
  input  logic        cfg_timed,
  input  logic [7:0]  cfg_count,
  input  logic [23:0] cfg_threshold,
  input  logic [7:0]  cfg_weight_unused,
  input  logic [7:0]  cfg_weight_qpsk,
  input  logic [7:0]  cfg_weight_16qam,
  input  logic [2:0]  cfg_iterations,
  output logic [23:0] active_threshold,
  output logic [7:0]  active_weight_unused,
  output logic [7:0]  active_weight_qpsk,
  output logic [7:0]  active_weight_16qam,
  output logic [2:0]  active_iterations,
  output logic        running_default,
  output logic        set_pending,
  output logic        set_timed,
  output logic        set_late,
  output logic [7:0]  strobe_count
);

  // strobe register
  // no reset, so an instance in reset still passes the strobe up the column
  always_ff @(posedge clk) begin
    strobe_out <= strobe_in;
  end

  // pending set
  logic [23:0] pending_threshold;
  logic [7:0]  pending_weight_unused;
  logic [7:0]  pending_weight_qpsk;
  logic [7:0]  pending_weight_16qam;
  logic [2:0]  pending_iterations;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pending_threshold <= cfg_threshold;
      pending_weight_unused <= cfg_weight_unused;
      pending_weight_qpsk <= cfg_weight_qpsk;
      pending_weight_16qam <= cfg_weight_16qam;
      pending_iterations <= cfg_iterations;
    end
  end

  localparam logic [23:0] DEFAULT_THRESHOLD = 24'h064000;
  localparam logic [7:0]  DEFAULT_WEIGHT_UNUSED = 8'hff;
  localparam logic [7:0]  DEFAULT_WEIGHT_QPSK = 8'h40;
  localparam logic [7:0]  DEFAULT_WEIGHT_16QAM = 8'h20;
  localparam logic [2:0]  DEFAULT_ITERATIONS = 3'd4;

  // the default flag follows the values, so the default set sent after a ring reset counts too
  logic pending_default;

  assign pending_default = pending_threshold == DEFAULT_THRESHOLD
                           && pending_weight_unused == DEFAULT_WEIGHT_UNUSED
                           && pending_weight_qpsk == DEFAULT_WEIGHT_QPSK
                           && pending_weight_16qam == DEFAULT_WEIGHT_16QAM
                           && pending_iterations == DEFAULT_ITERATIONS;

  // timed activation
  // a timed set is kept for its count only when that count lies one to four strobes ahead of the
  // count after this cycle; a reload carries a count from before the core reset.
  // The strobe of this cycle only shifts the window, so it stays off the subtraction, and the
  // count before activation is kept instead of the count itself, to keep the compare short.
  logic [7:0] distance;
  logic       in_time;
  logic       accept_timed;
  logic       pending_timed;
  logic [7:0] pending_before;
  logic       activate;

  assign distance = cfg_count - strobe_count;
  assign in_time = strobe_out ? distance >= 8'd2 && distance <= 8'd5 : distance >= 8'd1 && distance <= 8'd4;
  assign accept_timed = cfg_timed && !cfg_reload && in_time;
  assign activate = strobe_out && set_pending && (!pending_timed || strobe_count == pending_before);
  assign set_timed = set_pending && pending_timed;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      pending_before <= cfg_count - 8'd1;
    end
  end

  // activation
  // a snapshot in the strobe's own cycle stays pending, while the strobe takes the set pending before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pending <= 1'b0;
      pending_timed <= 1'b0;
      set_late <= 1'b0;
      running_default <= 1'b1;
      active_threshold <= DEFAULT_THRESHOLD;
      active_weight_unused <= DEFAULT_WEIGHT_UNUSED;
      active_weight_qpsk <= DEFAULT_WEIGHT_QPSK;
      active_weight_16qam <= DEFAULT_WEIGHT_16QAM;
      active_iterations <= DEFAULT_ITERATIONS;
    end else begin
      if (activate) begin
        running_default <= pending_default;
        active_threshold <= pending_threshold;
        active_weight_unused <= pending_weight_unused;
        active_weight_qpsk <= pending_weight_qpsk;
        active_weight_16qam <= pending_weight_16qam;
        active_iterations <= pending_iterations;
      end
      if (cfg_valid) begin
        set_pending <= 1'b1;
      end else if (activate) begin
        set_pending <= 1'b0;
      end
      if (cfg_valid) begin
        pending_timed <= accept_timed;
        set_late <= cfg_timed && !accept_timed;
      end
    end
  end

  // strobe count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_count <= '0;
    end else if (strobe_out) begin
      strobe_count <= strobe_count + 8'd1;
    end
  end

endmodule
