module cfr_peak_finder #(
  parameter int P = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clear,
  input  logic [23:0]     threshold,
  input  logic            in_valid,
  input  logic [11:0]     in_re,
  input  logic [11:0]     in_im,
  input  logic [11:0]     in_time,
  output logic [P-1:0]    peak_valid,
  output logic [24*P-1:0] peak_mag,
  output logic [12*P-1:0] peak_time,
  output logic [12*P-1:0] peak_re,
  output logic [12*P-1:0] peak_im
);

  localparam int LATENCY = 3;

  // partial squares
  logic signed [5:0]  re_high;
  logic        [5:0]  re_low;
  logic signed [5:0]  im_high;
  logic        [5:0]  im_low;
  logic        [10:0] re_high_square;
  logic        [10:0] im_high_square;
  logic signed [11:0] re_cross;
  logic signed [11:0] im_cross;
  logic        [11:0] re_low_square;
  logic        [11:0] im_low_square;
  logic               square_valid;
  logic               square_clear;
  logic        [11:0] square_re;
  logic        [11:0] square_im;
  logic        [11:0] square_time;

  assign re_high = in_re[11:6];
  assign re_low = in_re[5:0];
  assign im_high = in_im[11:6];
  assign im_low = in_im[5:0];

  always_ff @(posedge clk) begin
    re_high_square <= 11'(re_high * re_high);
    im_high_square <= 11'(im_high * im_high);
    re_cross <= re_high * $signed({1'b0, re_low});
    im_cross <= im_high * $signed({1'b0, im_low});
    re_low_square <= re_low * re_low;
    im_low_square <= im_low * im_low;
    square_re <= in_re;
    square_im <= in_im;
    square_time <= in_time;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_clear <= 1'b0;
    end else begin
      square_valid <= in_valid;
      square_clear <= clear;
    end
  end

  // magnitude
  logic        [23:0] magnitude_sum;
  logic        [23:0] magnitude;
  logic               magnitude_valid;
  logic               magnitude_clear;
  logic        [11:0] magnitude_re;
  logic        [11:0] magnitude_im;
  logic        [11:0] magnitude_time;

  // the true sum lies in 0 to 2**23, so modulo 2**24 arithmetic is exact
  assign magnitude_sum = (24'(re_high_square) << 12)
                       + (24'(im_high_square) << 12)
                       + (24'(re_cross) << 7)
                       + (24'(im_cross) << 7)
                       + 24'(re_low_square)
                       + 24'(im_low_square);

  always_ff @(posedge clk) begin
    magnitude <= magnitude_sum;
    magnitude_re <= square_re;
    magnitude_im <= square_im;
    magnitude_time <= square_time;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_clear <= 1'b0;
    end else begin
      magnitude_valid <= square_valid;
      magnitude_clear <= square_clear;
    end
  end

  // sorted insertion
  logic            candidate;
  logic [P-1:0]    below;
  logic [P-1:0]    below_upper;
  logic [P-1:0]    take_sample;
  logic [P-1:0]    take_upper;
  logic [P-1:0]    valid_upper;
  logic [24*P-1:0] mag_upper;
  logic [12*P-1:0] time_upper;
  logic [12*P-1:0] re_upper;
  logic [12*P-1:0] im_upper;

  // the threshold is read two cycles after in_valid, so it must hold until LATENCY cycles after the last sample
  assign candidate = magnitude_valid && magnitude > threshold;

  // a clear travels with the samples, so it empties the list just ahead of the first sample of its frame
  always_comb begin
    for (int i = 0; i < P; i++) begin
      below[i] = magnitude_clear || !peak_valid[i] || magnitude > peak_mag[24*i +: 24];
    end
  end

  assign below_upper = {below[P-2:0], 1'b0};
  assign take_sample = {P{candidate}} & below & ~below_upper;
  assign take_upper = {P{candidate}} & below & below_upper;

  assign valid_upper = {peak_valid[P-2:0], 1'b0};
  assign mag_upper = {peak_mag[24*P-25:0], 24'd0};
  assign time_upper = {peak_time[12*P-13:0], 12'd0};
  assign re_upper = {peak_re[12*P-13:0], 12'd0};
  assign im_upper = {peak_im[12*P-13:0], 12'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_valid <= '0;
    end else begin
      for (int i = 0; i < P; i++) begin
        if (take_sample[i]) begin
          peak_valid[i] <= 1'b1;
        end else if (take_upper[i]) begin
          peak_valid[i] <= valid_upper[i] && !magnitude_clear;
        end else if (magnitude_clear) begin
          peak_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < P; i++) begin
      if (take_sample[i]) begin
        peak_mag[24*i +: 24] <= magnitude;
        peak_time[12*i +: 12] <= magnitude_time;
        peak_re[12*i +: 12] <= magnitude_re;
        peak_im[12*i +: 12] <= magnitude_im;
      end else if (take_upper[i]) begin
        peak_mag[24*i +: 24] <= mag_upper[24*i +: 24];
        peak_time[12*i +: 12] <= time_upper[12*i +: 12];
        peak_re[12*i +: 12] <= re_upper[12*i +: 12];
        peak_im[12*i +: 12] <= im_upper[12*i +: 12];
      end
    end
  end

endmodule
