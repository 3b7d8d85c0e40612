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
    end else if (LENGTH < 3) begin : g_registers
      logic [23:0] line [LENGTH];

      always_ff @(posedge clk) begin
        line[0] <= data_in;
        for (int index = 1; index < LENGTH; index++) begin
          line[index] <= line[index-1];
        end
      end

      assign data_out = line[LENGTH-1];
    end else if (LENGTH < 64) begin : g_words
      localparam int POINTER_BITS = $clog2(LENGTH);
      localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(LENGTH - 1);

      logic [POINTER_BITS-1:0] pointer;
      logic [LENGTH-1:0]       select;
      logic [23:0]             terms [LENGTH];

      // the word under the pointer is read in the cycle before it is written again
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          pointer <= '0;
        end else if (pointer == LAST) begin
          pointer <= '0;
        end else begin
          pointer <= pointer + 1'b1;
        end
      end

      always_comb begin
        for (int word = 0; word < LENGTH; word++) begin
          select[word] = pointer == POINTER_BITS'(word);
        end
      end

      // one gate a word, on the free clock so that no gate is nested
      for (genvar word = 0; word < LENGTH; word++) begin : g_word
        logic        write;
        logic        word_clk;
        logic [23:0] value;

        assign write = unit_enable & select[word];

        cfr_clock_gate u_gate (
          .clk         (free_clk),
          .enable      (write),
          .test_enable (scan_en),
          .gclk        (word_clk)
        );

        always_ff @(posedge word_clk) begin
          value <= data_in;
        end

        assign terms[word] = value & {24{select[word]}};
      end

      always_comb begin
        data_out = '0;
        for (int word = 0; word < LENGTH; word++) begin
          data_out = data_out | terms[word];
        end
      end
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
