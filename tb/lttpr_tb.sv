// ----------------------------------------------------------------------------
// lttpr_tb.sv : self-checking testbench of the retimer core
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lttpr_tb;
  import lttpr_tb_pkg::*;

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] REG_AUX_HALF_BIT  = 12'h014;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h018;
  localparam logic [11:0] REG_SUBSTITUTE    = 12'h01C;
  localparam logic [11:0] REG_CUSTOM0       = 12'h020;
  localparam logic [11:0] REG_CUSTOM1       = 12'h024;
  localparam logic [11:0] REG_CUSTOM2       = 12'h028;
  localparam logic [11:0] REG_TRAINING      = 12'h030;
  localparam logic [11:0] REG_LANE          = 12'h040;

  localparam logic [31:0] ID_VALUE          = 32'h4C54_0100;
  localparam logic [31:0] CONTROL_RESET     = 32'h0000_001F;
  localparam logic [31:0] CONTROL_FEC       = 32'h0000_0020;
  localparam logic [31:0] CONTROL_OVERRIDE  = 32'h0000_0100;

  localparam int IRQ_DESKEW    = 0;
  localparam int IRQ_UNDERFLOW = 1;
  localparam int IRQ_LOCK      = 2;
  localparam int IRQ_OVERFLOW  = 3;
  localparam int IRQ_AUX       = 4;
  localparam int IRQ_TRAINING  = 5;

  localparam logic [3:0] AUX_WRITE = 4'b1000;
  localparam logic [3:0] AUX_READ  = 4'b1001;

  // ==========================================================================
  // Latency bound, RX port to TX port of the latest lane
  // ==========================================================================
  // L_max = 6 T_rx + (4 + 18) T_core + (TX_START_LEVEL + 8) T_tx, from the
  // clk_rx edge that captures a symbol's word to the clk_tx edge that
  // launches its TX word
  localparam int LATENCY_RX_CYCLES       = 6;
  localparam int LATENCY_CROSSING_CYCLES = 4;
  localparam int LATENCY_CORE_CYCLES     = 18;
  localparam int LATENCY_TX_CYCLES       = lttpr_pkg::TX_START_LEVEL + 8;

  localparam int SCAN_CHAINS = lttpr_pkg::SCAN_CHAINS;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  int         core_period_ps = 941;
  int         tx_period_ps   = 2469;
  int         tx_phase_ps    = 800;
  logic       clocks_on      = 1'b0;
  logic       core_pause     = 1'b0;
  logic       tx_pause       = 1'b0;

  logic       clk_core  = 1'b0;
  logic       clk_tx    = 1'b0;
  logic       clk_test  = 1'b0;
  logic       rst_n     = 1'b1;
  logic       cfg_rst_n = 1'b1;
  logic       tx_rst_n  = 1'b1;
  logic [3:0] rx_rst_n  = 4'hF;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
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
      while (tx_pause) #(real'(tx_period_ps) / 1000.0);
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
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
  // Always-on checks
  // ==========================================================================
  longint core_cycles        = 0;
  real    rst_n_fall_ns      = 0.0;
  real    cfg_rst_n_fall_ns  = 0.0;
  real    tx_rst_n_fall_ns   = 0.0;
  logic   released_once      = 1'b0;
  logic   phase_running      = 1'b0;
  int     edges_since_release = 0;
  logic   phase_last         = 1'b0;
  real    last_rise_ns       = 0.0;
  logic   last_rise_phase    = 1'b0;
  logic   phase_at_negedge   = 1'b0;
  logic   output_changed     = 1'b0;
  real    output_change_ns   = 0.0;
  int     phase_starts       = 0;

  always @(posedge clk_core) core_cycles++;

  always @(negedge rst_n)     rst_n_fall_ns     = $realtime;
  always @(negedge cfg_rst_n) cfg_rst_n_fall_ns = $realtime;
  always @(negedge tx_rst_n)  tx_rst_n_fall_ns  = $realtime;

  // cfg_phase is 0 from the assertion of rst_n, first 1 after clk_core edge
  // 5 from the release, then 1 in every other cycle. The reset checks look
  // 10 ps after the edge, so that a reset asserted on the edge has its fall
  // time recorded first.
  always @(negedge clk_core) begin
    phase_at_negedge = cfg_phase;
    #0.01;
    if (!rst_n) begin
      phase_running = 1'b0;
      if (released_once && cfg_phase !== 1'b0) fail("cfg_phase is not 0 while rst_n is asserted");
    end else if (released_once) begin
      if (!phase_running) begin
        if (cfg_phase === 1'b1) begin
          phase_running = 1'b1;
          phase_starts++;
          if (edges_since_release != 5) begin
            fail($sformatf("cfg_phase first rises after clk_core edge %0d from the rst_n release, not edge 5", edges_since_release));
          end
        end else if (cfg_phase !== 1'b0) begin
          fail("cfg_phase is unknown after reset");
        end else if (edges_since_release > 5) begin
          fail($sformatf("cfg_phase has not started %0d clk_core edges after the rst_n release", edges_since_release));
          phase_running = 1'b1;
        end
      end else if (cfg_phase === phase_last && !test_mode) begin
        fail("cfg_phase does not alternate");
      end
    end
    phase_last = cfg_phase;
  end

  always @(posedge clk_core) begin
    last_rise_ns = $realtime;
    last_rise_phase = phase_at_negedge;
    if (rst_n) edges_since_release++;
    else edges_since_release = 0;
  end

  // clk_cfg outputs change only on clk_cfg edges, except when a reset forces
  // them low
  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or
           s_axi_rvalid or s_axi_rdata or s_axi_rresp or irq or aux_tx or aux_tx_en) begin
    if (released_once && rst_n && cfg_rst_n) begin
      output_changed = 1'b1;
      output_change_ns = $realtime;
    end
  end

  always @(negedge clk_core) begin
    if (output_changed) begin
      output_changed = 1'b0;
      if (!(output_change_ns == last_rise_ns && last_rise_phase)) begin
        fail($sformatf("a clk_cfg output changed at %0.3f ns, not on a core edge that ends a cfg_phase cycle", output_change_ns));
      end
    end
  end

  // Outputs forced low within one core period of a reset, and kept low
  always @(negedge clk_core or posedge clk_test) begin
    real core_ns;
    if (!(rst_n && cfg_rst_n && tx_rst_n)) #0.01;
    core_ns = real'(core_period_ps) / 1000.0;
    if (released_once || $realtime > 2.0 * core_ns) begin
      if ((!rst_n && $realtime - rst_n_fall_ns >= core_ns) || (!cfg_rst_n && $realtime - cfg_rst_n_fall_ns >= core_ns)) begin
        if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, aux_tx_en, aux_tx} !== 8'h00) begin
          fail($sformatf("in reset: awready %b wready %b bvalid %b arready %b rvalid %b irq %b aux_tx_en %b aux_tx %b",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, aux_tx_en, aux_tx));
        end
      end
      if ((!rst_n && $realtime - rst_n_fall_ns >= core_ns) || (!tx_rst_n && $realtime - tx_rst_n_fall_ns >= core_ns)) begin
        if ({tx0_data, tx1_data, tx2_data, tx3_data} !== 80'h0) fail("TX data is not forced to 0 in reset");
      end
    end
  end

  // ==========================================================================
  // Lane alignment and latency at the TX ports
  // ==========================================================================
  logic   check_alignment = 1'b0;
  logic   check_latency   = 1'b0;
  longint latency_max_ps  = 0;
  longint latency_samples = 0;
  longint latency_max_index = 0;

  // The bound is judged once the run's other checks are done
  task automatic judge_latency();
    $display("latency max %0d ps (symbol %0d) over %0d symbols, bound %0d ps", latency_max_ps, latency_max_index,
             latency_samples, latency_bound_ps());
    if (latency_samples == 0) fail("no symbol latency measured");
    if (latency_max_ps > latency_bound_ps()) begin
      fail($sformatf("symbol %0d took %0d ps from the latest RX port to TX, bound %0d ps", latency_max_index,
                     latency_max_ps, latency_bound_ps()));
    end
  endtask
  longint aligned_words   = 0;

  function automatic longint latency_bound_ps();
    return longint'(LATENCY_RX_CYCLES) * source_rx_period_ps[0] +
           longint'(LATENCY_CROSSING_CYCLES + LATENCY_CORE_CYCLES) * core_period_ps +
           longint'(LATENCY_TX_CYCLES) * tx_period_ps;
  endfunction

  always @(posedge clk_tx) begin
    longint reference;
    longint arrival;
    longint latency;
    logic   all_synced;
    logic   disrupted;
    logic   misaligned;
    if (check_alignment) begin
      reference = -1;
      all_synced = 1'b1;
      disrupted = 1'b0;
      misaligned = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (monitor_mode[lane] != 0) continue;
        if (monitor_disrupt[lane]) disrupted = 1'b1;
        if (!monitor_synced[lane]) begin
          all_synced = 1'b0;
          continue;
        end
        if (reference < 0) reference = monitor_index[lane];
        else if (monitor_index[lane] != reference) misaligned = 1'b1;
      end
      if (misaligned && !disrupted) begin
        fail($sformatf("TX lanes out of step: indices %0d %0d %0d %0d", monitor_index[0], monitor_index[1],
                       monitor_index[2], monitor_index[3]));
      end
      if (all_synced && !misaligned && reference >= 2) begin
        aligned_words++;
        if (check_latency && !disrupted) begin
          for (longint index = reference - 2; index < reference; index++) begin
            arrival = 0;
            for (int lane = 0; lane < LANES; lane++) begin
              if (monitor_mode[lane] != 0) continue;
              if (history_time[lane][index % HISTORY_DEPTH] > arrival) arrival = history_time[lane][index % HISTORY_DEPTH];
            end
            latency = monitor_launch_ps[0] - arrival;
            for (int lane = 0; lane < LANES; lane++) if (monitor_mode[lane] == 0) latency = monitor_launch_ps[lane] - arrival;
            latency_samples++;
            if (latency > latency_max_ps) begin
              latency_max_ps = latency;
              latency_max_index = index;
            end
          end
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

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic rx_clock_edges(input int lane, input int count);
    repeat (count) begin
      case (lane)
        0: @(posedge clk_rx0);
        1: @(posedge clk_rx1);
        2: @(posedge clk_rx2);
        default: @(posedge clk_rx3);
      endcase
    end
  endtask

  function automatic logic all_started(input logic [3:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      if (monitor_mode[lane] == 0 && !monitor_synced[lane]) return 1'b0;
      if (monitor_mode[lane] != 0 && !monitor_locked[lane]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic indices_equal();
    longint reference;
    reference = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_mode[lane] != 0) continue;
      if (reference < 0) reference = monitor_index[lane];
      else if (monitor_index[lane] != reference) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Waits for every lane to be in step at the TX ports, then makes every
  // later jump or gap an error
  // After a disruption every forward lane must find its stream again
  function automatic logic resynced();
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_mode[lane] == 0 && monitor_resyncs[lane] == monitor_resync_mark[lane]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_running(input real timeout_ns, input string what);
    real limit;
    int  stable;
    limit = $realtime + timeout_ns;
    repeat (3) @(posedge clk_tx);

    // Old TPS2 symbols in flight can hold a TPS3 check locked for a few
    // symbols, so the state must last 8 words, longer than either pattern.
    stable = 0;
    while (stable < 8) begin
      if ($realtime > limit) begin
        fail($sformatf("%s: TX lanes not running in step after %0.0f ns (synced %b%b%b%b, indices %0d %0d %0d %0d)",
                       what, timeout_ns, monitor_synced[3], monitor_synced[2], monitor_synced[1], monitor_synced[0],
                       monitor_index[0], monitor_index[1], monitor_index[2], monitor_index[3]));
        return;
      end
      @(posedge clk_tx);
      if (resynced() && all_started(4'hF) && indices_equal()) stable++;
      else stable = 0;
    end
    for (int lane = 0; lane < LANES; lane++) monitor_disrupt[lane] = 1'b0;
    step($sformatf("running in step: %s", what));
  endtask

  // Jumps and gaps are allowed until the lanes run in step again
  task automatic disrupt_all();
    for (int lane = 0; lane < LANES; lane++) begin
      monitor_disrupt[lane] = 1'b1;
      monitor_resync_mark[lane] = monitor_resyncs[lane];
    end
  endtask

  task automatic resync_all();
    for (int lane = 0; lane < LANES; lane++) monitor_force_hunt[lane] = 1'b1;
  endtask

  function automatic void hunt_from_heads();
    for (int lane = 0; lane < LANES; lane++) begin
      if (history_head[lane] > monitor_hunt_min[lane]) monitor_hunt_min[lane] = history_head[lane];
    end
  endfunction

  task automatic start_sources();
    u_source0.started = 1'b1;
    u_source1.started = 1'b1;
    u_source2.started = 1'b1;
    u_source3.started = 1'b1;
  endtask

  // Every reset asserted, then released together once the clocks run. The
  // resets start high and fall before any clock runs, because the
  // synchronizers clear only on a falling edge and a netlist starts from a
  // random state.
  task automatic power_up();
    for (int lane = 0; lane < LANES; lane++) history_head[lane] = longint'(8192 - source_skew[lane]);
    #0.5;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    #0.5;
    clocks_on = 1'b1;
    start_sources();
    #40.0;
    @(negedge clk_core);
    rx_rst_n = 4'hF;
    tx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    released_once = 1'b1;
  endtask

  task automatic read_lane(input int lane, output logic [15:0] symbol_errors, output logic [15:0] code_errors,
                           output logic [15:0] disparity_errors, output logic [15:0] fec_errors);
    logic [31:0] value;
    u_axi.read(REG_LANE + 12'(16 * lane), value);
    symbol_errors = value[15:0];
    u_axi.read(REG_LANE + 12'(16 * lane + 4), value);
    code_errors = value[15:0];
    u_axi.read(REG_LANE + 12'(16 * lane + 8), value);
    disparity_errors = value[15:0];
    u_axi.read(REG_LANE + 12'(16 * lane + 12), value);
    fec_errors = value[15:0];
  endtask

  task automatic expect_counters(input int lane, input int symbol_errors, input int code_errors,
                                 input int disparity_errors, input int fec_errors);
    logic [15:0] counts [4];
    read_lane(lane, counts[0], counts[1], counts[2], counts[3]);
    if ((symbol_errors >= 0 && counts[0] != 16'(symbol_errors)) || (code_errors >= 0 && counts[1] != 16'(code_errors)) ||
        (disparity_errors >= 0 && counts[2] != 16'(disparity_errors)) || (fec_errors >= 0 && counts[3] != 16'(fec_errors))) begin
      fail($sformatf("lane %0d counters symbol %0d code %0d disparity %0d fec %0d, expected %0d %0d %0d %0d (-1 any)", lane,
                     counts[0], counts[1], counts[2], counts[3], symbol_errors, code_errors, disparity_errors, fec_errors));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input real timeout_ns, input string what);
    logic [31:0] value;
    real         limit;
    limit = $realtime + timeout_ns;
    forever begin
      u_axi.read(REG_STATUS, value);
      if ((value & mask) == (want & mask)) return;
      if ($realtime > limit) begin
        fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, value, want, mask));
        return;
      end
      core_wait(64);
    end
  endtask

  task automatic clear_irq();
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);
  endtask

  task automatic expect_irq_bit(input int position, input logic want, input string what);
    logic [31:0] value;
    u_axi.read(REG_IRQ_STATUS, value);
    if (value[position] !== want) fail($sformatf("%s: IRQ_STATUS %08h, bit %0d should be %b", what, value, position, want));
  endtask

  function automatic void report_lanes(input string what);
    $display("%s: symbols %0d %0d %0d %0d, resyncs %0d %0d %0d %0d, FEC blocks %0d (bad %0d, with injected errors %0d)", what,
             monitor_symbols[0], monitor_symbols[1], monitor_symbols[2], monitor_symbols[3],
             monitor_resyncs[0], monitor_resyncs[1], monitor_resyncs[2], monitor_resyncs[3],
             monitor_blocks[0] + monitor_blocks[1] + monitor_blocks[2] + monitor_blocks[3],
             monitor_bad_blocks[0] + monitor_bad_blocks[1] + monitor_bad_blocks[2] + monitor_bad_blocks[3],
             monitor_error_blocks[0] + monitor_error_blocks[1] + monitor_error_blocks[2] + monitor_error_blocks[3]);
  endfunction

  // The first symbol after a restart is the deskew marker, which is the SR
  // with FEC on as well. A run that measures first keeps the start and
  // judges it at its end.
  longint kept_start [LANES];
  longint kept_discarded [LANES];
  longint kept_discard_ps [LANES];
  logic [9:0] kept_discard_group [LANES];

  function automatic void keep_start();
    for (int lane = 0; lane < LANES; lane++) begin
      kept_start[lane] = monitor_started_index[lane];
      kept_discarded[lane] = monitor_discarded[lane];
      kept_discard_ps[lane] = monitor_discard_ps[lane];
      kept_discard_group[lane] = monitor_discard_group[lane];
    end
  endfunction

  task automatic expect_start_at_marker(input string what);
    keep_start();
    expect_kept_start(what);
  endtask

  task automatic expect_kept_start(input string what);
    history_t entry;
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_mode[lane] != 0) continue;
      entry = history[lane][kept_start[lane] % HISTORY_DEPTH];
      if (!(entry.k && entry.value == SYM_SR[7:0])) begin
        fail($sformatf("%s: lane %0d TX restarted at index %0d, not at a deskew marker", what, lane,
                       kept_start[lane]));
      end
      if (kept_discarded[lane] != 0) begin
        fail($sformatf("%s: lane %0d TX sent %0d groups that fit no stream before it restarted, the first (%03h) launched at %0.3f ns",
                       what, lane, kept_discarded[lane], kept_discard_group[lane], real'(kept_discard_ps[lane]) / 1000.0));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // --------------------------------------------------------------------------
  // Workload: four lanes at HBR3 with FEC, the throughput figure
  // --------------------------------------------------------------------------
  localparam int WORKLOAD_CYCLES = 12000;

  task automatic run_workload();
    logic [31:0] value;
    longint      symbols_start;
    longint      cycles_start;
    longint      symbols;
    longint      cycles;
    longint      start_ps;
    source_fec = 1'b1;
    source_rx_phase_ps = '{0, 370, 1100, 1900};
    source_skew = '{0, 5, 17, 9};
    monitor_fec = 1'b1;
    check_alignment = 1'b1;
    power_up();
    u_axi.write(REG_CONTROL, CONTROL_RESET | CONTROL_FEC);
    u_axi.write(REG_IRQ_ENABLE, 32'h0000_000F);
    wait_running(20000.0, "workload start");
    keep_start();
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    u_axi.read(REG_IRQ_STATUS, value);
    $display("IRQ_STATUS after start %08h", value);
    clear_irq();

    check_latency = 1'b1;
    symbols_start = monitor_symbols[0];
    cycles_start = core_cycles;
    start_ps = now_ps();
    core_wait(WORKLOAD_CYCLES);
    symbols = monitor_symbols[0] - symbols_start;
    cycles = core_cycles - cycles_start;
    $display("FIGURE symbols_per_kcycle %0d", (symbols * 1000 + cycles / 2) / cycles);
    $display("FIGURE window_start_ns %0d", start_ps / 1000);
    $display("FIGURE window_end_ns %0d", now_ps() / 1000);
    check_latency = 1'b0;

    u_axi.expect_read(REG_STATUS, 32'h0010_03FF, 32'h0010_03FF);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, -1, 0, 0, 0);
    u_axi.expect_read(REG_IRQ_STATUS, 32'h0, 32'h3F);
    if (irq !== 1'b0) fail("irq is set in error-free traffic");
    if (monitor_blocks[0] < 10) fail($sformatf("only %0d FEC blocks checked on lane 0", monitor_blocks[0]));
    judge_latency();
    expect_kept_start("workload start");
  endtask

  // --------------------------------------------------------------------------
  // Full occupancy: a symbol every core cycle, no skew, then saturation
  // --------------------------------------------------------------------------
  task automatic run_full();
    longint symbols_start;
    longint cycles_start;
    longint rate;
    source_rx_period_ps = '{2 * core_period_ps, 2 * core_period_ps, 2 * core_period_ps, 2 * core_period_ps};
    source_rx_phase_ps = '{0, 500, 900, 1400};
    tx_period_ps = 2 * core_period_ps;
    tx_phase_ps = 300;
    check_alignment = 1'b1;
    power_up();
    u_axi.write(REG_IRQ_ENABLE, 32'h0000_000F);
    wait_running(20000.0, "full occupancy start");
    expect_start_at_marker("full occupancy start");
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    clear_irq();

    check_latency = 1'b1;
    symbols_start = monitor_symbols[0];
    cycles_start = core_cycles;
    core_wait(10000);
    rate = ((monitor_symbols[0] - symbols_start) * 1000 + 500) / (core_cycles - cycles_start);
    $display("FIGURE full_symbols_per_kcycle %0d", rate);
    check_latency = 1'b0;
    if (rate < 995) fail($sformatf("full occupancy delivers %0d symbols per 1000 core cycles", rate));

    u_axi.expect_read(REG_STATUS, 32'h0010_03FF, 32'h0010_03FF);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, -1, 0, 0, 0);
    u_axi.expect_read(REG_IRQ_STATUS, 32'h0, 32'h3F);
    judge_latency();
    run_saturation();
  endtask

  // D0.1 in its RD+ form, sent at RD-, is a disparity error that leaves
  // RD-, so every symbol counts as a disparity error and a pattern error.
  localparam int SATURATION_SYMBOLS = 65536 + 1000;

  task automatic run_saturation();
    logic [15:0] counts [4];
    step("Counters saturate and clear from FFFFh");
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) begin
      monitor_mode[lane] = 3;
      source_mode[lane] = 1;
      source_pattern[lane] = MODE_TPS1;
    end
    u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | 32'h0000_000F | (32'(MODE_TPS1) << 16));
    wait_status(32'h0000_3C00, 32'h0000_3C00, 5000.0, "checker lock on TPS1");
    for (int lane = 0; lane < LANES; lane++) begin
      source_garbage_group[lane] = code_group(6'b011000, 4'b1001);
      source_garbage[lane] = SATURATION_SYMBOLS + 2000;
    end
    core_wait(100);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    core_wait(SATURATION_SYMBOLS);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, 16'hFFFF, 0, 16'hFFFF, -1);
    u_axi.expect_read(REG_STATUS, 32'h0000_3C0F, 32'h0000_3C0F);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, counts[0], counts[1], counts[2], counts[3]);
      if (counts[0] > 16'd200 || counts[2] > 16'd200) begin
        fail($sformatf("lane %0d counts symbol %0d disparity %0d after a clear from saturation", lane, counts[0], counts[2]));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Skew: 66 symbols raise the deskew error, 65 either, 64 and 0 align
  // --------------------------------------------------------------------------
  localparam int FRAME_CORE_CYCLES = 700;

  task automatic wait_deskew_error(input real timeout_ns, output logic raised);
    logic [31:0] value;
    real         limit;
    limit = $realtime + timeout_ns;
    do begin
      core_wait(200);
      u_axi.read(REG_IRQ_STATUS, value);
    end while (!value[IRQ_DESKEW] && $realtime < limit);
    raised = value[IRQ_DESKEW];
  endtask

  function automatic longint symbols_sent();
    return monitor_symbols[0] + monitor_symbols[1] + monitor_symbols[2] + monitor_symbols[3];
  endfunction

  task automatic expect_aligned_quiet(input string what);
    clear_irq();
    core_wait(2 * FRAME_CORE_CYCLES);
    u_axi.expect_read(REG_STATUS, 32'h0000_03FF, 32'h0000_03FF);
    expect_irq_bit(IRQ_DESKEW, 1'b0, what);
    if (irq !== 1'b0) fail($sformatf("%s: irq set with the lanes aligned", what));
  endtask

  // 65 symbols align or raise the error, the same way in every frame
  task automatic judge_65(input string what, input longint sent, output logic aligned);
    logic [31:0] value;
    core_wait(2 * FRAME_CORE_CYCLES);
    clear_irq();
    core_wait(3 * FRAME_CORE_CYCLES);
    u_axi.read(REG_STATUS, value);
    aligned = value[8];
    u_axi.read(REG_IRQ_STATUS, value);
    if (aligned) step($sformatf("%s: aligned", what));
    else step($sformatf("%s: deskew error", what));
    if (aligned) begin
      if (value[IRQ_DESKEW]) fail($sformatf("%s: both aligned and the deskew error", what));
      wait_running(2000.0, what);
      expect_start_at_marker(what);
      expect_aligned_quiet(what);
    end else begin
      if (!value[IRQ_DESKEW]) fail($sformatf("%s: neither aligned nor the deskew error", what));
      if (symbols_sent() != sent) fail($sformatf("%s: TX transmits without alignment", what));
    end
  endtask

  // Every lane reset, with the skips applied while the lanes are down
  task automatic restart_lanes(input int skip [LANES]);
    disrupt_all();
    @(negedge clk_rx0);
    rx_rst_n = 4'h0;
    source_skip = skip;
    while (source_skip.sum() != 0) core_wait(8);
    rx_clock_edges(0, 4);
    #0.5;
    rx_rst_n = 4'hF;
    hunt_from_heads();
  endtask

  task automatic run_skew();
    logic   raised;
    logic   aligned;
    longint sent;
    source_rx_phase_ps = '{0, 0, 0, 0};
    source_initial_slip = '{5, 5, 5, 5};
    source_skew = '{0, 22, 43, 65};
    check_alignment = 1'b1;
    power_up();
    u_axi.write(REG_IRQ_ENABLE, 32'h0000_0001);

    // 65 symbols, lane 0's SR in the first half of its word and lane 3's in
    // the second
    judge_65("skew of 65 symbols from power-up", 0, aligned);

    // 66 symbols: the error in every frame, nothing sent
    step("skew of 66 symbols");
    restart_lanes('{1, 1, 1, 0});
    wait_deskew_error(8000.0, raised);
    if (!raised) fail("skew of 66 symbols raised no deskew error");
    core_wait(8);
    if (irq !== 1'b1) fail("deskew error does not raise irq");
    clear_irq();
    sent = symbols_sent();
    wait_deskew_error(3.0 * real'(FRAME_CORE_CYCLES * core_period_ps) / 1000.0, raised);
    if (!raised) fail("skew of 66 symbols raised the deskew error only once");
    u_axi.expect_read(REG_STATUS, 32'h0000_00F0, 32'h0000_03F0);
    if (symbols_sent() != sent) fail("TX transmits while the lanes are 66 symbols apart");

    // 65 symbols with the SRs in the other halves
    source_skip[3] = 1;
    judge_65("skew of 65 symbols after 66", sent, aligned);

    // 64 symbols, after a lane 3 reset if 65 aligned
    step("skew of 64 symbols");
    disrupt_all();
    if (aligned) begin
      @(negedge clk_rx3);
      rx_rst_n[3] = 1'b0;
      source_skip[3] = 1;
      rx_clock_edges(3, 20);
      #0.5;
      rx_rst_n[3] = 1'b1;
      monitor_hunt_min[3] = history_head[3];
    end else begin
      source_skip[3] = 1;
    end
    wait_running(10000.0, "skew of 64 symbols");
    expect_start_at_marker("skew of 64 symbols");
    expect_aligned_quiet("skew of 64 symbols");

    // No skew
    step("no skew");
    restart_lanes('{0, 22, 43, 64});
    wait_running(10000.0, "no skew");
    expect_start_at_marker("no skew");
    expect_aligned_quiet("no skew");
  endtask

  // --------------------------------------------------------------------------
  // rst_n and cfg_rst_n alone, in traffic
  // --------------------------------------------------------------------------
  // A short rst_n while CONTROL holds a TX pattern and no enabled lane.
  // clk_cfg stops with its registers and its reset synchronizer as they
  // were, and the lanes must still start from their reset state: nothing
  // leaves a TX port before the SR that opens the realigned stream, and
  // that SR is encoded as after power-up. Each rst_n falls while the TX
  // FIFOs refill after a tx_rst_n, with TX start clear and the writers
  // released, at a time taken from the refill before it.
  localparam int STALE_TRIALS = 6;

  string      reset_case = "";

  logic       first_word_armed = 1'b0;
  logic       first_word_seen  = 1'b0;
  real        first_word_ns    = 0.0;
  logic [9:0] first_group      = '0;
  logic       first_sr_seen    = 1'b0;
  logic [9:0] first_sr         = '0;

  always @(negedge clk_tx) begin
    logic [9:0] group;
    if (first_word_armed && tx0_data != 20'h0) begin
      if (!first_word_seen) begin
        first_word_seen = 1'b1;
        first_word_ns = $realtime;
        first_group = tx0_data[9:0];
      end
      for (int half = 0; half < 2; half++) begin
        group = tx0_data[half * 10 +: 10];
        if (!first_sr_seen && decode_any(group) == {1'b1, SYM_SR}) begin
          first_sr_seen = 1'b1;
          first_sr = group;
        end
      end
      if (first_sr_seen) first_word_armed = 1'b0;
    end
  end

  function automatic void arm_first_word();
    first_word_seen = 1'b0;
    first_sr_seen = 1'b0;
    first_word_armed = 1'b1;
  endfunction

  task automatic pulse_tx_rst_n();
    @(negedge clk_tx);
    tx_rst_n = 1'b0;
    repeat (3) @(posedge clk_tx);
    #0.3;
    tx_rst_n = 1'b1;
  endtask

  task automatic stale_restart(input string what, input logic [9:0] reference);
    arm_first_word();
    hunt_from_heads();
    for (int lane = 0; lane < LANES; lane++) monitor_mode[lane] = 0;
    wait_running(20000.0, what);
    expect_start_at_marker(what);
    if (!first_sr_seen) begin
      fail($sformatf("%s: no SR on lane 0", what));
    end else if (first_group !== first_sr) begin
      fail($sformatf("%s: lane 0 sends group %03h at %0.3f ns before its opening SR", what, first_group, first_word_ns));
    end else if (first_sr !== reference) begin
      fail($sformatf("%s: lane 0 opens with SR group %03h, after power-up with %03h", what, first_sr, reference));
    end
  endtask

  // +reset_case=running_tx: the same rst_n while the TX ports send the
  // pattern. It fails on the current RTL, because the lanes' TX port gate
  // opens on the clock-free reset output alone, and a port register loaded
  // after a reset that spans fewer than two clk_tx edges shows its old word.
  task automatic stale_controls_running(input logic [9:0] reference);
    string what;
    for (int trial = 0; trial < STALE_TRIALS; trial++) begin
      what = $sformatf("rst_n of %0.1f ns over stale controls with TX running, trial %0d", 0.6 + 0.1 * real'(trial), trial);
      disrupt_all();
      for (int lane = 0; lane < LANES; lane++) monitor_mode[lane] = 3;
      u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | (32'(MODE_TPS1) << 12));
      core_wait(300 + 41 * trial);
      @(negedge clk_core);
      while (cfg_phase !== 1'(trial % 2)) @(negedge clk_core);
      rst_n = 1'b0;
      #(0.6 + 0.1 * real'(trial));
      rst_n = 1'b1;
      stale_restart(what, reference);
    end
  endtask

  task automatic stale_controls_reset();
    logic [9:0] reference;
    real        start_ns;
    real        refill_ns;
    real        limit;
    string      what;
    reference = first_sr;
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) monitor_mode[lane] = 3;
    u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | (32'(MODE_TPS1) << 12));
    core_wait(300);
    for (int trial = 0; trial < STALE_TRIALS; trial++) begin
      what = $sformatf("rst_n over stale controls, trial %0d", trial);

      // Time of the refill, from the tx_rst_n release to the first TX word
      pulse_tx_rst_n();
      start_ns = $realtime;
      arm_first_word();
      limit = start_ns + 2000.0;
      while (!first_word_seen && $realtime < limit) @(negedge clk_tx);
      if (!first_word_seen) begin
        fail($sformatf("%s: no TX word within 2000 ns of tx_rst_n", what));
        return;
      end
      first_word_armed = 1'b0;
      refill_ns = first_word_ns - start_ns;
      core_wait(200);

      // The same refill again, with rst_n from a falling clk_core edge in
      // either cfg_phase, over one rising edge
      pulse_tx_rst_n();
      start_ns = $realtime;
      while ($realtime < start_ns + refill_ns - 30.0 - 4.0 * real'(trial)) @(negedge clk_core);
      while (cfg_phase !== 1'(trial % 2)) @(negedge clk_core);
      rst_n = 1'b0;
      #(0.6 + 0.1 * real'(trial));
      rst_n = 1'b1;
      stale_restart(what, reference);

      // TX pattern and no enabled lane again
      disrupt_all();
      for (int lane = 0; lane < LANES; lane++) monitor_mode[lane] = 3;
      u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | (32'(MODE_TPS1) << 12));
      core_wait(300);
    end
    disrupt_all();
    u_axi.write(REG_CONTROL, CONTROL_RESET);
    for (int lane = 0; lane < LANES; lane++) monitor_mode[lane] = 0;
    wait_running(20000.0, "forwarding after the stale controls");
    if (reset_case == "running_tx") stale_controls_running(reference);
  endtask

  task automatic run_reset_top();
    logic [7:0]  none [$];
    logic [7:0]  reply [$];
    logic [31:0] value;
    int          waited;
    longint      released_edges;
    longint      gaps;
    int          releases;
    void'($value$plusargs("reset_case=%s", reset_case));
    if (!(reset_case inside {"", "running_tx"})) begin
      fail($sformatf("reset_top: unknown case %s", reset_case));
      return;
    end
    releases = (reset_case == "running_tx") ? 4 + 2 * STALE_TRIALS : 4 + STALE_TRIALS;
    source_rx_phase_ps = '{0, 600, 1300, 2000};
    source_skew = '{0, 3, 7, 2};
    check_alignment = 1'b1;
    power_up();
    arm_first_word();
    wait_running(20000.0, "start");
    if (!first_sr_seen || first_group !== first_sr) fail("lane 0 does not open with an SR after power-up");
    u_axi.write(REG_AUX_HALF_BIT, 32'd4);
    u_aux.half_bit = 4;
    u_axi.write(REG_IRQ_ENABLE, 32'h1 << IRQ_AUX);
    u_aux.transact(AUX_READ, 20'hF0000, 1, none, reply);
    if (reply.size() != 1 || reply[0] != 8'h14) fail("AUX read of F0000h before the reset");
    core_wait(8);
    if (irq !== 1'b1) fail("an answered AUX request does not raise irq");

    // rst_n during an AUX reply, with an address waiting and awready high
    step("rst_n during an AUX reply, with an address waiting and awready high");
    u_aux.expect_reply = 1'b1;
    u_aux.request(AUX_READ, 20'hF0000, 5, none);
    waited = 0;
    while (aux_tx_en !== 1'b1 && waited < 4000) begin
      @(negedge clk_core);
      waited++;
    end
    if (aux_tx_en !== 1'b1) fail("no AUX reply to interrupt");
    repeat (40) @(negedge clk_core);
    u_axi.post_write(REG_IRQ_ENABLE, 32'h0000_003F, 4'hF, 12);
    wait (s_axi_awvalid === 1'b1);
    waited = 0;
    while (s_axi_awready !== 1'b1 && waited < 100) begin
      u_axi.sample_point();
      waited++;
    end
    if (s_axi_awready !== 1'b1) fail("awready never rose for the waiting address");

    // Reset between the sample point and the clk_cfg edge that would take
    // the address
    step("rst_n between a sample point and its clk_cfg edge");
    #0.1;
    disrupt_all();
    rst_n = 1'b0;
    u_aux.abort();
    #(real'(core_period_ps) / 1000.0);
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, aux_tx_en} !== 7'h00) begin
      fail("AXI, irq or AUX outputs still high one core period into rst_n");
    end
    #200.0;

    // Release; the waiting address is held from the first cfg_phase cycle
    // and must be taken at clk_cfg edge 6
    step("rst_n released, the held write completes");
    @(negedge clk_core);
    rst_n = 1'b1;
    released_edges = u_axi.edges;
    hunt_from_heads();
    waited = 0;
    while (u_axi.write_open && waited < 3000) begin
      @(negedge clk_core);
      waited++;
    end
    if (u_axi.write_open) fail("the write waiting through rst_n never completed");
    if (u_axi.aw_edge - released_edges != 6) begin
      fail($sformatf("the address held through rst_n is taken at clk_cfg edge %0d after the release, not 6", u_axi.aw_edge - released_edges));
    end
    u_axi.expect_read(REG_IRQ_ENABLE, 32'h0000_003F, 32'h3F);
    u_axi.expect_read(REG_CONTROL, CONTROL_RESET, 32'h0007_713F);
    u_axi.expect_read(REG_AUX_HALF_BIT, 32'd266, 32'h3FF);
    u_axi.expect_read(REG_TRAINING, 32'h5500_0000);
    wait_running(20000.0, "after rst_n");
    expect_start_at_marker("after rst_n");
    core_wait(2000);

    // cfg_rst_n alone: traffic goes on, and the lane controls return to
    // their reset values, here from TPS1 by override back to forwarding
    step("cfg_rst_n alone in traffic");
    u_axi.write(REG_AUX_HALF_BIT, 32'd4);
    u_axi.write(REG_IRQ_ENABLE, 32'h0000_0010);
    u_axi.write(REG_CUSTOM0, 32'h1234_5678);
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) begin
      monitor_mode[lane] = 1;
      monitor_pattern[lane] = MODE_TPS1;
    end
    u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | 32'h0000_000F | (32'(MODE_TPS1) << 12));
    wait_running(5000.0, "TPS1 by override");
    core_wait(500);
    gaps = monitor_gaps[0] + monitor_gaps[1] + monitor_gaps[2] + monitor_gaps[3];
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) monitor_mode[lane] = 0;
    @(negedge clk_core);
    while (cfg_phase !== 1'b0) @(negedge clk_core);
    cfg_rst_n = 1'b0;
    #60.0;
    @(negedge clk_core);
    cfg_rst_n = 1'b1;
    released_edges = u_axi.edges;
    u_axi.expect_read(REG_ID, ID_VALUE);
    if (u_axi.ar_edge - released_edges != 6) begin
      fail($sformatf("a read held from the first cycle after cfg_rst_n is taken at clk_cfg edge %0d, not 6", u_axi.ar_edge - released_edges));
    end
    u_axi.expect_read(REG_AUX_HALF_BIT, 32'd266);
    u_axi.expect_read(REG_IRQ_ENABLE, 32'h0);
    u_axi.expect_read(REG_CUSTOM0, 32'h0);
    u_axi.expect_read(REG_CONTROL, CONTROL_RESET);
    wait_running(5000.0, "forwarding after cfg_rst_n");
    if (monitor_gaps[0] + monitor_gaps[1] + monitor_gaps[2] + monitor_gaps[3] != gaps) fail("TX traffic stopped during cfg_rst_n");
    core_wait(3000);

    // A short rst_n, then an access in the first cfg_phase cycle
    step("A short rst_n, then an access in the first cfg_phase cycle");
    disrupt_all();
    @(negedge clk_core);
    rst_n = 1'b0;
    core_wait(2);
    @(negedge clk_core);
    rst_n = 1'b1;
    released_edges = u_axi.edges;
    hunt_from_heads();
    u_axi.expect_read(REG_ID, ID_VALUE);
    if (u_axi.ar_edge - released_edges != 6) begin
      fail($sformatf("a read held from the first cfg_phase cycle after rst_n is taken at clk_cfg edge %0d, not 6", u_axi.ar_edge - released_edges));
    end
    wait_running(20000.0, "after a short rst_n");
    expect_start_at_marker("after a short rst_n");
    core_wait(2000);

    step("short rst_n with a TX pattern and no lane enabled by CONTROL");
    stale_controls_reset();
    core_wait(500);

    // In test mode the synchronizers pass tx_rst_n through, so a pulse over
    // one clk_test edge must clear the TX ports there. cfg_rst_n is held to
    // keep the clk_cfg outputs still.
    step("test mode: tx_rst_n over one clk_test edge clears the TX ports");
    disrupt_all();
    @(negedge clk_core);
    cfg_rst_n = 1'b0;
    test_mode = 1'b1;
    repeat (3) @(posedge clk_test);
    #1.0;
    if ({tx0_data, tx1_data, tx2_data, tx3_data} == 80'h0) fail("test mode: no TX data to clear");
    tx_rst_n = 1'b0;
    @(posedge clk_test);
    #1.0;
    tx_rst_n = 1'b1;
    #1.0;
    if ({tx0_data, tx1_data, tx2_data, tx3_data} != 80'h0) begin
      fail($sformatf("test mode: TX sends %05h %05h %05h %05h after tx_rst_n over a clk_test edge", tx0_data, tx1_data,
                     tx2_data, tx3_data));
    end

    // Test mode with every reset asserted: the synchronizers pass the ports
    // through and the roots take clk_test, so the outputs stay forced low
    step("test mode with every reset asserted");
    disrupt_all();
    @(negedge clk_core);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    core_wait(4);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (20) @(posedge clk_test);
    if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, aux_tx_en, aux_tx, cfg_phase} !== 9'h000 ||
        {tx0_data, tx1_data, tx2_data, tx3_data} !== 80'h0) begin
      fail("outputs not held low in test mode with the resets asserted");
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_wait(4);
    @(negedge clk_core);
    rx_rst_n = 4'hF;
    tx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    hunt_from_heads();
    u_axi.expect_read(REG_ID, ID_VALUE);
    wait_running(20000.0, "after test mode");
    expect_start_at_marker("after test mode");
    if (phase_starts != releases) fail($sformatf("cfg_phase started %0d times for %0d releases of rst_n", phase_starts, releases));
  endtask

  // --------------------------------------------------------------------------
  // Each lane reset alone, then tx_rst_n
  // --------------------------------------------------------------------------
  // TX starts per lane, counted at each word after an idle one
  longint     tx_starts [LANES];
  logic [3:0] tx_idle = 4'hF;

  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    words = '{tx0_data, tx1_data, tx2_data, tx3_data};
    for (int lane = 0; lane < LANES; lane++) begin
      if (words[lane] == 20'h00000) begin
        tx_idle[lane] = 1'b1;
      end else if (tx_idle[lane]) begin
        tx_idle[lane] = 1'b0;
        tx_starts[lane]++;
      end
    end
  end

  task automatic pulse_tx_reset(input int cycles, input string what);
    longint resume;
    longint starts [LANES];
    disrupt_all();
    starts = tx_starts;
    resume = monitor_index[0] + 2 * (lttpr_pkg::TX_START_LEVEL - 2);
    @(negedge clk_tx);
    tx_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_tx);
    #0.3;
    tx_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_hunt_min[lane] < resume) monitor_hunt_min[lane] = resume;
    end
    u_axi.expect_read(REG_ID, ID_VALUE);
    wait_running(8000.0, what);
    for (int lane = 0; lane < LANES; lane++) begin
      if (tx_starts[lane] != starts[lane] + 1) begin
        fail($sformatf("%s: lane %0d TX started %0d times", what, lane, tx_starts[lane] - starts[lane]));
      end
    end
    for (int lane = 1; lane < LANES; lane++) begin
      if (monitor_mode[lane] == 0 && monitor_started_index[lane] != monitor_started_index[0]) begin
        fail($sformatf("%s: lane %0d starts at index %0d, lane 0 at %0d", what, lane,
                       monitor_started_index[lane], monitor_started_index[0]));
      end
    end
  endtask

  task automatic run_reset_lane();
    int cycles;
    source_rx_phase_ps = '{0, 800, 1600, 400};
    source_skew = '{0, 6, 11, 3};
    check_alignment = 1'b1;
    power_up();
    wait_running(20000.0, "start");
    core_wait(500);

    for (int lane = 0; lane < LANES; lane++) begin
      cycles = (lane % 2 == 0) ? 2 : 200;
      core_wait(37 + 53 * lane);
      disrupt_all();
      rx_clock_edges(lane, 1);
      #0.5;
      rx_rst_n[lane] = 1'b0;
      rx_clock_edges(lane, cycles);
      #0.5;
      rx_rst_n[lane] = 1'b1;
      if (history_head[lane] > monitor_hunt_min[lane]) monitor_hunt_min[lane] = history_head[lane];
      u_axi.expect_read(REG_ID, ID_VALUE);
      wait_running(20000.0, $sformatf("after rx%0d_rst_n", lane));
      expect_start_at_marker($sformatf("after rx%0d_rst_n", lane));
      core_wait(1500);
    end

    pulse_tx_reset(2, "after a short tx_rst_n");
    core_wait(1500);
    pulse_tx_reset(200, "after a long tx_rst_n");
    core_wait(1500);
    u_axi.expect_read(REG_STATUS, 32'h0000_03FF, 32'h0000_03FF);
  endtask

  // --------------------------------------------------------------------------
  // A lane down and back with the others running
  // --------------------------------------------------------------------------
  task automatic run_lane_down();
    longint gaps;
    source_rx_phase_ps = '{0, 1000, 500, 1700};
    source_skew = '{0, 2, 9, 4};
    check_alignment = 1'b1;
    power_up();
    wait_running(20000.0, "start");
    core_wait(500);
    clear_irq();

    disrupt_all();
    gaps = monitor_gaps[0];
    @(negedge clk_rx2);
    rx_rst_n[2] = 1'b0;
    monitor_mode[2] = 2;
    wait_running(20000.0, "lane 2 down");
    expect_irq_bit(IRQ_UNDERFLOW, monitor_gaps[0] != gaps, "lane 2 down, underflow as seen at the TX port");
    u_axi.expect_read(REG_STATUS, 32'h0000_01B0, 32'h0000_01F0);
    core_wait(2000);

    pulse_tx_reset(3, "tx_rst_n with lane 2 down");
    core_wait(2000);

    disrupt_all();
    @(negedge clk_rx2);
    rx_rst_n[2] = 1'b1;
    monitor_mode[2] = 0;
    monitor_hunt_min[2] = history_head[2];
    wait_running(20000.0, "lane 2 back");
    expect_start_at_marker("lane 2 back");
    core_wait(2500);
    u_axi.expect_read(REG_STATUS, 32'h0000_03FF, 32'h0000_03FF);
  endtask

  // --------------------------------------------------------------------------
  // Register access, collisions, override patterns
  // --------------------------------------------------------------------------
  longint irq_rise_edge = 0;
  logic   irq_rose      = 1'b0;

  always @(posedge irq) begin
    irq_rise_edge = u_axi.edges;
    irq_rose = 1'b1;
  end

  task automatic run_axi();
    logic [7:0]  none [$];
    logic [7:0]  reply [$];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      commit;
    longint      start_edge;
    longint      write_latency;
    longint      event_delay;
    longint      target;
    int          same_cycle;
    logic [15:0] counts [4];
    logic [15:0] other [4];
    logic [15:0] first;

    source_rx_period_ps = '{2 * core_period_ps, 2 * core_period_ps, 2 * core_period_ps, 2 * core_period_ps};
    source_rx_phase_ps = '{0, 300, 700, 1100};
    tx_period_ps = 2 * core_period_ps;
    tx_phase_ps = 500;
    check_alignment = 1'b1;
    power_up();
    wait_running(20000.0, "start");

    // Reset values, access kinds, strobes
    step("Reset values, access kinds, strobes");
    u_axi.expect_read(REG_ID, ID_VALUE);
    u_axi.expect_read(REG_CONTROL, CONTROL_RESET, 32'h0007_713F);
    u_axi.expect_read(REG_IRQ_ENABLE, 32'h0, 32'h3F);
    u_axi.expect_read(REG_AUX_HALF_BIT, 32'd266, 32'h3FF);
    u_axi.expect_read(REG_COUNTER_CLEAR, 32'h0);
    u_axi.expect_read(REG_SUBSTITUTE, 32'h0, 32'h81FF_01FF);
    u_axi.expect_read(REG_CUSTOM0, 32'h0);
    u_axi.expect_read(REG_CUSTOM1, 32'h0);
    u_axi.expect_read(REG_CUSTOM2, 32'h0, 32'h0000_FFFF);
    u_axi.expect_read(REG_TRAINING, 32'h5500_0000);
    u_axi.expect_read(12'h100, 32'h0);
    u_axi.write(12'h100, 32'hFFFF_FFFF);
    u_axi.write(12'hFFC, 32'hFFFF_FFFF);
    u_axi.expect_read(12'h100, 32'h0);
    u_axi.expect_read(12'hFFC, 32'h0);
    u_axi.write(REG_ID, 32'h0);
    u_axi.expect_read(REG_ID, ID_VALUE);
    u_axi.write(REG_CUSTOM0, 32'h1122_3344);
    u_axi.write(REG_CUSTOM0, 32'hAABB_CCDD, 4'b0101);
    u_axi.expect_read(REG_CUSTOM0, 32'h11BB_33DD);
    u_axi.write(REG_CUSTOM2, 32'hFFFF_CAFE);
    u_axi.expect_read(REG_CUSTOM2, 32'h0000_CAFE);

    // Reserved bits read 0, an AUX half bit below 4 is stored as 4
    step("Reserved bits read 0, an AUX half bit below 4 is stored as 4");
    u_axi.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_axi.expect_read(REG_IRQ_ENABLE, 32'h0000_003F);
    u_axi.write(REG_IRQ_ENABLE, 32'h0);
    u_axi.write(REG_SUBSTITUTE, 32'h7FFF_FFFF);
    u_axi.expect_read(REG_SUBSTITUTE, 32'h01FF_01FF);
    u_axi.write(REG_SUBSTITUTE, 32'h0);
    u_axi.write(REG_AUX_HALF_BIT, 32'hFFFF_FFFF);
    u_axi.expect_read(REG_AUX_HALF_BIT, 32'h0000_03FF);
    u_axi.write(REG_AUX_HALF_BIT, 32'd2);
    u_axi.expect_read(REG_AUX_HALF_BIT, 32'd4);
    u_axi.write(REG_CONTROL, 32'hFFFF_F0FF);
    u_axi.expect_read(REG_CONTROL, 32'h0007_703F);
    u_axi.write(REG_CONTROL, CONTROL_RESET);
    u_axi.expect_read(REG_CONTROL, CONTROL_RESET);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    u_axi.expect_read(REG_COUNTER_CLEAR, 32'h0);
    u_axi.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFC0);
    u_axi.expect_read(REG_STATUS, 32'h0010_03FF, 32'hFFFF_FFFF);
    u_axi.expect_read(REG_TRAINING, 32'h5500_0000);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = 0; offset < 16; offset += 4) begin
        u_axi.expect_read(REG_LANE + 12'(16 * lane + offset), 32'h0, 32'hFFFF_0000);
      end
    end

    // Read and write of one register in one cycle: the read sees the old value
    step("Read and write of one register in one cycle: the read sees the old value");
    same_cycle = 0;
    for (int offset = -2; offset <= 2; offset++) begin
      old_value = 32'h0101_0101 * (offset + 5);
      new_value = ~old_value;
      u_axi.write(REG_CUSTOM1, old_value);
      fork
        begin
          if (offset > 0) repeat (offset) u_axi.sample_point();
          u_axi.read(REG_CUSTOM1, value);
        end
        begin
          if (offset < 0) repeat (-offset) u_axi.sample_point();
          u_axi.write(REG_CUSTOM1, new_value);
        end
      join
      // A read whose address is taken at or before the edge that completes
      // the write returns the old value, a later one the new value
      commit = (u_axi.aw_edge > u_axi.w_edge) ? u_axi.aw_edge : u_axi.w_edge;
      if (u_axi.ar_edge == commit) same_cycle++;
      if (u_axi.ar_edge <= commit && value !== old_value) begin
        fail($sformatf("read taken at edge %0d with the write completed at %0d returns %08h, not the old %08h", u_axi.ar_edge, commit, value, old_value));
      end
      if (u_axi.ar_edge > commit && value !== new_value) begin
        fail($sformatf("read taken at edge %0d after the write completed at %0d returns %08h, not the new %08h", u_axi.ar_edge, commit, value, new_value));
      end
    end
    if (same_cycle == 0) fail("no trial put a read and a write of one register on the same edge");

    // W1C against a same-cycle event: AUX request answered
    step("W1C against a same-cycle event: AUX request answered");
    u_axi.write(REG_AUX_HALF_BIT, 32'd4);
    u_aux.half_bit = 4;
    u_axi.write(REG_IRQ_ENABLE, 32'h1 << IRQ_AUX);
    clear_irq();
    start_edge = u_axi.edges;
    u_axi.write(REG_CUSTOM2, 32'h0);
    write_latency = ((u_axi.aw_edge > u_axi.w_edge) ? u_axi.aw_edge : u_axi.w_edge) - start_edge;
    irq_rose = 1'b0;
    u_aux.transact(AUX_READ, 20'hF0000, 1, none, reply);
    core_wait(20);
    if (!irq_rose) fail("AUX request answered without raising irq");
    event_delay = irq_rise_edge - u_aux.stop_end_edge;
    $display("W1C sweep: irq rises %0d clk_cfg edges after the request, a write lands %0d edges after it starts", event_delay, write_latency);
    for (int offset = -2; offset <= 0; offset++) begin
      clear_irq();
      core_wait(8);
      u_axi.expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_AUX);
      irq_rose = 1'b0;
      fork
        u_aux.transact(AUX_READ, 20'hF0000, 1, none, reply);
        begin
          wait (u_aux.sending === 1'b1);
          wait (u_aux.sending === 1'b0);
          target = u_aux.stop_end_edge + event_delay + offset - write_latency;
          while (u_axi.edges < target) @(negedge clk_core);
          u_axi.write(REG_IRQ_STATUS, 32'h1 << IRQ_AUX);
        end
      join
      core_wait(8);
      u_axi.read(REG_IRQ_STATUS, value);
      if (!value[IRQ_AUX] && !irq_rose) fail($sformatf("W1C at offset %0d lost the AUX answered event", offset));
      if (value[IRQ_AUX] && irq !== 1'b1) fail("IRQ_STATUS bit set and enabled, irq low");
    end

    // A W1C write clears only with wstrb[0]
    step("A W1C write clears only with wstrb[0]");
    u_aux.transact(AUX_READ, 20'hF0000, 1, none, reply);
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F, 4'b1110);
    u_axi.expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_AUX, 32'h1 << IRQ_AUX);
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F, 4'b0001);
    u_axi.expect_read(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_AUX);
    core_wait(4);
    if (irq !== 1'b0) fail("irq stays high with IRQ_STATUS clear");

    // Counter clear against increments in every cycle
    step("Counter clear against increments in every cycle");
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) begin
      monitor_mode[lane] = 3;
      source_mode[lane] = 1;
      source_pattern[lane] = MODE_TPS1;
    end
    u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | 32'h0000_000F | (32'(MODE_TPS1) << 16));
    wait_status(32'h0000_3C00, 32'h0000_3C00, 5000.0, "checker lock on TPS1");
    custom_pattern = {10{8'hB5}};
    for (int lane = 0; lane < LANES; lane++) source_pattern[lane] = MODE_CUSTOM;
    core_wait(2000);
    for (int trial = 0; trial < 3; trial++) begin
      read_lane(1, other[0], other[1], other[2], other[3]);
      read_lane(0, counts[0], counts[1], counts[2], counts[3]);
      first = counts[0];
      if (first < 500) fail($sformatf("lane 0 counts only %0d symbol errors before the clear", first));
      repeat (trial) u_axi.sample_point();
      u_axi.write(REG_COUNTER_CLEAR, 32'h1);
      u_axi.read(REG_LANE, value);
      if (value[15:0] >= first || value[15:0] > 16'd400) begin
        fail($sformatf("lane 0 symbol errors %0d after a clear, %0d old_value", value[15:0], first));
      end
      u_axi.read(REG_LANE + 12'h010, value);
      if (value[15:0] <= other[0]) fail("clearing lane 0 cleared lane 1");
      core_wait(600);
    end

    // COUNTER_CLEAR acts only with wstrb[0]
    step("COUNTER_CLEAR acts only with wstrb[0]");
    read_lane(0, counts[0], counts[1], counts[2], counts[3]);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F, 4'b1110);
    u_axi.read(REG_LANE, value);
    if (value[15:0] < counts[0]) fail("COUNTER_CLEAR without wstrb[0] cleared lane 0");

    // Four patterns by override, each received as another one
    step("TPS2, TPS3, PRBS7 and CUSTOM80 by override, the checker on another pattern");
    for (int pair = 0; pair < 4; pair++) begin
      int sent;
      int received;
      sent = (pair < 2) ? MODE_TPS2 + pair : MODE_PRBS7 + pair - 2;
      received = (pair < 2) ? MODE_TPS3 - pair : MODE_CUSTOM - pair + 2;
      disrupt_all();
      custom_pattern = 80'h0123_4567_89AB_CDEF_F00D;
      u_axi.write(REG_CUSTOM0, custom_pattern[31:0]);
      u_axi.write(REG_CUSTOM1, custom_pattern[63:32]);
      u_axi.write(REG_CUSTOM2, 32'(custom_pattern[79:64]));
      for (int lane = 0; lane < LANES; lane++) begin
        source_pattern[lane] = received;
        monitor_mode[lane] = 1;
        monitor_pattern[lane] = sent;
      end
      u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | 32'h0000_000F | (32'(sent) << 12) | (32'(received) << 16));
      wait_running(5000.0, $sformatf("pattern %0d by override", sent));
      wait_status(32'h0000_3C00, 32'h0000_3C00, 5000.0, $sformatf("checker lock on pattern %0d", received));
      u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
      core_wait(1000);
      source_pattern_err[pair] = 1;
      core_wait(1000);
      for (int lane = 0; lane < LANES; lane++) expect_counters(lane, (lane == pair) ? 1 : 0, 0, 0, -1);
    end

    // The reserved TX pattern forwards
    step("The reserved TX pattern 7 forwards");
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) begin
      source_mode[lane] = 0;
      monitor_mode[lane] = 0;
    end
    u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | CONTROL_RESET | (32'd7 << 12));
    wait_running(5000.0, "TX pattern 7");
    core_wait(600);
  endtask

  // --------------------------------------------------------------------------
  // Training over AUX
  // --------------------------------------------------------------------------
  task automatic snoop_write(input logic [19:0] address, input logic [7:0] data [$], input int pattern,
                             input logic [3:0] pattern_lanes);
    logic [7:0] none [$];
    u_aux.expect_reply = 1'b0;
    disrupt_all();
    u_aux.request(AUX_WRITE, address, data.size(), data);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!pattern_lanes[lane]) continue;
      if (pattern == MODE_OFF) begin
        source_mode[lane] = 0;
        monitor_mode[lane] = 0;
      end else begin
        source_mode[lane] = 1;
        source_pattern[lane] = pattern;
        monitor_mode[lane] = 1;
        monitor_pattern[lane] = pattern;
      end
    end
    repeat ((64 + 8) * u_aux.half_bit) u_aux.sample_point();
    u_aux.sink_reply(0);
  endtask

  // One wrong symbol from every source: each checker counts it, and the
  // regenerated pattern at TX stays clean
  task automatic one_error_each(input string what);
    logic [15:0] counts [4];
    for (int lane = 0; lane < LANES; lane++) source_pattern_err[lane] = 1;
    core_wait(600);
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, counts[0], counts[1], counts[2], counts[3]);
      if (counts[0] != 16'd1) fail($sformatf("%s: lane %0d counts %0d symbol errors for one wrong symbol", what, lane, counts[0]));
    end
  endtask

  task automatic run_training();
    logic [7:0]  none [$];
    logic [7:0]  reply [$];
    logic [7:0]  data [$];
    logic [31:0] value;
    source_rx_phase_ps = '{0, 400, 800, 1200};
    check_alignment = 1'b1;

    // The AUX requests come first, on quiet RX lines, which keeps the run
    // short; traffic starts before the first training pattern
    for (int lane = 0; lane < LANES; lane++) source_mode[lane] = 3;
    power_up();
    u_axi.write(REG_AUX_HALF_BIT, 32'd4);
    u_aux.half_bit = 4;
    u_axi.expect_read(REG_AUX_HALF_BIT, 32'd4, 32'h3FF);
    u_axi.write(REG_IRQ_ENABLE, 32'h0000_0030);

    // This hop's own range
    step("This hop's own range: a burst over F0002h..F0004h stores only F0003h");
    data = '{8'h11, 8'hAA, 8'h22};
    u_aux.transact(AUX_WRITE, 20'hF0002, 3, data, reply);
    if (reply.size() != 0) fail("AUX write reply carries data");
    expect_irq_bit(IRQ_AUX, 1'b1, "AUX request answered");
    u_axi.expect_read(REG_TRAINING, 32'hAA00_0000, 32'hFF00_0000);
    u_aux.transact(AUX_READ, 20'hF0000, 5, none, reply);
    if (reply.size() != 5 || reply[0] != 8'h14 || reply[1] != 8'h1E || reply[2] != 8'h80 || reply[3] != 8'hAA || reply[4] != 8'h04) begin
      fail($sformatf("AUX read F0000h..F0004h returned %p", reply));
    end

    // A burst from the range's end runs past it and is still answered
    step("A burst from the range's end runs past it and is still answered");
    u_aux.transact(AUX_READ, 20'hF02FE, 4, none, reply);
    if (reply.size() != 4 || reply[0] != 0 || reply[1] != 0 || reply[2] != 0 || reply[3] != 0) fail($sformatf("AUX read F02FEh returned %p", reply));

    // Requests that are not answered, then the sink's reply
    step("Requests that are not answered, then the sink's reply");
    u_aux.silent(AUX_READ, 20'h00200, 1, none);
    u_aux.sink_reply(1);
    data = '{8'h03};
    u_aux.silent(4'b0000, 20'h00102, 1, data);
    u_aux.sink_reply(0);
    u_axi.expect_read(REG_TRAINING, 32'hAA00_0000);

    // A missing sink reply times out after 1024 half bits
    step("A missing sink reply times out after 1024 half bits");
    u_aux.silent(AUX_READ, 20'h00300, 1, none);
    repeat (1024 * 4 + 64) u_aux.sample_point();
    u_aux.transact(AUX_READ, 20'hF0002, 1, none, reply);
    if (reply.size() != 1 || reply[0] != 8'h80) fail("AUX read after a reply timeout");

    step("traffic on");
    for (int lane = 0; lane < LANES; lane++) source_mode[lane] = 0;
    wait_running(20000.0, "traffic");
    expect_start_at_marker("traffic");

    // TPS1 with scrambling off, snooped from a burst that starts below 00100h
    step("TPS1 with scrambling off, snooped from a burst that starts below 00100h");
    clear_irq();
    data = '{8'h11, 8'h1E, 8'h84, 8'h21};
    snoop_write(20'h000FF, data, MODE_TPS1, 4'hF);
    u_axi.expect_read(REG_TRAINING, 32'hAA21_041E);
    expect_irq_bit(IRQ_TRAINING, 1'b1, "TPS1 set");
    wait_running(5000.0, "TPS1");
    u_axi.expect_read(REG_STATUS, 32'h0001_3C00, 32'h001F_3C00);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    core_wait(600);
    source_pattern_err[3] = 1;
    core_wait(600);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, lane == 3 ? 1 : 0, 0, 0, -1);

    // A request during training is handled as at any other time
    step("A request during training is handled as at any other time");
    u_aux.transact(AUX_READ, 20'hF0001, 1, none, reply);
    if (reply.size() != 1 || reply[0] != 8'h1E) fail("AUX read during training");

    // TPS2, TPS3 and TPS4
    step("TPS2, TPS3 and TPS4");
    data = '{8'h22};
    snoop_write(20'h00102, data, MODE_TPS2, 4'hF);
    wait_running(5000.0, "TPS2");
    wait_status(32'h0001_3C00, 32'h0000_3C00, 3000.0, "TPS2");
    u_axi.expect_read(REG_STATUS, 32'h0002_3C00, 32'h001F_3C00);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    core_wait(300);
    one_error_each("TPS2");

    // After a fresh lock on TPS2 only K28.5 sets the disparity, and always
    // from the first group of a word. TPS2 has no SR, so deskew realigns on a
    // spell of traffic.
    step("A K28.5 in the wrong form after a fresh lock on TPS2");
    disrupt_all();
    @(negedge clk_rx0);
    rx_rst_n = 4'h0;
    core_wait(10);
    rx_rst_n = 4'hF;
    wait_status(32'h0000_000F, 32'h0000_000F, 3000.0, "lock on TPS2 after the lane resets");
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    core_wait(100);
    for (int lane = 0; lane < LANES; lane++) source_disparity[lane] = 1;
    core_wait(300);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, -1, 0, 1, -1);
    for (int lane = 0; lane < LANES; lane++) source_mode[lane] = 0;
    wait_status(32'h0000_0100, 32'h0000_0100, 5000.0, "deskew aligned on traffic");
    for (int lane = 0; lane < LANES; lane++) source_mode[lane] = 1;
    wait_running(5000.0, "TPS2 after the lane resets");
    data = '{8'h23};
    snoop_write(20'h00102, data, MODE_TPS3, 4'hF);
    wait_running(5000.0, "TPS3");
    wait_status(32'h0000_3C00, 32'h0000_3C00, 3000.0, "TPS3");
    u_axi.expect_read(REG_STATUS, 32'h0003_3C00, 32'h001F_3C00);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    core_wait(600);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, 0, 0, 0, -1);
    one_error_each("TPS3");
    data = '{8'h07};
    snoop_write(20'h00102, data, MODE_TPS4, 4'hF);
    wait_running(5000.0, "TPS4");
    wait_status(32'h0000_3C00, 32'h0000_3C00, 3000.0, "TPS4");
    u_axi.read(REG_STATUS, value);
    if (!value[20] || (value[19:16] != 4'd4 && value[19:16] != 4'd7)) fail($sformatf("STATUS %08h during TPS4", value));
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    core_wait(800);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, 0, 0, 0, -1);
    one_error_each("TPS4");

    // Training off, then two lanes
    step("Training off, then two lanes");
    data = '{8'h00};
    snoop_write(20'h00102, data, MODE_OFF, 4'hF);
    wait_running(10000.0, "training off");
    u_axi.expect_read(REG_STATUS, 32'h0010_03FF, 32'h001F_03FF);
    core_wait(300);
    data = '{8'h02};
    snoop_write(20'h00101, data, MODE_OFF, 4'h0);
    monitor_mode[2] = 2;
    monitor_mode[3] = 2;
    wait_running(10000.0, "two lanes");
    u_axi.expect_read(REG_STATUS, 32'h0000_0130, 32'h0000_01F0);
    core_wait(400);
    data = '{8'h04};
    snoop_write(20'h00101, data, MODE_OFF, 4'hF);
    wait_running(10000.0, "four lanes again");
    expect_start_at_marker("four lanes again");
    core_wait(400);
    u_axi.expect_read(REG_TRAINING, 32'hAA00_041E);
  endtask

  // --------------------------------------------------------------------------
  // FEC pass-through with injected errors and a rewrite
  // --------------------------------------------------------------------------
  localparam int FEC_CLEAN_BLOCKS = 12;

  task automatic run_fec();
    logic        raised;
    logic [15:0] counts [4];
    longint      blocks;
    source_fec = 1'b1;
    source_d102_weight = 3;
    source_rx_phase_ps = '{0, 900, 300, 1500};
    source_skew = '{0, 4, 9, 2};
    u_source1.rd = 1'b1;
    u_source3.rd = 1'b1;
    monitor_fec = 1'b1;
    check_alignment = 1'b1;
    power_up();
    u_axi.write(REG_CONTROL, CONTROL_RESET | CONTROL_FEC);
    wait_running(20000.0, "FEC start");
    keep_start();
    blocks = monitor_blocks[0];
    while (monitor_blocks[0] < blocks + 2) core_wait(100);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    blocks = monitor_blocks[0];
    while (monitor_blocks[0] < blocks + 3) core_wait(100);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, -1, 0, 0, 0);

    // D3.0 flipped to D3.1 on lane 0, a code violation on lane 2
    step("D3.0 flipped to D3.1 on lane 0, a code violation on lane 2");
    source_flip[0] = 1;
    source_violations[2] = 1;
    blocks = monitor_blocks[0];
    while (monitor_blocks[0] < blocks + 3) core_wait(100);
    if (monitor_error_blocks[0] != 1 || monitor_error_blocks[2] != 1) begin
      fail($sformatf("injected errors seen in %0d and %0d blocks at TX", monitor_error_blocks[0], monitor_error_blocks[2]));
    end
    read_lane(0, counts[0], counts[1], counts[2], counts[3]);
    if (counts[1] != 0 || counts[2] == 0 || counts[3] != 1) fail($sformatf("lane 0 after D3.0 to D3.1: code %0d disparity %0d fec %0d", counts[1], counts[2], counts[3]));
    expect_counters(1, -1, 0, 0, 0);
    expect_counters(2, -1, 1, -1, 1);
    expect_counters(3, -1, 0, 0, 0);

    // D10.2 rewritten as D3.0 inside the blocks
    step("D10.2 rewritten as D3.0 inside the blocks");
    disrupt_all();
    u_axi.write(REG_SUBSTITUTE, 32'h8000_0000 | (32'h003 << 16) | 32'h04A);
    expect_sub_en = 1'b1;
    expect_sub_match = SYM_D102;
    expect_sub_value = SYM_D30;
    resync_all();
    wait_running(10000.0, "substitution on");
    blocks = monitor_blocks[0];
    while (monitor_blocks[0] < blocks + FEC_CLEAN_BLOCKS) core_wait(500);
    read_lane(0, counts[0], counts[1], counts[2], counts[3]);
    if (counts[3] != 1) fail($sformatf("lane 0 FEC errors %0d after the rewrite, expected the one injected", counts[3]));
    expect_counters(1, -1, 0, 0, 0);
    expect_counters(3, -1, 0, 0, 0);
    $display("FEC: %0d clean blocks checked per lane with the rewrite", monitor_blocks[0] - blocks);
    expect_kept_start("FEC start");

    // Lane 3's blocks start eight symbols early while its SRs stay in step:
    // the block-start word bits differ and raise the deskew error
    step("FEC block starts out of step on lane 3");
    disrupt_all();
    clear_irq();
    source_fec_shift[3] = 8;
    wait_deskew_error(4.0 * real'(FEC_BLOCK * source_rx_period_ps[0]) / 2000.0, raised);
    if (!raised) fail("FEC block starts eight symbols apart raised no deskew error");
    source_fec_shift[3] = 0;
    wait_running(20000.0, "FEC block starts in step again");
    clear_irq();
    blocks = monitor_blocks[0];
    while (monitor_blocks[0] < blocks + 2) core_wait(100);
    expect_irq_bit(IRQ_DESKEW, 1'b0, "FEC block starts in step again");
  endtask

  // --------------------------------------------------------------------------
  // False SR patterns and loss of lock
  // --------------------------------------------------------------------------
  localparam string CASE_FALSE_SR    = "tests/cases/false_sr_rx.hex";
  localparam string CASE_FALSE_SR_TX = "tests/cases/false_sr_tx.hex";
  localparam int    CASE_LEAD_BITS   = 7;

  logic [20:0] case_tx [8192];
  int          case_tx_length = 0;
  int          case_tx_position [LANES];
  logic        case_tx_compare = 1'b0;

  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    if (case_tx_compare) begin
      words = '{tx0_data, tx1_data, tx2_data, tx3_data};
      for (int lane = 0; lane < LANES; lane++) begin
        if (case_tx_position[lane] == 0 && words[lane] == 20'h0) continue;
        if (case_tx_position[lane] >= case_tx_length) continue;
        if (words[lane] !== case_tx[case_tx_position[lane]][19:0]) begin
          fail($sformatf("lane %0d TX word %0d is %05h, the model gives %05h", lane, case_tx_position[lane],
                         words[lane], case_tx[case_tx_position[lane]][19:0]));
          case_tx_position[lane] = case_tx_length;
        end else begin
          case_tx_position[lane]++;
        end
      end
    end
  end

  localparam int ILLEGAL_FORMS = 6;

  // Illegal D.x.7 and K28.7 forms
  function automatic logic [9:0] illegal_form(input int k);
    case (k)
      0:       return code_group(6'b110100, 4'b0001);
      1:       return code_group(6'b100011, 4'b1110);
      2:       return code_group(6'b001111, 4'b0001);
      3:       return code_group(6'b011101, 4'b1000);
      4:       return code_group(6'b011100, 4'b0001);
      default: return code_group(6'b001011, 4'b1110);
    endcase
  endfunction

  // First index from here on with count data slots in a row
  function automatic longint data_slot_at(input longint index, input int count);
    logic clear;
    forever begin
      clear = 1'b1;
      for (int i = 0; i < count; i++) if ((index + i) % BS_SPACING == 0) clear = 1'b0;
      if (clear) return index;
      index++;
    end
  endfunction

  task automatic run_false_sr();
    logic [15:0] counts [4];
    longint      index;
    int          clean;
    logic [3:0]  lost;
    int          length;
    logic [31:0] value;
    real         limit;
    source_rx_phase_ps = '{0, 0, 0, 0};
    for (int lane = 0; lane < LANES; lane++) source_mode[lane] = 3;
    for (int i = 0; i < 8192; i++) case_tx[i] = 21'h100000;
    $readmemh(CASE_FALSE_SR_TX, case_tx);
    while (case_tx_length < 8192 && !case_tx[case_tx_length][20]) case_tx_length++;
    length = u_source0.load_case(CASE_FALSE_SR, CASE_LEAD_BITS);
    void'(u_source1.load_case(CASE_FALSE_SR, CASE_LEAD_BITS));
    void'(u_source2.load_case(CASE_FALSE_SR, CASE_LEAD_BITS));
    void'(u_source3.load_case(CASE_FALSE_SR, CASE_LEAD_BITS));
    if (length < 1000 || case_tx_length < 1000) fail("false SR case files missing or short");
    check_alignment = 1'b1;
    power_up();
    u_axi.write(REG_IRQ_ENABLE, 32'h0000_0004);
    core_wait(500);
    u_axi.expect_read(REG_STATUS, 32'h0010_0000);

    // The case stream on all lanes from a clk_rx edge, and the model's TX words
    step("The case stream on all lanes from a clk_rx edge, and the model's TX words");
    for (int lane = 0; lane < LANES; lane++) case_tx_position[lane] = 0;
    case_tx_compare = 1'b1;
    @(posedge clk_rx0);
    for (int lane = 0; lane < LANES; lane++) source_mode[lane] = 2;
    wait_running(8000.0, "false SR case");
    expect_start_at_marker("false SR case");
    limit = $realtime + real'(length) * real'(source_rx_period_ps[0]) / 1000.0 + 200.0;
    while (u_source0.file_position < length - 150 && $realtime < limit) core_wait(50);
    u_axi.expect_read(REG_STATUS, 32'h0000_03FF, 32'h0000_03FF);
    u_axi.expect_read(REG_IRQ_STATUS, 32'h0, 32'h4);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, -1, 0, 0, -1);
    while (u_source0.file_position < length && $realtime < limit) core_wait(50);
    disrupt_all();
    case_tx_compare = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (case_tx_position[lane] < case_tx_length - 64) begin
        fail($sformatf("lane %0d matched %0d of the model's %0d TX words", lane, case_tx_position[lane], case_tx_length));
      end
    end

    // Own traffic with false pairs at a place of its own in each lane
    step("Own traffic with false pairs at a place of its own in each lane");
    rx_rst_n = 4'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      source_mode[lane] = 0;
      source_false_sr[lane] = 1'b1;
    end
    core_wait(10);
    rx_rst_n = 4'hF;
    hunt_from_heads();
    wait_running(20000.0, "false pairs in traffic");
    core_wait(3000);
    disrupt_all();
    @(negedge clk_core);
    rst_n = 1'b0;
    core_wait(3);
    rst_n = 1'b1;
    hunt_from_heads();
    wait_running(20000.0, "alignment among false pairs");
    expect_start_at_marker("alignment among false pairs");
    core_wait(3000);
    u_axi.write(REG_IRQ_ENABLE, 32'h0000_0004);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    clear_irq();

    // One code violation: counted, forwarded raw, lock held. One group in
    // the other disparity's form: counted, forwarded as its symbol.
    step("One code violation and one disparity error");
    source_violations[1] = 1;
    source_disparity[3] = 1;
    core_wait(2000);
    expect_counters(1, -1, 1, -1, -1);
    expect_counters(0, -1, 0, 0, -1);
    read_lane(3, counts[0], counts[1], counts[2], counts[3]);
    if (counts[1] != 0 || counts[2] == 0) fail($sformatf("lane 3 after a disparity error: code %0d disparity %0d", counts[1], counts[2]));
    u_axi.expect_read(REG_STATUS, 32'h0000_03FF, 32'h0000_03FF);
    u_axi.expect_read(REG_IRQ_STATUS, 32'h0, 32'h4);

    // Each illegal form twice, to meet both decoders of a word
    step("Illegal D.x.7 and K28.7 forms: counted, forwarded raw, lock held");
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    for (int lane = 0; lane < LANES; lane++) begin
      index = history_head[lane] + 100;
      for (int k = 0; k < ILLEGAL_FORMS; k++) begin
        index = data_slot_at(index + 290, 2);
        for (int i = 0; i < 2; i++) begin
          source_illegal_index[lane].push_back(index + i);
          source_illegal_group[lane].push_back(illegal_form(k));
        end
      end
    end
    while (source_illegal_index[0].size() > 0 || source_illegal_index[3].size() > 0) core_wait(100);
    core_wait(100);
    for (int lane = 0; lane < LANES; lane++) expect_counters(lane, -1, 2 * ILLEGAL_FORMS, -1, -1);
    u_axi.expect_read(REG_STATUS, 32'h0000_03FF, 32'h0000_03FF);
    u_axi.expect_read(REG_IRQ_STATUS, 32'h0, 32'h4);

    // D31.A7, a violation whose low nine bits read as D10.2, passes raw
    // while D10.2 is substituted
    step("Substitution leaves a raw group alone");
    disrupt_all();
    u_axi.write(REG_SUBSTITUTE, 32'h8000_0000 | (32'h003 << 16) | 32'h04A);
    expect_sub_en = 1'b1;
    expect_sub_match = SYM_D102;
    expect_sub_value = SYM_D30;
    resync_all();
    wait_running(10000.0, "substitution on");
    for (int lane = 0; lane < LANES; lane++) begin
      source_illegal_index[lane].push_back(data_slot_at(history_head[lane] + 100, 1));
      source_illegal_group[lane].push_back(code_group(6'b010100, 4'b1000));
    end
    while (source_illegal_index[0].size() + source_illegal_index[1].size() +
           source_illegal_index[2].size() + source_illegal_index[3].size() > 0) core_wait(20);
    core_wait(200);
    disrupt_all();
    u_axi.write(REG_SUBSTITUTE, 32'h0);
    expect_sub_en = 1'b0;
    resync_all();
    wait_running(10000.0, "substitution off");

    // Lock threshold: 255 and 258 clean symbols before a fourth violation
    step("Lock threshold: a fourth violation after 255 clean symbols");
    for (int trial = 0; trial < 3; trial++) begin
      clean = (trial < 2) ? 255 : 258;
      clear_irq();
      if (trial < 2) disrupt_all();
      for (int lane = 0; lane < LANES; lane++) begin
        index = data_slot_at(history_head[lane] + 200, 3);
        while (index % 2 != trial % 2 || data_slot_at(index + 3 + clean, 1) != index + 3 + clean) begin
          index = data_slot_at(index + 1, 3);
        end
        for (int i = 0; i < 3; i++) source_illegal_index[lane].push_back(index + i);
        source_illegal_index[lane].push_back(index + 3 + clean);
        for (int i = 0; i < 4; i++) source_illegal_group[lane].push_back(GROUP_INVALID);
      end
      while (source_illegal_index[0].size() + source_illegal_index[1].size() +
             source_illegal_index[2].size() + source_illegal_index[3].size() > 0) core_wait(20);
      lost = '0;
      repeat (24) begin
        u_axi.read(REG_STATUS, value);
        lost |= ~value[3:0];
      end
      u_axi.read(REG_IRQ_STATUS, value);
      if (trial < 2 && lost != 4'hF) fail($sformatf("four violations with %0d clean symbols before the fourth: lock lost on lanes %b only", clean, lost));
      if (trial == 2 && (lost != 4'h0 || value[IRQ_LOCK])) fail($sformatf("four violations with %0d clean symbols before the fourth: lock lost on lanes %b", clean, lost));
      if (trial < 2) begin
        hunt_from_heads();
        wait_running(20000.0, "relock after four violations");
        expect_start_at_marker("relock after four violations");
      end
    end
    u_axi.expect_read(REG_STATUS, 32'h0000_03FF, 32'h0000_03FF);

    // A burst of violations and a bit slip lose lock, then the lane returns
    step("A burst of violations and a bit slip lose lock, then the lane returns");
    disrupt_all();
    source_garbage[2] = 64;
    u_source2.slip(7);
    limit = $realtime + 5000.0;
    do begin
      core_wait(100);
      u_axi.read(REG_IRQ_STATUS, value);
    end while (!value[IRQ_LOCK] && $realtime < limit);
    if (!value[IRQ_LOCK]) fail("a burst of code violations did not lose lock");
    if (irq !== 1'b1) fail("lock lost does not raise irq");
    monitor_hunt_min[2] = history_head[2];
    wait_running(20000.0, "relock after the burst");
    expect_start_at_marker("relock after the burst");
    core_wait(2000);
    u_axi.expect_read(REG_STATUS, 32'h0000_03FF, 32'h0000_03FF);
  endtask

  // --------------------------------------------------------------------------
  // clk_tx and clk_core pauses, elastic buffer overruns
  // --------------------------------------------------------------------------
  localparam int OVERRUN_PERIOD_PS = 1500;

  task automatic run_tx_pause();
    longint      lead [LANES];
    longint      symbols;
    longint      resume [LANES];
    longint      resyncs [LANES];
    logic [31:0] value;
    source_rx_phase_ps = '{0, 700, 1400, 2100};
    source_skew = '{0, 3, 1, 5};
    check_alignment = 1'b1;
    power_up();
    u_axi.write(REG_IRQ_ENABLE, 32'h0000_000F);
    wait_running(20000.0, "start");
    core_wait(1000);
    clear_irq();

    // clk_tx stops for 20 cycles with no reset: the TX FIFOs fill up and
    // must then deliver every word they hold
    step("clk_tx stops without a reset");
    @(negedge clk_tx);
    tx_pause = 1'b1;
    #(20.0 * real'(tx_period_ps) / 1000.0);
    for (int lane = 0; lane < LANES; lane++) monitor_jump_from[lane] = monitor_index[lane] + 2 * lttpr_pkg::FIFO_DEPTH;
    tx_pause = 1'b0;
    while (monitor_index[0] < monitor_jump_from[0]) @(negedge clk_tx);
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) monitor_jump_from[lane] = longint'(1) << 62;
    core_wait(500);
    pulse_tx_reset(4, "tx_rst_n after the clk_tx pause");
    core_wait(1500);

    // clk_core stops: the elastic buffers fill up, the TX FIFOs drain
    step("clk_core stops: the elastic buffers fill up, the TX FIFOs drain");
    clear_irq();
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) resyncs[lane] = monitor_resyncs[lane];
    @(negedge clk_core);
    core_pause = 1'b1;
    #(3.0 * real'(lttpr_pkg::FIFO_DEPTH) * real'(source_rx_period_ps[0]) / 2000.0);
    core_pause = 1'b0;
    for (int lane = 0; lane < LANES; lane++) resume[lane] = monitor_hunt_min[lane];
    wait_running(5000.0, "clk_core pause");
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_started_index[lane] != resume[lane]) begin
        fail($sformatf("lane %0d resumes at index %0d after the clk_core pause, %0d was next", lane,
                       monitor_started_index[lane], resume[lane]));
      end
    end
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) begin
      while (monitor_index[lane] < resume[lane] + 2 * lttpr_pkg::FIFO_DEPTH && monitor_resyncs[lane] == resyncs[lane] + 1) @(negedge clk_tx);
      if (monitor_resyncs[lane] != resyncs[lane] + 1) begin
        fail($sformatf("lane %0d lost symbols within the elastic buffer's %0d words after the clk_core pause", lane, lttpr_pkg::FIFO_DEPTH));
      end
    end
    u_axi.read(REG_IRQ_STATUS, value);
    if (!value[IRQ_OVERFLOW]) fail("elastic buffers overflowed without IRQ_STATUS[3]");
    if (!value[IRQ_UNDERFLOW]) fail("TX FIFOs ran empty without IRQ_STATUS[1]");

    // One lane at a time overruns its elastic buffer in bursts, with a
    // counter clear between them while no word drops. The lanes then skip
    // what the others ran ahead, which restores the skew.
    step("Elastic buffer overruns on one lane at a time, a counter clear between them");
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) lead[lane] = history_head[lane];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int burst = 0; burst < 4; burst++) begin
        source_rx_period_ps[lane] = OVERRUN_PERIOD_PS;
        core_wait(280 + 17 * burst);
        source_rx_period_ps[lane] = source_rx_period_ps[(lane + 1) % LANES];
        core_wait(100);
        if (burst > 0) expect_irq_bit(IRQ_OVERFLOW, 1'b1, $sformatf("lane %0d overrun %0d after a counter clear", lane, burst));
        clear_irq();
        u_axi.write(REG_COUNTER_CLEAR, 32'h1 << lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++) lead[lane] = history_head[lane] - lead[lane];
    for (int lane = 0; lane < LANES; lane++) source_skip[lane] = int'(lead.max()[0] - lead[lane]);
    wait_running(20000.0, "after the overruns");

    // Recover with rst_n
    step("Recover with rst_n");
    disrupt_all();
    @(negedge clk_core);
    rst_n = 1'b0;
    core_wait(4);
    rst_n = 1'b1;
    hunt_from_heads();
    wait_running(20000.0, "rst_n after the pauses");
    core_wait(1500);
  endtask

  // --------------------------------------------------------------------------
  // Cold start: training patterns sent before any lane is up
  // --------------------------------------------------------------------------
  // First TX word after a pattern is snooped on idle lanes, from the end of
  // the AUX request: controls in force (2 T_cfg) and their band and port
  // registers, the deskew read and dsk_rd_ registers, six lane stages to the
  // TX FIFO, TX_START_LEVEL words of fill at one symbol a core cycle, then
  // the fill status, TX start and port registers and one phase (9 T_tx)
  localparam int COLD_CORE_CYCLES = 4 + 2 + 2 + 6 + 2 * lttpr_pkg::TX_START_LEVEL;
  localparam int COLD_TX_CYCLES   = 9;
  localparam int COLD_SWITCH_NS   = 3000;

  // The first fill from empty TX FIFOs ends when the room flag falls, and
  // the clk_cfg phase of the CONTROL write moves that cycle, so the write is
  // made four times, each after its own reset. 160 symbols cover the first
  // two fills.
  localparam int COLD_OVERRIDE_CYCLES  = 202;
  localparam int COLD_OVERRIDE_TRIALS  = 4;
  localparam int COLD_OVERRIDE_SYMBOLS = 160;

  // Off-nominal clk_tx before alignment
  localparam int COLD_SLOW_TX_PS     = 2550;
  localparam int COLD_SLOW_TX_CYCLES = 1800;
  localparam int COLD_REFILL_CYCLES  = 320;

  typedef struct {
    int          stage;
    int          phase;
    longint      start;
    logic [15:0] lfsr;
  } cold_state_t;

  logic        cold_check        = 1'b0;
  logic        cold_armed        = 1'b0;
  logic        cold_stream       = 1'b0;
  logic        cold_failed       = 1'b0;
  logic        cold_lockstep     = 1'b0;
  logic        cold_sending      = 1'b0;
  real         cold_first_ns     = 0.0;
  longint      cold_words        = 0;
  longint      cold_symbols      = 0;
  longint      cold_step_errors  = 0;
  longint      cold_idle_words   = 0;
  int          cold_sequence [$];
  longint      cold_stage_start [$];
  int          cold_stage        = 0;
  cold_state_t cold_states [$];
  logic        cold_rd           = 1'b0;
  logic        cold_rd_known     = 1'b0;
  string       cold_quiet        = "before a pattern is set";
  string       cold_case         = "";

  // Symbol of a generated pattern at a phase. TPS4 data bytes are zeros
  // scrambled with the key of the LFSR state.
  function automatic logic [8:0] cold_symbol(input cold_state_t state, input logic [8:0] seen);
    int pattern;
    pattern = cold_sequence[state.stage];
    if (pattern == MODE_OFF) return seen;
    if (pattern != MODE_TPS4) return tps_symbol(pattern, state.phase);
    if (state.phase == 0) return SYM_SR;
    if (state.phase == 1) return SYM_BS;
    return {1'b0, scramble_key(state.lfsr)};
  endfunction

  function automatic cold_state_t cold_advance(input cold_state_t state);
    cold_state_t next;
    next = state;
    if (cold_sequence[state.stage] == MODE_TPS4) begin
      next.lfsr = (state.phase == 0) ? 16'hFFFF : scramble_next(state.lfsr);
      next.phase = (state.phase + 1) % FRAME;
    end else begin
      next.phase = (state.phase + 1) % 10;
    end
    return next;
  endfunction

  // Returns {error, k, byte} at the running disparity of the ports
  function automatic logic [9:0] cold_decode(input logic [9:0] group);
    logic [11:0] result;
    logic [9:0]  any;
    int          required;
    required = required_rd(group);
    if (required == 3) return {1'b1, 9'h000};
    if (!cold_rd_known) begin
      if (required == 2) begin
        any = decode_any(group);
        return {1'b0, any[8:0]};
      end
      cold_rd = 1'(required);
      cold_rd_known = 1'b1;
    end
    result = decode(group, cold_rd);
    cold_rd = result[11];
    return {result[10] | result[9], result[8:0]};
  endfunction

  // Every requested pattern starts at its first symbol, at any group after
  // the request, and the one before it runs on unbroken until then
  function automatic void cold_group(input logic [9:0] group);
    logic [9:0]  seen;
    cold_state_t next [$];
    cold_state_t spawn;
    logic        spawned;
    int          lowest;
    int          highest;
    longint      first;
    seen = cold_decode(group);
    if (seen[9]) begin
      fail($sformatf("cold start: TX group %03h at symbol %0d is a code or disparity error", group, cold_symbols));
      cold_stream = 1'b0;
      cold_failed = 1'b1;
      return;
    end
    spawned = 1'b0;
    foreach (cold_states[i]) begin
      if (cold_symbol(cold_states[i], seen[8:0]) == seen[8:0]) next.push_back(cold_advance(cold_states[i]));
      if (!spawned && cold_states[i].stage == cold_stage && cold_stage + 1 < cold_sequence.size()) begin
        spawned = 1'b1;
        spawn = '{stage: cold_stage + 1, phase: 0, start: cold_symbols, lfsr: 16'hFFFF};
        if (cold_symbol(spawn, seen[8:0]) == seen[8:0]) next.push_back(cold_advance(spawn));
      end
    end
    if (next.size() == 0) begin
      fail($sformatf("cold start: TX symbol %0d is %03h, which continues pattern %0d and starts none requested",
                     cold_symbols, seen[8:0], cold_sequence[cold_stage]));
      cold_stream = 1'b0;
      cold_failed = 1'b1;
      return;
    end
    cold_states = next;
    lowest = cold_states[0].stage;
    highest = lowest;
    first = cold_states[0].start;
    foreach (cold_states[i]) begin
      if (cold_states[i].stage < lowest) lowest = cold_states[i].stage;
      if (cold_states[i].stage > highest) highest = cold_states[i].stage;
      if (cold_states[i].start < first) first = cold_states[i].start;
    end
    if (lowest == highest && lowest > cold_stage) begin
      cold_stage = lowest;
      cold_stage_start.push_back(first);
      if (cold_sequence[cold_stage] == MODE_OFF) cold_stream = 1'b0;
    end
  endfunction

  // After a TX restart the pattern goes on from wherever the generators are
  function automatic void cold_restart();
    cold_sending = 1'b0;
    cold_rd_known = 1'b0;
    cold_states.delete();
    for (int phase = 0; phase < 10; phase++) cold_states.push_back('{stage: cold_stage, phase: phase, start: 0, lfsr: 16'hFFFF});
  endfunction

  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    if (cold_check) begin
      words = '{tx0_data, tx1_data, tx2_data, tx3_data};
      if (cold_lockstep && (words[1] !== words[0] || words[2] !== words[0] || words[3] !== words[0])) begin
        cold_step_errors++;
        if (cold_step_errors == 1) begin
          fail($sformatf("cold start: TX words %05h %05h %05h %05h differ in one clk_tx cycle", words[0], words[1],
                         words[2], words[3]));
        end
      end
      if (!cold_sending && words[0] != 20'h0) begin
        if (!cold_armed) fail($sformatf("cold start: TX sends %05h %s", words[0], cold_quiet));
        cold_sending = 1'b1;
        cold_first_ns = $realtime;
      end
      if (cold_sending) begin
        if (words[0] == 20'h0 || words[1] == 20'h0 || words[2] == 20'h0 || words[3] == 20'h0) begin
          cold_idle_words++;
          if (cold_idle_words == 1) fail("cold start: a TX port sends an idle word after TX start");
        end
        cold_words++;
        for (int half = 0; half < 2; half++) begin
          if (cold_stream) cold_group(words[0][half * 10 +: 10]);
          cold_symbols++;
        end
      end
    end
  end

  // The next pattern is requested, and the stream must take it up
  function automatic void cold_request(input int pattern);
    cold_sequence.push_back(pattern);
  endfunction

  // A pattern set on an empty TX path must start at its first symbol
  function automatic void cold_begin(input int pattern);
    cold_sequence.delete();
    cold_stage_start.delete();
    cold_states.delete();
    cold_stage = 0;
    cold_sending = 1'b0;
    cold_failed = 1'b0;
    cold_rd_known = 1'b0;
    cold_request(pattern);
    cold_stage_start.push_back(cold_symbols);
    cold_states.push_back('{stage: 0, phase: 0, start: cold_symbols, lfsr: 16'hFFFF});
    cold_stream = 1'b1;
    cold_armed = 1'b1;
  endfunction

  // +cold_case=NAME runs one added case alone
  function automatic logic cold_case_on(input string name);
    return cold_case == "" || cold_case == name;
  endfunction

  task automatic cold_wait_switch(input string what);
    real limit;
    limit = $realtime + real'(COLD_SWITCH_NS);
    while (!cold_failed && cold_stage + 1 < cold_sequence.size() && $realtime < limit) @(negedge clk_tx);
    if (cold_failed) return;
    if (cold_stage + 1 < cold_sequence.size()) begin
      fail($sformatf("cold start: TX does not take up %s within %0d ns", what, COLD_SWITCH_NS));
      cold_stream = 1'b0;
      cold_failed = 1'b1;
      return;
    end
    step($sformatf("TX sends %s from symbol %0d", what, cold_stage_start[cold_stage]));
  endtask

  // Sink writes TRAINING_PATTERN_SET; the request ends when the pattern is
  // in force, and the sink's reply follows
  logic cold_replying = 1'b0;

  task automatic cold_snoop(input logic [7:0] value, output real in_force_ns);
    logic [7:0] data [$];
    while (cold_replying) core_wait(8);
    data = '{value};
    u_aux.expect_reply = 1'b0;
    u_aux.request(AUX_WRITE, 20'h00102, 1, data);
    in_force_ns = $realtime;
    cold_replying = 1'b1;
    fork
      begin
        repeat ((64 + 8) * u_aux.half_bit) u_aux.sample_point();
        u_aux.sink_reply(0);
        cold_replying = 1'b0;
      end
    join_none
  endtask

  task automatic cold_sources(input int pattern);
    for (int lane = 0; lane < LANES; lane++) begin
      source_mode[lane] = 1;
      source_pattern[lane] = pattern;
    end
  endtask

  task automatic cold_pulse_rst_n();
    cold_check = 1'b0;
    cold_armed = 1'b0;
    @(negedge clk_core);
    rst_n = 1'b0;
    core_wait(4);
    @(negedge clk_core);
    rst_n = 1'b1;
    cold_sending = 1'b0;
    cold_check = 1'b1;
  endtask

  // TPS2 by CONTROL override on quiet lanes
  task automatic cold_override_fill(input int delay_cycles);
    real limit;
    core_wait(delay_cycles);
    cold_begin(MODE_TPS2);
    u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | 32'h0000_000F | (32'(MODE_TPS2) << 12));
    limit = $realtime + 1000.0;
    while (!cold_failed && cold_symbols - cold_stage_start[0] < COLD_OVERRIDE_SYMBOLS && $realtime < limit) @(negedge clk_tx);
    if (!cold_failed && cold_symbols - cold_stage_start[0] < COLD_OVERRIDE_SYMBOLS) begin
      fail($sformatf("cold start: %0d TX symbols of TPS2 set %0d core cycles after reset, %0d expected",
                     cold_symbols - cold_stage_start[0], delay_cycles, COLD_OVERRIDE_SYMBOLS));
    end
  endtask

  // Refill after tx_rst_n; the pattern goes on where the generators are
  task automatic cold_refill(input int period_ps, input int cycles);
    real start_ns;
    step($sformatf("tx_rst_n under TPS3 with clk_tx at %0.3f ns, before alignment", real'(period_ps) / 1000.0));
    @(negedge clk_tx);
    cold_check = 1'b0;
    tx_rst_n = 1'b0;
    tx_period_ps = period_ps;
    repeat (3) @(posedge clk_tx);
    #0.3;
    tx_rst_n = 1'b1;
    cold_restart();
    cold_check = 1'b1;
    start_ns = $realtime;
    while (!cold_sending && $realtime < start_ns + 2000.0) @(negedge clk_tx);
    if (!cold_sending) fail("cold start: TX does not restart within 2000 ns of tx_rst_n");
    $display("cold start: TPS3 again %0.3f ns after tx_rst_n", cold_first_ns - start_ns);
    core_wait(cycles);
  endtask

  task automatic run_cold_start();
    real         in_force_ns;
    real         bound_ns;
    int          tx_nominal_ps;
    real         stamp_ns;
    longint      stamp_words;
    longint      peak_words;
    logic [31:0] value;
    source_rx_phase_ps = '{0, 500, 1100, 1700};
    source_skew = '{0, 3, 6, 2};
    cold_sources(MODE_TPS1);
    for (int lane = 0; lane < LANES; lane++) monitor_mode[lane] = 3;
    cold_check = 1'b1;
    cold_lockstep = 1'b1;
    void'($value$plusargs("cold_case=%s", cold_case));
    if (!(cold_case inside {"", "override", "code7", "slow_tx", "refill_tx"})) begin
      fail($sformatf("cold start: unknown case %s", cold_case));
      return;
    end
    tx_nominal_ps = tx_period_ps;
    bound_ns = real'(COLD_CORE_CYCLES * core_period_ps + COLD_TX_CYCLES * tx_period_ps) / 1000.0;
    power_up();

    // TPS2 by override from reset
    if (cold_case_on("override")) begin
      for (int trial = 0; trial < COLD_OVERRIDE_TRIALS; trial++) begin
        if (trial > 0) cold_pulse_rst_n();
        step($sformatf("TPS2 by CONTROL %0d core cycles after reset, TPS1 on every RX lane", COLD_OVERRIDE_CYCLES + trial));
        cold_override_fill(COLD_OVERRIDE_CYCLES + trial);
      end
      cold_pulse_rst_n();
    end

    // Reserved code 7 forwards, so nothing is sent before alignment
    if (cold_case_on("code7")) begin
      step("reserved TX pattern code 7 by CONTROL, TPS1 on every RX lane");
      cold_quiet = "under reserved pattern code 7";
      u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | 32'h0000_000F | (32'd7 << 12));
      stamp_ns = $realtime;
      while ($realtime < stamp_ns + 4.0 * bound_ns) @(negedge clk_tx);
      u_axi.expect_read(REG_STATUS, 32'h0007_0000, 32'h0007_0200);
      u_axi.write(REG_CONTROL, CONTROL_RESET);
      cold_quiet = "before a pattern is set";
    end

    u_axi.write(REG_AUX_HALF_BIT, 32'd4);
    u_aux.half_bit = 4;
    u_axi.write(REG_IRQ_ENABLE, 32'h0000_0003);
    core_wait(200);
    u_axi.expect_read(REG_STATUS, 32'h0010_0000, 32'h0017_03FF);

    // Clock recovery: TPS1 in, no comma, no lane locks
    step("TPS1 snooped with TPS1 on every RX lane");
    cold_begin(MODE_TPS1);
    stamp_words = cold_words;
    cold_snoop(8'h21, in_force_ns);
    while (!cold_sending && $realtime < in_force_ns + 4.0 * bound_ns) @(negedge clk_tx);
    if (!cold_sending) begin
      fail($sformatf("cold start: no TX word %0.0f ns after TPS1 is set", 4.0 * bound_ns));
      return;
    end

    // The TX FIFO level has no port. A CONTROL write on the first TX word
    // restarts the generators on TPS2, so the TPS1 groups sent before TPS2
    // are all that was written until then, which bounds the first fill.
    cold_request(MODE_TPS2);
    u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | 32'h0000_000F | (32'(MODE_TPS2) << 12));
    stamp_ns = $realtime;
    stamp_words = cold_words - stamp_words;
    $display("cold start: first TX word %0.3f ns after TPS1 is in force, bound %0.3f ns", cold_first_ns - in_force_ns,
             bound_ns);
    if (cold_first_ns - in_force_ns > bound_ns) fail("cold start: TPS1 reaches the TX ports late");
    cold_wait_switch("TPS2 by CONTROL");
    cold_request(MODE_TPS1);
    u_axi.write(REG_CONTROL, CONTROL_RESET);
    cold_wait_switch("TPS1 again");
    peak_words = (cold_stage_start[1] - cold_stage_start[0] + 1) / 2;
    $display("FIGURE cold_fifo_peak_words %0d", peak_words);
    $display("cold start: TX FIFO peak at most %0d words, %0d groups written before the write at %0.3f ns, %0d words read by then",
             peak_words, cold_stage_start[1] - cold_stage_start[0], stamp_ns, stamp_words);
    if (peak_words >= lttpr_pkg::FIFO_DEPTH) fail($sformatf("cold start: the TX FIFO may have reached %0d words", peak_words));
    core_wait(600);
    u_axi.expect_read(REG_STATUS, 32'h0001_0200, 32'h0007_03FF);

    // Equalization: TPS2 and then TPS3 in and out, the lanes lock but find
    // no marker
    step("TPS2 snooped, TPS2 on every RX lane");
    cold_request(MODE_TPS2);
    cold_snoop(8'h22, in_force_ns);
    cold_sources(MODE_TPS2);
    cold_wait_switch("TPS2");
    wait_status(32'h0000_00FF, 32'h0000_00FF, 3000.0, "lock and up on TPS2");
    core_wait(600);
    u_axi.expect_read(REG_STATUS, 32'h0002_02FF, 32'h0007_03FF);

    // A slower clk_tx stretches the pauses of the fill beyond the TX FIFO's
    // 32-cycle wait for an odd group's partner
    if (cold_case_on("slow_tx")) begin
      step($sformatf("clk_tx at %0.3f ns under TPS2", real'(COLD_SLOW_TX_PS) / 1000.0));
      @(negedge clk_tx);
      tx_period_ps = COLD_SLOW_TX_PS;
      core_wait(COLD_SLOW_TX_CYCLES);
      @(negedge clk_tx);
      tx_period_ps = tx_nominal_ps;
    end

    step("TPS3 snooped, TPS3 on every RX lane");
    cold_request(MODE_TPS3);
    cold_snoop(8'h23, in_force_ns);
    cold_sources(MODE_TPS3);
    cold_wait_switch("TPS3");
    core_wait(600);
    u_axi.expect_read(REG_STATUS, 32'h0003_02FF, 32'h0007_03FF);

    // A group lost in a TX FIFO cannot show in TPS1, only as a slip or a
    // disparity error in TPS2 or TPS3, so the FIFOs are refilled under TPS3
    if (cold_case_on("refill_tx")) begin
      cold_refill(2400, COLD_REFILL_CYCLES);
      cold_refill(2500, COLD_REFILL_CYCLES);
    end
    cold_refill(tx_nominal_ps, 600);

    // TPS4 in brings the SR: deskew aligns under TPS3 out
    step("TPS4 on every RX lane, deskew aligns with TPS3 sent");
    cold_sources(MODE_TPS4);
    wait_status(32'h0000_0100, 32'h0000_0100, 5000.0, "deskew aligned on TPS4");
    core_wait(600);
    u_axi.expect_read(REG_STATUS, 32'h0003_03FF, 32'h0007_03FF);

    step("TPS4 snooped");
    cold_request(MODE_TPS4);
    cold_snoop(8'h07, in_force_ns);
    cold_wait_switch("TPS4");
    for (int lane = 0; lane < LANES; lane++) source_mode[lane] = 0;
    core_wait(600);
    u_axi.expect_read(REG_STATUS, 32'h0004_03FF, 32'h0007_03FF);
    u_axi.read(REG_IRQ_STATUS, value);
    if (value[IRQ_UNDERFLOW] || value[IRQ_DESKEW]) fail($sformatf("cold start: IRQ_STATUS %08h", value));
    if (cold_idle_words > 1 || cold_step_errors > 1) begin
      $display("cold start: %0d idle words, %0d words out of step", cold_idle_words, cold_step_errors);
    end

    // Training off: the lanes forward in step once the TPS4 words have left
    step("training off with traffic on every RX lane");
    cold_lockstep = 1'b0;
    cold_request(MODE_OFF);
    cold_snoop(8'h00, in_force_ns);
    cold_wait_switch("forwarded symbols");
    check_alignment = 1'b1;
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) monitor_mode[lane] = 0;
    wait_running(10000.0, "forwarding after training");
    while (cold_replying) core_wait(8);
    u_axi.expect_read(REG_STATUS, 32'h0010_03FF, 32'h0017_03FF);
    core_wait(500);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    string test;
    real   period_ns;
    real   limit_ns;
    init_8b10b();
    init_gf();
    init_state();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("period_ns=%f", period_ns)) core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    limit_ns = 400000.0;
    $display("run %s, clk_core %0d ps", test, core_period_ps);

    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test, limit_ns));
        $finish;
      end
    join_none

    case (test)
      "workload":   run_workload();
      "full":       run_full();
      "skew":       run_skew();
      "reset_top":  run_reset_top();
      "reset_lane": run_reset_lane();
      "lane_down":  run_lane_down();
      "axi":        run_axi();
      "training":   run_training();
      "fec":        run_fec();
      "false_sr":   run_false_sr();
      "tx_pause":   run_tx_pause();
      "cold_start": run_cold_start();
      default:      fail($sformatf("unknown run %s", test));
    endcase

    report_lanes(test);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
