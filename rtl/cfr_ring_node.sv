module cfr_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [23:0] shadow_threshold,
  output logic [7:0]  shadow_weight_unused,
  output logic [7:0]  shadow_weight_qpsk,
  output logic [7:0]  shadow_weight_16qam,
  output logic [2:0]  shadow_iterations,
  output logic        commit,
  output logic        commit_timed,
  output logic [7:0]  commit_count,
  input  logic        commit_busy,
  input  logic [7:0]  status,
  input  logic [7:0]  strobe_count,
  input  logic [7:0]  symbol_count
);

  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] DONE = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;

  localparam logic [1:0] BEAT_HEADER = 2'd0;
  localparam logic [1:0] BEAT_ADDRESS = 2'd1;
  localparam logic [1:0] BEAT_DATA = 2'd2;
  localparam logic [1:0] BEAT_NONE = 2'd3;

  localparam logic [7:0] ADDRESS_THRESHOLD0 = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD1 = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD2 = 8'h02;
  localparam logic [7:0] ADDRESS_WEIGHT_UNUSED = 8'h03;
  localparam logic [7:0] ADDRESS_WEIGHT_QPSK = 8'h04;
  localparam logic [7:0] ADDRESS_WEIGHT_16QAM = 8'h05;
  localparam logic [7:0] ADDRESS_ITERATIONS = 8'h06;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h07;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_STROBE_COUNT = 8'h09;
  localparam logic [7:0] ADDRESS_SYMBOL_COUNT = 8'h0A;
  localparam logic [7:0] ADDRESS_COMMIT_AT = 8'h0B;

  logic       previous_valid;
  logic [1:0] previous_beat;
  logic       target;
  logic       target_read;
  logic [7:0] address;
  logic       ready;
  logic       node_ready;

  logic       header;
  logic [1:0] beat;
  logic       access;
  logic       write;
  logic       commit_write;
  logic [7:0] read_data;
  logic [7:0] forward_data;

  // frame position
  assign header = ring_in_valid && !previous_valid;

  always_comb begin
    if (header)
      beat = BEAT_HEADER;
    else if (previous_beat == BEAT_NONE)
      beat = BEAT_NONE;
    else
      beat = previous_beat + 2'd1;
  end

  // the synchronized reset asserts between edges and clears ready only at the next one
  assign node_ready = ready && rst_n;

  assign access = ring_in_valid && beat == BEAT_DATA && target && node_ready;
  assign write = access && !target_read;
  assign commit_write = write && (address == ADDRESS_COMMIT || address == ADDRESS_COMMIT_AT);

  // read mux
  always_comb begin
    case (address)
      ADDRESS_THRESHOLD0:    read_data = shadow_threshold[7:0];
      ADDRESS_THRESHOLD1:    read_data = shadow_threshold[15:8];
      ADDRESS_THRESHOLD2:    read_data = shadow_threshold[23:16];
      ADDRESS_WEIGHT_UNUSED: read_data = shadow_weight_unused;
      ADDRESS_WEIGHT_QPSK:   read_data = shadow_weight_qpsk;
      ADDRESS_WEIGHT_16QAM:  read_data = shadow_weight_16qam;
      ADDRESS_ITERATIONS:    read_data = {5'd0, shadow_iterations};
      ADDRESS_COMMIT:        read_data = {7'd0, commit_busy};
      ADDRESS_COMMIT_AT:     read_data = {7'd0, commit_busy};
      ADDRESS_STATUS:        read_data = status;
      ADDRESS_STROBE_COUNT:  read_data = strobe_count;
      ADDRESS_SYMBOL_COUNT:  read_data = symbol_count;
      default:               read_data = 8'h00;
    endcase
  end

  // header marking and read data
  always_comb begin
    forward_data = ring_in_data;
    if (header && ring_in_data[7:6] == PENDING) begin
      if (ring_in_data[3:0] != 4'd0)
        forward_data[3:0] = ring_in_data[3:0] - 4'd1;
      else if (node_ready)
        forward_data[7:6] = DONE;
      else
        forward_data[7:6] = REFUSED;
    end
    if (access && target_read)
      forward_data = read_data;
  end

  // pass-through, no reset
  always_ff @(posedge clk) begin
    previous_valid <= ring_in_valid;
    previous_beat <= ring_in_valid ? beat : BEAT_NONE;
    ring_out_valid <= ring_in_valid;
    ring_out_data <= forward_data;
    if (header) begin
      target <= ring_in_data[7:6] == PENDING && ring_in_data[3:0] == 4'd0 && node_ready;
      target_read <= ring_in_data[5];
    end
    if (ring_in_valid && beat == BEAT_ADDRESS)
      address <= ring_in_data;
  end

  // ready after an idle beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (!ring_in_valid)
      ready <= 1'b1;
  end

  // shadow registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_threshold <= 24'h064000;
      shadow_weight_unused <= 8'hFF;
      shadow_weight_qpsk <= 8'h40;
      shadow_weight_16qam <= 8'h20;
      shadow_iterations <= 3'd4;
      commit <= 1'b0;
      commit_timed <= 1'b0;
      commit_count <= 8'h00;
    end else begin
      commit <= commit_write;
      if (commit_write) begin
        commit_timed <= address == ADDRESS_COMMIT_AT;
        commit_count <= ring_in_data;
      end
      if (write) begin
        case (address)
          ADDRESS_THRESHOLD0:    shadow_threshold[7:0] <= ring_in_data;
          ADDRESS_THRESHOLD1:    shadow_threshold[15:8] <= ring_in_data;
          ADDRESS_THRESHOLD2:    shadow_threshold[23:16] <= ring_in_data;
          ADDRESS_WEIGHT_UNUSED: shadow_weight_unused <= ring_in_data;
          ADDRESS_WEIGHT_QPSK:   shadow_weight_qpsk <= ring_in_data;
          ADDRESS_WEIGHT_16QAM:  shadow_weight_16qam <= ring_in_data;
          ADDRESS_ITERATIONS:    shadow_iterations <= ring_in_data[2:0];
          default:               ;
        endcase
      end
    end
  end

endmodule
