// ----------------------------------------------------------------------------
// fec_lane_reset_tb.sv : FEC error count across a lane reset at the PM
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fec_lane_reset_tb;
  import lttpr_tb_pkg::*;

  localparam string NAME = "fec_lane_reset_tb";

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h018;
  localparam logic [11:0] REG_LANE          = 12'h040;

  localparam logic [31:0] CONTROL_FEC_ON    = 32'h0000_003F;

  localparam int TRIALS = 12;
  localparam int SCAN_CHAINS    = lttpr_pkg::SCAN_CHAINS;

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
  wire  [SCAN_CHAINS-1:0] scan_out;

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
  wire        aux_rx;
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
    .scan_in       ('0),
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
    .aux_rx        (aux_rx),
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

  lane_monitor #(.LANE(0)) u_monitor0 (.clk_tx(clk_tx), .tx_data(tx0_data));
  lane_monitor #(.LANE(1)) u_monitor1 (.clk_tx(clk_tx), .tx_data(tx1_data));
  lane_monitor #(.LANE(2)) u_monitor2 (.clk_tx(clk_tx), .tx_data(tx2_data));
  lane_monitor #(.LANE(3)) u_monitor3 (.clk_tx(clk_tx), .tx_data(tx3_data));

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

  aux_device u_aux (
    .clk_core  (clk_core),
    .cfg_phase (cfg_phase),
    .rst_n     (rst_n),
    .aux_rx    (aux_rx),
    .aux_tx    (aux_tx),
    .aux_tx_en (aux_tx_en)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  string reason = "";

  function automatic void flaw(input string message);
    if (reason == "") reason = message;
    fail(message);
  endfunction

  task automatic verdict();
    if (failures == 0) begin
      $display("PASS %s", NAME);
      $finish;
      return;
    end
    if (reason == "") reason = $sformatf("%0d scoreboard checks failed, the first BENCH FAIL line above", failures);
    $display("FAIL %s: %s", NAME, reason);
    $fatal(1, "%s failed", NAME);
  endtask

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  function automatic void step(input string name);
    $display("%0.3f ns: %s", $realtime, name);
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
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

  task automatic disrupt_all();
    for (int lane = 0; lane < LANES; lane++) begin
      monitor_disrupt[lane] = 1'b1;
      monitor_resync_mark[lane] = monitor_resyncs[lane];
    end
  endtask

  // Every forwarding lane found again and in step at the TX ports and every
  // fill lane locked for eight words. Every jump or gap is then an error.
  task automatic wait_running(input real timeout_ns, input string what, output logic running);
    real    limit;
    int     stable;
    longint reference;
    logic   good;
    limit = $realtime + timeout_ns;
    stable = 0;
    running = 1'b0;
    while (stable < 8) begin
      if ($realtime > limit) begin
        flaw($sformatf("%s: TX lanes not in step after %0.0f ns", what, timeout_ns));
        return;
      end
      @(posedge clk_tx);
      good = 1'b1;
      reference = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (monitor_mode[lane] == 2) begin
          if (!monitor_locked[lane]) good = 1'b0;
        end else if (!monitor_synced[lane] || monitor_resyncs[lane] == monitor_resync_mark[lane]) begin
          good = 1'b0;
        end else if (reference < 0) begin
          reference = monitor_index[lane];
        end else if (monitor_index[lane] != reference) begin
          good = 1'b0;
        end
      end
      stable = good ? stable + 1 : 0;
    end
    for (int lane = 0; lane < LANES; lane++) monitor_disrupt[lane] = 1'b0;
    running = 1'b1;
    step($sformatf("running in step: %s", what));
  endtask

  task automatic read_lane(input int lane, output logic [15:0] counts [4]);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      u_axi.read(REG_LANE + 12'(16 * lane + 4 * i), value);
      counts[i] = value[15:0];
    end
  endtask

  // Latest symbol on a lane's RX pins
  function automatic longint pin_index(input int lane);
    longint index;
    index = history_head[lane] - 1;
    while (index > 0 && history_time[lane][index % HISTORY_DEPTH] == 0) index--;
    return index;
  endfunction

  function automatic int pin_position(input int lane);
    return int'(history[lane][pin_index(lane) % HISTORY_DEPTH].position);
  endfunction

  task automatic wait_pin_word(input int lane);
    case (lane)
      0: @(negedge clk_rx0);
      1: @(negedge clk_rx1);
      2: @(negedge clk_rx2);
      default: @(negedge clk_rx3);
    endcase
    #0.05;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Reset moments: the block position on lane 0's pins, a delay into that
  // word and the reset length
  int  reset_position [TRIALS] = '{508, 0, 1, 2, 3, 4, 508, 0, 1, 2, 3, 4};
  real reset_delay_ns [TRIALS] = '{0.1, 1.3, 2.2, 0.6, 1.9, 0.3, 2.4, 0.9, 1.6, 0.2, 2.1, 1.1};
  real reset_ns       [TRIALS] = '{0.04, 0.3, 1.0, 2.5, 6.0, 15.0, 35.0, 60.0, 100.0, 150.0, 200.0, 250.0};

  initial begin
    logic        running;
    logic [15:0] counts [4];
    real         release_ns;
    longint      flawed_block;
    string       what;
    int          errors;

    init_8b10b();
    init_gf();
    init_state();
    fork
      begin
        #200000.0;
        flaw("time-out");
        verdict();
      end
    join_none

    source_fec = 1'b1;
    source_rx_phase_ps = '{0, 900, 300, 1500};
    source_skew = '{0, 4, 9, 2};
    u_source1.rd = 1'b1;
    u_source3.rd = 1'b1;
    monitor_fec = 1'b1;
    power_up();
    u_axi.write(REG_CONTROL, CONTROL_FEC_ON);
    wait_running(20000.0, "FEC stream", running);
    if (!running) verdict();
    core_wait(1500);

    // Each reset follows one code violation on lane 0 a block earlier, so
    // that a counter cleared by the lane reset shows as well as extra counts
    errors = 0;
    for (int trial = 0; trial < TRIALS; trial++) begin
      what = $sformatf("rx0_rst_n for %0.2f ns at block position %0d", reset_ns[trial], reset_position[trial]);
      step(what);
      u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);

      do wait_pin_word(0); while (!(pin_position(0) >= 10 && pin_position(0) < 100));
      source_violations[0] = 1;
      flawed_block = pin_index(0) - pin_position(0);
      do wait_pin_word(0); while (pin_index(0) < flawed_block + FEC_BLOCK + 300);
      read_lane(0, counts);
      if (counts[3] != 1) begin
        flaw($sformatf("%s: LANE0_FEC_ERRORS reads %0d after one code violation, before the reset", what, counts[3]));
        verdict();
      end

      disrupt_all();
      do wait_pin_word(0); while (pin_position(0) != reset_position[trial]);
      #(reset_delay_ns[trial]);
      rx_rst_n[0] = 1'b0;
      #(reset_ns[trial]);
      rx_rst_n[0] = 1'b1;
      release_ns = $realtime;
      monitor_hunt_min[0] = history_head[0];

      wait_running(4000.0, what, running);
      if (!running) verdict();
      while ($realtime < release_ns + 4000.0) core_wait(16);
      for (int lane = 0; lane < LANES; lane++) begin
        read_lane(lane, counts);
        if (counts[3] != ((lane == 0) ? 16'd1 : 16'd0)) begin
          flaw($sformatf("%s: LANE%0d_FEC_ERRORS reads %0d 4 us after the release, %0d before", what, lane, counts[3],
                         (lane == 0) ? 1 : 0));
          if (lane == 0) errors++;
        end
      end
    end

    if (errors > 0) reason = $sformatf("LANE0_FEC_ERRORS changed by %0d of %0d resets, first: %s", errors, TRIALS, reason);
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_bad_blocks[lane] != monitor_error_blocks[lane]) begin
        flaw($sformatf("lane %0d sent %0d blocks with nonzero syndromes, %0d with a code violation", lane,
                       monitor_bad_blocks[lane], monitor_error_blocks[lane]));
      end
    end
    verdict();
  end

endmodule
