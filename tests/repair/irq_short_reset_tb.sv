// ----------------------------------------------------------------------------
// irq_short_reset_tb.sv : IRQ_STATUS after short rst_n pulses
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module irq_short_reset_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "irq_short_reset_tb";

  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;

  localparam logic [31:0] STATUS_RUNNING = 32'h0000_03FF;
  localparam int          CFG_PERIOD_PS  = 1882;
  localparam real         SETTLE_NS      = 2000.0;

  localparam int LENGTHS_PS [9]  = '{40, 300, 600, 1000, 1500, 2000, 3000, 5000, 7500};
  localparam int RELEASES_PS [4] = '{200, 700, 1150, 1650};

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
  // TX ports
  // ==========================================================================
  // A word with all four ports nonzero counts as sending. A run begins at
  // its first such word.
  logic   watch_on      = 1'b0;
  logic   sending       = 1'b0;
  int     running_words = 0;
  int     stops         = 0;
  real    run_start_ns  = 0.0;

  always @(negedge clk_tx) begin
    logic all_sending;
    all_sending = tx0_data != 20'h0 && tx1_data != 20'h0 && tx2_data != 20'h0 && tx3_data != 20'h0;
    if (watch_on) begin
      if (sending && !all_sending) stops++;
      if (!sending && all_sending) run_start_ns = $realtime;
      sending = all_sending;
      running_words = all_sending ? running_words + 1 : 0;
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  int failed_combinations = 0;

  function automatic void step(input string name);
    $display("%0.3f ns: %s", $realtime, name);
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic power_up();
    for (int lane = 0; lane < LANES; lane++) history_head[lane] = longint'(8192 - source_skew[lane]);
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

  task automatic wait_running(input real timeout_ns, input string what, output logic running);
    real limit;
    limit = $realtime + timeout_ns;
    running = 1'b1;
    while (running_words < 400) begin
      if ($realtime > limit) begin
        check(1'b0, $sformatf("%s: TX not running within %0.0f ns", what, timeout_ns));
        running = 1'b0;
        return;
      end
      @(posedge clk_tx);
    end
  endtask

  // rst_n falls length_ps before its release, which comes release_ps after
  // a clk_cfg rising edge. Whole clk_cfg periods are added in front so that
  // a long pulse still starts after the reference edge.
  task automatic pulse_rst_n(input int length_ps, input int release_ps);
    int lead_ps;
    lead_ps = release_ps;
    while (lead_ps - length_ps < 100) lead_ps += CFG_PERIOD_PS;
    u_axi.sample_point();
    @(posedge clk_core);
    #(real'(lead_ps - length_ps) / 1000.0);
    rst_n = 1'b0;
    #(real'(length_ps) / 1000.0);
    rst_n = 1'b1;
  endtask

  // Locked and running, nothing pending, IRQ_STATUS clear
  task automatic expect_settled(input string what, output logic settled);
    logic [31:0] value;
    u_axi.read(REG_STATUS, value);
    settled = (value & STATUS_RUNNING) == STATUS_RUNNING;
    check(settled, $sformatf("%s: STATUS %08h, lanes not all locked, up and aligned with TX started", what, value));
    u_axi.read(REG_IRQ_STATUS, value);
    check(value == 32'h0, $sformatf("%s: IRQ_STATUS %08h, expected 00000000", what, value));
    if (value != 32'h0) begin
      u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);
      u_axi.expect_read(REG_IRQ_STATUS, 32'h0);
      settled = 1'b0;
    end
  endtask

  task automatic combination(input int length_ps, input int release_ps);
    string       what;
    int          stops_before;
    int          failures_before;
    logic        running;
    logic        settled;
    logic [31:0] value;
    real         limit;
    what = $sformatf("rst_n low for %0d ps, released %0d ps after a clk_cfg edge", length_ps, release_ps);
    failures_before = failures;
    step(what);

    stops_before = stops;
    pulse_rst_n(length_ps, release_ps);

    // TX stops at once and starts again
    limit = $realtime + 200.0;
    while (stops == stops_before && $realtime < limit) @(posedge clk_tx);
    check(stops != stops_before, $sformatf("%s: the TX ports did not stop", what));
    wait_running(20000.0, what, running);
    if (running) begin
      stops_before = stops;
      wait_until(run_start_ns + SETTLE_NS);
      check(stops == stops_before, $sformatf("%s: the TX ports stopped again after the restart", what));

      u_axi.read(REG_IRQ_STATUS, value);
      check(value == 32'h0, $sformatf("%s: IRQ_STATUS %08h 2 us after TX started again, expected 00000000", what, value));
      if (value != 32'h0) u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);
      u_axi.read(REG_STATUS, value);
      check((value & STATUS_RUNNING) == STATUS_RUNNING,
            $sformatf("%s: STATUS %08h 2 us after TX started again, lanes not all locked, up and aligned", what, value));
      expect_settled($sformatf("%s, before the next pulse", what), settled);
    end
    if (failures != failures_before) failed_combinations++;
    if (!running) begin
      check(1'b0, $sformatf("%s: the link did not come up again, remaining combinations not run", what));
      finish_bench();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    logic running;
    logic settled;
    init_8b10b();
    init_gf();
    init_state();
    source_rx_phase_ps = '{0, 800, 1600, 400};
    source_skew = '{0, 6, 11, 3};

    fork
      begin
        #400000.0;
        check(1'b0, "watchdog: the bench is still running after 400 us");
        finish_bench();
      end
    join_none

    power_up();
    watch_on = 1'b1;
    wait_running(20000.0, "start", running);
    if (!running) finish_bench();
    wait_until(run_start_ns + SETTLE_NS);
    expect_settled("after power-up", settled);
    if (!settled) finish_bench();

    foreach (LENGTHS_PS[i]) begin
      foreach (RELEASES_PS[j]) combination(LENGTHS_PS[i], RELEASES_PS[j]);
    end
    if (failed_combinations > 0) begin
      first_failure = $sformatf("%s (%0d of %0d combinations fail)", first_failure, failed_combinations,
                                $size(LENGTHS_PS) * $size(RELEASES_PS));
    end
    finish_bench();
  end

endmodule
