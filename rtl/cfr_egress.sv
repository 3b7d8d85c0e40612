module cfr_egress #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  output logic        room,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_class,
  input  logic        in_last,
  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        stalled,
  output logic        status_stall
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int GROUP = 8;
  localparam int STALL_LIMIT = 900;

  // storage
  logic                     fifo_clock;
  logic [34:0]              fifo [DEPTH];
  logic [POINTER_WIDTH:0]   write_pointer;
  logic [POINTER_WIDTH:0]   read_pointer;
  logic                     fifo_empty;

  cfr_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (fifo_clock)
  );

  always_ff @(posedge fifo_clock) begin
    fifo[write_pointer[POINTER_WIDTH-1:0]] <= {in_last, in_class, in_data};
  end

  assign fifo_empty = write_pointer == read_pointer;

  // output register
  logic        out_valid;
  logic        out_last;
  logic        load;
  logic        pop;
  logic        accepted;

  assign load = ~out_valid | m_axis_tready;
  assign pop = load & ~fifo_empty;
  assign accepted = out_valid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (load) begin
        out_valid <= ~fifo_empty;
        out_last <= ~fifo_empty & fifo[read_pointer[POINTER_WIDTH-1:0]][34];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 2'd0;
    end else if (pop) begin
      m_axis_tuser <= fifo[read_pointer[POINTER_WIDTH-1:0]][33:32];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= fifo[read_pointer[POINTER_WIDTH-1:0]][31:0];
    end
  end

  // a core reset ends the burst at once
  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tlast = out_last;

  // credit for the cancel pass
  // bins in flight count from their issue, and one issue may be unseen when a group is granted
  logic [POINTER_WIDTH:0] credit;
  logic [POINTER_WIDTH:0] credit_next;

  always_comb begin
    credit_next = credit;
    if (issue && !accepted) begin
      credit_next = credit - 1'b1;
    end else if (accepted && !issue) begin
      credit_next = credit + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= (POINTER_WIDTH + 1)'(DEPTH);
      room <= 1'b0;
    end else begin
      credit <= credit_next;
      room <= credit_next > (POINTER_WIDTH + 1)'(GROUP);
    end
  end

  // stall monitor
  logic [9:0] stall_count;

  assign stalled = out_valid & ~m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count <= '0;
      status_stall <= 1'b0;
    end else begin
      if (accepted && out_last) begin
        stall_count <= '0;
      end else if (stalled && stall_count != '1) begin
        stall_count <= stall_count + 10'd1;
      end
      if (stalled && stall_count >= 10'(STALL_LIMIT)) begin
        status_stall <= 1'b1;
      end
    end
  end

  credit_within_depth: assert property (@(posedge clk) disable iff (!rst_n)
    credit <= (POINTER_WIDTH + 1)'(DEPTH));

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> (write_pointer ^ read_pointer) != (POINTER_WIDTH + 1)'(DEPTH));

endmodule
