// ----------------------------------------------------------------------------
// tx_underflow_stop_tb.sv : TX stop and restart across an underflow
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tx_underflow_stop_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "tx_underflow_stop_tb";

  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;

  localparam logic [31:0] CONTROL_ALL_LANES = 32'h0000_011F;
  localparam logic [31:0] CONTROL_NO_LANE3  = 32'h0000_0117;

  localparam int STATUS_TX_STARTED = 9;
  localparam int IRQ_UNDERFLOW     = 1;

  // Write or reset times before the SR reaches lane 0's RX pins (ns)
  localparam int SWEEP_FIRST_NS = -16;
  localparam int SWEEP_LAST_NS  = 60;
  localparam int RESET_FIRST_NS = -8;
  localparam int RESET_LAST_NS  = 40;

  localparam real FRAME_NS      = 512.0 / 2.0 * 2.469;
  localparam real WATCH_NS      = 700.0;
  localparam int  OPENING_GROUPS = 8;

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
  // TX stream followers
  // ==========================================================================
  // Each lane's TX words are followed against the RX history. A burst of
  // words between idle words must open with an SR, or with the fill symbol
  // on a lane allowed to send it, and then follow the history one group
  // after the other. Within a burst the stream may move on to a new
  // alignment only at its SR, which happens when the FIFOs had not run
  // empty before the new alignment's words arrived. A fault is reported
  // with the place the stream went on from, and followed from there.
  typedef enum int {FOLLOW_IDLE, FOLLOW_OPENING, FOLLOW_STRAY, FOLLOW_FORWARD, FOLLOW_FILL, FOLLOW_LOST} follow_t;

  logic       follow_on = 1'b0;
  longint     tx_cycle  = 0;
  follow_t    follow_state [LANES];
  longint     next_index [LANES];
  longint     last_index [LANES];
  logic [9:0] opening [LANES][$];
  string      stray_reason [LANES];
  logic       port_rd [LANES];
  logic       port_rd_known [LANES];
  logic       may_fill [LANES];
  int         fill_run [LANES];
  logic       sending [LANES];

  // Gaps on lane 0, from the first idle word after a burst to the next
  // word; the other lanes are held to the same cycles
  logic       ever_sent = 1'b0;
  real        gap_start_ns [$];
  real        gap_end_ns [$];
  longint     splices = 0;
  logic       step_failed = 1'b0;

  function automatic logic fits(input int lane, input longint index, input logic [9:0] group);
    history_t    entry;
    logic [10:0] want;
    logic [9:0]  seen;
    entry = history[lane][index % HISTORY_DEPTH];
    if (!entry.used || index >= history_head[lane]) return 1'b0;
    want = expected_symbol(entry);
    if (want[10]) return group == want[9:0];
    seen = decode_any(group);
    return seen[9] && seen[8:0] == want[8:0];
  endfunction

  function automatic logic is_symbol(input logic [9:0] group, input logic [8:0] symbol);
    return decode_any(group) == {1'b1, symbol};
  endfunction

  // Latest place in the history that the opening groups follow
  function automatic longint locate(input int lane);
    longint first;
    logic   match;
    first = history_head[lane] - 4096;
    if (first < 0) first = 0;
    for (longint index = history_head[lane] - 1; index >= first; index--) begin
      match = 1'b1;
      for (int i = 0; i < opening[lane].size() && match; i++) match = fits(lane, index + i, opening[lane][i]);
      if (match) return index;
    end
    return -1;
  endfunction

  function automatic void lose(input int lane, input string message);
    check(1'b0, message);
    follow_state[lane] = FOLLOW_LOST;
    port_rd_known[lane] = 1'b0;
  endfunction

  function automatic void settle(input int lane);
    longint     found;
    logic [9:0] ahead;
    found = locate(lane);

    // A group held over from the old stream can stand ahead of the SR
    if (found < 0 && follow_state[lane] == FOLLOW_STRAY && opening[lane].size() > 1 && is_symbol(opening[lane][1], SYM_SR)) begin
      ahead = opening[lane].pop_front();
      found = locate(lane);
      if (found >= 0) stray_reason[lane] = $sformatf("lane %0d TX restarts with group %03h ahead of its SR (cycle %0d)", lane,
                                                     ahead, tx_cycle);
    end

    if (found < 0) begin
      lose(lane, follow_state[lane] == FOLLOW_OPENING ?
                 $sformatf("lane %0d TX opens at an SR with groups that follow no received stream (cycle %0d)", lane, tx_cycle) :
                 $sformatf("%s, then groups that follow no received stream", stray_reason[lane]));
    end else begin
      if (follow_state[lane] == FOLLOW_STRAY) begin
        check(1'b0, $sformatf("%s, and goes on from symbol %0d (%0d after the last one sent)", stray_reason[lane], found,
                              found - last_index[lane]));
      end
      next_index[lane] = found + opening[lane].size();
      follow_state[lane] = FOLLOW_FORWARD;
    end
    opening[lane].delete();
  endfunction

  function automatic void collect(input int lane, input logic [9:0] group, input follow_t state, input string reason);
    opening[lane].delete();
    opening[lane].push_back(group);
    follow_state[lane] = state;
    stray_reason[lane] = reason;
  endfunction

  // The fill can begin where the stream expects a BS, and then shows
  // only by its disparity
  function automatic logic disparity_kept(input int lane, input logic [9:0] group);
    int required;
    required = required_rd(group);
    return !port_rd_known[lane] || required == 2 || required == int'(port_rd[lane]);
  endfunction

  function automatic void port_disparity(input int lane, input logic [9:0] group);
    logic [11:0] result;
    int          required;
    required = required_rd(group);
    check(required != 3, $sformatf("lane %0d TX sends code violation %03h (cycle %0d)", lane, group, tx_cycle));
    if (required == 3) return;
    if (!port_rd_known[lane]) begin
      if (required == 2) return;
      port_rd[lane] = 1'(required);
      port_rd_known[lane] = 1'b1;
    end
    result = decode(group, port_rd[lane]);
    check(!result[9], $sformatf("lane %0d TX disparity error, group %03h (cycle %0d)", lane, group, tx_cycle));
    port_rd[lane] = result[11];
  endfunction

  // A stop of the aligned stream can leave an even group without its
  // partner, which the FIFO discards, so the running disparity is taken
  // afresh where the stream moves on to a new alignment or to the fill.
  function automatic void follow_group(input int lane, input logic [9:0] group, input logic burst_start);
    case (follow_state[lane])
      FOLLOW_IDLE: begin
        if (is_symbol(group, SYM_SR)) begin
          collect(lane, group, FOLLOW_OPENING, "");
        end else if (may_fill[lane] && is_symbol(group, SYM_BS)) begin
          follow_state[lane] = FOLLOW_FILL;
          fill_run[lane] = 16;
        end else begin
          collect(lane, group, FOLLOW_STRAY, $sformatf("lane %0d TX %s with group %03h, not an SR (cycle %0d)", lane,
                                                       burst_start ? "restarts" : "goes on", group, tx_cycle));
        end
      end
      FOLLOW_OPENING, FOLLOW_STRAY: begin
        opening[lane].push_back(group);
        if (opening[lane].size() >= OPENING_GROUPS) settle(lane);
      end
      FOLLOW_FORWARD: begin
        if (may_fill[lane] && is_symbol(group, SYM_BS) && !disparity_kept(lane, group)) begin
          port_rd_known[lane] = 1'b0;
          follow_state[lane] = FOLLOW_FILL;
          fill_run[lane] = 16;
        end else if (fits(lane, next_index[lane], group)) begin
          next_index[lane]++;
        end else if (is_symbol(group, SYM_SR)) begin
          port_rd_known[lane] = 1'b0;
          collect(lane, group, FOLLOW_OPENING, "");
          if (lane == 0) splices++;
        end else if (may_fill[lane] && is_symbol(group, SYM_BS)) begin
          port_rd_known[lane] = 1'b0;
          follow_state[lane] = FOLLOW_FILL;
          fill_run[lane] = 16;
        end else begin
          last_index[lane] = next_index[lane];
          collect(lane, group, FOLLOW_STRAY, $sformatf("lane %0d TX sends group %03h where symbol %0d is due (cycle %0d)",
                                                       lane, group, next_index[lane], tx_cycle));
        end
      end
      FOLLOW_FILL: begin
        if (is_symbol(group, SYM_SR)) begin
          port_rd_known[lane] = 1'b0;
          collect(lane, group, FOLLOW_OPENING, "");
        end else if (is_symbol(group, SYM_BS)) begin
          fill_run[lane]++;
        end else if (fill_run[lane] >= 16) begin
          lose(lane, $sformatf("lane %0d TX sends %03h in its fill (cycle %0d)", lane, group, tx_cycle));
        end else begin
          follow_state[lane] = FOLLOW_LOST;
        end
      end
      FOLLOW_LOST: begin
        if (is_symbol(group, SYM_SR)) begin
          collect(lane, group, FOLLOW_OPENING, "");
        end else if (may_fill[lane] && is_symbol(group, SYM_BS)) begin
          follow_state[lane] = FOLLOW_FILL;
          fill_run[lane] = 1;
        end
      end
      default: ;
    endcase
    if (follow_state[lane] != FOLLOW_LOST) port_disparity(lane, group);
  endfunction

  function automatic void end_burst(input int lane);
    if (follow_state[lane] inside {FOLLOW_OPENING, FOLLOW_STRAY}) settle(lane);
    if (follow_state[lane] == FOLLOW_FORWARD) last_index[lane] = next_index[lane];
    if (follow_state[lane] != FOLLOW_LOST) follow_state[lane] = FOLLOW_IDLE;
    port_rd_known[lane] = 1'b0;
  endfunction

  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    logic        any_sending;
    longint      reference;
    logic        was_sending;
    words = '{tx0_data, tx1_data, tx2_data, tx3_data};
    was_sending = sending[0];
    tx_cycle++;
    if (follow_on) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (words[lane] == 20'h0) begin
          if (sending[lane]) end_burst(lane);
          sending[lane] = 1'b0;
        end else begin
          for (int half = 0; half < 2; half++) follow_group(lane, words[lane][half * 10 +: 10], !sending[lane] && half == 0);
          sending[lane] = 1'b1;
        end
      end

      // Every lane stops and restarts in the same cycle, in step
      any_sending = sending[0] | sending[1] | sending[2] | sending[3];
      if (!step_failed && any_sending != (sending[0] & sending[1] & sending[2] & sending[3])) begin
        step_failed = 1'b1;
        check(1'b0, $sformatf("TX lanes sending %b%b%b%b in one cycle (cycle %0d)", sending[3], sending[2], sending[1],
                              sending[0], tx_cycle));
      end
      reference = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (follow_state[lane] != FOLLOW_FORWARD) continue;
        if (reference < 0) reference = next_index[lane];
        else if (!step_failed && next_index[lane] != reference) begin
          step_failed = 1'b1;
          check(1'b0, $sformatf("TX lanes out of step at cycle %0d: symbols %0d %0d %0d %0d", tx_cycle, next_index[0],
                                next_index[1], next_index[2], next_index[3]));
        end
      end

      if (ever_sent && !sending[0] && was_sending) gap_start_ns.push_back($realtime);
      if (ever_sent && sending[0] && !was_sending) gap_end_ns.push_back($realtime);
      if (sending[0]) ever_sent = 1'b1;
    end
  end

  // ==========================================================================
  // STATUS.tx_started against the TX ports
  // ==========================================================================
  // A read returns TX start as it stood some 4 to 20 ns before the read
  // ends, and a TX start reaches the ports within about 10 ns. A read of 1
  // deep inside a gap, or of 0 deep inside a burst, is wrong.
  localparam real STATUS_LAG_NS  = 20.0;
  localparam real PORT_LAG_NS    = 10.0;

  logic   poll_on = 1'b0;
  logic   polling = 1'b0;
  real    sample_ns [$];
  logic   sample_started [$];

  initial begin
    logic [31:0] value;
    forever begin
      wait (poll_on);
      polling = 1'b1;
      while (poll_on) begin
        u_axi.read(REG_STATUS, value);
        sample_ns.push_back($realtime);
        sample_started.push_back(value[STATUS_TX_STARTED]);
      end
      polling = 1'b0;
    end
  end

  function automatic real gap_end_at(input int gap);
    return gap < gap_end_ns.size() ? gap_end_ns[gap] : 1.0e12;
  endfunction

  // Gaps that started at or after index first
  function automatic void judge_status(input int first, input string what);
    real  from_ns;
    real  to_ns;
    logic covered;
    logic touched;
    logic seen_low;
    foreach (sample_ns[i]) begin
      from_ns = sample_ns[i] - STATUS_LAG_NS - PORT_LAG_NS;
      to_ns = sample_ns[i] + PORT_LAG_NS;
      covered = 1'b0;
      touched = 1'b0;
      for (int gap = 0; gap < gap_start_ns.size(); gap++) begin
        if (gap_start_ns[gap] <= from_ns && gap_end_at(gap) >= to_ns) covered = 1'b1;
        if (gap_start_ns[gap] <= sample_ns[i] && gap_end_at(gap) >= from_ns) touched = 1'b1;
      end
      check(!(sample_started[i] && covered),
            $sformatf("%s: STATUS.tx_started reads 1 at %0.1f ns, while the TX ports have been idle since %0.1f ns", what,
                      sample_ns[i], from_ns));
      check(!(!sample_started[i] && !touched && ever_sent),
            $sformatf("%s: STATUS.tx_started reads 0 at %0.1f ns, while the TX ports send", what, sample_ns[i]));
    end
    for (int gap = first; gap < gap_start_ns.size(); gap++) begin
      if (gap_end_at(gap) - gap_start_ns[gap] < 2.0 * (STATUS_LAG_NS + PORT_LAG_NS)) continue;
      seen_low = 1'b0;
      foreach (sample_ns[i]) begin
        if (!sample_started[i] && sample_ns[i] >= gap_start_ns[gap] && sample_ns[i] <= gap_end_at(gap) + STATUS_LAG_NS) seen_low = 1'b1;
      end
      check(seen_low, $sformatf("%s: STATUS.tx_started never reads 0 in the TX gap from %0.1f ns", what, gap_start_ns[gap]));
    end
    sample_ns.delete();
    sample_started.delete();
  endfunction

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  real bvalid_rise_ns = 0.0;

  always @(posedge s_axi_bvalid) bvalid_rise_ns = $realtime;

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

  // Every lane sends in step for 100 words, lane 3 its fill or its stream
  task automatic wait_running(input real timeout_ns, input logic lane3_fill, input string what, output logic running);
    real limit;
    int  stable;
    limit = $realtime + timeout_ns;
    stable = 0;
    running = 1'b0;
    while (stable < 100) begin
      @(posedge clk_tx);
      if ($realtime > limit) begin
        check(1'b0, $sformatf("%s: TX not running in step within %0.0f ns", what, timeout_ns));
        return;
      end
      if (sending[0] && sending[1] && sending[2] && sending[3] && follow_state[0] == FOLLOW_FORWARD &&
          follow_state[1] == FOLLOW_FORWARD && follow_state[2] == FOLLOW_FORWARD &&
          follow_state[3] == (lane3_fill ? FOLLOW_FILL : FOLLOW_FORWARD)) stable++;
      else stable = 0;
    end
    running = 1'b1;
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

  // ==========================================================================
  // Episodes
  // ==========================================================================
  real write_latency_ns = 0.0;

  // One stop of the stream and its restart, watched for WATCH_NS: at most
  // one gap, the interrupt exactly when there was one
  task automatic judge_episode(input int first_gap, input string what);
    logic [31:0] value;
    int          gaps;
    gaps = gap_start_ns.size() - first_gap;
    check(gaps <= 1, $sformatf("%s: the TX ports stop %0d times, at %0.1f and %0.1f ns", what, gaps,
                               gaps > 0 ? gap_start_ns[first_gap] : 0.0, gaps > 1 ? gap_start_ns[first_gap + 1] : 0.0));
    check(gap_end_ns.size() == gap_start_ns.size(), $sformatf("%s: the TX ports are idle at the end", what));
    judge_status(first_gap, what);
    u_axi.read(REG_IRQ_STATUS, value);
    check(value[IRQ_UNDERFLOW] == (gaps > 0),
          $sformatf("%s: IRQ_STATUS %08h after %0d TX stops", what, value, gaps));
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);
    if (gaps > 0) $display("%s: TX gap of %0.1f ns", what, gap_end_at(first_gap) - gap_start_ns[first_gap]);
    else $display("%s: no TX gap, %0d alignments joined", what, splices);
  endtask

  task automatic episode_end(input int first_gap, input logic lane3_fill, input string what, output logic running);
    poll_on = 1'b0;
    wait (!polling);
    wait_running(3000.0, lane3_fill, what, running);
    judge_episode(first_gap, what);
  endtask

  // Each sweep must hold trials on both sides of the moment at which the
  // new alignment's first words reach the FIFOs just as they run empty
  int joined [3];
  int gapped [3];

  function automatic void count_trial(input int kind, input int first_gap);
    if (gap_start_ns.size() > first_gap) gapped[kind]++;
    else joined[kind]++;
  endfunction

  // Lane 3 leaves or returns by CONTROL, the write landing offset_ns before
  // the next SR reaches lane 0's pins
  task automatic control_trial(input int offset_ns, input logic leave, output logic running);
    real   sr_ns;
    int    first_gap;
    string what;
    if (leave) what = $sformatf("lane 3 disabled %0d ns before an SR", offset_ns);
    else what = $sformatf("lane 3 enabled %0d ns before an SR", offset_ns);
    sr_ns = next_sr_ns($realtime + write_latency_ns + 100.0);
    wait_until(sr_ns - real'(offset_ns) - write_latency_ns);
    first_gap = gap_start_ns.size();
    may_fill[3] = 1'b1;
    poll_on = 1'b1;
    u_axi.write(REG_CONTROL, leave ? CONTROL_NO_LANE3 : CONTROL_ALL_LANES);
    wait_until(sr_ns + WATCH_NS);
    episode_end(first_gap, leave, what, running);
    count_trial(leave ? 0 : 1, first_gap);
    may_fill[3] = leave;
  endtask

  // rx3_rst_n held from offset_ns before the SR, then released once the
  // three other lanes run
  task automatic reset_trial(input int offset_ns, output logic running);
    real   sr_ns;
    int    first_gap;
    string what;
    what = $sformatf("rx3_rst_n %0d ns before an SR", offset_ns);
    sr_ns = next_sr_ns($realtime + 100.0);
    wait_until(sr_ns - real'(offset_ns));
    first_gap = gap_start_ns.size();
    may_fill[3] = 1'b1;
    poll_on = 1'b1;
    rx_rst_n[3] = 1'b0;
    wait_until(sr_ns + WATCH_NS);
    episode_end(first_gap, 1'b1, what, running);
    count_trial(2, first_gap);
    if (!running) return;

    what = $sformatf("rx3_rst_n released after trial %0d ns", offset_ns);
    first_gap = gap_start_ns.size();
    poll_on = 1'b1;
    rx_rst_n[3] = 1'b1;
    wait_until($realtime + FRAME_NS + 300.0);
    episode_end(first_gap, 1'b0, what, running);
    may_fill[3] = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    logic running;
    real  start_ns;
    init_8b10b();
    init_gf();
    init_state();
    for (int lane = 0; lane < LANES; lane++) begin
      follow_state[lane] = FOLLOW_IDLE;
      next_index[lane] = 0;
      last_index[lane] = 0;
      fill_run[lane] = 0;
      port_rd[lane] = 1'b0;
      port_rd_known[lane] = 1'b0;
      may_fill[lane] = 1'b0;
      sending[lane] = 1'b0;
    end
    joined = '{0, 0, 0};
    gapped = '{0, 0, 0};
    source_rx_phase_ps = '{0, 600, 1300, 2000};
    source_skew = '{0, 3, 7, 2};

    fork
      begin
        #400000.0;
        check(1'b0, "watchdog: the bench is still running after 400 us");
        finish_bench();
      end
    join_none

    power_up();
    follow_on = 1'b1;
    wait_running(20000.0, 1'b0, "start", running);
    if (!running) finish_bench();
    start_ns = $realtime;
    u_axi.write(REG_CONTROL, CONTROL_ALL_LANES);
    write_latency_ns = bvalid_rise_ns - start_ns;
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);
    step($sformatf("TX running, a write lands %0.1f ns after it starts", write_latency_ns));

    // CONTROL sweep, lane 3 leaving on even and returning on odd offsets
    for (int offset = SWEEP_FIRST_NS; offset <= SWEEP_LAST_NS; offset++) begin
      control_trial(offset, (offset - SWEEP_FIRST_NS) % 2 == 0, running);
      if (!running) finish_bench();
    end
    if (may_fill[3]) begin
      control_trial(0, 1'b0, running);
      if (!running) finish_bench();
    end

    // Lane reset sweep
    for (int offset = RESET_FIRST_NS; offset <= RESET_LAST_NS; offset += 3) begin
      reset_trial(offset, running);
      if (!running) finish_bench();
    end

    $display("trials with and without a TX gap: lane 3 leaving %0d/%0d, returning %0d/%0d, rx3_rst_n %0d/%0d",
             gapped[0], joined[0], gapped[1], joined[1], gapped[2], joined[2]);
    check(gapped[0] > 0 && joined[0] > 0, "the sweep of lane 3 leaving does not reach a drain that meets the new alignment");
    check(gapped[1] > 0 && joined[1] > 0, "the sweep of lane 3 returning does not reach a drain that meets the new alignment");
    check(gapped[2] > 0 && joined[2] > 0, "the rx3_rst_n sweep does not reach a drain that meets the new alignment");
    finish_bench();
  end

endmodule
