module cfr_ifft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,
  input  logic               start,
  input  logic signed [11:0] in_re,
  input  logic signed [11:0] in_im,
  output logic               out_valid,
  output logic signed [11:0] out_re,
  output logic signed [11:0] out_im,
  output logic [11:0]        out_time
);

  function automatic int pair_latency(input int pair);
    int quarter;
    quarter = 1 << (10 - 2 * pair);
    return (pair < 5) ? 3 * quarter + 6 : 3 * quarter + 3;
  endfunction

  function automatic int pair_first(input int pair);
    int first;
    first = 1;
    for (int index = 0; index < pair; index++) begin
      first += pair_latency(index);
    end
    return first;
  endfunction

  localparam int LATENCY = pair_first(6);

  logic               enable;
  logic               gated_clk;
  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic signed [11:0] stage_re [7];
  logic signed [11:0] stage_im [7];
  logic [13:0]        output_count;
  logic               pending;
  logic               loading;

  // reset must reach the gated registers while the pipeline is idle
  assign enable = active | ~rst_n;

  cfr_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // input register
  always_ff @(posedge gated_clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
  end

  assign stage_re[0] = sample_re;
  assign stage_im[0] = sample_im;

  // stage pairs
  generate
    for (genvar pair = 0; pair < 6; pair++) begin : g_pair
      cfr_ifft_pair #(
        .PAIR  (pair),
        .FIRST (pair_first(pair))
      ) u_pair (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (enable),
        .scan_en (scan_en),
        .start   (start),
        .in_re   (stage_re[pair]),
        .in_im   (stage_im[pair]),
        .out_re  (stage_re[pair+1]),
        .out_im  (stage_im[pair+1])
      );
    end
  endgenerate

  assign out_re = stage_re[6];
  assign out_im = stage_im[6];

  // output position, zero while sample 0 is loaded into the last stage
  cfr_ifft_counter #(
    .WIDTH (14),
    .FIRST (LATENCY - 1)
  ) u_count (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .start (start),
    .count (output_count)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (output_count == 14'd4095) begin
      pending <= 1'b0;
    end
  end

  assign loading = pending && output_count[13:12] == 2'b00;

  always_ff @(posedge gated_clk) begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      out_time[bit_index] <= output_count[11 - bit_index];
    end
  end

  // the flag runs on the free clock, so a sample held through a pause in
  // active is flagged only in the cycle after it was loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= active && loading;
    end
  end

endmodule
