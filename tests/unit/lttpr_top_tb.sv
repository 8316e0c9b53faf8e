// ----------------------------------------------------------------------------
// lttpr_top_tb.sv : wiring testbench of the top level
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module lttpr_top_tb;

  import lttpr_pkg::*;

  localparam int CORE_PS = 941;
  localparam int CFG_PS  = 2 * CORE_PS;
  localparam int RX_PS   = 2469;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                   clk_core  = 1'b0;
  logic                   clk_tx    = 1'b0;
  logic [3:0]             clk_rx    = '0;
  logic                   rst_n     = 1'b0;
  logic                   cfg_rst_n = 1'b1;
  logic                   tx_rst_n  = 1'b1;
  logic [3:0]             rx_rst_n  = '1;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   cfg_phase;
  logic                   irq;
  logic                   aux_rx    = 1'b0;
  logic                   aux_tx;
  logic                   aux_tx_en;
  logic [3:0][19:0]       tx_data;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  always #(CORE_PS / 2.0) clk_core = ~clk_core;
  always #(RX_PS / 2.0) clk_tx = ~clk_tx;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(100 * lane);
      forever #(RX_PS / 2.0) clk_rx[lane] = ~clk_rx[lane];
    end
  end

  lttpr dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_test      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .cfg_phase     (cfg_phase),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .aux_rx        (aux_rx),
    .aux_tx        (aux_tx),
    .aux_tx_en     (aux_tx_en),
    .clk_rx0       (clk_rx[0]),
    .clk_rx1       (clk_rx[1]),
    .clk_rx2       (clk_rx[2]),
    .clk_rx3       (clk_rx[3]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx0_data      (20'd0),
    .rx1_data      (20'd0),
    .rx2_data      (20'd0),
    .rx3_data      (20'd0),
    .clk_tx        (clk_tx),
    .tx_rst_n      (tx_rst_n),
    .tx0_data      (tx_data[0]),
    .tx1_data      (tx_data[1]),
    .tx2_data      (tx_data[2]),
    .tx3_data      (tx_data[3])
  );

  // Lane pins seen from the top
  logic [3:0]       lane_rx_rst_n;
  logic [3:0]       lane_count_clear;
  logic [3:0]       lane_tx_release;
  logic [3:0][2:0]  lane_tx_pattern;
  logic [3:0][2:0]  lane_check_pattern;
  logic [3:0]       lane_enable;
  logic [3:0][79:0] lane_custom;

  assign lane_rx_rst_n      = {dut.u_lane3.rx_rst_n, dut.u_lane2.rx_rst_n,
                               dut.u_lane1.rx_rst_n, dut.u_lane0.rx_rst_n};
  assign lane_count_clear   = {dut.u_lane3.ctl_count_clear, dut.u_lane2.ctl_count_clear,
                               dut.u_lane1.ctl_count_clear, dut.u_lane0.ctl_count_clear};
  assign lane_tx_release    = {dut.u_lane3.ctl_tx_release, dut.u_lane2.ctl_tx_release,
                               dut.u_lane1.ctl_tx_release, dut.u_lane0.ctl_tx_release};
  assign lane_tx_pattern    = {dut.u_lane3.ctl_tx_pattern, dut.u_lane2.ctl_tx_pattern,
                               dut.u_lane1.ctl_tx_pattern, dut.u_lane0.ctl_tx_pattern};
  assign lane_check_pattern = {dut.u_lane3.ctl_check_pattern, dut.u_lane2.ctl_check_pattern,
                               dut.u_lane1.ctl_check_pattern, dut.u_lane0.ctl_check_pattern};
  assign lane_enable        = {dut.u_lane3.ctl_lane_en, dut.u_lane2.ctl_lane_en,
                               dut.u_lane1.ctl_lane_en, dut.u_lane0.ctl_lane_en};
  assign lane_custom        = {dut.u_lane3.ctl_custom, dut.u_lane2.ctl_custom,
                               dut.u_lane1.ctl_custom, dut.u_lane0.ctl_custom};

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL lttpr_top_tb %0t ps: %s", $time, message);
    end
  endtask

  int clear_cycles [4] = '{0, 0, 0, 0};

  always @(posedge clk_core) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_count_clear[lane]) clear_cycles[lane]++;
    end
    check(lane_tx_release == '0 || lane_tx_release == '1, "ctl_tx_release differs between lanes");
  end

  // ==========================================================================
  // AXI master on clk_core, qualified by cfg_phase
  // ==========================================================================
  task automatic cfg_slot();
    do begin
      @(negedge clk_core);
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int slots;
    cfg_slot();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    slots = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      bit aw_take;
      bit w_take;
      aw_take = s_axi_awready;
      w_take  = s_axi_wready;
      cfg_slot();
      if (aw_take) s_axi_awvalid = 1'b0;
      if (w_take) s_axi_wvalid = 1'b0;
      check(++slots < 20, "write not taken");
      if (slots >= 20) return;
    end
    while (!s_axi_bvalid) begin
      cfg_slot();
      check(++slots < 40, "no write response");
      if (slots >= 40) return;
    end
    cfg_slot();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int slots;
    cfg_slot();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    slots = 0;
    while (s_axi_arvalid) begin
      bit ar_take;
      ar_take = s_axi_arready;
      cfg_slot();
      if (ar_take) s_axi_arvalid = 1'b0;
      check(++slots < 20, "read not taken");
      if (slots >= 20) return;
    end
    while (!s_axi_rvalid) begin
      cfg_slot();
      check(++slots < 40, "no read data");
      if (slots >= 40) return;
    end
    data = s_axi_rdata;
    cfg_slot();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    logic [31:0] data;

    repeat (10) @(posedge clk_core);
    #(CORE_PS / 3);
    rst_n = 1'b1;

    // TX FIFO readers out of reset release all writers together
    repeat (40) @(posedge clk_core);
    check(lane_tx_release == 4'b1111, "TX FIFO writers not released");

    // Register file through the top
    axi_read(12'h000, data);
    check(data == 32'h4C54_0100, $sformatf("ID %08h", data));
    check(scan_out == '0, "scan outputs not tied low");

    // Controls reach all four lanes
    axi_write(12'h020, 32'hDEAD_BEEF);
    axi_write(12'h004, 32'h0005_4109);
    repeat (8) @(posedge clk_core);
    for (int lane = 0; lane < 4; lane++) begin
      check(lane_tx_pattern[lane] == 3'd4 && lane_check_pattern[lane] == 3'd5,
            $sformatf("lane %0d patterns %0d %0d", lane, lane_tx_pattern[lane],
                      lane_check_pattern[lane]));
      check(lane_custom[lane][31:0] == 32'hDEAD_BEEF, $sformatf("lane %0d custom pattern", lane));
    end
    check(lane_enable == 4'b1001, $sformatf("lane enables %b", lane_enable));

    // Counter clear reaches only the lanes named, for one core cycle
    axi_write(12'h018, 32'h0000_000B);
    repeat (8) @(posedge clk_core);
    check(clear_cycles[0] == 1 && clear_cycles[1] == 1 && clear_cycles[2] == 0
          && clear_cycles[3] == 1, "counter clear pulses");

    // Lane RX resets
    rx_rst_n[2] = 1'b0;
    #10;
    check(lane_rx_rst_n == 4'b1011, $sformatf("lane RX resets %b", lane_rx_rst_n));
    rx_rst_n[2] = 1'b1;

    // AUX read of F0000 through the pins
    axi_write(12'h014, 32'd8);
    begin
      time half_ps;
      logic [31:0] payload;
      half_ps = 8 * CFG_PS;
      payload = {4'b1001, 20'hF0000, 8'd0};
      for (int index = 0; index < 16; index++) begin
        aux_rx = 1'b0;
        #(half_ps);
        aux_rx = 1'b1;
        #(half_ps);
      end
      #(4 * half_ps);
      aux_rx = 1'b0;
      #(4 * half_ps);
      for (int index = 31; index >= 0; index--) begin
        aux_rx = payload[index];
        #(half_ps);
        aux_rx = ~payload[index];
        #(half_ps);
      end
      aux_rx = 1'b1;
      #(4 * half_ps);
      aux_rx = 1'b0;
      #(70 * half_ps);
      check(aux_tx_en === 1'b1, "no AUX reply at the pins");
    end

    if (errors == 0) begin
      $display("PASS lttpr_top_tb");
    end else begin
      $display("FAIL lttpr_top_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd20_000_000);
    $display("FAIL lttpr_top_tb: watchdog");
    $finish;
  end

endmodule
