module cfr_grid_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_write,
  input  logic         fill_grid,
  input  logic [8:0]   fill_address,
  input  logic [255:0] fill_data,
  input  logic         process_grid,
  input  logic         process_read,
  input  logic [8:0]   process_read_address,
  input  logic         process_write,
  input  logic [8:0]   process_write_address,
  input  logic [255:0] process_write_data,
  output logic [255:0] process_read_data
);

  // macro order: A0, A1, B0, B1
  logic [3:0]   fill_hit;
  logic [3:0]   read_hit;
  logic [3:0]   write_hit;
  logic [3:0]   macro_enable;
  logic [3:0]   macro_write;
  logic [7:0]   macro_address [4];
  logic [255:0] macro_write_data [4];
  logic [255:0] macro_read_data [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      fill_hit[m] = fill_write && {fill_grid, fill_address[8]} == 2'(m);
      read_hit[m] = process_read && {process_grid, process_read_address[8]} == 2'(m);
      write_hit[m] = process_write && {process_grid, process_write_address[8]} == 2'(m);
    end
  end

  // macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= '0;
      macro_write <= '0;
    end else begin
      macro_enable <= fill_hit | read_hit | write_hit;
      macro_write <= fill_hit | write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (fill_hit[m]) begin
        macro_address[m] <= fill_address[7:0];
        macro_write_data[m] <= fill_data;
      end else if (write_hit[m]) begin
        macro_address[m] <= process_write_address[7:0];
        macro_write_data[m] <= process_write_data;
      end else if (read_hit[m]) begin
        macro_address[m] <= process_read_address[7:0];
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : gen_macro
    cfr_sram_256x256 u_sram (
      .clk         (clk),
      .free_clk    (clk),
      .unit_enable (1'b1),
      .scan_en     (scan_en),
      .enable      (macro_enable[m]),
      .write       (macro_write[m]),
      .address     (macro_address[m]),
      .write_data  (macro_write_data[m]),
      .read_data   (macro_read_data[m])
    );
  end

  // read return
  // the word is captured once and held, because a later write to the same macro spoils its output
  logic [2:0] return_valid;
  logic [1:0] return_macro [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], process_read};
    end
  end

  always_ff @(posedge clk) begin
    return_macro[0] <= {process_grid, process_read_address[8]};
    return_macro[1] <= return_macro[0];
    return_macro[2] <= return_macro[1];
  end

  always_ff @(posedge clk) begin
    if (return_valid[2]) begin
      process_read_data <= macro_read_data[return_macro[2]];
    end
  end

  // port sharing
  fill_and_process_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (fill_hit & (read_hit | write_hit)) == '0);

  read_and_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (read_hit & write_hit) == '0);

endmodule
