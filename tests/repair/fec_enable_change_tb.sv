// ----------------------------------------------------------------------------
// fec_enable_change_tb.sv : CONTROL.fec_enable changes while aligned
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fec_enable_change_tb;
  import lttpr_tb_pkg::*;

  localparam string NAME = "fec_enable_change_tb";

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;

  localparam logic [31:0] CONTROL_FEC_OFF   = 32'h0000_001F;

  localparam int TIMED_CHANGES  = 20;
  localparam int RANDOM_CHANGES = 20;
  localparam int EARLY_LANE     = 0;
  localparam int LATE_LANE      = 2;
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

  // ==========================================================================
  // Stimulus timing
  // ==========================================================================
  // Peeks at the partition ports time the writes: the core cycle in which
  // each lane's latest PM reached its deskew input, and in which the new
  // ctl_fec_en reached the lanes. They place the stimulus and count how
  // many changes landed between two lanes' PMs. The verdict comes from the
  // ports and registers.
  longint core_cycle = 0;
  longint pm_cycle [LANES];
  longint fec_change_cycle = 0;
  logic   fec_seen = 1'b0;

  initial for (int lane = 0; lane < LANES; lane++) pm_cycle[lane] = -1;

  always @(posedge clk_core) begin
    core_cycle++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.dsk_wr_valid[lane] && !dut.dsk_wr_slot[lane][10] && dut.dsk_wr_slot[lane][8] &&
          dut.dsk_wr_slot[lane][7:0] == 8'hDC) pm_cycle[lane] = core_cycle;
    end
    if (dut.ctl_fec_en[0] !== fec_seen) begin
      fec_seen = dut.ctl_fec_en[0];
      fec_change_cycle = core_cycle;
    end
  end

  // ==========================================================================
  // Running disparity
  // ==========================================================================
  // The TX encoder keeps its own running disparity. On a lane where it
  // differs from the source's, every unbalanced group goes out in its other
  // form, and with FEC off the block no longer fits its received parity. One
  // disparity flip at that lane's source brings the two together, after
  // which the TX stream equals the received one with FEC on or off.
  task automatic wait_tx_blocks(input int count);
    longint target;
    target = monitor_index[0] + longint'(count) * FEC_BLOCK;
    while (monitor_index[0] < target) core_wait(64);
  endtask

  task automatic match_disparity();
    longint bad [LANES];
    longint flawed [LANES];
    for (int lane = 0; lane < LANES; lane++) bad[lane] = monitor_bad_blocks[lane];
    wait_tx_blocks(3);
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_bad_blocks[lane] != bad[lane]) begin
        step($sformatf("lane %0d: TX running disparity differs from the source's, one flip", lane));
        source_disparity[lane] = 1;
      end
    end
    wait_tx_blocks(2);
    for (int lane = 0; lane < LANES; lane++) begin
      bad[lane] = monitor_bad_blocks[lane];
      flawed[lane] = monitor_error_blocks[lane];
    end
    wait_tx_blocks(3);
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_bad_blocks[lane] - bad[lane] != monitor_error_blocks[lane] - flawed[lane]) begin
        flaw($sformatf("lane %0d: TX blocks still differ from the received ones with FEC off", lane));
      end
    end
  endtask

  // ==========================================================================
  // Changes
  // ==========================================================================
  logic [31:0] control = CONTROL_FEC_OFF;
  int          changes = 0;
  int          timed_hits = 0;
  longint      gaps [LANES];
  longint      resyncs [LANES];

  // One write of the other fec_enable, then a block's time for its effect
  task automatic change(input string how);
    logic [31:0] value;
    string       what;
    string       note;
    logic        hit;
    control ^= 32'h0000_0020;
    what = $sformatf("change %0d (%s), fec_enable %0d to %0d", changes, how, !control[5], control[5]);
    u_axi.write(REG_CONTROL, control);
    while (fec_seen !== control[5]) core_wait(1);
    hit = fec_change_cycle > pm_cycle[EARLY_LANE] && pm_cycle[LATE_LANE] < pm_cycle[EARLY_LANE];
    note = "";
    if (hit) begin
      timed_hits++;
      note = $sformatf(", before lane %0d's", LATE_LANE);
    end
    step($sformatf("%s, lanes see it %0d cycles after the PM of lane %0d%s", what, fec_change_cycle - pm_cycle[EARLY_LANE],
                   EARLY_LANE, note));
    changes++;
    core_wait(900);

    u_axi.read(REG_IRQ_STATUS, value);
    if (value[1:0] != 2'b00) flaw($sformatf("%s: IRQ_STATUS %08h, deskew_error %0d tx_underflow %0d", what, value,
                                             value[0], value[1]));
    u_axi.read(REG_STATUS, value);
    if (value[9:8] != 2'b11) flaw($sformatf("%s: STATUS %08h, aligned %0d tx_started %0d", what, value, value[8],
                                             value[9]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_gaps[lane] != gaps[lane] || monitor_resyncs[lane] != resyncs[lane]) begin
        flaw($sformatf("%s: lane %0d TX stream broken, %0d idle words, %0d restarts", what, lane,
                       monitor_gaps[lane] - gaps[lane], monitor_resyncs[lane] - resyncs[lane]));
      end
    end
    if (failures != 0) verdict();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    logic running;
    int   delay;
    int   seed;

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
    source_skew = '{0, 50, 63, 57};
    monitor_fec = 1'b1;
    power_up();
    wait_running(20000.0, "FEC stream, FEC off", running);
    if (!running) verdict();
    for (int lane = 0; lane < LANES; lane++) monitor_disrupt[lane] = 1'b1;
    match_disparity();
    if (failures != 0) verdict();
    for (int lane = 0; lane < LANES; lane++) monitor_disrupt[lane] = 1'b0;

    // Every lane's PM seen, lane 2 the latest by about 63 symbols
    core_wait(900);
    for (int lane = 0; lane < LANES; lane++) begin
      if (pm_cycle[lane] < 0) begin
        flaw($sformatf("no PM seen at lane %0d's deskew input", lane));
        verdict();
      end
    end
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);
    for (int lane = 0; lane < LANES; lane++) begin
      gaps[lane] = monitor_gaps[lane];
      resyncs[lane] = monitor_resyncs[lane];
    end

    // Writes started 0 to 57 cycles after the early lane's PM, which the
    // lanes see within the 80 or so cycles before the late lane's PM
    do core_wait(1); while (pm_cycle[LATE_LANE] < pm_cycle[EARLY_LANE]);
    step($sformatf("PM of lane %0d %0d core cycles after lane %0d's", LATE_LANE, pm_cycle[LATE_LANE] - pm_cycle[EARLY_LANE],
                   EARLY_LANE));
    for (int i = 0; i < TIMED_CHANGES; i++) begin
      delay = 3 * i;
      do core_wait(1); while (pm_cycle[EARLY_LANE] != core_cycle);
      core_wait(delay);
      change($sformatf("timed, write %0d cycles after lane %0d's PM", delay, EARLY_LANE));
    end

    seed = 24;
    for (int i = 0; i < RANDOM_CHANGES; i++) begin
      core_wait(1 + $urandom(seed) % 700);
      seed = seed * 1103515245 + 12345;
      change("random");
    end

    $display("%0d changes, %0d of them seen by the lanes between the PMs of lanes %0d and %0d", changes, timed_hits,
             EARLY_LANE, LATE_LANE);
    if (timed_hits < TIMED_CHANGES) flaw($sformatf("only %0d of %0d timed changes landed between the lanes' PMs", timed_hits,
                                                   TIMED_CHANGES));
    verdict();
  end

endmodule
