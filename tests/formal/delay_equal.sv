module delay_equal #(
  parameter int LENGTH = 7
) (
  input logic        unit_enable,
  input logic        rst_n,
  input logic [23:0] data_in
);

  localparam int POINTER_BITS = $clog2(LENGTH);

  // free clock, one phase per solver step
  (* gclk *) logic step;

  logic        free_clk = 1'b0;
  logic        clk;
  logic [23:0] line_out;
  logic [23:0] release_out;

  always_ff @(posedge step) begin
    free_clk <= !free_clk;
  end

  // unit gate and both lines, in functional mode
  cfr_clock_gate u_unit_gate (
    .clk         (free_clk),
    .enable      (unit_enable),
    .test_enable (1'b0),
    .gclk        (clk)
  );

  cfr_ifft_delay #(
    .LENGTH (LENGTH)
  ) u_line (
    .clk         (clk),
    .free_clk    (free_clk),
    .unit_enable (unit_enable),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .data_in     (data_in),
    .data_out    (line_out)
  );

  cfr_ifft_delay_release #(
    .LENGTH (LENGTH)
  ) u_release (
    .clk         (clk),
    .free_clk    (free_clk),
    .unit_enable (unit_enable),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .data_in     (data_in),
    .data_out    (release_out)
  );

  // running edges since the last reset edge
  logic       reset_seen = 1'b0;
  logic [6:0] running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      running    <= '0;
    end else if (running < LENGTH) begin
      running <= running + 1'b1;
    end
  end

  // The probe is a word index that the solver picks once and never changes. What is proved for
  // the probe word then holds for every word, and the invariant stays linear in LENGTH.
  logic [POINTER_BITS-1:0] probe;

  always_ff @(posedge step) begin
    probe <= probe;
  end

  // state of both lines
  logic [POINTER_BITS-1:0] pointer;
  logic [23:0]             words [LENGTH];
  logic [23:0]             shifted [LENGTH];
  logic [POINTER_BITS-1:0] age;

  assign pointer = u_line.g_words.pointer;

  for (genvar word = 0; word < LENGTH; word++) begin : g_word
    assign words[word]   = u_line.g_words.g_word[word].value;
    assign shifted[word] = u_release.g_registers.line[word];
  end

  // running edges since the probe word was written
  always_comb begin
    if (pointer > probe) begin
      age = pointer - probe - 1'b1;
    end else begin
      age = POINTER_BITS'(LENGTH) + pointer - probe - 1'b1;
    end
  end

  always_comb begin
    assume (probe < LENGTH);

    if (reset_seen) begin
      assert (pointer < LENGTH);
      assert (running <= LENGTH);

      if (running > age) begin
        assert (shifted[age] == words[probe]);
      end

      if (running == LENGTH && pointer == probe) begin
        assert (line_out == release_out);
      end
    end
  end

endmodule
