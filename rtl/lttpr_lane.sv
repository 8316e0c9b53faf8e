// ----------------------------------------------------------------------------
// lttpr_lane.sv : lane partition, receive to transmit
// ----------------------------------------------------------------------------
module lttpr_lane (
  input  logic                                  clk_core,
  input  logic                                  clk_rx,
  input  logic                                  clk_tx,
  input  logic                                  rx_rst_n,
  input  logic                                  tx_rst_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [lttpr_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [lttpr_pkg::LANE_SCAN_CHAINS-1:0] scan_out,

  // PHY
  input  logic [19:0]                           rx_data,
  output logic [19:0]                           tx_data,

  // Controls
  input  logic                                  ctl_rst,
  input  logic                                  ctl_tx_rst,
  input  logic                                  ctl_tx_release,
  input  logic                                  ctl_lane_en,
  input  logic                                  ctl_scramble_en,
  input  logic                                  ctl_fec_en,
  input  logic [2:0]                            ctl_check_pattern,
  input  logic [2:0]                            ctl_tx_pattern,
  input  logic [79:0]                           ctl_custom,
  input  logic                                  ctl_sub_en,
  input  logic [8:0]                            ctl_sub_match,
  input  logic [8:0]                            ctl_sub_value,
  input  logic                                  ctl_count_clear,

  // Deskew
  output logic                                  dsk_wr_valid,
  output logic [10:0]                           dsk_wr_slot,
  output logic                                  dsk_wr_sr,
  output logic                                  dsk_wr_fec_start,
  output logic                                  dsk_wr_up,
  input  logic                                  dsk_rd_valid,
  input  logic [10:0]                           dsk_rd_slot,

  // Status
  output logic                                  sts_lock,
  output logic                                  sts_check_lock,
  output logic [15:0]                           sts_symbol_errors,
  output logic [15:0]                           sts_code_errors,
  output logic [15:0]                           sts_disparity_errors,
  output logic [15:0]                           sts_fec_errors,
  output logic                                  sts_eb_overflow,
  output logic                                  sts_tx_ready,
  output logic                                  sts_tx_fill,
  output logic                                  sts_tx_underflow,
  input  logic                                  tx_start
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rx_rst_sync_n;
  logic tx_rst_async_n;
  logic tx_rst_sync_n;

  reset_sync u_rx_reset (
    .clk         (clk_rx),
    .rst_in_n    (rx_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (rx_rst_sync_n)
  );

  reset_sync u_tx_reset (
    .clk         (clk_tx),
    .rst_in_n    (tx_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (tx_rst_async_n),
    .rst_sync_n  (tx_rst_sync_n)
  );

  // ==========================================================================
  // Control and status
  // ==========================================================================

  logic [4:0]  unit_rst;
  logic        tx_write_rst;
  logic        tx_writer_release;
  logic        scramble_en;
  logic        fec_en;
  logic [2:0]  check_pattern;
  logic [2:0]  tx_pattern;
  logic [79:0] custom;
  logic        sub_en;
  logic [8:0]  sub_match;
  logic [8:0]  sub_value;
  logic        count_clear;

  logic        rx_lock;
  logic        eb_drop_toggle;
  logic        eb_read_ready;
  logic        eb_valid;
  logic [24:0] eb_symbol;
  logic        clear_valid;
  logic [10:0] clear_slot;
  logic        clear_sr;
  logic [7:0]  received_byte;
  logic [7:0]  clear_byte;
  logic        fec_start;
  logic        check_lock;
  logic [15:0] symbol_errors;
  logic [15:0] fec_errors;
  logic        tx_valid;
  logic [10:0] tx_slot;

  lane_control u_control (
    .clk_core             (clk_core),
    .scan_en              (scan_en),
    .ctl_rst              (ctl_rst),
    .ctl_tx_rst           (ctl_tx_rst),
    .ctl_tx_release       (ctl_tx_release),
    .ctl_lane_en          (ctl_lane_en),
    .ctl_scramble_en      (ctl_scramble_en),
    .ctl_fec_en           (ctl_fec_en),
    .ctl_check_pattern    (ctl_check_pattern),
    .ctl_tx_pattern       (ctl_tx_pattern),
    .ctl_custom           (ctl_custom),
    .ctl_sub_en           (ctl_sub_en),
    .ctl_sub_match        (ctl_sub_match),
    .ctl_sub_value        (ctl_sub_value),
    .ctl_count_clear      (ctl_count_clear),
    .unit_rst             (unit_rst),
    .tx_write_rst         (tx_write_rst),
    .tx_writer_release    (tx_writer_release),
    .scramble_en          (scramble_en),
    .fec_en               (fec_en),
    .check_pattern        (check_pattern),
    .tx_pattern           (tx_pattern),
    .custom               (custom),
    .sub_en               (sub_en),
    .sub_match            (sub_match),
    .sub_value            (sub_value),
    .count_clear          (count_clear),
    .rx_valid             (clear_valid),
    .rx_slot              (clear_slot),
    .rx_sr                (clear_sr),
    .rx_fec_start         (fec_start),
    .dsk_wr_valid         (dsk_wr_valid),
    .dsk_wr_slot          (dsk_wr_slot),
    .dsk_wr_sr            (dsk_wr_sr),
    .dsk_wr_fec_start     (dsk_wr_fec_start),
    .dsk_wr_up            (dsk_wr_up),
    .dsk_rd_valid         (dsk_rd_valid),
    .dsk_rd_slot          (dsk_rd_slot),
    .tx_valid             (tx_valid),
    .tx_slot              (tx_slot),
    .rx_lock              (rx_lock),
    .rx_eb_drop_toggle    (eb_drop_toggle),
    .eb_read_ready        (eb_read_ready),
    .symbol_valid         (eb_valid),
    .code_violation       (eb_symbol[20]),
    .disparity_error      (eb_symbol[21]),
    .check_lock           (check_lock),
    .symbol_errors        (symbol_errors),
    .fec_errors           (fec_errors),
    .sts_lock             (sts_lock),
    .sts_check_lock       (sts_check_lock),
    .sts_symbol_errors    (sts_symbol_errors),
    .sts_code_errors      (sts_code_errors),
    .sts_disparity_errors (sts_disparity_errors),
    .sts_fec_errors       (sts_fec_errors),
    .sts_eb_overflow      (sts_eb_overflow)
  );

  // ==========================================================================
  // Receive (clk_rx)
  // ==========================================================================

  logic [19:0] aligned_data;
  logic        aligned_valid;
  logic [1:0]  violation;
  logic [49:0] symbol_pair;
  logic        symbol_valid;

  rx_aligner u_aligner (
    .clk_rx        (clk_rx),
    .rst_n         (rx_rst_sync_n),
    .rx_data       (rx_data),
    .violation     (violation),
    .aligned_data  (aligned_data),
    .aligned_valid (aligned_valid),
    .lock          (rx_lock)
  );

  rx_decoder u_decoder (
    .clk_rx        (clk_rx),
    .rst_n         (rx_rst_sync_n),
    .aligned_data  (aligned_data),
    .aligned_valid (aligned_valid),
    .symbol_pair   (symbol_pair),
    .symbol_valid  (symbol_valid),
    .violation     (violation)
  );

  elastic_buffer u_eb (
    .clk_rx      (clk_rx),
    .write_rst_n (rx_rst_sync_n),
    .write_valid (symbol_valid),
    .write_data  (symbol_pair),
    .drop_toggle (eb_drop_toggle),
    .clk_core    (clk_core),
    .read_rst    (unit_rst[0]),
    .read_valid  (eb_valid),
    .read_symbol (eb_symbol),
    .read_ready  (eb_read_ready),
    .scan_en     (scan_en)
  );

  // ==========================================================================
  // Receive (clk_core)
  // ==========================================================================

  // Buffer symbol, low to high: code, byte, K, RD, cv, de, sr, pm, par
  logic [10:0] eb_slot;
  logic        eb_raw;

  assign eb_raw  = eb_symbol[20] || eb_symbol[24];
  assign eb_slot = eb_raw ? {1'b1, eb_symbol[9:0]} : {1'b0, eb_symbol[19], eb_symbol[18], eb_symbol[17:10]};

  rx_descrambler u_descrambler (
    .clk               (clk_core),
    .rst               (unit_rst[1]),
    .scramble_en       (scramble_en),
    .in_valid          (eb_valid),
    .in_slot           (eb_slot),
    .in_sr             (eb_symbol[22]),
    .out_valid         (clear_valid),
    .out_slot          (clear_slot),
    .out_sr            (clear_sr),
    .out_received_byte (received_byte),
    .out_clear_byte    (clear_byte)
  );

  fec_tracker u_fec_tracker (
    .clk           (clk_core),
    .rst           (unit_rst[2]),
    .scan_en       (scan_en),
    .fec_en        (fec_en),
    .count_clear   (count_clear),
    .in_valid      (eb_valid),
    .in_code       (eb_symbol[9:0]),
    .in_pm         (eb_symbol[23]),
    .out_fec_start (fec_start),
    .errors        (fec_errors)
  );

  pattern_checker u_checker (
    .clk              (clk_core),
    .rst              (unit_rst[1]),
    .scan_en          (scan_en),
    .mode             (check_pattern),
    .custom           (custom),
    .count_clear      (count_clear),
    .in_valid         (clear_valid),
    .in_raw           (clear_slot[10]),
    .in_control       (clear_slot[8]),
    .in_received_byte (received_byte),
    .in_clear_byte    (clear_byte),
    .locked           (check_lock),
    .errors           (symbol_errors)
  );

  // ==========================================================================
  // Transmit (clk_core)
  // ==========================================================================

  logic        pattern_valid;
  logic [10:0] pattern_slot;
  logic        pattern_scramble;
  logic [10:0] pattern_received_slot;
  logic        pattern_received_scramble;
  logic        pattern_forward;
  logic        scrambler_valid;
  logic [10:0] scrambler_slot;
  logic [10:0] scrambler_received_slot;
  logic        scrambler_forward;
  logic        encoder_valid;
  logic [9:0]  encoder_group;
  logic [9:0]  encoder_received_group;
  logic        encoder_received_pm;
  logic        encoder_forward;
  logic        update_valid;
  logic [9:0]  update_group;

  tx_pattern_gen u_pattern (
    .clk                   (clk_core),
    .rst                   (unit_rst[3]),
    .mode                  (tx_pattern),
    .custom                (custom),
    .scramble_en           (scramble_en),
    .sub_en                (sub_en),
    .sub_match             (sub_match),
    .sub_value             (sub_value),
    .in_valid              (tx_valid),
    .in_slot               (tx_slot),
    .out_valid             (pattern_valid),
    .out_slot              (pattern_slot),
    .out_scramble          (pattern_scramble),
    .out_received_slot     (pattern_received_slot),
    .out_received_scramble (pattern_received_scramble),
    .out_forward           (pattern_forward)
  );

  tx_scrambler u_scrambler (
    .clk                  (clk_core),
    .rst                  (unit_rst[3]),
    .in_valid             (pattern_valid),
    .in_slot              (pattern_slot),
    .in_scramble          (pattern_scramble),
    .in_received_slot     (pattern_received_slot),
    .in_received_scramble (pattern_received_scramble),
    .in_forward           (pattern_forward),
    .out_valid            (scrambler_valid),
    .out_slot             (scrambler_slot),
    .out_received_slot    (scrambler_received_slot),
    .out_forward          (scrambler_forward)
  );

  tx_encoder u_encoder (
    .clk                (clk_core),
    .rst                (unit_rst[4]),
    .in_valid           (scrambler_valid),
    .in_slot            (scrambler_slot),
    .in_received_slot   (scrambler_received_slot),
    .in_forward         (scrambler_forward),
    .out_valid          (encoder_valid),
    .out_group          (encoder_group),
    .out_received_group (encoder_received_group),
    .out_received_pm    (encoder_received_pm),
    .out_forward        (encoder_forward)
  );

  fec_parity_update u_parity_update (
    .clk               (clk_core),
    .rst               (unit_rst[4]),
    .scan_en           (scan_en),
    .fec_en            (fec_en),
    .in_valid          (encoder_valid),
    .in_group          (encoder_group),
    .in_received_group (encoder_received_group),
    .in_received_pm    (encoder_received_pm),
    .in_forward        (encoder_forward),
    .out_valid         (update_valid),
    .out_group         (update_group)
  );

  // ==========================================================================
  // Transmit FIFO and port (clk_tx)
  // ==========================================================================

  tx_fifo u_tx_fifo (
    .clk_core         (clk_core),
    .write_rst        (tx_write_rst),
    .writer_release   (tx_writer_release),
    .write_valid      (update_valid),
    .write_group      (update_group),
    .clk_tx           (clk_tx),
    .read_rst_n       (tx_rst_sync_n),
    .read_rst_async_n (tx_rst_async_n),
    .tx_start         (tx_start),
    .tx_data          (tx_data),
    .read_ready       (sts_tx_ready),
    .fill             (sts_tx_fill),
    .underflow        (sts_tx_underflow),
    .scan_en          (scan_en)
  );

endmodule
