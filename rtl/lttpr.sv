// ----------------------------------------------------------------------------
// lttpr.sv : four-lane retimer core top level
// ----------------------------------------------------------------------------
module lttpr
  import lttpr_pkg::*;
(
  // Control
  input  logic                   clk_core,
  input  logic                   rst_n,
  input  logic                   clk_test,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic                   cfg_phase,

  // AXI4-Lite
  input  logic                   cfg_rst_n,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   irq,

  // AUX PHY
  input  logic                   aux_rx,
  output logic                   aux_tx,
  output logic                   aux_tx_en,

  // RX PHY
  input  logic                   clk_rx0,
  input  logic                   clk_rx1,
  input  logic                   clk_rx2,
  input  logic                   clk_rx3,
  input  logic                   rx0_rst_n,
  input  logic                   rx1_rst_n,
  input  logic                   rx2_rst_n,
  input  logic                   rx3_rst_n,
  input  logic [19:0]            rx0_data,
  input  logic [19:0]            rx1_data,
  input  logic [19:0]            rx2_data,
  input  logic [19:0]            rx3_data,

  // TX PHY
  input  logic                   clk_tx,
  input  logic                   tx_rst_n,
  output logic [19:0]            tx0_data,
  output logic [19:0]            tx1_data,
  output logic [19:0]            tx2_data,
  output logic [19:0]            tx3_data
);

  localparam int LANES = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic             clk_core_root;
  logic             clk_cfg_root;
  logic [LANES-1:0] clk_rx_root;
  logic             clk_tx_root;
  logic             core_rst;
  logic             tx_core_rst;
  logic             cfg_hold;
  logic             band_phase;
  logic             tx_ready_all;
  logic             tx_release;
  logic             cfg_rst;
  logic             cfg_port_enable;
  logic             tx_rst;

  clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .clk_rx          ({clk_rx3, clk_rx2, clk_rx1, clk_rx0}),
    .clk_tx          (clk_tx),
    .clk_test        (clk_test),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .tx_rst_n        (tx_rst_n),
    .clk_core_root   (clk_core_root),
    .clk_cfg_root    (clk_cfg_root),
    .clk_rx_root     (clk_rx_root),
    .clk_tx_root     (clk_tx_root),
    .core_rst        (core_rst),
    .tx_core_rst     (tx_core_rst),
    .cfg_hold        (cfg_hold),
    .cfg_phase       (cfg_phase),
    .band_phase      (band_phase),
    .tx_ready_all    (tx_ready_all),
    .tx_release      (tx_release),
    .cfg_rst         (cfg_rst),
    .cfg_port_enable (cfg_port_enable),
    .tx_rst          (tx_rst)
  );

  // Raw lane resets, synchronized inside each lane
  logic [LANES-1:0] lane_rx_rst_n;
  logic             lane_tx_rst_n;

  assign lane_rx_rst_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n} & {LANES{rst_n}};
  assign lane_tx_rst_n = tx_rst_n & rst_n;

  // ==========================================================================
  // Lane port signals
  // ==========================================================================
  logic [LANES-1:0]             ctl_rst;
  logic [LANES-1:0]             ctl_tx_rst;
  logic [LANES-1:0]             ctl_tx_release;
  logic [LANES-1:0]             ctl_lane_en;
  logic [LANES-1:0]             ctl_scramble_en;
  logic [LANES-1:0]             ctl_fec_en;
  logic [LANES-1:0][2:0]        ctl_check_pattern;
  logic [LANES-1:0][2:0]        ctl_tx_pattern;
  logic [LANES-1:0][79:0]       ctl_custom;
  logic [LANES-1:0]             ctl_sub_en;
  logic [LANES-1:0][8:0]        ctl_sub_match;
  logic [LANES-1:0][8:0]        ctl_sub_value;
  logic [LANES-1:0]             ctl_count_clear;
  logic [LANES-1:0]             dsk_wr_valid;
  logic [LANES-1:0][SLOT_W-1:0] dsk_wr_slot;
  logic [LANES-1:0]             dsk_wr_sr;
  logic [LANES-1:0]             dsk_wr_fec_start;
  logic [LANES-1:0]             dsk_wr_up;
  logic [LANES-1:0]             dsk_rd_valid;
  logic [LANES-1:0][SLOT_W-1:0] dsk_rd_slot;
  logic [LANES-1:0]             sts_lock;
  logic [LANES-1:0]             sts_check_lock;
  logic [LANES-1:0][15:0]       sts_symbol_errors;
  logic [LANES-1:0][15:0]       sts_code_errors;
  logic [LANES-1:0][15:0]       sts_disparity_errors;
  logic [LANES-1:0][15:0]       sts_fec_errors;
  logic [LANES-1:0]             sts_eb_overflow;
  logic [LANES-1:0]             sts_tx_ready;
  logic [LANES-1:0]             sts_tx_fill;
  logic [LANES-1:0]             sts_tx_underflow;
  logic                         tx_start;

  // ==========================================================================
  // Lane partitions
  // ==========================================================================
  lttpr_lane u_lane0 (
    .clk_core             (clk_core_root),
    .clk_rx               (clk_rx_root[0]),
    .clk_tx               (clk_tx_root),
    .rx_rst_n             (lane_rx_rst_n[0]),
    .tx_rst_n             (lane_tx_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out             (scan_out[0 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rx_data              (rx0_data),
    .tx_data              (tx0_data),
    .ctl_rst              (ctl_rst[0]),
    .ctl_tx_rst           (ctl_tx_rst[0]),
    .ctl_tx_release       (ctl_tx_release[0]),
    .ctl_lane_en          (ctl_lane_en[0]),
    .ctl_scramble_en      (ctl_scramble_en[0]),
    .ctl_fec_en           (ctl_fec_en[0]),
    .ctl_check_pattern    (ctl_check_pattern[0]),
    .ctl_tx_pattern       (ctl_tx_pattern[0]),
    .ctl_custom           (ctl_custom[0]),
    .ctl_sub_en           (ctl_sub_en[0]),
    .ctl_sub_match        (ctl_sub_match[0]),
    .ctl_sub_value        (ctl_sub_value[0]),
    .ctl_count_clear      (ctl_count_clear[0]),
    .dsk_wr_valid         (dsk_wr_valid[0]),
    .dsk_wr_slot          (dsk_wr_slot[0]),
    .dsk_wr_sr            (dsk_wr_sr[0]),
    .dsk_wr_fec_start     (dsk_wr_fec_start[0]),
    .dsk_wr_up            (dsk_wr_up[0]),
    .dsk_rd_valid         (dsk_rd_valid[0]),
    .dsk_rd_slot          (dsk_rd_slot[0]),
    .sts_lock             (sts_lock[0]),
    .sts_check_lock       (sts_check_lock[0]),
    .sts_symbol_errors    (sts_symbol_errors[0]),
    .sts_code_errors      (sts_code_errors[0]),
    .sts_disparity_errors (sts_disparity_errors[0]),
    .sts_fec_errors       (sts_fec_errors[0]),
    .sts_eb_overflow      (sts_eb_overflow[0]),
    .sts_tx_ready         (sts_tx_ready[0]),
    .sts_tx_fill          (sts_tx_fill[0]),
    .sts_tx_underflow     (sts_tx_underflow[0]),
    .tx_start             (tx_start)
  );

  lttpr_lane u_lane1 (
    .clk_core             (clk_core_root),
    .clk_rx               (clk_rx_root[1]),
    .clk_tx               (clk_tx_root),
    .rx_rst_n             (lane_rx_rst_n[1]),
    .tx_rst_n             (lane_tx_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out             (scan_out[1 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rx_data              (rx1_data),
    .tx_data              (tx1_data),
    .ctl_rst              (ctl_rst[1]),
    .ctl_tx_rst           (ctl_tx_rst[1]),
    .ctl_tx_release       (ctl_tx_release[1]),
    .ctl_lane_en          (ctl_lane_en[1]),
    .ctl_scramble_en      (ctl_scramble_en[1]),
    .ctl_fec_en           (ctl_fec_en[1]),
    .ctl_check_pattern    (ctl_check_pattern[1]),
    .ctl_tx_pattern       (ctl_tx_pattern[1]),
    .ctl_custom           (ctl_custom[1]),
    .ctl_sub_en           (ctl_sub_en[1]),
    .ctl_sub_match        (ctl_sub_match[1]),
    .ctl_sub_value        (ctl_sub_value[1]),
    .ctl_count_clear      (ctl_count_clear[1]),
    .dsk_wr_valid         (dsk_wr_valid[1]),
    .dsk_wr_slot          (dsk_wr_slot[1]),
    .dsk_wr_sr            (dsk_wr_sr[1]),
    .dsk_wr_fec_start     (dsk_wr_fec_start[1]),
    .dsk_wr_up            (dsk_wr_up[1]),
    .dsk_rd_valid         (dsk_rd_valid[1]),
    .dsk_rd_slot          (dsk_rd_slot[1]),
    .sts_lock             (sts_lock[1]),
    .sts_check_lock       (sts_check_lock[1]),
    .sts_symbol_errors    (sts_symbol_errors[1]),
    .sts_code_errors      (sts_code_errors[1]),
    .sts_disparity_errors (sts_disparity_errors[1]),
    .sts_fec_errors       (sts_fec_errors[1]),
    .sts_eb_overflow      (sts_eb_overflow[1]),
    .sts_tx_ready         (sts_tx_ready[1]),
    .sts_tx_fill          (sts_tx_fill[1]),
    .sts_tx_underflow     (sts_tx_underflow[1]),
    .tx_start             (tx_start)
  );

  lttpr_lane u_lane2 (
    .clk_core             (clk_core_root),
    .clk_rx               (clk_rx_root[2]),
    .clk_tx               (clk_tx_root),
    .rx_rst_n             (lane_rx_rst_n[2]),
    .tx_rst_n             (lane_tx_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out             (scan_out[2 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rx_data              (rx2_data),
    .tx_data              (tx2_data),
    .ctl_rst              (ctl_rst[2]),
    .ctl_tx_rst           (ctl_tx_rst[2]),
    .ctl_tx_release       (ctl_tx_release[2]),
    .ctl_lane_en          (ctl_lane_en[2]),
    .ctl_scramble_en      (ctl_scramble_en[2]),
    .ctl_fec_en           (ctl_fec_en[2]),
    .ctl_check_pattern    (ctl_check_pattern[2]),
    .ctl_tx_pattern       (ctl_tx_pattern[2]),
    .ctl_custom           (ctl_custom[2]),
    .ctl_sub_en           (ctl_sub_en[2]),
    .ctl_sub_match        (ctl_sub_match[2]),
    .ctl_sub_value        (ctl_sub_value[2]),
    .ctl_count_clear      (ctl_count_clear[2]),
    .dsk_wr_valid         (dsk_wr_valid[2]),
    .dsk_wr_slot          (dsk_wr_slot[2]),
    .dsk_wr_sr            (dsk_wr_sr[2]),
    .dsk_wr_fec_start     (dsk_wr_fec_start[2]),
    .dsk_wr_up            (dsk_wr_up[2]),
    .dsk_rd_valid         (dsk_rd_valid[2]),
    .dsk_rd_slot          (dsk_rd_slot[2]),
    .sts_lock             (sts_lock[2]),
    .sts_check_lock       (sts_check_lock[2]),
    .sts_symbol_errors    (sts_symbol_errors[2]),
    .sts_code_errors      (sts_code_errors[2]),
    .sts_disparity_errors (sts_disparity_errors[2]),
    .sts_fec_errors       (sts_fec_errors[2]),
    .sts_eb_overflow      (sts_eb_overflow[2]),
    .sts_tx_ready         (sts_tx_ready[2]),
    .sts_tx_fill          (sts_tx_fill[2]),
    .sts_tx_underflow     (sts_tx_underflow[2]),
    .tx_start             (tx_start)
  );

  lttpr_lane u_lane3 (
    .clk_core             (clk_core_root),
    .clk_rx               (clk_rx_root[3]),
    .clk_tx               (clk_tx_root),
    .rx_rst_n             (lane_rx_rst_n[3]),
    .tx_rst_n             (lane_tx_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out             (scan_out[3 * LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .rx_data              (rx3_data),
    .tx_data              (tx3_data),
    .ctl_rst              (ctl_rst[3]),
    .ctl_tx_rst           (ctl_tx_rst[3]),
    .ctl_tx_release       (ctl_tx_release[3]),
    .ctl_lane_en          (ctl_lane_en[3]),
    .ctl_scramble_en      (ctl_scramble_en[3]),
    .ctl_fec_en           (ctl_fec_en[3]),
    .ctl_check_pattern    (ctl_check_pattern[3]),
    .ctl_tx_pattern       (ctl_tx_pattern[3]),
    .ctl_custom           (ctl_custom[3]),
    .ctl_sub_en           (ctl_sub_en[3]),
    .ctl_sub_match        (ctl_sub_match[3]),
    .ctl_sub_value        (ctl_sub_value[3]),
    .ctl_count_clear      (ctl_count_clear[3]),
    .dsk_wr_valid         (dsk_wr_valid[3]),
    .dsk_wr_slot          (dsk_wr_slot[3]),
    .dsk_wr_sr            (dsk_wr_sr[3]),
    .dsk_wr_fec_start     (dsk_wr_fec_start[3]),
    .dsk_wr_up            (dsk_wr_up[3]),
    .dsk_rd_valid         (dsk_rd_valid[3]),
    .dsk_rd_slot          (dsk_rd_slot[3]),
    .sts_lock             (sts_lock[3]),
    .sts_check_lock       (sts_check_lock[3]),
    .sts_symbol_errors    (sts_symbol_errors[3]),
    .sts_code_errors      (sts_code_errors[3]),
    .sts_disparity_errors (sts_disparity_errors[3]),
    .sts_fec_errors       (sts_fec_errors[3]),
    .sts_eb_overflow      (sts_eb_overflow[3]),
    .sts_tx_ready         (sts_tx_ready[3]),
    .sts_tx_fill          (sts_tx_fill[3]),
    .sts_tx_underflow     (sts_tx_underflow[3]),
    .tx_start             (tx_start)
  );

  // The top's own scan chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Register file and training controller
  // ==========================================================================
  logic [LANES-1:0]       lane_enable;
  logic                   scramble_enable;
  logic                   fec_enable;
  logic [2:0]             check_pattern;
  logic [2:0]             tx_pattern;
  logic [79:0]            custom_pattern;
  logic                   substitute_enable;
  logic [8:0]             substitute_match;
  logic [8:0]             substitute_value;
  logic [LANES-1:0]       counter_clear;
  logic [9:0]             aux_half_bit;
  logic [7:0]             link_bw_set;
  logic [4:0]             lane_count_set;
  logic                   lane_count_written;
  logic [7:0]             training_pattern_set;
  logic [7:0]             repeater_mode;
  logic [2:0]             training_pattern;
  logic                   aux_answered;
  logic                   training_changed;
  logic [LANES-1:0]       lane_lock;
  logic [LANES-1:0]       check_lock;
  logic [LANES-1:0]       eb_overflow;
  logic [LANES-1:0][15:0] symbol_errors;
  logic [LANES-1:0][15:0] code_errors;
  logic [LANES-1:0][15:0] disparity_errors;
  logic [LANES-1:0][15:0] fec_errors;
  logic                   deskew_aligned;
  logic                   deskew_error;
  logic                   deskew_error_held;
  logic                   tx_underflow_toggle;
  logic [LANES-1:0]       deskew_up;

  axi_regs u_axi_regs (
    .clk_cfg              (clk_cfg_root),
    .rst                  (cfg_rst),
    .port_enable          (cfg_port_enable),
    .scan_en              (scan_en),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .irq                  (irq),
    .lane_enable          (lane_enable),
    .scramble_enable      (scramble_enable),
    .fec_enable           (fec_enable),
    .check_pattern        (check_pattern),
    .tx_pattern           (tx_pattern),
    .custom_pattern       (custom_pattern),
    .substitute_enable    (substitute_enable),
    .substitute_match     (substitute_match),
    .substitute_value     (substitute_value),
    .counter_clear        (counter_clear),
    .aux_half_bit         (aux_half_bit),
    .link_bw_set          (link_bw_set),
    .lane_count_set       (lane_count_set),
    .lane_count_written   (lane_count_written),
    .training_pattern_set (training_pattern_set),
    .repeater_mode        (repeater_mode),
    .training_pattern     (training_pattern),
    .aux_answered         (aux_answered),
    .training_changed     (training_changed),
    .lane_lock            (lane_lock),
    .lane_up              (deskew_up),
    .check_lock           (check_lock),
    .eb_overflow          (eb_overflow),
    .symbol_errors        (symbol_errors),
    .code_errors          (code_errors),
    .disparity_errors     (disparity_errors),
    .fec_errors           (fec_errors),
    .deskew_aligned       (deskew_aligned),
    .deskew_error         (deskew_error_held),
    .tx_started           (tx_start),
    .tx_underflow_toggle  (tx_underflow_toggle)
  );

  link_training u_link_training (
    .clk_cfg              (clk_cfg_root),
    .rst                  (cfg_rst),
    .port_enable          (cfg_port_enable),
    .scan_en              (scan_en),
    .aux_rx               (aux_rx),
    .aux_tx               (aux_tx),
    .aux_tx_en            (aux_tx_en),
    .half_bit             (aux_half_bit),
    .link_bw_set          (link_bw_set),
    .lane_count_set       (lane_count_set),
    .lane_count_written   (lane_count_written),
    .training_pattern_set (training_pattern_set),
    .repeater_mode        (repeater_mode),
    .training_pattern     (training_pattern),
    .aux_answered         (aux_answered),
    .training_changed     (training_changed)
  );

  // ==========================================================================
  // Band port registers
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_band
    band_ports u_band_ports (
      .clk_core             (clk_core_root),
      .core_rst             (core_rst),
      .tx_core_rst          (tx_core_rst),
      .tx_release           (tx_release),
      .cfg_hold             (cfg_hold),
      .band_phase           (band_phase),
      .lane_enable          (lane_enable[lane]),
      .scramble_enable      (scramble_enable),
      .fec_enable           (fec_enable),
      .check_pattern        (check_pattern),
      .tx_pattern           (tx_pattern),
      .custom_pattern       (custom_pattern),
      .substitute_enable    (substitute_enable),
      .substitute_match     (substitute_match),
      .substitute_value     (substitute_value),
      .counter_clear        (counter_clear[lane]),
      .ctl_rst              (ctl_rst[lane]),
      .ctl_tx_rst           (ctl_tx_rst[lane]),
      .ctl_tx_release       (ctl_tx_release[lane]),
      .ctl_lane_en          (ctl_lane_en[lane]),
      .ctl_scramble_en      (ctl_scramble_en[lane]),
      .ctl_fec_en           (ctl_fec_en[lane]),
      .ctl_check_pattern    (ctl_check_pattern[lane]),
      .ctl_tx_pattern       (ctl_tx_pattern[lane]),
      .ctl_custom           (ctl_custom[lane]),
      .ctl_sub_en           (ctl_sub_en[lane]),
      .ctl_sub_match        (ctl_sub_match[lane]),
      .ctl_sub_value        (ctl_sub_value[lane]),
      .ctl_count_clear      (ctl_count_clear[lane]),
      .sts_lock             (sts_lock[lane]),
      .sts_check_lock       (sts_check_lock[lane]),
      .sts_symbol_errors    (sts_symbol_errors[lane]),
      .sts_code_errors      (sts_code_errors[lane]),
      .sts_disparity_errors (sts_disparity_errors[lane]),
      .sts_fec_errors       (sts_fec_errors[lane]),
      .sts_eb_overflow      (sts_eb_overflow[lane]),
      .lock                 (lane_lock[lane]),
      .check_lock           (check_lock[lane]),
      .symbol_errors        (symbol_errors[lane]),
      .code_errors          (code_errors[lane]),
      .disparity_errors     (disparity_errors[lane]),
      .fec_errors           (fec_errors[lane]),
      .eb_overflow          (eb_overflow[lane])
    );
  end

  // ==========================================================================
  // TX start
  // ==========================================================================
  logic tx_fill_room;
  logic fill_room;

  tx_start_control u_tx_start (
    .clk_tx           (clk_tx_root),
    .tx_rst           (tx_rst),
    .sts_tx_ready     (sts_tx_ready),
    .sts_tx_fill      (sts_tx_fill),
    .sts_tx_underflow (sts_tx_underflow),
    .tx_start         (tx_start),
    .ready_all        (tx_ready_all),
    .underflow_toggle (tx_underflow_toggle),
    .fill_room        (tx_fill_room)
  );

  sync_bit u_fill_room_sync (
    .clk (clk_core_root),
    .d   (tx_fill_room),
    .q   (fill_room)
  );

  // ==========================================================================
  // Deskew
  // ==========================================================================
  logic [LANES-1:0]      deskew_available;
  logic [LANES-1:0]      deskew_overflow;
  logic [LANES-1:0]      marker_found;
  logic [LANES-1:0]      marker_late;
  logic [LANES-1:0]      word_end;
  logic [LANES-1:0][1:0] word_bits;
  logic                  marker_clear;
  logic                  read_load;
  logic                  read_advance;
  logic                  fill_advance;
  logic                  pattern_active;

  // The band registers hold one TX pattern for every lane. Code 7 is
  // reserved and forwards, as code 0 does.
  assign pattern_active = (ctl_tx_pattern[0] != PATTERN_OFF) & (ctl_tx_pattern[0] != 3'd7);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_deskew
    logic              sram_enable;
    logic              sram_write_enable;
    logic [4:0]        sram_address;
    logic [WORD_W-1:0] sram_write_data;
    logic [WORD_W-1:0] sram_read_data;

    lane_deskew u_lane_deskew (
      .clk_core          (clk_core_root),
      .core_rst          (core_rst),
      .scan_en           (scan_en),
      .dsk_wr_valid      (dsk_wr_valid[lane]),
      .dsk_wr_slot       (dsk_wr_slot[lane]),
      .dsk_wr_sr         (dsk_wr_sr[lane]),
      .dsk_wr_fec_start  (dsk_wr_fec_start[lane]),
      .dsk_wr_up         (dsk_wr_up[lane]),
      .dsk_rd_valid      (dsk_rd_valid[lane]),
      .dsk_rd_slot       (dsk_rd_slot[lane]),
      .lane_up           (deskew_up[lane]),
      .lane_available    (deskew_available[lane]),
      .lane_overflow     (deskew_overflow[lane]),
      .marker_found      (marker_found[lane]),
      .marker_late       (marker_late[lane]),
      .word_end          (word_end[lane]),
      .word_bits         (word_bits[lane]),
      .marker_clear      (marker_clear),
      .read_load         (read_load),
      .read_advance      (read_advance),
      .fill_advance      (fill_advance),
      .sram_enable       (sram_enable),
      .sram_write_enable (sram_write_enable),
      .sram_address      (sram_address),
      .sram_write_data   (sram_write_data),
      .sram_read_data    (sram_read_data)
    );

    sram_32x46 u_sram (
      .clk_core     (clk_core_root),
      .enable       (sram_enable),
      .write_enable (sram_write_enable),
      .address      (sram_address),
      .write_data   (sram_write_data),
      .read_data    (sram_read_data)
    );
  end

  deskew_control #(
    .LANES (LANES)
  ) u_deskew_control (
    .clk_core       (clk_core_root),
    .core_rst       (core_rst),
    .lane_up        (deskew_up),
    .lane_available (deskew_available),
    .lane_overflow  (deskew_overflow),
    .marker_found   (marker_found),
    .marker_late    (marker_late),
    .word_end       (word_end),
    .word_bits      (word_bits),
    .marker_clear   (marker_clear),
    .read_load      (read_load),
    .read_advance   (read_advance),
    .pattern_active (pattern_active),
    .fill_room      (fill_room),
    .tx_release     (tx_release),
    .fill_advance   (fill_advance),
    .deskew_error   (deskew_error),
    .aligned        (deskew_aligned)
  );

  event_hold u_deskew_error_hold (
    .clk_core    (clk_core_root),
    .core_rst    (core_rst),
    .band_phase  (band_phase),
    .event_pulse (deskew_error),
    .event_held  (deskew_error_held)
  );

endmodule
