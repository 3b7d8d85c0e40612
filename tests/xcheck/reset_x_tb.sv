`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_RING_CYCLES = 4;
  localparam int RUN_CYCLES = 1600;
  localparam int ALIGN_LIMIT = 64;
  localparam int REPORT_LIMIT = 20;
  localparam logic [7:0] REG_COMMIT = 8'h07;
  // +full: a normal symbol follows, and the run lasts until it has left (the aligning beat is
  // dropped, not processed)
  localparam int SYMBOL_BEATS = 3276;
  localparam int FULL_LIMIT = 120000;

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
  logic sym_strobe_out;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

  // the pass-through registers take no reset, so their inputs start unknown
  logic sym_strobe_in = 1'bx;
  logic ring_in_valid = 1'bx;
  logic [7:0] ring_in_data = 'x;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clk_core at 941 ps, clk_ring at 8 ns with an unrelated phase
  always begin
    #0.470 clk_core = 1'b1;
    #0.471 clk_core = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      #4 clk_ring = 1'b1;
      #4 clk_ring = 1'b0;
    end
  end

  // checking
  bit released;
  bit strobe_known;
  bit strobe_checked;
  bit ring_known;
  bit ring_checked;
  int samples;
  int unknowns;
  int output_samples[string];
  int output_unknowns[string];

  // narrower outputs come zero-extended
  function automatic void sample(string name, logic [31:0] value);
    samples++;
    output_samples[name]++;
    if ($isunknown(value)) begin
      unknowns++;
      output_unknowns[name]++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("xcheck unknown %0t %s %b", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (released) begin
      sample("s_axis_tready", 8'(s_axis_tready));
      sample("m_axis_tvalid", 8'(m_axis_tvalid));
      sample("m_axis_tlast", 8'(m_axis_tlast));
      sample("m_axis_tuser", 8'(m_axis_tuser));
      sample("scan_out", scan_out);
      if (strobe_checked) begin
        sample("sym_strobe_out", 8'(sym_strobe_out));
      end
    end
  end

  // in a full run, the data of every beat that leaves
  bit full;
  int symbols_out;
  always @(posedge clk_core) begin
    if (full && released && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      sample("m_axis_tdata", m_axis_tdata);
      if (m_axis_tlast === 1'b1) begin
        symbols_out++;
      end
    end
  end

  // an output is checked from the first edge after its input was known for a whole cycle
  always @(posedge clk_core) begin
    if (strobe_known) begin
      strobe_checked <= 1'b1;
    end
    strobe_known <= !$isunknown(sym_strobe_in);
  end

  always @(posedge clk_ring) begin
    if (ring_known) begin
      ring_checked <= 1'b1;
    end
    ring_known <= !$isunknown({ring_in_valid, ring_in_data});
  end

  always @(negedge clk_ring) begin
    if (released && ring_checked) begin
      sample("ring_out_valid", 8'(ring_out_valid));
    end
  end

  task automatic ring_beat(input logic valid, input logic [7:0] data);
    @(negedge clk_ring);
    ring_in_valid = valid;
    ring_in_data = data;
  endtask

  // stimulus
  initial begin
    int waited;
    full = $test$plusargs("full");

    // both resets asserted with the clocks running, released apart from either clock edge
    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    #0.2;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    released = 1'b1;
    $display("xcheck released %0t", $realtime);

    // the strobe and ring inputs turn known a few cycles later
    repeat (5) @(negedge clk_core);
    sym_strobe_in = 1'b0;
    ring_beat(1'b0, 8'h00);

    // one beat with tlast aligns the ingress; it is taken at the rising edge after tready is seen
    @(negedge clk_core);
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b1;
    waited = 0;
    #0.1;
    while (s_axis_tready !== 1'b1 && waited < ALIGN_LIMIT) begin
      @(negedge clk_core);
      #0.1;
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      $display("xcheck align timeout");
    end else begin
      $display("xcheck aligned %0t", $realtime);
    end
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    // a commit frame on the ring, then one strobe
    ring_beat(1'b0, 8'h00);
    ring_beat(1'b1, 8'h00);
    ring_beat(1'b1, REG_COMMIT);
    ring_beat(1'b1, 8'h01);
    ring_beat(1'b0, 8'h00);
    repeat (20) @(negedge clk_core);
    sym_strobe_in = 1'b1;
    @(negedge clk_core);
    sym_strobe_in = 1'b0;

    repeat (RUN_CYCLES) @(negedge clk_core);

    // a normal symbol of known data, whose passes start on words that no reset set, and the run
    // until it has left
    if (full) begin
      for (int beat = 0; beat < SYMBOL_BEATS; beat++) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = $urandom;
        s_axis_tuser = 2'(1 + (beat / 12) % 2);
        s_axis_tlast = beat == SYMBOL_BEATS - 1;
        @(negedge clk_core);
        while (s_axis_tready !== 1'b1) begin
          @(negedge clk_core);
        end
        @(posedge clk_core);
        #0.1;
      end
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      waited = 0;
      while (symbols_out < 1 && waited < FULL_LIMIT) begin
        @(negedge clk_core);
        waited++;
      end
      repeat (100) @(negedge clk_core);
      $display("xcheck full symbols %0d cycles %0d", symbols_out, waited);
    end
    $display("xcheck strobe %0d ring %0d", strobe_checked, ring_checked);
    foreach (output_samples[name]) begin
      $display("xcheck output %s samples %0d unknown %0d", name, output_samples[name],
               output_unknowns.exists(name) ? output_unknowns[name] : 0);
    end
    $display("xcheck samples %0d unknown %0d", samples, unknowns);
    $finish;
  end

endmodule
