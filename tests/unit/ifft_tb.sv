module ifft_tb;

  localparam int MAX_FRAMES = 16;
  localparam int POINTS = 4096;

  logic               clk;
  logic               rst_n;
  logic               scan_en;
  logic               active;
  logic               start;
  logic signed [11:0] in_re;
  logic signed [11:0] in_im;
  logic               out_valid;
  logic signed [11:0] out_re;
  logic signed [11:0] out_im;
  logic [11:0]        out_time;

  logic [11:0]        phase;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  logic [23:0] frame_word [1];
  logic [23:0] inputs [MAX_FRAMES * POINTS];
  logic [23:0] expected [MAX_FRAMES * POINTS];
  logic [23:0] table_words [POINTS];

  int frames;
  int latency;
  int table_errors;
  int frame_errors [MAX_FRAMES];
  int output_frame;
  int output_position;
  int active_edges;
  int stray_outputs;
  int unknown_outputs;
  bit started;

  cfr_ifft u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .active    (active),
    .start     (start),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_time  (out_time)
  );

  cfr_twiddle_table u_table (
    .clk    (clk),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [11:0] bitrev12(input logic [11:0] value);
    logic [11:0] result;
    for (int index = 0; index < 12; index++) begin
      result[index] = value[11 - index];
    end
    return result;
  endfunction

  // output check
  always @(posedge clk) begin
    if (rst_n && !out_valid && $isunknown({out_re, out_im})) begin
      unknown_outputs++;
    end
    if (out_valid) begin
      if (output_frame >= frames) begin
        stray_outputs++;
        if (stray_outputs <= 5) begin
          $display("out_valid outside a frame at %0t", $time);
        end
      end else begin
        if (output_position == 0 && active_edges != latency) begin
          frame_errors[output_frame]++;
          $display("frame %0d: first output after %0d active cycles, expected %0d",
                   output_frame, active_edges, latency);
        end
        if ({out_im, out_re} !== expected[output_frame * POINTS + output_position]
            || out_time !== bitrev12(output_position[11:0])) begin
          frame_errors[output_frame]++;
          if (frame_errors[output_frame] <= 5) begin
            $display("frame %0d position %0d: got %h %h time %h, expected %h time %h",
                     output_frame, output_position, out_im, out_re, out_time,
                     expected[output_frame * POINTS + output_position],
                     bitrev12(output_position[11:0]));
          end
        end
        output_position++;
        if (output_position == POINTS) begin
          output_position = 0;
          output_frame++;
        end
      end
    end
    if (rst_n && active) begin
      active_edges = (start === 1'b1) ? 1 : active_edges + 1;
    end
  end

  task automatic idle();
    @(negedge clk);
    active = 1'b0;
    start = 1'bx;
    in_re = 'x;
    in_im = 'x;
  endtask

  task automatic feed(input logic first, input logic [23:0] value);
    @(negedge clk);
    active = 1'b1;
    start = first;
    {in_im, in_re} = value;
  endtask

  // odd frames pause active at random, and data and start are unknown in
  // every cycle that carries no frame sample
  task automatic run_frame(input int frame);
    int sample;
    int drained;
    int extra;
    bit pauses;
    pauses = frame % 2 == 1;
    sample = 0;
    while (sample < POINTS) begin
      if (pauses && $urandom_range(0, 5) == 0) begin
        idle();
      end else begin
        feed(sample == 0, inputs[frame * POINTS + sample]);
        sample++;
      end
    end
    extra = (frame % 3 == 0) ? 0 : int'($urandom_range(1, 300));
    drained = 0;
    while (drained < latency + extra) begin
      if (pauses && $urandom_range(0, 5) == 0) begin
        idle();
      end else begin
        feed(1'b0, 'x);
        start = 1'b0;
        drained++;
      end
    end
    if (frame % 4 == 2) begin
      repeat ($urandom_range(1, 40)) idle();
    end
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    active = 1'b0;
    start = 1'b0;
    in_re = '0;
    in_im = '0;
    phase = '0;
    frames = 0;
    output_frame = 0;
    output_position = 0;
    active_edges = 0;
    stray_outputs = 0;
    unknown_outputs = 0;
    table_errors = 0;
    latency = u_dut.LATENCY;

    $readmemh("build/unit/ifft/frames.hex", frame_word);
    $readmemh("build/unit/ifft/input.hex", inputs);
    $readmemh("build/unit/ifft/expected.hex", expected);
    $readmemh("build/unit/ifft/twiddle.hex", table_words);
    if ($isunknown(frame_word[0]) || int'(frame_word[0]) == 0 || int'(frame_word[0]) > MAX_FRAMES) begin
      $fatal(1, "no frames in build/unit/ifft/frames.hex, run tests/unit/ifft_vectors.py");
    end
    frames = int'(frame_word[0]);
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_errors[frame] = 0;
    end

    // twiddle table, every phase
    for (int index = 0; index < POINTS + u_table.LATENCY; index++) begin
      @(negedge clk);
      if (index >= u_table.LATENCY) begin
        if ({cosine, sine} !== table_words[index - u_table.LATENCY]) begin
          table_errors++;
          if (table_errors <= 5) begin
            $display("twiddle %0d: got %h %h, expected %h", index - u_table.LATENCY, cosine, sine,
                     table_words[index - u_table.LATENCY]);
          end
        end
      end
      phase = index[11:0];
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) idle();

    for (int frame = 0; frame < frames; frame++) begin
      run_frame(frame);
    end
    repeat (20) idle();

    begin
      int passed;
      int failed;
      passed = (table_errors == 0) ? 1 : 0;
      failed = 1 - passed;
      $display("%0d cycles, twiddle table: %0d errors", $time / 10, table_errors);
      $display("cycles with unknown output while out_valid is low: %0d", unknown_outputs);
      for (int frame = 0; frame < frames; frame++) begin
        if (frame < output_frame && frame_errors[frame] == 0) begin
          passed++;
        end else begin
          failed++;
          if (frame < output_frame) begin
            $display("frame %0d: %0d errors", frame, frame_errors[frame]);
          end else begin
            $display("frame %0d: %0d errors, incomplete", frame, frame_errors[frame]);
          end
        end
      end
      if (stray_outputs != 0) begin
        failed++;
        $display("%0d outputs outside a frame", stray_outputs);
      end
      $display("ifft: %0d passed, %0d failed", passed, failed);
      if (failed != 0) begin
        $fatal(1, "ifft bench failed");
      end
    end
    $finish;
  end

endmodule
