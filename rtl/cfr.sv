module cfr #(
  parameter int P = 2
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  input  logic        sym_strobe_in,
  output logic        sym_strobe_out,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // latencies of the loop units, checked against the units by the core testbench
  localparam int TONE_LATENCY = 7;
  localparam int SUM_LATENCY = 3;
  localparam int PEAK_LATENCY = 3;

  assign scan_out = '0;

  // resets
  logic rst_core_sync_n;
  logic rst_ring_sync_n;

  cfr_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_core_sync_n)
  );

  cfr_reset_sync u_ring_reset (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .test_mode   (test_mode),
    .rst_n       (rst_ring_sync_n)
  );

  // register ring
  logic [23:0] shadow_threshold;
  logic [7:0]  shadow_weight_unused;
  logic [7:0]  shadow_weight_qpsk;
  logic [7:0]  shadow_weight_16qam;
  logic [2:0]  shadow_iterations;
  logic        commit;
  logic        commit_timed;
  logic [7:0]  commit_count;
  logic        commit_busy;
  logic [7:0]  ring_status;
  logic [7:0]  ring_strobe_count;
  logic [7:0]  ring_symbol_count;

  cfr_ring_node u_ring_node (
    .clk                  (clk_ring),
    .rst_n                (rst_ring_sync_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .shadow_threshold     (shadow_threshold),
    .shadow_weight_unused (shadow_weight_unused),
    .shadow_weight_qpsk   (shadow_weight_qpsk),
    .shadow_weight_16qam  (shadow_weight_16qam),
    .shadow_iterations    (shadow_iterations),
    .commit               (commit),
    .commit_timed         (commit_timed),
    .commit_count         (commit_count),
    .commit_busy          (commit_busy),
    .status               (ring_status),
    .strobe_count         (ring_strobe_count),
    .symbol_count         (ring_symbol_count)
  );

  // configuration crossing
  logic        cfg_valid;
  logic        cfg_reload;
  logic        cfg_timed;
  logic [7:0]  cfg_count;
  logic [23:0] cfg_threshold;
  logic [7:0]  cfg_weight_unused;
  logic [7:0]  cfg_weight_qpsk;
  logic [7:0]  cfg_weight_16qam;
  logic [2:0]  cfg_iterations;
  logic [7:0]  core_status;
  logic [7:0]  strobe_count;
  logic [7:0]  symbol_count;

  cfr_config_sync u_config_sync (
    .clk_ring             (clk_ring),
    .rst_ring_n           (rst_ring_sync_n),
    .commit               (commit),
    .commit_timed         (commit_timed),
    .commit_count         (commit_count),
    .shadow_threshold     (shadow_threshold),
    .shadow_weight_unused (shadow_weight_unused),
    .shadow_weight_qpsk   (shadow_weight_qpsk),
    .shadow_weight_16qam  (shadow_weight_16qam),
    .shadow_iterations    (shadow_iterations),
    .commit_busy          (commit_busy),
    .ring_status          (ring_status),
    .ring_strobe_count    (ring_strobe_count),
    .ring_symbol_count    (ring_symbol_count),
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_sync_n),
    .cfg_valid            (cfg_valid),
    .cfg_reload           (cfg_reload),
    .cfg_timed            (cfg_timed),
    .cfg_count            (cfg_count),
    .cfg_threshold        (cfg_threshold),
    .cfg_weight_unused    (cfg_weight_unused),
    .cfg_weight_qpsk      (cfg_weight_qpsk),
    .cfg_weight_16qam     (cfg_weight_16qam),
    .cfg_iterations       (cfg_iterations),
    .core_status          (core_status),
    .core_strobe_count    (strobe_count),
    .core_symbol_count    (symbol_count)
  );

  // strobe and active set
  logic [23:0] active_threshold;
  logic [7:0]  active_weight_unused;
  logic [7:0]  active_weight_qpsk;
  logic [7:0]  active_weight_16qam;
  logic [2:0]  active_iterations;
  logic        running_default;
  logic        set_pending;
  logic        set_timed;
  logic        set_late;

  cfr_strobe u_strobe (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .strobe_in            (sym_strobe_in),
    .strobe_out           (sym_strobe_out),
    .cfg_valid            (cfg_valid),
    .cfg_reload           (cfg_reload),
    .cfg_timed            (cfg_timed),
    .cfg_count            (cfg_count),
    .cfg_threshold        (cfg_threshold),
    .cfg_weight_unused    (cfg_weight_unused),
    .cfg_weight_qpsk      (cfg_weight_qpsk),
    .cfg_weight_16qam     (cfg_weight_16qam),
    .cfg_iterations       (cfg_iterations),
    .active_threshold     (active_threshold),
    .active_weight_unused (active_weight_unused),
    .active_weight_qpsk   (active_weight_qpsk),
    .active_weight_16qam  (active_weight_16qam),
    .active_iterations    (active_iterations),
    .running_default      (running_default),
    .set_pending          (set_pending),
    .set_timed            (set_timed),
    .set_late             (set_late),
    .strobe_count         (strobe_count)
  );

  // ingress
  logic         symbol_done;
  logic         fill_write;
  logic         fill_grid;
  logic [8:0]   fill_address;
  logic [255:0] fill_data;
  logic         class_write;
  logic         class_bank;
  logic [8:0]   class_write_block;
  logic [1:0]   class_write_value;
  logic         symbol_close;
  logic         close_grid;
  logic [11:0]  close_received;
  logic         status_long;
  logic         status_short;
  logic         status_resync;
  logic         status_stall;

  cfr_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .symbol_done    (symbol_done),
    .fill_write     (fill_write),
    .fill_grid      (fill_grid),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .class_write    (class_write),
    .class_bank     (class_bank),
    .class_block    (class_write_block),
    .class_value    (class_write_value),
    .symbol_close   (symbol_close),
    .close_grid     (close_grid),
    .close_received (close_received),
    .status_long    (status_long),
    .status_short   (status_short),
    .status_resync  (status_resync)
  );

  assign core_status = {set_timed, set_late, set_pending, running_default, status_stall, status_resync, status_short, status_long};

  // sequencer
  logic [23:0] threshold;
  logic [7:0]  weight_unused;
  logic [7:0]  weight_qpsk;
  logic [7:0]  weight_16qam;
  logic        process_grid;
  logic [11:0] received;
  logic        pass_start;
  logic        pass_output;
  logic        feed_starting;
  logic        pass_done;
  logic        tone_enable;
  logic        tone_clear;
  logic        ifft_active;
  logic        ifft_out_valid;
  logic        peak_clear;
  logic        excess_start;
  logic        excess_done;
  logic        output_stalled;

  cfr_sequencer #(
    .PEAK_LATENCY (PEAK_LATENCY)
  ) u_sequencer (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .symbol_close         (symbol_close),
    .close_grid           (close_grid),
    .close_received       (close_received),
    .symbol_done          (symbol_done),
    .active_threshold     (active_threshold),
    .active_weight_unused (active_weight_unused),
    .active_weight_qpsk   (active_weight_qpsk),
    .active_weight_16qam  (active_weight_16qam),
    .active_iterations    (active_iterations),
    .threshold            (threshold),
    .weight_unused        (weight_unused),
    .weight_qpsk          (weight_qpsk),
    .weight_16qam         (weight_16qam),
    .process_grid         (process_grid),
    .received             (received),
    .pass_start           (pass_start),
    .pass_output          (pass_output),
    .feed_starting        (feed_starting),
    .pass_done            (pass_done),
    .tone_enable          (tone_enable),
    .tone_clear           (tone_clear),
    .ifft_active          (ifft_active),
    .ifft_out_valid       (ifft_out_valid),
    .peak_clear           (peak_clear),
    .excess_start         (excess_start),
    .excess_done          (excess_done),
    .output_stalled       (output_stalled),
    .symbol_count         (symbol_count)
  );

  // grid buffer and class store
  logic         grid_read;
  logic [8:0]   grid_read_address;
  logic [255:0] grid_read_data;
  logic         grid_write;
  logic [8:0]   grid_write_address;
  logic [255:0] grid_write_data;
  logic [8:0]   class_read_block;
  logic [1:0]   class_read_value;

  cfr_grid_buffer u_grid_buffer (
    .clk                   (clk_core),
    .rst_n                 (rst_core_sync_n),
    .scan_en               (scan_en),
    .fill_write            (fill_write),
    .fill_grid             (fill_grid),
    .fill_address          (fill_address),
    .fill_data             (fill_data),
    .process_grid          (process_grid),
    .process_read          (grid_read),
    .process_read_address  (grid_read_address),
    .process_write         (grid_write),
    .process_write_address (grid_write_address),
    .process_write_data    (grid_write_data),
    .process_read_data     (grid_read_data)
  );

  cfr_class_store u_class_store (
    .clk         (clk_core),
    .write       (class_write),
    .write_bank  (class_bank),
    .write_block (class_write_block),
    .write_class (class_write_value),
    .read_bank   (process_grid),
    .read_block  (class_read_block),
    .read_class  (class_read_value)
  );

  // cancel pass
  logic            bin_valid;
  logic            bin_first;
  logic            bin_order;
  logic [7:0]      tone_weight;
  logic [15:0]     delta_re;
  logic [15:0]     delta_im;
  logic            feed_start;
  logic [11:0]     feed_re;
  logic [11:0]     feed_im;
  logic            room;
  logic            egress_issue;
  logic            egress_valid;
  logic [31:0]     egress_data;
  logic [1:0]      egress_class;
  logic            egress_last;

  cfr_cancel #(
    .TONE_LATENCY (TONE_LATENCY),
    .SUM_LATENCY  (SUM_LATENCY)
  ) u_cancel (
    .clk                (clk_core),
    .rst_n              (rst_core_sync_n),
    .pass_start         (pass_start),
    .pass_output        (pass_output),
    .received           (received),
    .weight_unused      (weight_unused),
    .weight_qpsk        (weight_qpsk),
    .weight_16qam       (weight_16qam),
    .pass_done          (pass_done),
    .grid_read          (grid_read),
    .grid_read_address  (grid_read_address),
    .grid_read_data     (grid_read_data),
    .grid_write         (grid_write),
    .grid_write_address (grid_write_address),
    .grid_write_data    (grid_write_data),
    .class_block        (class_read_block),
    .class_value        (class_read_value),
    .bin_valid          (bin_valid),
    .bin_first          (bin_first),
    .bin_order          (bin_order),
    .tone_weight        (tone_weight),
    .delta_re           (delta_re),
    .delta_im           (delta_im),
    .feed_starting      (feed_starting),
    .feed_start         (feed_start),
    .feed_re            (feed_re),
    .feed_im            (feed_im),
    .room               (room),
    .egress_issue       (egress_issue),
    .egress_valid       (egress_valid),
    .egress_data        (egress_data),
    .egress_class       (egress_class),
    .egress_last        (egress_last)
  );

  // detection ifft and peak list
  logic [11:0]     ifft_re;
  logic [11:0]     ifft_im;
  logic [11:0]     ifft_time;
  logic [P-1:0]    peak_valid;
  logic [24*P-1:0] peak_mag;
  logic [12*P-1:0] peak_time;
  logic [12*P-1:0] peak_re;
  logic [12*P-1:0] peak_im;

  cfr_ifft u_ifft (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .scan_en   (scan_en),
    .active    (ifft_active),
    .start     (feed_start),
    .in_re     (feed_re),
    .in_im     (feed_im),
    .out_valid (ifft_out_valid),
    .out_re    (ifft_re),
    .out_im    (ifft_im),
    .out_time  (ifft_time)
  );

  cfr_peak_finder #(
    .P (P)
  ) u_peak_finder (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .clear      (peak_clear),
    .threshold  (threshold),
    .in_valid   (ifft_out_valid),
    .in_re      (ifft_re),
    .in_im      (ifft_im),
    .in_time    (ifft_time),
    .peak_valid (peak_valid),
    .peak_mag   (peak_mag),
    .peak_time  (peak_time),
    .peak_re    (peak_re),
    .peak_im    (peak_im)
  );

  // tone coefficients
  logic [12*P-1:0] coef_re;
  logic [12*P-1:0] coef_im;
  logic [12*P-1:0] coef_time;

  cfr_excess #(
    .P (P)
  ) u_excess (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .start      (excess_start),
    .peak_valid (peak_valid),
    .peak_mag   (peak_mag),
    .peak_time  (peak_time),
    .peak_re    (peak_re),
    .peak_im    (peak_im),
    .done       (excess_done),
    .coef_re    (coef_re),
    .coef_im    (coef_im),
    .coef_time  (coef_time)
  );

  // cancellation tones
  logic [12*P-1:0] tone_re;
  logic [12*P-1:0] tone_im;

  for (genvar p = 0; p < P; p++) begin : gen_tone
    cfr_tone_gen u_tone_gen (
      .clk       (clk_core),
      .rst_n     (rst_core_sync_n),
      .scan_en   (scan_en),
      .enable    (tone_enable),
      .clear     (tone_clear),
      .load      (excess_done),
      .coef_re   (coef_re[12*p +: 12]),
      .coef_im   (coef_im[12*p +: 12]),
      .coef_time (coef_time[12*p +: 12]),
      .bin_valid (bin_valid),
      .bin_first (bin_first),
      .order     (bin_order),
      .tone_re   (tone_re[12*p +: 12]),
      .tone_im   (tone_im[12*p +: 12])
    );
  end

  cfr_tone_sum #(
    .P (P)
  ) u_tone_sum (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .tone_re  (tone_re),
    .tone_im  (tone_im),
    .weight   (tone_weight),
    .delta_re (delta_re),
    .delta_im (delta_im)
  );

  // egress
  cfr_egress u_egress (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .issue         (egress_issue),
    .room          (room),
    .in_valid      (egress_valid),
    .in_data       (egress_data),
    .in_class      (egress_class),
    .in_last       (egress_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .stalled       (output_stalled),
    .status_stall  (status_stall)
  );

endmodule
