module cfr_ifft_ram_delay #(
  parameter int SLOT_BITS = 3,
  parameter int ROW_BITS  = 8,
  parameter int LENGTH    = 2047
) (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        unit_enable,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] data_in,
  output logic [23:0] data_out
);

  localparam int SLOTS = 1 << SLOT_BITS;
  localparam int COUNT_BITS = SLOT_BITS + ROW_BITS;
  localparam bit SINGLE_PORT = ROW_BITS == 8;

  // a single-port macro cannot read in its write cycle, so where the read
  // would fall there one cycle of the delay moves behind the scatter
  localparam int CORE = (SINGLE_PORT && (LENGTH - 3) % SLOTS == 0) ? LENGTH - 1 : LENGTH;

  // phases of the slot count in the cycle before each action
  localparam logic [SLOT_BITS-1:0] WRITE_PHASE = SLOT_BITS'(SLOTS - 1);
  localparam logic [SLOT_BITS-1:0] READ_PHASE = SLOT_BITS'((CORE - 4) % SLOTS);
  localparam logic [SLOT_BITS-1:0] LOAD_PHASE = SLOT_BITS'((CORE - 2) % SLOTS);
  localparam logic [COUNT_BITS-1:0] READ_OFFSET = COUNT_BITS'(CORE - 4);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] read_count;
  logic                  write_next;
  logic                  read_next;
  logic                  write;
  logic                  read;
  logic                  load;
  logic [23:0]           gather [SLOTS];
  logic [23:0]           scatter [SLOTS];
  logic [32*SLOTS-1:0]   write_data;
  logic [32*SLOTS-1:0]   read_data;
  logic [23:0]           scatter_out;

  // access schedule
  assign read_count = count - READ_OFFSET;
  assign write_next = count[SLOT_BITS-1:0] == WRITE_PHASE;
  assign read_next = count[SLOT_BITS-1:0] == READ_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write <= 1'b0;
      read <= 1'b0;
      load <= 1'b0;
    end else begin
      count <= count + 1'b1;
      write <= write_next;
      read <= read_next;
      load <= count[SLOT_BITS-1:0] == LOAD_PHASE;
    end
  end

  // gather one row
  always_ff @(posedge clk) begin
    gather[SLOTS-1] <= data_in;
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      gather[slot] <= gather[slot+1];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_data[32*slot +: 32] = {8'd0, gather[slot]};
    end
  end

  // macro
  generate
    if (SINGLE_PORT) begin : g_single_port
      logic [ROW_BITS-1:0] row;
      logic                access;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          access <= 1'b0;
        end else begin
          access <= write_next | read_next;
        end
      end

      always_ff @(posedge clk) begin
        if (write_next) begin
          row <= count[COUNT_BITS-1:SLOT_BITS];
        end else begin
          row <= read_count[COUNT_BITS-1:SLOT_BITS];
        end
      end

      if (SLOT_BITS == 3) begin : g_ram256
        cfr_sram_256x256 u_sram (
          .clk         (clk),
          .free_clk    (free_clk),
          .unit_enable (unit_enable),
          .scan_en     (scan_en),
          .enable      (access),
          .write       (write),
          .address     (row),
          .write_data  (write_data),
          .read_data   (read_data)
        );
      end else if (SLOT_BITS == 2) begin : g_ram128
        cfr_sram_256x128 u_sram (
          .clk         (clk),
          .free_clk    (free_clk),
          .unit_enable (unit_enable),
          .scan_en     (scan_en),
          .enable      (access),
          .write       (write),
          .address     (row),
          .write_data  (write_data),
          .read_data   (read_data)
        );
      end else begin : g_ram64
        cfr_sram_256x64 u_sram (
          .clk         (clk),
          .free_clk    (free_clk),
          .unit_enable (unit_enable),
          .scan_en     (scan_en),
          .enable      (access),
          .write       (write),
          .address     (row),
          .write_data  (write_data),
          .read_data   (read_data)
        );
      end
    end else begin : g_dual_port
      logic [ROW_BITS-1:0] write_row;
      logic [ROW_BITS-1:0] read_row;

      always_ff @(posedge clk) begin
        write_row <= count[COUNT_BITS-1:SLOT_BITS];
        read_row <= read_count[COUNT_BITS-1:SLOT_BITS];
      end

      if (ROW_BITS == 7) begin : g_regfile128
        cfr_sram_rf128x64 u_sram (
          .clk           (clk),
          .free_clk      (free_clk),
          .unit_enable   (unit_enable),
          .scan_en       (scan_en),
          .read_enable   (read),
          .read_address  (read_row),
          .read_data     (read_data),
          .write_enable  (write),
          .write_address (write_row),
          .write_data    (write_data)
        );
      end else begin : g_regfile64
        cfr_sram_rf64x64 u_sram (
          .clk           (clk),
          .free_clk      (free_clk),
          .unit_enable   (unit_enable),
          .scan_en       (scan_en),
          .read_enable   (read),
          .read_address  (read_row),
          .read_data     (read_data),
          .write_enable  (write),
          .write_address (write_row),
          .write_data    (write_data)
        );
      end
    end
  endgenerate

  // scatter one row
  always_ff @(posedge clk) begin
    if (load) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        scatter[slot] <= read_data[32*slot +: 24];
      end
    end else begin
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        scatter[slot] <= scatter[slot+1];
      end
    end
  end

  assign scatter_out = scatter[0];

  generate
    if (CORE < LENGTH) begin : g_retime
      always_ff @(posedge clk) begin
        data_out <= scatter_out;
      end
    end else begin : g_direct
      assign data_out = scatter_out;
    end
  endgenerate

endmodule
