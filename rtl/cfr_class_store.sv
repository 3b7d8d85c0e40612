module cfr_class_store (
  input  logic       clk,
  input  logic       write,
  input  logic       write_bank,
  input  logic [8:0] write_block,
  input  logic [1:0] write_class,
  input  logic       read_bank,
  input  logic [8:0] read_block,
  output logic [1:0] read_class
);

  localparam int BLOCKS = 273;
  localparam int GROUPS = (BLOCKS + 15) / 16;

  logic [1:0] store [2][BLOCKS];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int block = 0; block < BLOCKS; block++) begin
        if (write && write_bank == 1'(bank) && write_block == 9'(block)) begin
          store[bank][block] <= write_class;
        end
      end
    end
  end

  // first read stage, one entry of each group of 16
  logic [1:0] group_class [GROUPS];
  logic [4:0] group;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_class[g] <= '0;
      for (int i = 0; i < 16; i++) begin
        if (16 * g + i < BLOCKS && read_block[3:0] == 4'(i)) begin
          group_class[g] <= store[read_bank][16 * g + i];
        end
      end
    end
    group <= read_block[8:4];
  end

  // second read stage
  always_ff @(posedge clk) begin
    read_class <= '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group == 5'(g)) begin
        read_class <= group_class[g];
      end
    end
  end

endmodule
