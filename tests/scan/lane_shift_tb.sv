// ----------------------------------------------------------------------------
// lane_shift_tb.sv : scan shift bench of the lane netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module lane_shift_tb;

  import scan_chains_pkg::*;

  logic              clk_test = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #2.5 clk_test = ~clk_test;

  // Shift mode: the test clock on all three clock pins
  lttpr_lane dut (
    .clk_core          (clk_test),
    .clk_rx            (clk_test),
    .clk_tx            (clk_test),
    .rx_rst_n          (1'b1),
    .tx_rst_n          (1'b1),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rx_data           (20'd0),
    .tx_data           (),
    .ctl_rst           (1'b0),
    .ctl_tx_rst        (1'b0),
    .ctl_tx_release    (1'b0),
    .ctl_lane_en       (1'b0),
    .ctl_scramble_en   (1'b0),
    .ctl_fec_en        (1'b0),
    .ctl_check_pattern (3'd0),
    .ctl_tx_pattern    (3'd0),
    .ctl_custom        (80'd0),
    .ctl_sub_en        (1'b0),
    .ctl_sub_match     (9'd0),
    .ctl_sub_value     (9'd0),
    .ctl_count_clear   (1'b0),
    .dsk_wr_valid      (),
    .dsk_wr_slot       (),
    .dsk_wr_sr         (),
    .dsk_wr_fec_start  (),
    .dsk_wr_up         (),
    .dsk_rd_valid      (1'b0),
    .dsk_rd_slot       (11'd0),
    .sts_lock          (),
    .sts_check_lock    (),
    .sts_symbol_errors (),
    .sts_code_errors   (),
    .sts_disparity_errors (),
    .sts_fec_errors    (),
    .sts_eb_overflow   (),
    .sts_tx_ready      (),
    .sts_tx_fill       (),
    .sts_tx_underflow  (),
    .tx_start          (1'b0)
  );

  scan_flush u_flush (
    .clk_test (clk_test),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
