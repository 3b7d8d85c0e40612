module cfr_tone_sum #(
  parameter int P = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [12*P-1:0] tone_re,
  input  logic [12*P-1:0] tone_im,
  input  logic [7:0]      weight,
  output logic [15:0]     delta_re,
  output logic [15:0]     delta_im
);

  localparam int LATENCY = 3;

  // tone sum
  logic signed [13:0] total_re;
  logic signed [13:0] total_im;
  logic signed [13:0] next_re;
  logic signed [13:0] next_im;
  logic        [7:0]  total_weight;

  always_comb begin
    next_re = '0;
    next_im = '0;
    for (int i = 0; i < P; i++) begin
      next_re = next_re + 14'($signed(tone_re[12*i +: 12]));
      next_im = next_im + 14'($signed(tone_im[12*i +: 12]));
    end
  end

  always_ff @(posedge clk) begin
    total_re <= next_re;
    total_im <= next_im;
    total_weight <= weight;
  end

  // partial products
  logic signed [17:0] re_high;
  logic signed [17:0] re_low;
  logic signed [17:0] im_high;
  logic signed [17:0] im_low;
  logic               re_negative;
  logic               im_negative;

  always_ff @(posedge clk) begin
    re_high <= total_re * $signed({1'b0, total_weight[7:4]});
    re_low <= total_re * $signed({1'b0, total_weight[3:0]});
    im_high <= total_im * $signed({1'b0, total_weight[7:4]});
    im_low <= total_im * $signed({1'b0, total_weight[3:0]});
    re_negative <= total_re[13];
    im_negative <= total_im[13];
  end

  // weight round
  // the weighted sum stays within 12 bits after the shift, so the 16-bit clamp reduces to a sign extension
  logic signed [22:0] re_product;
  logic signed [22:0] im_product;

  assign re_product = (23'(re_high) <<< 4) + 23'(re_low) + 23'sd511 + 23'(!re_negative);
  assign im_product = (23'(im_high) <<< 4) + 23'(im_low) + 23'sd511 + 23'(!im_negative);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_re <= '0;
      delta_im <= '0;
    end else begin
      delta_re <= 16'($signed(re_product[22:10]));
      delta_im <= 16'($signed(im_product[22:10]));
    end
  end

endmodule
