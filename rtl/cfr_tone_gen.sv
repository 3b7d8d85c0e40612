module cfr_tone_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear,
  input  logic        load,
  input  logic [11:0] coef_re,
  input  logic [11:0] coef_im,
  input  logic [11:0] coef_time,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        order,
  output logic [11:0] tone_re,
  output logic [11:0] tone_im
);

  // must match cfr_twiddle_table
  localparam int TABLE_LATENCY = 3;
  localparam int LATENCY = TABLE_LATENCY + 4;

  localparam logic [11:0] FIRST_BIN = 12'd2458;

  // clock gate
  // the gate also opens for reset, load and clear, so those never wait for enable
  logic gclk;

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || load || clear || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // coefficient
  logic signed [11:0] coefficient_re;
  logic signed [11:0] coefficient_im;
  logic        [11:0] step;
  logic        [11:0] subcarrier_phase;

  always_ff @(posedge gclk) begin
    if (!rst_n || clear) begin
      coefficient_re <= '0;
      coefficient_im <= '0;
      step <= '0;
      subcarrier_phase <= '0;
    end else if (load) begin
      coefficient_re <= coef_re;
      coefficient_im <= coef_im;
      step <= coef_time;
      subcarrier_phase <= coef_time * FIRST_BIN;
    end
  end

  // phase accumulator
  logic [11:0] phase;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (bin_valid) begin
      if (!bin_first) begin
        phase <= phase + step;
      end else if (order) begin
        phase <= subcarrier_phase;
      end else begin
        phase <= '0;
      end
    end
  end

  // table
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  cfr_twiddle_table u_table (
    .clk    (gclk),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // partial products
  // the coefficient is read live here, so a load must not fall within LATENCY cycles after the last bin
  logic signed [5:0]  cosine_high;
  logic        [5:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic        [5:0]  sine_low;
  logic signed [18:0] re_high;
  logic signed [18:0] re_low;
  logic signed [18:0] im_high;
  logic signed [18:0] im_low;

  assign cosine_high = cosine[11:6];
  assign cosine_low = cosine[5:0];
  assign sine_high = sine[11:6];
  assign sine_low = sine[5:0];

  always_ff @(posedge gclk) begin
    re_high <= coefficient_re * cosine_high + coefficient_im * sine_high;
    re_low <= coefficient_re * $signed({1'b0, cosine_low}) + coefficient_im * $signed({1'b0, sine_low});
    im_high <= coefficient_im * cosine_high - coefficient_re * sine_high;
    im_low <= coefficient_im * $signed({1'b0, cosine_low}) - coefficient_re * $signed({1'b0, sine_low});
  end

  // product sums
  logic signed [24:0] re_sum;
  logic signed [24:0] im_sum;

  always_ff @(posedge gclk) begin
    re_sum <= (25'(re_high) <<< 6) + 25'(re_low);
    im_sum <= (25'(im_high) <<< 6) + 25'(im_low);
  end

  // round and clamp
  function automatic logic [11:0] round_clamp(input logic [24:0] value);
    logic [24:0] biased;
    logic [13:0] rounded;
    biased = value + 25'd1023 + 25'(!value[24]);
    rounded = biased[24:11];
    if (rounded[13:11] == 3'b000 || rounded[13:11] == 3'b111) begin
      return rounded[11:0];
    end
    return rounded[13] ? 12'h800 : 12'h7ff;
  endfunction

  always_ff @(posedge gclk) begin
    tone_re <= round_clamp(re_sum);
    tone_im <= round_clamp(im_sum);
  end

endmodule
