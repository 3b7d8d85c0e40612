module cfr_ifft_stage #(
  parameter int LENGTH_BITS = 11,
  parameter bit HALVE       = 1'b1,
  parameter int FIRST       = 1
) (
  input  logic               clk,
  input  logic               free_clk,
  input  logic               unit_enable,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im
);

  localparam int LENGTH = 1 << LENGTH_BITS;

  logic [LENGTH_BITS:0] count;
  logic                 second;
  logic [23:0]          feedback;
  logic [23:0]          push;
  logic signed [11:0]   delayed_re;
  logic signed [11:0]   delayed_im;
  logic signed [12:0]   sum_re;
  logic signed [12:0]   sum_im;
  logic signed [12:0]   difference_re;
  logic signed [12:0]   difference_im;
  logic signed [11:0]   upper_re;
  logic signed [11:0]   upper_im;
  logic signed [11:0]   lower_re;
  logic signed [11:0]   lower_im;

  function automatic logic signed [11:0] clamp(input logic signed [12:0] value);
    if (value[12] == value[11]) begin
      return value[11:0];
    end
    return value[12] ? 12'sh800 : 12'sh7ff;
  endfunction

  function automatic logic signed [11:0] halve(input logic signed [12:0] value);
    logic [13:0] biased;
    biased = {value[12], value} + {13'd0, ~value[12]};
    return clamp(biased[13:1]);
  endfunction

  cfr_ifft_counter #(
    .WIDTH (LENGTH_BITS + 1),
    .FIRST (FIRST)
  ) u_count (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .count (count)
  );

  assign second = count[LENGTH_BITS];

  // butterfly
  assign {delayed_im, delayed_re} = feedback;
  assign sum_re = delayed_re + in_re;
  assign sum_im = delayed_im + in_im;
  assign difference_re = delayed_re - in_re;
  assign difference_im = delayed_im - in_im;

  generate
    if (HALVE) begin : g_halve
      assign upper_re = halve(sum_re);
      assign upper_im = halve(sum_im);
      assign lower_re = halve(difference_re);
      assign lower_im = halve(difference_im);
    end else begin : g_clamp
      assign upper_re = clamp(sum_re);
      assign upper_im = clamp(sum_im);
      assign lower_re = clamp(difference_re);
      assign lower_im = clamp(difference_im);
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (second) begin
      push <= {lower_im, lower_re};
      out_re <= upper_re;
      out_im <= upper_im;
    end else begin
      push <= {in_im, in_re};
      out_re <= delayed_re;
      out_im <= delayed_im;
    end
  end

  // the push register is the first word of the delay
  cfr_ifft_delay #(
    .LENGTH (LENGTH - 1)
  ) u_delay (
    .clk         (clk),
    .free_clk    (free_clk),
    .unit_enable (unit_enable),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .data_in     (push),
    .data_out    (feedback)
  );

endmodule
