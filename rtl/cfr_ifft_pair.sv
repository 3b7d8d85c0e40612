module cfr_ifft_pair #(
  parameter int PAIR  = 0,
  parameter int FIRST = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam int SIZE_BITS = 12 - 2 * PAIR;
  localparam int HALF = 1 << (SIZE_BITS - 1);
  localparam int QUARTER = 1 << (SIZE_BITS - 2);
  localparam bit TWIDDLE = PAIR < 5;
  localparam int TURN_FIRST = FIRST + HALF + 1;
  localparam int PLAIN_FIRST = TURN_FIRST + 1;
  localparam int TWIDDLE_FIRST = PLAIN_FIRST + QUARTER + 1;
  localparam int LATENCY = TWIDDLE_FIRST - FIRST + (TWIDDLE ? 3 : 0);

  logic                 gated_clk;
  logic signed [11:0]   halved_re;
  logic signed [11:0]   halved_im;
  logic [SIZE_BITS-1:0] count;
  logic signed [11:0]   turned_re;
  logic signed [11:0]   turned_im;
  logic signed [11:0]   plain_re;
  logic signed [11:0]   plain_im;

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // bf2i
  cfr_ifft_stage #(
    .LENGTH_BITS (SIZE_BITS - 1),
    .HALVE       (1'b1),
    .FIRST       (FIRST)
  ) u_halving (
    .clk         (gated_clk),
    .free_clk    (clk),
    .unit_enable (enable),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_re      (halved_re),
    .out_im      (halved_im)
  );

  // +j on the last quarter
  cfr_ifft_counter #(
    .WIDTH (SIZE_BITS),
    .FIRST (TURN_FIRST)
  ) u_count (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .start (start),
    .count (count)
  );

  always_ff @(posedge gated_clk) begin
    if (count[SIZE_BITS-1:SIZE_BITS-2] == 2'b11) begin
      turned_re <= (halved_im == 12'sh800) ? 12'sh7ff : -halved_im;
      turned_im <= halved_re;
    end else begin
      turned_re <= halved_re;
      turned_im <= halved_im;
    end
  end

  // bf2ii
  cfr_ifft_stage #(
    .LENGTH_BITS (SIZE_BITS - 2),
    .HALVE       (1'b0),
    .FIRST       (PLAIN_FIRST)
  ) u_plain (
    .clk         (gated_clk),
    .free_clk    (clk),
    .unit_enable (enable),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (start),
    .in_re       (turned_re),
    .in_im       (turned_im),
    .out_re      (plain_re),
    .out_im      (plain_im)
  );

  generate
    if (TWIDDLE) begin : g_twiddle
      cfr_ifft_rotator #(
        .PAIR  (PAIR),
        .FIRST (TWIDDLE_FIRST)
      ) u_rotator (
        .clk    (gated_clk),
        .rst_n  (rst_n),
        .start  (start),
        .in_re  (plain_re),
        .in_im  (plain_im),
        .out_re (out_re),
        .out_im (out_im)
      );
    end else begin : g_last
      assign out_re = plain_re;
      assign out_im = plain_im;
    end
  endgenerate

endmodule
