module cfr_cancel #(
  parameter int TONE_LATENCY = 7,
  parameter int SUM_LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_start,
  input  logic         pass_output,
  input  logic [11:0]  received,
  input  logic [7:0]   weight_unused,
  input  logic [7:0]   weight_qpsk,
  input  logic [7:0]   weight_16qam,
  output logic         pass_done,
  output logic         grid_read,
  output logic [8:0]   grid_read_address,
  input  logic [255:0] grid_read_data,
  output logic         grid_write,
  output logic [8:0]   grid_write_address,
  output logic [255:0] grid_write_data,
  output logic [8:0]   class_block,
  input  logic [1:0]   class_value,
  output logic         bin_valid,
  output logic         bin_first,
  output logic         bin_order,
  output logic [7:0]   tone_weight,
  input  logic [15:0]  delta_re,
  input  logic [15:0]  delta_im,
  output logic         feed_starting,
  output logic         feed_start,
  output logic [11:0]  feed_re,
  output logic [11:0]  feed_im,
  input  logic         room,
  output logic         egress_issue,
  output logic         egress_valid,
  output logic [31:0]  egress_data,
  output logic [1:0]   egress_class,
  output logic         egress_last
);

  // stages count from the issue register, and the grid word is read just late
  // enough for its bin to meet the delta at DELTA_STAGE
  localparam int DELTA_STAGE = TONE_LATENCY + SUM_LATENCY;
  localparam int GRID_LATENCY = 4;
  localparam int READ_STAGE = DELTA_STAGE - GRID_LATENCY - 1;
  localparam int WEIGHT_STAGE = 3;
  localparam int RESULT_STAGE = DELTA_STAGE + 1;

  localparam logic [11:0] FIRST_BIN = 12'd2458;
  localparam logic [11:0] LAST_BIN = 12'd1637;
  localparam logic [11:0] NATURAL_FIRST_SUBCARRIER = 12'd1638;
  localparam logic [8:0]  NATURAL_FIRST_BLOCK = 9'd136;
  localparam logic [3:0]  NATURAL_FIRST_OFFSET = 4'd6;

  // bin sequence
  logic        running;
  logic        output_pass;
  logic        first_pending;
  logic        group_open;
  logic [11:0] bin;
  logic [11:0] subcarrier;
  logic [8:0]  block;
  logic [3:0]  offset;
  logic        issue;
  logic        last_bin;

  assign issue = running & (~output_pass | group_open | room);
  assign last_bin = output_pass ? bin == LAST_BIN : bin == 12'd4095;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      output_pass <= 1'b0;
      first_pending <= 1'b0;
      group_open <= 1'b0;
      bin <= '0;
      subcarrier <= '0;
      block <= '0;
      offset <= '0;
    end else if (pass_start) begin
      running <= 1'b1;
      output_pass <= pass_output;
      first_pending <= 1'b1;
      group_open <= 1'b0;
      if (pass_output) begin
        bin <= FIRST_BIN;
        subcarrier <= '0;
        block <= '0;
        offset <= '0;
      end else begin
        bin <= '0;
        subcarrier <= NATURAL_FIRST_SUBCARRIER;
        block <= NATURAL_FIRST_BLOCK;
        offset <= NATURAL_FIRST_OFFSET;
      end
    end else if (issue) begin
      running <= ~last_bin;
      first_pending <= 1'b0;
      group_open <= bin[2:0] != 3'd7 && !last_bin;
      bin <= bin + 12'd1;
      subcarrier <= subcarrier + 12'd1;
      if (subcarrier == 12'd4095) begin
        block <= '0;
        offset <= '0;
      end else if (offset == 4'd11) begin
        block <= block + 9'd1;
        offset <= '0;
      end else begin
        offset <= offset + 4'd1;
      end
    end
  end

  // bin pipeline
  // subcarriers from the received count on, and the band edges above 3,275, are forced to zero
  logic [RESULT_STAGE:0] stage_valid;
  logic [RESULT_STAGE:0] stage_first;
  logic [RESULT_STAGE:0] stage_last;
  logic [RESULT_STAGE:0] stage_output;
  logic [RESULT_STAGE:0] stage_forced;
  logic [RESULT_STAGE:0] stage_word_start;
  logic [11:0]           stage_bin [RESULT_STAGE+1];
  logic [8:0]            issue_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[RESULT_STAGE-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[RESULT_STAGE-1:0], first_pending};
    stage_last <= {stage_last[RESULT_STAGE-1:0], last_bin};
    stage_output <= {stage_output[RESULT_STAGE-1:0], output_pass};
    stage_forced <= {stage_forced[RESULT_STAGE-1:0], subcarrier >= received};
    stage_word_start <= {stage_word_start[RESULT_STAGE-1:0], bin[2:0] == 3'd0 || first_pending};
    stage_bin[0] <= bin;
    for (int s = 1; s <= RESULT_STAGE; s++) begin
      stage_bin[s] <= stage_bin[s-1];
    end
    issue_block <= block;
  end

  assign bin_valid = stage_valid[0];
  assign bin_first = stage_first[0];
  assign bin_order = stage_output[0];
  assign class_block = issue_block;
  assign egress_issue = stage_valid[0] & stage_output[0];

  // class weight
  logic [7:0] weight [WEIGHT_STAGE:TONE_LATENCY];
  logic [1:0] out_class [WEIGHT_STAGE:RESULT_STAGE];

  always_ff @(posedge clk) begin
    if (stage_forced[2]) begin
      weight[WEIGHT_STAGE] <= '0;
      out_class[WEIGHT_STAGE] <= '0;
    end else begin
      out_class[WEIGHT_STAGE] <= class_value;
      case (class_value)
        2'd0: weight[WEIGHT_STAGE] <= weight_unused;
        2'd1: weight[WEIGHT_STAGE] <= weight_qpsk;
        2'd2: weight[WEIGHT_STAGE] <= weight_16qam;
        default: weight[WEIGHT_STAGE] <= '0;
      endcase
    end
    for (int s = WEIGHT_STAGE + 1; s <= TONE_LATENCY; s++) begin
      weight[s] <= weight[s-1];
    end
    for (int s = WEIGHT_STAGE + 1; s <= RESULT_STAGE; s++) begin
      out_class[s] <= out_class[s-1];
    end
  end

  assign tone_weight = weight[TONE_LATENCY];

  // grid read
  logic [31:0] grid_bin;

  assign grid_read = stage_valid[READ_STAGE] & stage_word_start[READ_STAGE];
  assign grid_read_address = stage_bin[READ_STAGE][11:3];

  always_ff @(posedge clk) begin
    grid_bin <= grid_read_data[32 * stage_bin[DELTA_STAGE-1][2:0] +: 32];
  end

  // cancel
  logic signed [15:0] result_re;
  logic signed [15:0] result_im;

  function automatic logic signed [15:0] subtract_clamp(input logic signed [15:0] grid,
                                                        input logic signed [15:0] delta);
    logic signed [16:0] difference;
    difference = 17'(grid) - 17'(delta);
    if (difference > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (difference < -17'sd32768) begin
      return 16'sh8000;
    end
    return difference[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (stage_forced[DELTA_STAGE]) begin
      result_re <= '0;
      result_im <= '0;
    end else begin
      result_re <= subtract_clamp(grid_bin[15:0], delta_re);
      result_im <= subtract_clamp(grid_bin[31:16], delta_im);
    end
  end

  // ifft feed
  function automatic logic [11:0] feed_round(input logic signed [15:0] value);
    logic signed [16:0] rounded;
    if (value[15]) begin
      rounded = (17'(value) + 17'sd7) >>> 4;
    end else begin
      rounded = (17'(value) + 17'sd8) >>> 4;
    end
    if (rounded > 17'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -17'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  logic result_feed;

  assign result_feed = stage_valid[RESULT_STAGE] & ~stage_output[RESULT_STAGE];
  assign feed_starting = result_feed & stage_first[RESULT_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_start <= 1'b0;
      feed_re <= '0;
      feed_im <= '0;
    end else begin
      feed_start <= feed_starting;
      if (result_feed) begin
        feed_re <= feed_round(result_re);
        feed_im <= feed_round(result_im);
      end else begin
        feed_re <= '0;
        feed_im <= '0;
      end
    end
  end

  // write-back
  logic [2:0] result_slot;
  logic       word_done;

  assign result_slot = stage_bin[RESULT_STAGE][2:0];
  assign word_done = result_feed & result_slot == 3'd7;

  // constant slot indices, because a variable part-select here is rewritten
  // by the sign-off's RTL reader as a negative signed offset that its simulator misreads
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (result_feed && result_slot == 3'(slot)) begin
        grid_write_data[32 * slot +: 32] <= {result_im, result_re};
      end
    end
    if (word_done) begin
      grid_write_address <= stage_bin[RESULT_STAGE][11:3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_write <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      grid_write <= word_done;
      pass_done <= stage_valid[RESULT_STAGE] & stage_last[RESULT_STAGE];
    end
  end

  // egress
  assign egress_valid = stage_valid[RESULT_STAGE] & stage_output[RESULT_STAGE];
  assign egress_data = {result_im, result_re};
  assign egress_class = out_class[RESULT_STAGE];
  assign egress_last = stage_last[RESULT_STAGE];

endmodule
