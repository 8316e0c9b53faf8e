// ----------------------------------------------------------------------------
// top_shift_tb.sv : scan shift bench of the flat top netlist
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module top_shift_tb;

  import scan_chains_pkg::*;

  logic              clk_test = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #2.5 clk_test = ~clk_test;

  // The functional clocks stay low, so every shift must come through the
  // root muxes from clk_test.
  lttpr dut (
    .clk_core      (1'b0),
    .rst_n         (1'b1),
    .clk_test      (clk_test),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_phase     (),
    .cfg_rst_n     (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .aux_rx        (1'b0),
    .aux_tx        (),
    .aux_tx_en     (),
    .clk_rx0       (1'b0),
    .clk_rx1       (1'b0),
    .clk_rx2       (1'b0),
    .clk_rx3       (1'b0),
    .rx0_rst_n     (1'b1),
    .rx1_rst_n     (1'b1),
    .rx2_rst_n     (1'b1),
    .rx3_rst_n     (1'b1),
    .rx0_data      (20'd0),
    .rx1_data      (20'd0),
    .rx2_data      (20'd0),
    .rx3_data      (20'd0),
    .clk_tx        (1'b0),
    .tx_rst_n      (1'b1),
    .tx0_data      (),
    .tx1_data      (),
    .tx2_data      (),
    .tx3_data      ()
  );

  scan_flush u_flush (
    .clk_test (clk_test),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
