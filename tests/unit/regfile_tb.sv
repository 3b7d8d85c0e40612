module regfile_check #(
  parameter int ROW_BITS = 7,
  parameter int CYCLES = 4000
) (
  input  logic clk,
  output int   checks,
  output int   errors,
  output bit   done
);

  localparam int ROWS = 1 << ROW_BITS;

  logic                read_enable = 1'b0;
  logic [ROW_BITS-1:0] read_address = '0;
  logic [63:0]         read_data;
  logic                write_enable = 1'b0;
  logic [ROW_BITS-1:0] write_address = '0;
  logic [63:0]         write_data = '0;

  generate
    if (ROW_BITS == 7) begin : g_rf128
      cfr_sram_rf128x64 u_wrapper (
        .clk           (clk),
        .free_clk      (clk),
        .unit_enable   (1'b1),
        .scan_en       (1'b0),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end else begin : g_rf64
      cfr_sram_rf64x64 u_wrapper (
        .clk           (clk),
        .free_clk      (clk),
        .unit_enable   (1'b1),
        .scan_en       (1'b0),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end
  endgenerate

  logic [63:0] reference [ROWS];
  bit          written [ROWS];

  // Pins hold an access only from a quarter period before a rising edge to a quarter period after
  // it. Around the falling edge both ports are enabled on random rows, so a port whose clock is
  // inverted writes or reads those rows instead.
  task automatic drive_noise();
    read_enable = 1'b1;
    read_address = ROW_BITS'($urandom());
    write_enable = 1'b1;
    write_address = ROW_BITS'($urandom());
    write_data = {$urandom(), $urandom()};
  endtask

  initial begin
    bit          checking;
    bit          expecting;
    int          row;
    int          expected_row;
    int          checked_row;
    logic [63:0] expected;
    logic [63:0] checked_value;
    checks = 0;
    errors = 0;
    done = 1'b0;
    expecting = 1'b0;
    foreach (written[index]) written[index] = 1'b0;

    @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // a quarter period after the rising edge: the read of the edge before is in read_data
      #2;
      if (checking) begin
        checks++;
        if (read_data !== checked_value) begin
          errors++;
          if (errors <= 5)
            $display("rf%0dx64 row %0d: read %h, expected %h", ROWS, checked_row, read_data, checked_value);
        end
      end
      drive_noise();

      // a quarter period before the next rising edge: the access of that edge, never a write and a
      // read of one row
      #4;
      write_enable = cycle < ROWS || $urandom_range(3) != 0;
      write_address = cycle < ROWS ? ROW_BITS'(cycle) : ROW_BITS'($urandom());
      write_data = {$urandom(), $urandom()};
      row = $urandom_range(ROWS - 1);
      read_enable = written[row] && !(write_enable && write_address == ROW_BITS'(row)) && $urandom_range(3) != 0;
      read_address = ROW_BITS'(row);

      @(posedge clk);
      checking = expecting;
      checked_row = expected_row;
      checked_value = expected;
      expecting = read_enable;
      expected_row = row;
      expected = reference[row];
      if (write_enable) begin
        reference[write_address] = write_data;
        written[write_address] = 1'b1;
      end
    end
    done = 1'b1;
  end

endmodule

module regfile_tb;

  logic clk = 1'b0;
  int   checks [2];
  int   errors [2];
  bit   done [2];

  always #4 clk = ~clk;

  regfile_check #(.ROW_BITS(7)) u_rf128 (.clk(clk), .checks(checks[0]), .errors(errors[0]), .done(done[0]));
  regfile_check #(.ROW_BITS(6)) u_rf64 (.clk(clk), .checks(checks[1]), .errors(errors[1]), .done(done[1]));

  initial begin
    int passed;
    int failed;
    wait (done[0] && done[1]);
    passed = 0;
    failed = 0;
    for (int index = 0; index < 2; index++) begin
      $display("rf%0dx64: %0d reads, %0d errors", index == 0 ? 128 : 64, checks[index], errors[index]);
      if (errors[index] == 0 && checks[index] > 0) passed++;
      else failed++;
    end
    $display("regfile: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1000000;
    $display("regfile: watchdog expired, 0 passed, 1 failed");
    $finish;
  end

endmodule
