module cfr_ifft_rotator #(
  parameter int PAIR  = 0,
  parameter int FIRST = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam int LATENCY = 3;
  localparam int WIDTH = 12 - 2 * PAIR;
  // phase register and twiddle table
  localparam int LEAD = 4;

  logic [WIDTH-1:0]   count;
  logic [1:0]         quarter;
  logic [WIDTH-3:0]   position;
  logic [WIDTH-1:0]   single;
  logic [WIDTH-1:0]   double;
  logic [WIDTH-1:0]   exponent;
  logic [11:0]        exponent_wide;
  logic [11:0]        phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic signed [18:0] re_cosine_high;
  logic signed [18:0] re_cosine_low;
  logic signed [18:0] re_sine_high;
  logic signed [18:0] re_sine_low;
  logic signed [18:0] im_cosine_high;
  logic signed [18:0] im_cosine_low;
  logic signed [18:0] im_sine_high;
  logic signed [18:0] im_sine_low;
  logic signed [25:0] product_re;
  logic signed [25:0] product_im;
  logic [25:0]        biased_re;
  logic [25:0]        biased_im;

  function automatic logic signed [25:0] widen(input logic signed [18:0] value);
    return {{7{value[18]}}, value};
  endfunction

  function automatic logic signed [11:0] clamp(input logic [14:0] value);
    if (value[14:11] == 4'b0000 || value[14:11] == 4'b1111) begin
      return value[11:0];
    end
    return value[14] ? 12'sh800 : 12'sh7ff;
  endfunction

  // twiddle index
  cfr_ifft_counter #(
    .WIDTH (WIDTH),
    .FIRST (FIRST - LEAD)
  ) u_count (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .count (count)
  );

  assign quarter = count[WIDTH-1:WIDTH-2];
  assign position = count[WIDTH-3:0];
  assign single = {2'b00, position};
  assign double = {1'b0, position, 1'b0};

  always_comb begin
    case (quarter)
      2'd0: exponent = '0;
      2'd1: exponent = double;
      2'd2: exponent = single;
      default: exponent = single + double;
    endcase
  end

  assign exponent_wide = 12'(exponent);

  always_ff @(posedge clk) begin
    phase <= exponent_wide << (2 * PAIR);
  end

  cfr_twiddle_table u_table (
    .clk    (clk),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // partial products on six-bit halves of the twiddle
  assign cosine_high = cosine[11:6];
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_high = sine[11:6];
  assign sine_low = {1'b0, sine[5:0]};

  always_ff @(posedge clk) begin
    re_cosine_high <= in_re * cosine_high;
    re_cosine_low <= in_re * cosine_low;
    re_sine_high <= in_re * sine_high;
    re_sine_low <= in_re * sine_low;
    im_cosine_high <= in_im * cosine_high;
    im_cosine_low <= in_im * cosine_low;
    im_sine_high <= in_im * sine_high;
    im_sine_low <= in_im * sine_low;
  end

  // sums
  always_ff @(posedge clk) begin
    product_re <= (widen(re_cosine_high) <<< 6) + widen(re_cosine_low)
                  - (widen(im_sine_high) <<< 6) - widen(im_sine_low);
    product_im <= (widen(re_sine_high) <<< 6) + widen(re_sine_low)
                  + (widen(im_cosine_high) <<< 6) + widen(im_cosine_low);
  end

  // round and saturate
  assign biased_re = product_re + 26'd1023 + {25'd0, ~product_re[25]};
  assign biased_im = product_im + 26'd1023 + {25'd0, ~product_im[25]};

  always_ff @(posedge clk) begin
    out_re <= clamp(biased_re[25:11]);
    out_im <= clamp(biased_im[25:11]);
  end

endmodule
