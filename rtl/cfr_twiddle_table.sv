module cfr_twiddle_table (
  input  logic              clk,
  input  logic [11:0]       phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  localparam int LATENCY = 3;

  logic [2:0]  octant;
  logic [9:0]  index;
  logic [10:0] rom_cosine;
  logic [10:0] rom_sine;
  logic [2:0]  octant_rom;
  logic [10:0] first_cosine;
  logic [10:0] first_sine;
  logic        swap;
  logic        negate_cosine;
  logic        negate_sine;
  logic [10:0] cosine_magnitude;
  logic [10:0] sine_magnitude;

  // fold into the first octant
  always_ff @(posedge clk) begin
    octant <= phase[11:9];
    if (phase[9]) begin
      index <= 10'd512 - {1'b0, phase[8:0]};
    end else begin
      index <= {1'b0, phase[8:0]};
    end
  end

  cfr_twiddle_rom u_rom (
    .index  (index),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  always_ff @(posedge clk) begin
    octant_rom <= octant;
    first_cosine <= rom_cosine;
    first_sine <= rom_sine;
  end

  // unfold by octant symmetry
  assign swap = octant_rom[0] ^ octant_rom[1];
  assign negate_cosine = octant_rom[2] ^ octant_rom[1];
  assign negate_sine = octant_rom[2];
  assign cosine_magnitude = swap ? first_sine : first_cosine;
  assign sine_magnitude = swap ? first_cosine : first_sine;

  always_ff @(posedge clk) begin
    if (negate_cosine) begin
      cosine <= -{1'b0, cosine_magnitude};
    end else begin
      cosine <= {1'b0, cosine_magnitude};
    end
    if (negate_sine) begin
      sine <= -{1'b0, sine_magnitude};
    end else begin
      sine <= {1'b0, sine_magnitude};
    end
  end

endmodule
