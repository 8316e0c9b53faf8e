// ----------------------------------------------------------------------------
// tx_depth8_pause_tb.sv : running stream kept whole across clk_core pauses
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tx_depth8_pause_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "tx_depth8_pause_tb";

  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;

  localparam int IRQ_DESKEW    = 0;
  localparam int IRQ_UNDERFLOW = 1;
  localparam int IRQ_LOCK      = 2;
  localparam int IRQ_OVERFLOW  = 3;

  localparam logic [31:0] STATUS_RUNNING = 32'h0000_03FF;

  localparam int  OPENING_GROUPS = 8;
  localparam int  SPLICE_GROUPS  = 8;
  localparam int  SPLICE_BEHIND  = 1024;
  localparam int  RUNNING_WORDS  = 400;
  localparam real SETTLE_NS      = 1200.0;

  // Pause sizes at FIFO_DEPTH 8, with T_rx = T_tx = 2.469 ns and
  // T_core = 0.941 ns
  //
  // Elastic buffer: 8 words of two symbols, one word written each clk_rx
  // cycle. The reader sees a write after about 4 T_core (3.8 ns) and the
  // writer sees the read two to three clk_rx cycles after that, so in
  // running traffic the writer counts each word for 8.7 to 11.2 ns, or 3.5
  // to 4.5 words. A pause can add the other 3.5 to 4.5 words, 8.6 to
  // 11.1 ns, before a write finds the buffer full.
  //
  // TX FIFO: 8 words, running at TX_START_LEVEL + 1 to + 3 = 5 to 7 words
  // and read one word each clk_tx cycle. The reader sees a write about two
  // clk_tx cycles late, so the readers can run empty from a pause of about
  // 3 clk_tx cycles (7.4 ns) on, and always do beyond 5 (12.3 ns).
  //
  // The pauses therefore lie between 7.5 and 8.4 ns, and they start at
  // phases spread over a clk_tx period, counted from a clk_tx rising edge
  // to the clk_core edge that the pause holds back. At a larger depth the
  // same pauses leave the TX FIFOs running, because the readers need about
  // (TX_START_LEVEL - 1) clk_tx cycles to run empty.
  //
  // The first pause meets the FIFO levels of the TX start at alignment,
  // the others those of a TX start re-armed on the refill.
  localparam int  TRIALS = 6;
  localparam int  PAUSE_PS [TRIALS] = '{7500, 8400, 7800, 8100, 7600, 8300};
  localparam int  PHASE_PS [TRIALS] = '{ 150,  550,  950, 1350, 1750, 2150};
  localparam real DRAIN_NS = real'(lttpr_pkg::TX_START_LEVEL - 1) * 2.469;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  int         core_period_ps = 941;
  int         tx_period_ps   = 2469;
  int         tx_phase_ps    = 800;
  logic       clocks_on      = 1'b0;
  int         core_pause_ps  = 0;
  real        pause_start_ns = 0.0;
  real        pause_end_ns   = 0.0;
  real        pause_phase_ns = 0.0;
  real        tx_rise_ns     = 0.0;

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

  // A pause holds clk_core low after a full cycle, so the rising edges
  // around it stand one period plus the pause apart.
  initial begin
    #0.001;
    wait (clocks_on);
    forever begin
      clk_core = 1'b1;
      #(real'(core_period_ps / 2) / 1000.0);
      clk_core = 1'b0;
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
      if (core_pause_ps > 0) begin
        pause_start_ns = $realtime;
        pause_phase_ns = pause_start_ns - tx_rise_ns;
        #(real'(core_pause_ps) / 1000.0);
        core_pause_ps = 0;
        pause_end_ns = $realtime;
      end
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

  always @(posedge clk_tx) tx_rise_ns = $realtime;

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
  // TX stream followers
  // ==========================================================================
  typedef enum int {FOLLOW_WAIT, FOLLOW_OPENING, FOLLOW_FORWARD, FOLLOW_SPLICE} follow_t;

  logic       follow_on  = 1'b0;
  logic       gap_allowed = 1'b0;
  int         trial_now  = -1;
  longint     tx_cycle   = 0;
  follow_t    follow_state [LANES];
  longint     next_index [LANES];
  logic [9:0] pending [LANES][$];
  logic       port_rd [LANES];
  logic       port_rd_known [LANES];
  logic       sending [LANES];
  logic       ever_sent = 1'b0;
  int         gap_words = 0;
  int         gaps = 0;
  longint     pause_index = -1;
  logic       step_failed = 1'b0;

  function automatic string where_trial();
    if (trial_now < 0) return "before the first pause";
    return $sformatf("trial %0d", trial_now);
  endfunction

  function automatic string where_now(input int lane);
    return $sformatf("lane %0d %s", lane, where_trial());
  endfunction

  function automatic logic fits(input int lane, input longint index, input logic [9:0] group);
    history_t    entry;
    logic [10:0] want;
    logic [9:0]  seen;
    if (index < 0 || index >= history_head[lane]) return 1'b0;
    entry = history[lane][index % HISTORY_DEPTH];
    if (!entry.used) return 1'b0;
    want = expected_symbol(entry);
    if (want[10]) return group == want[9:0];
    seen = decode_any(group);
    return seen[9] && seen[8:0] == want[8:0];
  endfunction

  function automatic logic run_fits(input int lane, input longint index, input int length);
    for (int i = 0; i < length; i++) if (!fits(lane, index + i, pending[lane][i])) return 1'b0;
    return 1'b1;
  endfunction

  // Place nearest to the due group where the first pending groups follow
  function automatic longint nearest_run(input int lane, input longint due, input int length, input int reach);
    for (longint distance = 1; distance <= reach; distance++) begin
      if (due + distance + length <= history_head[lane] && run_fits(lane, due + distance, length)) return due + distance;
      if (run_fits(lane, due - distance, length)) return due - distance;
    end
    return -1;
  endfunction

  function automatic void port_disparity(input int lane, input logic [9:0] group);
    logic [11:0] result;
    int          required;
    required = required_rd(group);
    check(required != 3, $sformatf("%s: TX sends code violation %03h (cycle %0d)", where_now(lane), group, tx_cycle));
    if (required == 3) return;
    if (!port_rd_known[lane]) begin
      if (required == 2) return;
      port_rd[lane] = 1'(required);
      port_rd_known[lane] = 1'b1;
    end
    result = decode(group, port_rd[lane]);
    check(!result[9], $sformatf("%s: TX disparity error, group %03h (cycle %0d)", where_now(lane), group, tx_cycle));
    port_rd[lane] = result[11];
  endfunction

  // Latest place in the received stream that the opening groups follow
  function automatic void open_stream(input int lane);
    longint first;
    first = history_head[lane] - 4096;
    if (first < 0) first = 0;
    for (longint index = history_head[lane] - longint'(pending[lane].size()); index >= first; index--) begin
      if (run_fits(lane, index, pending[lane].size())) begin
        next_index[lane] = index + pending[lane].size();
        follow_state[lane] = FOLLOW_FORWARD;
        foreach (pending[lane][i]) port_disparity(lane, pending[lane][i]);
        pending[lane].delete();
        return;
      end
    end
    check(1'b0, $sformatf("%s: TX opens with groups that follow no received stream (cycle %0d)", where_now(lane),
                          tx_cycle));
    pending[lane].delete();
    follow_state[lane] = FOLLOW_WAIT;
  endfunction

  // The groups after one that is not due show where the stream went on. A
  // shorter run is searched only near the due group, where it cannot match
  // by chance, and the groups after it are followed again, so that every
  // splice is reported.
  function automatic void resolve_splice(input int lane);
    longint     due;
    longint     found;
    int         length;
    string      what;
    logic [9:0] rest [$];
    due = next_index[lane];
    found = -1;
    for (length = pending[lane].size(); length >= 2 && found < 0; length--) begin
      found = nearest_run(lane, due, length, length >= SPLICE_GROUPS ? SPLICE_BEHIND : 64);
    end
    if (found > due + 1) begin
      what = $sformatf("groups %0d to %0d skipped (%0d groups)", due, found - 1, found - due);
    end else if (found == due + 1) begin
      what = $sformatf("group %0d skipped", due);
    end else if (found == due - 1) begin
      what = $sformatf("group %0d repeated", found);
    end else if (found >= 0) begin
      what = $sformatf("groups %0d to %0d repeated (%0d groups)", found, due - 1, due - found);
    end else begin
      what = $sformatf("group %0d due, then groups that follow no received stream", due);
    end
    if (pause_index >= 0) what = $sformatf("%s, %0d groups after the pause began", what, due - pause_index);
    check(1'b0, $sformatf("%s: %s (cycle %0d)", where_now(lane), what, tx_cycle));

    // Follow on from the splice, with the disparity taken afresh there
    port_rd_known[lane] = 1'b0;
    rest = pending[lane];
    pending[lane].delete();
    if (found < 0) begin
      follow_state[lane] = FOLLOW_WAIT;
      return;
    end
    next_index[lane] = found;
    follow_state[lane] = FOLLOW_FORWARD;
    foreach (rest[i]) follow_group(lane, rest[i]);
  endfunction

  function automatic void follow_group(input int lane, input logic [9:0] group);
    case (follow_state[lane])
      FOLLOW_WAIT: begin
        pending[lane].delete();
        pending[lane].push_back(group);
        follow_state[lane] = FOLLOW_OPENING;
      end
      FOLLOW_OPENING: begin
        pending[lane].push_back(group);
        if (pending[lane].size() >= OPENING_GROUPS) open_stream(lane);
      end
      FOLLOW_FORWARD: begin
        if (fits(lane, next_index[lane], group)) begin
          next_index[lane]++;
          port_disparity(lane, group);
        end else begin
          pending[lane].delete();
          pending[lane].push_back(group);
          follow_state[lane] = FOLLOW_SPLICE;
        end
      end
      FOLLOW_SPLICE: begin
        pending[lane].push_back(group);
        if (pending[lane].size() >= SPLICE_GROUPS) resolve_splice(lane);
      end
      default: ;
    endcase
  endfunction

  // Idle words are allowed only while a pause is under way or its FIFOs
  // refill, on every lane in the same cycles. The running disparity is
  // kept across them, because no group may go missing there.
  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    logic        any_sending;
    logic        all_sending;
    longint      reference;
    words = '{tx0_data, tx1_data, tx2_data, tx3_data};
    tx_cycle++;
    if (follow_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sending[lane] = words[lane] != 20'h0;
        if (sending[lane]) begin
          for (int half = 0; half < 2; half++) follow_group(lane, words[lane][half * 10 +: 10]);
        end
      end

      any_sending = sending[0] | sending[1] | sending[2] | sending[3];
      all_sending = sending[0] & sending[1] & sending[2] & sending[3];
      if (!step_failed && any_sending != all_sending) begin
        step_failed = 1'b1;
        check(1'b0, $sformatf("%s: TX lanes sending %b%b%b%b in one cycle (cycle %0d)", where_trial(), sending[3],
                              sending[2], sending[1], sending[0], tx_cycle));
      end
      if (ever_sent && !any_sending) begin
        if (gap_words == 0) begin
          gaps++;
          check(gap_allowed, $sformatf("%s: TX sends idle words outside a clk_core pause (cycle %0d)", where_trial(),
                                       tx_cycle));
        end
        gap_words++;
      end else begin
        gap_words = 0;
      end
      if (any_sending) ever_sent = 1'b1;

      reference = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (follow_state[lane] != FOLLOW_FORWARD) continue;
        if (reference < 0) reference = next_index[lane];
        else if (!step_failed && next_index[lane] != reference) begin
          step_failed = 1'b1;
          check(1'b0, $sformatf("%s: TX lanes out of step, groups %0d %0d %0d %0d due (cycle %0d)", where_trial(),
                                next_index[0], next_index[1], next_index[2], next_index[3], tx_cycle));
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

  // Every lane follows its stream, in step, for RUNNING_WORDS words
  task automatic wait_running(input real timeout_ns, input string what);
    real  limit;
    int   stable;
    logic good;
    limit = $realtime + timeout_ns;
    stable = 0;
    while (stable < RUNNING_WORDS) begin
      @(posedge clk_tx);
      if ($realtime > limit) begin
        check(1'b0, $sformatf("%s: TX not running in step within %0.0f ns", what, timeout_ns));
        finish_bench();
      end
      good = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!sending[lane] || follow_state[lane] != FOLLOW_FORWARD) good = 1'b0;
      end
      stable = good ? stable + 1 : 0;
    end
    step($sformatf("running in step: %s", what));
  endtask

  task automatic clear_irq(input string what);
    logic [31:0] value;
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);
    u_axi.read(REG_IRQ_STATUS, value);
    check(value[5:0] == 6'h0, $sformatf("%s: IRQ_STATUS %08h after a clear", what, value));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    logic [31:0] value;
    int          gaps_before;
    int          emptied;
    int          longest_ps;
    real         phase_ns;
    init_8b10b();
    init_gf();
    init_state();
    for (int lane = 0; lane < LANES; lane++) begin
      follow_state[lane] = FOLLOW_WAIT;
      next_index[lane] = 0;
      port_rd[lane] = 1'b0;
      port_rd_known[lane] = 1'b0;
      sending[lane] = 1'b0;
    end
    source_rx_phase_ps = '{0, 800, 1600, 400};
    source_skew = '{0, 6, 11, 3};
    emptied = 0;
    longest_ps = 0;
    $display("FIFO_DEPTH %0d, TX_START_LEVEL %0d", lttpr_pkg::FIFO_DEPTH, lttpr_pkg::TX_START_LEVEL);

    fork
      begin
        #20000.0;
        check(1'b0, "watchdog: the bench is still running after 20 us");
        finish_bench();
      end
    join_none

    power_up();
    follow_on = 1'b1;
    wait_running(20000.0, "TX start after rst_n");
    u_axi.expect_read(REG_STATUS, STATUS_RUNNING, STATUS_RUNNING);
    clear_irq("after the TX start");

    for (int trial = 0; trial < TRIALS; trial++) begin
      if (PAUSE_PS[trial] > longest_ps) longest_ps = PAUSE_PS[trial];
      trial_now = trial;

      // The pause starts at the end of the core cycle in which it is set
      gaps_before = gaps;
      do begin
        @(posedge clk_core);
        phase_ns = $realtime + real'(core_period_ps) / 1000.0 - tx_rise_ns;
        while (phase_ns >= real'(tx_period_ps) / 1000.0) phase_ns -= real'(tx_period_ps) / 1000.0;
      end while (phase_ns < real'(PHASE_PS[trial]) / 1000.0 || phase_ns > real'(PHASE_PS[trial] + 100) / 1000.0);
      gap_allowed = 1'b1;
      pause_index = next_index[0];
      core_pause_ps = PAUSE_PS[trial];
      wait (core_pause_ps == 0);
      step($sformatf("trial %0d: clk_core held low %0.3f ns from %0.3f ns, %0.3f ns after a clk_tx rising edge", trial,
                     real'(PAUSE_PS[trial]) / 1000.0, pause_start_ns, pause_phase_ns));

      wait_running(5000.0, $sformatf("trial %0d", trial));
      wait_until(pause_end_ns + SETTLE_NS);
      gap_allowed = 1'b0;

      u_axi.read(REG_STATUS, value);
      check((value & STATUS_RUNNING) == STATUS_RUNNING, $sformatf("trial %0d: STATUS %08h after the pause", trial, value));
      u_axi.read(REG_IRQ_STATUS, value);
      step($sformatf("trial %0d: %0d idle runs at the TX ports, IRQ_STATUS %08h", trial, gaps - gaps_before, value));
      check(!value[IRQ_OVERFLOW], $sformatf("trial %0d: an elastic buffer overflowed, so the pause is too long for the check",
                                            trial));
      check(!value[IRQ_DESKEW], $sformatf("trial %0d: deskew error after the pause, IRQ_STATUS %08h", trial, value));
      check(!value[IRQ_LOCK], $sformatf("trial %0d: lock lost after the pause, IRQ_STATUS %08h", trial, value));
      check(value[IRQ_UNDERFLOW] == (gaps != gaps_before),
            $sformatf("trial %0d: IRQ_STATUS %08h with %0d idle runs at the TX ports", trial, value, gaps - gaps_before));
      if (gaps != gaps_before) emptied++;
      clear_irq($sformatf("trial %0d", trial));
    end

    // The refill must have been seen wherever the pauses reach the drain time
    $display("%0d of %0d pauses ran the TX FIFOs empty, drain time about %0.1f ns", emptied, TRIALS, DRAIN_NS);
    check(emptied > 0 || real'(longest_ps) / 1000.0 < DRAIN_NS,
          "no pause ran the TX FIFOs empty, so the refill after a pause went unchecked");
    finish_bench();
  end

endmodule
