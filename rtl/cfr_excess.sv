module cfr_excess #(
  parameter int P = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [P-1:0]    peak_valid,
  input  logic [24*P-1:0] peak_mag,
  input  logic [12*P-1:0] peak_time,
  input  logic [12*P-1:0] peak_re,
  input  logic [12*P-1:0] peak_im,
  output logic            done,
  output logic [12*P-1:0] coef_re,
  output logic [12*P-1:0] coef_im,
  output logic [12*P-1:0] coef_time
);

  // one table and one multiplier pair serve the entries in turn
  localparam int LATENCY = P + 4;

  // entry sequence
  logic [P-1:0] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else if (start) begin
      select <= P'(1);
    end else begin
      select <= select << 1;
    end
  end

  // entry select
  // the list is read one entry a cycle, so it must stay unchanged until done
  logic        chosen_valid;
  logic [8:0]  chosen_level;
  logic [11:0] chosen_time;
  logic [11:0] chosen_re;
  logic [11:0] chosen_im;

  always_comb begin
    chosen_valid = 1'b0;
    chosen_level = '0;
    chosen_time = '0;
    chosen_re = '0;
    chosen_im = '0;
    for (int i = 0; i < P; i++) begin
      if (select[i]) begin
        chosen_valid = peak_valid[i];
        chosen_level = peak_mag[24*i+15 +: 9];
        chosen_time = peak_time[12*i +: 12];
        chosen_re = peak_re[12*i +: 12];
        chosen_im = peak_im[12*i +: 12];
      end
    end
  end

  logic [P-1:0] entry_slot;
  logic         entry_valid;
  logic [7:0]   entry_index;
  logic [11:0]  entry_time;
  logic [11:0]  entry_re;
  logic [11:0]  entry_im;

  always_ff @(posedge clk) begin
    entry_valid <= chosen_valid;
    entry_index <= chosen_level[8] ? 8'd255 : chosen_level[7:0];
    entry_time <= chosen_valid ? chosen_time : 12'd0;
    entry_re <= chosen_re;
    entry_im <= chosen_im;
  end

  // factor lookup
  logic [7:0]   table_factor;
  logic [P-1:0] factor_slot;
  logic [7:0]   factor;
  logic [11:0]  factor_time;
  logic [11:0]  factor_re;
  logic [11:0]  factor_im;

  cfr_excess_rom u_rom (
    .index  (entry_index),
    .factor (table_factor)
  );

  always_ff @(posedge clk) begin
    factor <= entry_valid ? table_factor : 8'd0;
    factor_time <= entry_time;
    factor_re <= entry_re;
    factor_im <= entry_im;
  end

  // partial products
  logic [P-1:0]       product_slot;
  logic signed [15:0] re_high;
  logic signed [15:0] re_low;
  logic signed [15:0] im_high;
  logic signed [15:0] im_low;
  logic               re_negative;
  logic               im_negative;
  logic [11:0]        product_time;

  always_ff @(posedge clk) begin
    re_high <= $signed(factor_re) * $signed({1'b0, factor[7:4]});
    re_low <= $signed(factor_re) * $signed({1'b0, factor[3:0]});
    im_high <= $signed(factor_im) * $signed({1'b0, factor[7:4]});
    im_low <= $signed(factor_im) * $signed({1'b0, factor[3:0]});
    re_negative <= factor_re[11];
    im_negative <= factor_im[11];
    product_time <= factor_time;
  end

  // coefficient round
  // a zero product rounds to zero with either offset, so the sign of y stands for the sign of the product
  logic signed [19:0] re_sum;
  logic signed [19:0] im_sum;

  assign re_sum = (20'(re_high) <<< 4) + 20'(re_low) + 20'sd127 + 20'(!re_negative);
  assign im_sum = (20'(im_high) <<< 4) + 20'(im_low) + 20'sd127 + 20'(!im_negative);

  always_ff @(posedge clk) begin
    for (int i = 0; i < P; i++) begin
      if (!rst_n) begin
        coef_re[12*i +: 12] <= '0;
        coef_im[12*i +: 12] <= '0;
        coef_time[12*i +: 12] <= '0;
      end else if (product_slot[i]) begin
        coef_re[12*i +: 12] <= re_sum[19:8];
        coef_im[12*i +: 12] <= im_sum[19:8];
        coef_time[12*i +: 12] <= product_time;
      end
    end
  end

  // slot pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_slot <= '0;
      factor_slot <= '0;
      product_slot <= '0;
      done <= 1'b0;
    end else begin
      entry_slot <= select;
      factor_slot <= entry_slot;
      product_slot <= factor_slot;
      done <= product_slot[P-1];
    end
  end

endmodule
