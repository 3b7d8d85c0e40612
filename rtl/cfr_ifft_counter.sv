module cfr_ifft_counter #(
  parameter int WIDTH = 12,
  parameter int FIRST = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic [WIDTH-1:0] count
);

  // count is zero in cycle FIRST after the start cycle
  localparam int SPAN = 1 << WIDTH;
  localparam int LOAD = ((1 - FIRST) % SPAN + SPAN) % SPAN;
  localparam logic [WIDTH-1:0] LOAD_VALUE = LOAD[WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= LOAD_VALUE;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
