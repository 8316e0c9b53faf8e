// ----------------------------------------------------------------------------
// irq_reset_tb.sv : IRQ_STATUS across a reset of one domain alone
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module irq_reset_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "irq_reset_tb";

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;

  localparam int IRQ_UNDERFLOW = 1;
  localparam int IRQ_LOCK      = 2;
  localparam int IRQ_OVERFLOW  = 3;

  localparam real FRAME_NS = 512.0 / 2.0 * 2.469;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  int         core_period_ps = 941;
  int         tx_period_ps   = 2469;
  int         tx_phase_ps    = 800;
  logic       clocks_on      = 1'b0;
  logic       core_pause     = 1'b0;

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
      while (core_pause) #1.0;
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
  // Only whether the lanes send is watched here: a stop of all four after
  // they ran is an underflow that cleared TX start.
  logic   watch_on = 1'b0;
  logic   sending  = 1'b0;
  int     running_words = 0;
  int     stops = 0;

  always @(negedge clk_tx) begin
    logic all_sending;
    all_sending = tx0_data != 20'h0 && tx1_data != 20'h0 && tx2_data != 20'h0 && tx3_data != 20'h0;
    if (watch_on) begin
      if (sending && !all_sending) stops++;
      sending = all_sending;
      running_words = all_sending ? running_words + 1 : 0;
    end
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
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

  task automatic wait_running(input real timeout_ns, input string what);
    real limit;
    limit = $realtime + timeout_ns;
    while (running_words < 400) begin
      if ($realtime > limit) begin
        check(1'b0, $sformatf("%s: TX not running within %0.0f ns", what, timeout_ns));
        finish_bench();
      end
      @(posedge clk_tx);
    end
    step($sformatf("TX running: %s", what));
  endtask

  // Capture time of the first SR at lane 0's RX pins after the given time
  function automatic real next_sr_ns(input real after_ns);
    longint index;
    real    sr_ns;
    index = ((history_head[0] - 1) / FRAME) * FRAME;
    while (history_time[0][index % HISTORY_DEPTH] == 0) index -= FRAME;
    sr_ns = real'(history_time[0][index % HISTORY_DEPTH]) / 1000.0;
    while (sr_ns < after_ns) sr_ns += FRAME_NS;
    return sr_ns;
  endfunction

  task automatic expect_irq(input logic [31:0] want, input logic [31:0] mask, input string what);
    logic [31:0] value;
    u_axi.read(REG_IRQ_STATUS, value);
    check((value & mask) === (want & mask), $sformatf("%s: IRQ_STATUS %08h, expected %08h under mask %08h", what, value,
                                                      want, mask));
  endtask

  task automatic clear_irq(input string what);
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);
    expect_irq(32'h0, 32'h3F, $sformatf("%s, cleared", what));
  endtask

  // cfg_rst_n alone for 5 ns, released between clk_core edges
  task automatic pulse_cfg_rst_n();
    @(posedge clk_core);
    #0.3;
    cfg_rst_n = 1'b0;
    #5.0;
    cfg_rst_n = 1'b1;
    u_axi.expect_read(REG_ID, 32'h4C54_0100);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    init_8b10b();
    init_gf();
    init_state();
    source_rx_phase_ps = '{0, 800, 1600, 400};
    source_skew = '{0, 6, 11, 3};

    fork
      begin
        #60000.0;
        check(1'b0, "watchdog: the bench is still running after 60 us");
        finish_bench();
      end
    join_none

    power_up();
    watch_on = 1'b1;
    wait_running(20000.0, "start");

    // One return to the search after TX start: a short rx0_rst_n just
    // after an SR, so that lane 0 is up again before the next one and the
    // lanes realign once
    step("rx0_rst_n after an SR: one return to the search");
    wait_until(next_sr_ns($realtime + 10.0) + 60.0);
    stops = 0;
    @(posedge clk_rx0);
    #0.5;
    rx_rst_n[0] = 1'b0;
    repeat (2) @(posedge clk_rx0);
    #0.5;
    rx_rst_n[0] = 1'b1;
    wait_until($realtime + FRAME_NS);
    wait_running(5000.0, "after rx0_rst_n");
    check(stops == 1, $sformatf("rx0_rst_n stopped the TX ports %0d times, once wanted", stops));
    expect_irq(32'h1 << IRQ_UNDERFLOW, 32'h1 << IRQ_UNDERFLOW, "after one underflow");
    clear_irq("after one underflow");

    // cfg_rst_n alone: no event
    step("cfg_rst_n alone after an underflow");
    pulse_cfg_rst_n();
    expect_irq(32'h0, 32'h3F, "after cfg_rst_n, following an underflow");
    #1000.0;
    expect_irq(32'h0, 32'h3F, "1 us after cfg_rst_n, following an underflow");
    clear_irq("after cfg_rst_n");

    // tx_rst_n alone: TX restarts, no underflow
    step("tx_rst_n alone after an underflow");
    stops = 0;
    running_words = 0;
    @(negedge clk_tx);
    tx_rst_n = 1'b0;
    repeat (3) @(posedge clk_tx);
    #0.3;
    tx_rst_n = 1'b1;
    wait_until($realtime + 200.0);
    wait_running(5000.0, "after tx_rst_n");
    expect_irq(32'h0, 32'h3F, "after tx_rst_n, following an underflow");
    clear_irq("after tx_rst_n");

    // Elastic-buffer overflow: clk_core stops for longer than the buffers
    // take to fill, so that every lane drops words and keeps its flag set,
    // while the lanes keep their skew
    step("clk_core stopped, the elastic buffers overflow");
    @(negedge clk_core);
    core_pause = 1'b1;
    #150.0;
    core_pause = 1'b0;
    wait_until($realtime + FRAME_NS);
    wait_running(10000.0, "after the overflow");
    expect_irq(32'h1 << IRQ_OVERFLOW, 32'h1 << IRQ_OVERFLOW, "after an elastic-buffer overflow");
    clear_irq("after an elastic-buffer overflow");

    step("cfg_rst_n alone after an elastic-buffer overflow");
    pulse_cfg_rst_n();
    expect_irq(32'h0, 32'h3F, "after cfg_rst_n, following an elastic-buffer overflow");
    #1000.0;
    expect_irq(32'h0, 32'h3F, "1 us after cfg_rst_n, following an elastic-buffer overflow");
    clear_irq("after cfg_rst_n");

    // rx2_rst_n alone has events of its own: lane 2's lock falls and TX
    // underflows. Its elastic buffer restarts, which clears the dropped-word
    // bit, and that clear is no overflow. Deskew errors cannot be ruled out
    // at the ports, so bit 0 is not judged.
    step("rx2_rst_n alone after an elastic-buffer overflow");
    @(posedge clk_rx2);
    #0.5;
    rx_rst_n[2] = 1'b0;
    repeat (2) @(posedge clk_rx2);
    #0.5;
    rx_rst_n[2] = 1'b1;
    wait_until($realtime + FRAME_NS);
    wait_running(5000.0, "after rx2_rst_n");
    expect_irq(32'h1 << IRQ_LOCK, 32'h3C, "after rx2_rst_n, following an elastic-buffer overflow");
    finish_bench();
  end

endmodule
