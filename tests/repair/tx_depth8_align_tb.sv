// ----------------------------------------------------------------------------
// tx_depth8_align_tb.sv : TX pattern unbroken across a first alignment
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tx_depth8_align_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "tx_depth8_align_tb";

  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;

  // Override, every lane enabled, scrambling off, TX pattern TPS3
  localparam logic [31:0] CONTROL_TPS3 = 32'h0000_310F;

  localparam int  STATUS_ALIGNED    = 8;
  localparam int  STATUS_TX_STARTED = 9;
  localparam int  IRQ_UNDERFLOW     = 1;
  localparam int  IRQ_DESKEW        = 0;
  localparam real WATCH_NS          = 1500.0;
  localparam int  TRIALS            = 3;
  localparam int  ALIGN_WORDS       = 400;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  int         core_period_ps = 941;
  int         tx_period_ps   = 2469;
  int         tx_phase_ps    = 800;
  logic       clocks_on      = 1'b0;

  logic       clk_core  = 1'b0;
  logic       clk_tx    = 1'b0;
  logic       clk_test  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       cfg_rst_n = 1'b1;
  logic       tx_rst_n  = 1'b1;
  logic [3:0] rx_rst_n  = 4'hF;
  logic [lttpr_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  wire  [lttpr_pkg::SCAN_CHAINS-1:0] scan_out;

  wire        s_axi_awvalid;
  wire        s_axi_awready;
  wire [11:0] s_axi_awaddr;
  wire [2:0]  s_axi_awprot;
  wire        s_axi_wvalid;
  wire        s_axi_wready;
  wire [31:0] s_axi_wdata;
  wire [3:0]  s_axi_wstrb;
  wire        s_axi_bvalid;
  wire        s_axi_bready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_arvalid;
  wire        s_axi_arready;
  wire [11:0] s_axi_araddr;
  wire [2:0]  s_axi_arprot;
  wire        s_axi_rvalid;
  wire        s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        irq;
  wire        cfg_phase;
  wire        aux_tx;
  wire        aux_tx_en;

  wire        clk_rx0;
  wire        clk_rx1;
  wire        clk_rx2;
  wire        clk_rx3;
  wire [19:0] rx0_data;
  wire [19:0] rx1_data;
  wire [19:0] rx2_data;
  wire [19:0] rx3_data;
  wire [19:0] tx0_data;
  wire [19:0] tx1_data;
  wire [19:0] tx2_data;
  wire [19:0] tx3_data;

  initial begin
    #0.001;
    wait (clocks_on);
    forever begin
      clk_core = 1'b1;
      #(real'(core_period_ps / 2) / 1000.0);
      clk_core = 1'b0;
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
    end
  end

  initial begin
    #0.001;
    wait (clocks_on);
    #(real'(tx_phase_ps) / 1000.0);
    forever begin
      clk_tx = 1'b1;
      #(real'(tx_period_ps / 2) / 1000.0);
      clk_tx = 1'b0;
      #(real'(tx_period_ps - tx_period_ps / 2) / 1000.0);
    end
  end

  always #2.5 clk_test = ~clk_test;

  // ==========================================================================
  // Design and models
  // ==========================================================================
  lttpr dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_test      (clk_test),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_rst_n     (cfg_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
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
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .cfg_phase     (cfg_phase),
    .aux_rx        (1'b0),
    .aux_tx        (aux_tx),
    .aux_tx_en     (aux_tx_en),
    .clk_rx0       (clk_rx0),
    .clk_rx1       (clk_rx1),
    .clk_rx2       (clk_rx2),
    .clk_rx3       (clk_rx3),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx0_data      (rx0_data),
    .rx1_data      (rx1_data),
    .rx2_data      (rx2_data),
    .rx3_data      (rx3_data),
    .clk_tx        (clk_tx),
    .tx_rst_n      (tx_rst_n),
    .tx0_data      (tx0_data),
    .tx1_data      (tx1_data),
    .tx2_data      (tx2_data),
    .tx3_data      (tx3_data)
  );

  lane_source #(.LANE(0)) u_source0 (.clk_rx(clk_rx0), .rx_data(rx0_data));
  lane_source #(.LANE(1)) u_source1 (.clk_rx(clk_rx1), .rx_data(rx1_data));
  lane_source #(.LANE(2)) u_source2 (.clk_rx(clk_rx2), .rx_data(rx2_data));
  lane_source #(.LANE(3)) u_source3 (.clk_rx(clk_rx3), .rx_data(rx3_data));

  axi_master u_axi (
    .clk_core  (clk_core),
    .cfg_phase (cfg_phase),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .awaddr    (s_axi_awaddr),
    .awprot    (s_axi_awprot),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .bresp     (s_axi_bresp),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .araddr    (s_axi_araddr),
    .arprot    (s_axi_arprot),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  string first_failure = "";

  function automatic void check(input logic condition, input string message);
    if (condition) return;
    if (first_failure == "") first_failure = message;
    fail(message);
  endfunction

  task automatic finish_bench();
    if (failures == 0) begin
      $display("PASS %s", BENCH);
      $finish;
      wait (1'b0);
    end
    if (first_failure == "") first_failure = $sformatf("%0d checks of the bench parts failed", failures);
    $display("FAIL %s: %s", BENCH, first_failure);
    $fatal(1, "%s failed", BENCH);
  endtask

  // ==========================================================================
  // Pattern checkers
  // ==========================================================================
  // From the first TX word on, every lane must send TPS3 in every clk_tx
  // cycle, all lanes at the same symbol, across deskew's alignment.
  logic       watch_on     = 1'b0;
  int         pattern      = MODE_TPS3;
  logic       started      = 1'b0;
  longint     tx_cycle     = 0;
  longint     words_checked = 0;
  logic       lane_failed [LANES];
  logic       port_rd [LANES];
  logic       port_rd_known [LANES];
  int         phase [LANES];

  function automatic void lane_fault(input int lane, input string message);
    if (lane_failed[lane]) return;
    lane_failed[lane] = 1'b1;
    check(1'b0, message);
  endfunction

  function automatic void check_group(input int lane, input logic [9:0] group);
    logic [11:0] result;
    logic [9:0]  seen;
    int          required;
    required = required_rd(group);
    if (required == 3) begin
      lane_fault(lane, $sformatf("lane %0d TX sends code violation %03h (cycle %0d)", lane, group, tx_cycle));
      return;
    end
    if (!port_rd_known[lane] && required != 2) begin
      port_rd[lane] = 1'(required);
      port_rd_known[lane] = 1'b1;
    end
    if (port_rd_known[lane]) begin
      result = decode(group, port_rd[lane]);
      if (result[9]) lane_fault(lane, $sformatf("lane %0d TX disparity error, group %03h (cycle %0d)", lane, group, tx_cycle));
      port_rd[lane] = result[11];
    end
    seen = decode_any(group);

    if (seen != {1'b1, tps_symbol(pattern, phase[lane])}) begin
      lane_fault(lane, $sformatf("lane %0d TX sends %03h at phase %0d of TPS%0d (cycle %0d)", lane, group, phase[lane],
                                 pattern, tx_cycle));
    end
    phase[lane] = (phase[lane] + 1) % 10;
  endfunction

  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    logic        any_word;
    words = '{tx0_data, tx1_data, tx2_data, tx3_data};
    tx_cycle++;
    any_word = (words[0] | words[1] | words[2] | words[3]) != 20'h0;
    if (watch_on && !started && any_word) begin
      started = 1'b1;
    end
    if (watch_on && started) begin
      words_checked++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (words[lane] == 20'h0) begin
          lane_fault(lane, $sformatf("lane %0d TX sends an idle word %0d words after TX start (cycle %0d)", lane,
                                     words_checked - 1, tx_cycle));
          port_rd_known[lane] = 1'b0;
        end else begin
          for (int half = 0; half < 2; half++) check_group(lane, words[lane][half * 10 +: 10]);
        end
      end
      for (int lane = 1; lane < LANES; lane++) begin
        if (phase[lane] != phase[0]) begin
          lane_fault(lane, $sformatf("lane %0d TX out of step with lane 0 (cycle %0d)", lane, tx_cycle));
        end
      end
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  function automatic void step(input string name);
    $display("%0.3f ns: %s", $realtime, name);
  endfunction

  task automatic power_up();
    #0.5;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    #0.5;
    clocks_on = 1'b1;
    u_source0.started = 1'b1;
    u_source1.started = 1'b1;
    u_source2.started = 1'b1;
    u_source3.started = 1'b1;
    #40.0;
    @(negedge clk_core);
    rx_rst_n = 4'hF;
    tx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic wait_start(input string what);
    real limit;
    limit = $realtime + 5000.0;
    while (!started && $realtime < limit) @(posedge clk_tx);
    if (!started) begin
      check(1'b0, $sformatf("%s: no TX word within 5000 ns", what));
      finish_bench();
    end
    step($sformatf("TX start: %s", what));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Each trial resets every domain with traffic on the RX pins and sets
  // TPS3 by CONTROL, so that deskew aligns while TPS3 runs on the TX ports.
  // The trials move clk_tx by a third of a period each.
  initial begin
    logic [31:0] value;
    longint      words_before;
    real         limit;
    init_8b10b();
    init_gf();
    init_state();
    for (int lane = 0; lane < LANES; lane++) begin
      source_mode[lane] = 0;
      lane_failed[lane] = 1'b0;
    end
    $display("FIFO_DEPTH %0d, TX_START_LEVEL %0d", lttpr_pkg::FIFO_DEPTH, lttpr_pkg::TX_START_LEVEL);

    fork
      begin
        #40000.0;
        check(1'b0, "watchdog: the bench is still running after 40 us");
        finish_bench();
      end
    join_none

    for (int trial = 0; trial < TRIALS; trial++) begin
      step($sformatf("trial %0d: TPS3 by CONTROL after a reset of every domain, clk_tx shifted %0d thirds of a period",
                     trial, trial));
      watch_on = 1'b0;
      started = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        port_rd_known[lane] = 1'b0;
        phase[lane] = 0;
      end
      if (trial == 0) begin
        power_up();
      end else begin
        @(negedge clk_core);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        tx_rst_n = 1'b0;
        rx_rst_n = 4'h0;
        @(negedge clk_tx);
        tx_period_ps = 2469 + 2469 / 3;
        @(negedge clk_tx);
        tx_period_ps = 2469;
        #40.0;
        @(negedge clk_core);
        rx_rst_n = 4'hF;
        tx_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        rst_n = 1'b1;
      end
      watch_on = 1'b1;
      u_axi.write(REG_CONTROL, CONTROL_TPS3);
      wait_start($sformatf("TPS3, trial %0d", trial));
      words_before = words_checked;

      limit = $realtime + 5000.0;
      value = '0;
      while (value[STATUS_ALIGNED] !== 1'b1 && $realtime < limit) u_axi.read(REG_STATUS, value);
      check(value[STATUS_ALIGNED] === 1'b1, $sformatf("trial %0d: deskew not aligned within 5000 ns", trial));
      step($sformatf("deskew aligned, STATUS %08h", value));
      #(WATCH_NS);

      u_axi.read(REG_IRQ_STATUS, value);
      check(value[IRQ_UNDERFLOW] === 1'b0 && value[IRQ_DESKEW] === 1'b0,
            $sformatf("trial %0d: IRQ_STATUS %08h", trial, value));
      check(words_checked - words_before >= ALIGN_WORDS,
            $sformatf("trial %0d: %0d TX words checked, %0d expected", trial, words_checked - words_before,
                      ALIGN_WORDS));
    end
    $display("%0d TX words checked", words_checked);
    finish_bench();
  end

endmodule
