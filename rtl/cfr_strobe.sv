module cfr_strobe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe_in,
  output logic        strobe_out,
  input  logic        cfg_valid,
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

  // activation
  // a snapshot in the strobe's own cycle stays pending, while the strobe takes the set pending before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_pending <= 1'b0;
      running_default <= 1'b1;
      active_threshold <= 24'h064000;
      active_weight_unused <= 8'hff;
      active_weight_qpsk <= 8'h40;
      active_weight_16qam <= 8'h20;
      active_iterations <= 3'd4;
    end else begin
      if (strobe_out && set_pending) begin
        running_default <= 1'b0;
        active_threshold <= pending_threshold;
        active_weight_unused <= pending_weight_unused;
        active_weight_qpsk <= pending_weight_qpsk;
        active_weight_16qam <= pending_weight_16qam;
        active_iterations <= pending_iterations;
      end
      if (cfg_valid) begin
        set_pending <= 1'b1;
      end else if (strobe_out) begin
        set_pending <= 1'b0;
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
