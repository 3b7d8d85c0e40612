module cfr_sequencer #(
  parameter int SLOT = 8392,
  parameter int LEAD = 1,
  parameter int PEAK_LATENCY = 3,
  parameter int OUTPUT_LIMIT = 3316
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        symbol_close,
  input  logic        close_grid,
  input  logic [11:0] close_received,
  output logic        symbol_done,
  input  logic [23:0] active_threshold,
  input  logic [7:0]  active_weight_unused,
  input  logic [7:0]  active_weight_qpsk,
  input  logic [7:0]  active_weight_16qam,
  input  logic [2:0]  active_iterations,
  output logic [23:0] threshold,
  output logic [7:0]  weight_unused,
  output logic [7:0]  weight_qpsk,
  output logic [7:0]  weight_16qam,
  output logic        process_grid,
  output logic [11:0] received,
  output logic        pass_start,
  output logic        pass_output,
  input  logic        feed_starting,
  input  logic        pass_done,
  output logic        tone_enable,
  output logic        tone_clear,
  output logic        ifft_active,
  input  logic        ifft_out_valid,
  output logic        peak_clear,
  output logic        excess_start,
  input  logic        excess_done,
  input  logic        output_stalled,
  output logic [7:0]  symbol_count
);

  localparam int COUNT_WIDTH = $clog2(SLOT);

  typedef enum logic [1:0] {
    IDLE,
    ITERATE,
    OUTPUT
  } phase_t;

  phase_t                 phase;
  logic [COUNT_WIDTH-1:0] slot_cycle;
  logic [1:0]             slot_index;
  logic [2:0]             iterations;
  logic                   slot_end;
  logic                   slot_used;

  assign slot_end = phase == ITERATE && slot_cycle == COUNT_WIDTH'(SLOT - 1);
  assign slot_used = {1'b0, slot_index} < iterations;

  // symbol schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      slot_cycle <= '0;
      slot_index <= '0;
      pass_start <= 1'b0;
      pass_output <= 1'b0;
      peak_clear <= 1'b0;
      tone_clear <= 1'b0;
      symbol_done <= 1'b0;
      symbol_count <= '0;
    end else begin
      pass_start <= 1'b0;
      peak_clear <= 1'b0;
      tone_clear <= 1'b0;
      symbol_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (symbol_close) begin
            phase <= ITERATE;
            slot_cycle <= '0;
            slot_index <= '0;
            tone_clear <= 1'b1;
            symbol_count <= symbol_count + 8'd1;
          end
        end
        ITERATE: begin
          slot_cycle <= slot_cycle + 1'b1;
          if (slot_cycle == COUNT_WIDTH'(LEAD - 1) && slot_used) begin
            pass_start <= 1'b1;
            pass_output <= 1'b0;
            peak_clear <= 1'b1;
          end
          if (slot_end) begin
            slot_cycle <= '0;
            slot_index <= slot_index + 2'd1;
            if (slot_index == 2'd3) begin
              phase <= OUTPUT;
              pass_start <= 1'b1;
              pass_output <= 1'b1;
            end
          end
        end
        default: begin
          if (pass_done) begin
            phase <= IDLE;
            symbol_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // configuration of the symbol
  // the strobe may change the active set at processing start, and the register here takes the set before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iterations <= 3'd4;
    end else if (phase == IDLE && symbol_close) begin
      if (active_iterations == 3'd0) begin
        iterations <= 3'd1;
      end else if (active_iterations > 3'd4) begin
        iterations <= 3'd4;
      end else begin
        iterations <= active_iterations;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && symbol_close) begin
      threshold <= active_threshold;
      weight_unused <= active_weight_unused;
      weight_qpsk <= active_weight_qpsk;
      weight_16qam <= active_weight_16qam;
      process_grid <= close_grid;
      received <= close_received;
    end
  end

  assign tone_enable = phase != IDLE;

  // loop steps of an iteration
  logic       pass_running;
  logic       loop_pending;
  logic       out_valid_seen;
  logic [3:0] peak_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      loop_pending <= 1'b0;
      ifft_active <= 1'b0;
      out_valid_seen <= 1'b0;
      peak_wait <= '0;
      excess_start <= 1'b0;
    end else begin
      excess_start <= 1'b0;
      out_valid_seen <= ifft_out_valid;

      if (pass_start) begin
        pass_running <= 1'b1;
      end else if (pass_done) begin
        pass_running <= 1'b0;
      end

      if (pass_start && !pass_output) begin
        loop_pending <= 1'b1;
      end else if (excess_done) begin
        loop_pending <= 1'b0;
      end

      if (feed_starting) begin
        ifft_active <= 1'b1;
      end else if (out_valid_seen && !ifft_out_valid) begin
        ifft_active <= 1'b0;
      end

      if (out_valid_seen && !ifft_out_valid) begin
        peak_wait <= 4'(PEAK_LATENCY);
      end else if (peak_wait != '0) begin
        peak_wait <= peak_wait - 4'd1;
        excess_start <= peak_wait == 4'd1;
      end
    end
  end

  // output pass length, stalls aside
  logic [19:0] output_cycles;
  logic [19:0] stall_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || phase != OUTPUT) begin
      output_cycles <= '0;
      stall_cycles <= '0;
    end else begin
      output_cycles <= output_cycles + 20'd1;
      if (output_stalled) begin
        stall_cycles <= stall_cycles + 20'd1;
      end
    end
  end

  close_only_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    symbol_close |-> phase == IDLE);

  pass_ends_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
    slot_end |-> !pass_running);

  ifft_drains_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
    slot_end |-> !ifft_active);

  loop_ends_in_slot: assert property (@(posedge clk) disable iff (!rst_n)
    slot_end |-> !loop_pending && peak_wait == '0);

  output_pass_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    phase == OUTPUT |-> output_cycles <= 20'(OUTPUT_LIMIT) + stall_cycles);

endmodule
