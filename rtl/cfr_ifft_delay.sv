module cfr_ifft_delay #(
  parameter int LENGTH = 1
) (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        unit_enable,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] data_in,
  output logic [23:0] data_out
);

  generate
    if (LENGTH == 0) begin : g_wire
      assign data_out = data_in;
    end else if (LENGTH < 64) begin : g_registers
      logic [23:0] line [LENGTH];

      always_ff @(posedge clk) begin
        line[0] <= data_in;
        for (int index = 1; index < LENGTH; index++) begin
          line[index] <= line[index-1];
        end
      end

      assign data_out = line[LENGTH-1];
    end else if (LENGTH <= 128) begin : g_regfile64
      cfr_ifft_ram_delay #(
        .SLOT_BITS (1),
        .ROW_BITS  (6),
        .LENGTH    (LENGTH)
      ) u_ram (
        .clk         (clk),
        .free_clk    (free_clk),
        .unit_enable (unit_enable),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .data_in     (data_in),
        .data_out    (data_out)
      );
    end else if (LENGTH <= 256) begin : g_regfile128
      cfr_ifft_ram_delay #(
        .SLOT_BITS (1),
        .ROW_BITS  (7),
        .LENGTH    (LENGTH)
      ) u_ram (
        .clk         (clk),
        .free_clk    (free_clk),
        .unit_enable (unit_enable),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .data_in     (data_in),
        .data_out    (data_out)
      );
    end else if (LENGTH <= 512) begin : g_ram64
      cfr_ifft_ram_delay #(
        .SLOT_BITS (1),
        .ROW_BITS  (8),
        .LENGTH    (LENGTH)
      ) u_ram (
        .clk         (clk),
        .free_clk    (free_clk),
        .unit_enable (unit_enable),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .data_in     (data_in),
        .data_out    (data_out)
      );
    end else if (LENGTH <= 1024) begin : g_ram128
      cfr_ifft_ram_delay #(
        .SLOT_BITS (2),
        .ROW_BITS  (8),
        .LENGTH    (LENGTH)
      ) u_ram (
        .clk         (clk),
        .free_clk    (free_clk),
        .unit_enable (unit_enable),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .data_in     (data_in),
        .data_out    (data_out)
      );
    end else begin : g_ram256
      cfr_ifft_ram_delay #(
        .SLOT_BITS (3),
        .ROW_BITS  (8),
        .LENGTH    (LENGTH)
      ) u_ram (
        .clk         (clk),
        .free_clk    (free_clk),
        .unit_enable (unit_enable),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .data_in     (data_in),
        .data_out    (data_out)
      );
    end
  endgenerate

endmodule
