module cfr_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         symbol_done,
  output logic         fill_write,
  output logic         fill_grid,
  output logic [8:0]   fill_address,
  output logic [255:0] fill_data,
  output logic         class_write,
  output logic         class_bank,
  output logic [8:0]   class_block,
  output logic [1:0]   class_value,
  output logic         symbol_close,
  output logic         close_grid,
  output logic [11:0]  close_received,
  output logic         status_long,
  output logic         status_short,
  output logic         status_resync
);

  localparam logic [11:0] LAST_BEAT = 12'd3275;
  localparam logic [2:0]  FIRST_SLOT = 3'd2;
  localparam logic [8:0]  FIRST_WORD = 9'd307;

  // symbol position
  logic        hold;
  logic        at_last;
  logic        dropping;
  logic        resyncing;
  logic        grid;
  logic [11:0] beat;
  logic [2:0]  slot;
  logic [8:0]  word;
  logic [8:0]  block;
  logic [3:0]  offset;

  // ready from a register: beat 3,275 waits while the engine is busy, and a
  // short symbol closed while it is busy is held until the engine is free
  logic ready;
  logic pending;
  logic accept;
  logic keep;
  logic closing;
  logic close_now;
  logic close_later;
  logic resume;
  logic hold_next;
  logic pending_next;
  logic at_last_next;

  assign s_axis_tready = ready & rst_n;
  assign accept = s_axis_tvalid & ready;
  assign keep = accept & ~dropping;
  assign closing = s_axis_tlast | at_last;
  assign close_later = keep & closing & hold & ~symbol_done;
  assign close_now = keep & closing & ~close_later;
  assign resume = pending & symbol_done;

  always_comb begin
    hold_next = hold;
    if (close_now || close_later) begin
      hold_next = 1'b1;
    end else if (symbol_done && !pending) begin
      hold_next = 1'b0;
    end
  end

  always_comb begin
    at_last_next = at_last;
    if (keep && closing) begin
      at_last_next = 1'b0;
    end else if (keep) begin
      at_last_next = beat == LAST_BEAT - 12'd1;
    end
  end

  assign pending_next = close_later | (pending & ~symbol_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pending <= 1'b0;
    end else begin
      ready <= ~pending_next & ~(hold_next & at_last_next);
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      at_last <= 1'b0;
      dropping <= 1'b1;
      resyncing <= 1'b1;
      grid <= 1'b0;
      beat <= '0;
      slot <= FIRST_SLOT;
      word <= FIRST_WORD;
      block <= '0;
      offset <= '0;
    end else begin
      hold <= hold_next;

      if (accept && dropping && s_axis_tlast) begin
        dropping <= 1'b0;
        resyncing <= 1'b0;
      end

      at_last <= at_last_next;

      if (keep && closing) begin
        dropping <= ~s_axis_tlast;
        grid <= ~grid;
        beat <= '0;
        slot <= FIRST_SLOT;
        word <= FIRST_WORD;
        block <= '0;
        offset <= '0;
      end else if (keep) begin
        beat <= beat + 12'd1;
        slot <= slot + 3'd1;
        if (slot == 3'd7) begin
          word <= word + 9'd1;
        end
        if (offset == 4'd11) begin
          offset <= '0;
          block <= block + 9'd1;
        end else begin
          offset <= offset + 4'd1;
        end
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_long <= 1'b0;
      status_short <= 1'b0;
      status_resync <= 1'b0;
    end else begin
      if (keep && at_last && !s_axis_tlast) begin
        status_long <= 1'b1;
      end
      if (keep && s_axis_tlast && !at_last) begin
        status_short <= 1'b1;
      end
      if (accept && resyncing) begin
        status_resync <= 1'b1;
      end
    end
  end

  // beat register
  logic        beat_valid;
  logic        beat_close;
  logic        beat_deferred;
  logic        beat_grid;
  logic        beat_block_start;
  logic [2:0]  beat_slot;
  logic [8:0]  beat_word;
  logic [8:0]  beat_block;
  logic [11:0] beat_received;
  logic [31:0] beat_data;
  logic [1:0]  beat_user;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    beat_close <= closing;
    beat_deferred <= close_later;
    beat_grid <= grid;
    beat_block_start <= offset == 4'd0;
    beat_slot <= slot;
    beat_word <= word;
    beat_block <= block;
    beat_received <= beat + 12'd1;
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
  end

  // block class
  assign class_write = beat_valid & beat_block_start;
  assign class_bank = beat_grid;
  assign class_block = beat_block;
  assign class_value = beat_user;

  // word packing
  logic         pack_clock;
  logic [31:0]  pack [8];
  logic [7:0]   filled;
  logic [7:0]   slot_bit;
  logic         word_done;
  logic         write_pending;
  logic         write_grid;
  logic [8:0]   write_word;
  logic [7:0]   write_mask;

  cfr_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    pack[beat_slot] <= beat_data;
  end

  assign slot_bit = 8'b1 << beat_slot;
  assign word_done = beat_valid & (beat_close | beat_slot == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      write_pending <= 1'b0;
      write_mask <= '0;
      symbol_close <= 1'b0;
    end else begin
      write_pending <= word_done;
      symbol_close <= (beat_valid & beat_close & ~beat_deferred) | resume;
      if (word_done) begin
        filled <= '0;
        write_mask <= filled | slot_bit;
      end else if (beat_valid) begin
        filled <= filled | slot_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      write_grid <= beat_grid;
      write_word <= beat_word;
    end
    if (beat_valid && beat_close) begin
      close_grid <= beat_grid;
      close_received <= beat_received;
    end
  end

  // slots never filled for this word go out as zero
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      fill_data[32 * j +: 32] = write_mask[j] ? pack[j] : 32'd0;
    end
  end

  assign fill_write = write_pending;
  assign fill_grid = write_grid;
  assign fill_address = write_word;

endmodule
