// ----------------------------------------------------------------------------
// tx_clock_pause_tb.sv : clk_tx pauses followed by tx_rst_n
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tx_clock_pause_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "tx_clock_pause_tb";

  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;

  localparam logic [31:0] IRQ_ALL = 32'h0000_003F;

  // ==========================================================================
  // Latency bound, RX port of the latest lane to the TX ports
  // ==========================================================================
  localparam int LATENCY_RX_CYCLES       = 6;
  localparam int LATENCY_CROSSING_CYCLES = 4;
  localparam int LATENCY_CORE_CYCLES     = 18;
  localparam int LATENCY_TX_CYCLES       = lttpr_pkg::TX_START_LEVEL + 8;

  // ==========================================================================
  // Sequence settings
  // ==========================================================================
  localparam int  RUNNING_WORDS      = 200;
  localparam real FIRST_RUN_NS       = 3000.0;
  localparam real START_TIMEOUT_NS   = 20000.0;
  localparam real RUNNING_TIMEOUT_NS = 20000.0;
  localparam real RESTART_TIMEOUT_NS = 5000.0;
  localparam real JUDGE_NS           = 2000.0;
  localparam int  RESET_EDGES        = 12;
  localparam int  FAULTS_SHOWN       = 8;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  int         core_period_ps = 941;
  int         tx_period_ps   = 2469;
  int         tx_phase_ps    = 800;
  logic       clocks_on      = 1'b0;
  logic       tx_stop        = 1'b0;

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

  // A stop set just after a falling edge holds clk_tx low until it clears,
  // and the clock then rises at once
  initial begin
    #0.001;
    wait (clocks_on);
    #(real'(tx_phase_ps) / 1000.0);
    forever begin
      clk_tx = 1'b1;
      #(real'(tx_period_ps / 2) / 1000.0);
      clk_tx = 1'b0;
      #(real'(tx_period_ps - tx_period_ps / 2) / 1000.0);
      if (tx_stop) wait (!tx_stop);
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

  function automatic longint latency_bound_ps();
    return longint'(LATENCY_RX_CYCLES) * source_rx_period_ps[0] +
           longint'(LATENCY_CROSSING_CYCLES + LATENCY_CORE_CYCLES) * core_period_ps +
           longint'(LATENCY_TX_CYCLES) * tx_period_ps;
  endfunction

  function automatic string irq_names(input logic [31:0] value);
    string names [6] = '{"deskew_error", "tx_underflow", "lock_lost", "eb_overflow", "aux_answered", "training_changed"};
    string text;
    text = "";
    for (int i = 0; i < 6; i++) begin
      if (!value[i]) continue;
      text = text == "" ? names[i] : {text, ", ", names[i]};
    end
    return text == "" ? "no bit" : text;
  endfunction

  // ==========================================================================
  // Case record
  // ==========================================================================
  // Faults seen while a case is judged are kept in order and reported
  // after its latency, so that the verdict of each case opens with its
  // bound. Outside a case the followers only keep their place.
  string  case_name          = "";
  logic   judging            = 1'b0;
  logic   latency_on         = 1'b0;
  logic   gap_allowed        = 1'b0;
  logic   awaiting_restart   = 1'b0;
  logic   restarted          = 1'b0;
  longint restart_ps         = 0;
  longint release_ps         = 0;
  string  case_faults [$];
  int     case_fault_count   = 0;
  logic   step_reported      = 1'b0;
  logic   sending_reported   = 1'b0;

  longint latency_samples    = 0;
  longint latency_max_ps     = 0;
  longint latency_max_index  = 0;
  int     latency_max_lane   = 0;
  longint latency_max_at_ps  = 0;
  longint opening_index      = -1;
  longint opening_latency_ps = 0;

  function automatic void finding(input string message);
    if (!judging) return;
    case_fault_count++;
    if (case_faults.size() < FAULTS_SHOWN) case_faults.push_back({case_name, ": ", message});
  endfunction

  function automatic string since_restart(input longint at_ps);
    if (!restarted) return "before TX restarted";
    return $sformatf("%0.1f ns after TX restarted", real'(at_ps - restart_ps) / 1000.0);
  endfunction

  // ==========================================================================
  // TX stream followers
  // ==========================================================================
  // Each lane's TX groups are followed against its RX history. A lane
  // hunts at its first burst, or after it lost its place: once it holds
  // OPENING_GROUPS groups, it goes to the latest place in the history that
  // the first LOCATE_GROUPS of them follow, and on from there, so that a
  // pair lost early in a burst still shows. A group out of place starts a
  // splice, whose first SPLICE_GROUPS groups are placed near the due
  // symbol and reported as skipped or repeated. CONTROL stays at its reset
  // value, so there are no FEC parity slots.
  typedef enum int {FOLLOW_HUNT, FOLLOW_FORWARD, FOLLOW_SPLICE} follow_t;

  localparam int OPENING_GROUPS = 16;
  localparam int LOCATE_GROUPS  = 6;
  localparam int SPLICE_GROUPS  = 8;
  localparam int SPLICE_REACH   = 1024;
  localparam int SEARCH_DEPTH   = 4096;

  logic       follow_on = 1'b0;
  longint     launch_ps = 0;
  follow_t    follow_state [LANES];
  longint     next_index [LANES];
  longint     stream_end [LANES];
  longint     end_before_reset [LANES];
  logic       reopening [LANES];
  logic       hunt_reported [LANES];
  logic [9:0] pending [LANES][$];
  longint     pending_launch [LANES][$];
  logic       port_rd [LANES];
  logic       port_rd_known [LANES];
  logic       sending [LANES];
  logic       ever_sent = 1'b0;

  function automatic logic fits(input int lane, input longint index, input logic [9:0] group);
    history_t    entry;
    logic [10:0] want;
    logic [9:0]  seen;
    if (index < 0 || index >= history_head[lane] || index <= history_head[lane] - HISTORY_DEPTH) return 1'b0;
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

  function automatic void port_disparity(input int lane, input logic [9:0] group, input longint at_ps);
    logic [11:0] result;
    int          required;
    required = required_rd(group);
    if (required == 3) begin
      finding($sformatf("lane %0d TX sends code violation %03h (%s)", lane, group, since_restart(at_ps)));
      return;
    end
    if (!port_rd_known[lane]) begin
      if (required == 2) return;
      port_rd[lane] = 1'(required);
      port_rd_known[lane] = 1'b1;
    end
    result = decode(group, port_rd[lane]);
    if (result[9]) finding($sformatf("lane %0d TX disparity error, group %03h (%s)", lane, group, since_restart(at_ps)));
    port_rd[lane] = result[11];
  endfunction

  // Latency of one symbol from the capture of the latest lane's word
  // holding it to the clk_tx edge that launched it
  function automatic void measure(input int lane, input longint index, input longint at_ps);
    longint arrival;
    longint captured;
    longint latency;
    int     latest;
    arrival = 0;
    latest = 0;
    for (int other = 0; other < LANES; other++) begin
      captured = history_time[other][index % HISTORY_DEPTH];
      if (captured == 0 || captured > at_ps) begin
        finding($sformatf("lane %0d TX sends symbol %0d before lane %0d captured it (%s)", lane, index, other,
                          since_restart(at_ps)));
        return;
      end
      if (captured > arrival) begin
        arrival = captured;
        latest = other;
      end
    end
    latency = at_ps - arrival;
    latency_samples++;
    if (opening_index < 0) begin
      opening_index = index;
      opening_latency_ps = latency;
    end
    if (latency > latency_max_ps) begin
      latency_max_ps = latency;
      latency_max_index = index;
      latency_max_lane = latest;
      latency_max_at_ps = at_ps;
    end
  endfunction

  function automatic void accept(input int lane, input longint index, input logic [9:0] group, input longint at_ps);
    port_disparity(lane, group, at_ps);
    if (latency_on) measure(lane, index, at_ps);
    next_index[lane] = index + 1;
    if (next_index[lane] > stream_end[lane]) stream_end[lane] = next_index[lane];
  endfunction

  function automatic void take_pending(input int lane, input longint index);
    logic [9:0] groups [$];
    longint     times [$];
    groups = pending[lane];
    times = pending_launch[lane];
    pending[lane].delete();
    pending_launch[lane].delete();
    follow_state[lane] = FOLLOW_FORWARD;
    next_index[lane] = index;
    foreach (groups[i]) follow_group(lane, groups[i], times[i]);
  endfunction

  function automatic void hunt(input int lane);
    longint first;
    longint found;
    first = history_head[lane] - SEARCH_DEPTH;
    if (first < 0) first = 0;
    found = -1;
    for (longint index = history_head[lane] - LOCATE_GROUPS; index >= first && found < 0; index--) begin
      if (run_fits(lane, index, LOCATE_GROUPS)) found = index;
    end
    if (found < 0) begin
      if (!hunt_reported[lane]) begin
        finding($sformatf("lane %0d TX sends groups that follow no received stream, from group %03h (%s)", lane,
                          pending[lane][0], since_restart(pending_launch[lane][0])));
        hunt_reported[lane] = 1'b1;
      end
      void'(pending[lane].pop_front());
      void'(pending_launch[lane].pop_front());
      return;
    end
    hunt_reported[lane] = 1'b0;
    if (reopening[lane]) begin
      reopening[lane] = 1'b0;
      if (found < end_before_reset[lane]) begin
        finding($sformatf("lane %0d TX reopens at symbol %0d, %0d symbols before the end of what it sent before the pause",
                          lane, found, end_before_reset[lane] - found));
      end
    end
    port_rd_known[lane] = 1'b0;
    take_pending(lane, found);
  endfunction

  // Place nearest to the due symbol where the first length pending groups
  // follow. A short run is searched only close by, where it cannot match
  // by chance.
  function automatic longint nearest_run(input int lane, input longint due, input int length, input int reach);
    for (longint distance = 1; distance <= reach; distance++) begin
      if (run_fits(lane, due + distance, length)) return due + distance;
      if (run_fits(lane, due - distance, length)) return due - distance;
    end
    return -1;
  endfunction

  function automatic void resolve_splice(input int lane);
    longint due;
    longint found;
    string  what;
    string  sent;
    due = next_index[lane];
    found = -1;
    for (int length = pending[lane].size(); length >= 2 && found < 0; length--) begin
      found = nearest_run(lane, due, length, length >= SPLICE_GROUPS ? SPLICE_REACH : 64);
    end
    if (found < 0) begin
      finding($sformatf("lane %0d TX sends group %03h where symbol %0d was due, then groups that follow no received stream (%s)",
                        lane, pending[lane][0], due, since_restart(pending_launch[lane][0])));
      hunt_reported[lane] = 1'b1;
      follow_state[lane] = FOLLOW_HUNT;
      if (pending[lane].size() >= OPENING_GROUPS) hunt(lane);
      return;
    end
    what = found > due ? $sformatf("%0d groups skipped", found - due) : $sformatf("%0d groups repeated", due - found);
    sent = $sformatf("symbols %0d/%0d where %0d/%0d were due", found, found + 1, due, due + 1);
    finding($sformatf("lane %0d TX sends %s, %s (%s)", lane, sent, what, since_restart(pending_launch[lane][0])));
    port_rd_known[lane] = 1'b0;
    take_pending(lane, found);
  endfunction

  function automatic void follow_group(input int lane, input logic [9:0] group, input longint at_ps);
    case (follow_state[lane])
      FOLLOW_HUNT: begin
        pending[lane].push_back(group);
        pending_launch[lane].push_back(at_ps);
        if (pending[lane].size() >= OPENING_GROUPS) hunt(lane);
      end
      FOLLOW_FORWARD: begin
        if (fits(lane, next_index[lane], group)) begin
          accept(lane, next_index[lane], group, at_ps);
        end else begin
          pending[lane].delete();
          pending_launch[lane].delete();
          pending[lane].push_back(group);
          pending_launch[lane].push_back(at_ps);
          follow_state[lane] = FOLLOW_SPLICE;
        end
      end
      FOLLOW_SPLICE: begin
        pending[lane].push_back(group);
        pending_launch[lane].push_back(at_ps);
        if (pending[lane].size() >= SPLICE_GROUPS) resolve_splice(lane);
      end
      default: ;
    endcase
  endfunction

  // Idle words end a burst; the next one hunts afresh
  function automatic void end_burst(input int lane);
    if (follow_state[lane] == FOLLOW_SPLICE && pending[lane].size() >= 2) resolve_splice(lane);
    if (follow_state[lane] != FOLLOW_FORWARD && pending[lane].size() > 0) begin
      finding($sformatf("lane %0d TX burst ends with %0d groups that were not placed", lane, pending[lane].size()));
    end
    pending[lane].delete();
    pending_launch[lane].delete();
    follow_state[lane] = FOLLOW_HUNT;
    port_rd_known[lane] = 1'b0;
  endfunction

  always @(posedge clk_tx) launch_ps = now_ps();

  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    logic        was_sending;
    logic        any_sending;
    logic        all_sending;
    logic        all_forward;
    words = '{tx0_data, tx1_data, tx2_data, tx3_data};
    if (follow_on) begin
      was_sending = sending[0] | sending[1] | sending[2] | sending[3];
      for (int lane = 0; lane < LANES; lane++) begin
        if (words[lane] == 20'h0 && sending[lane]) end_burst(lane);
        sending[lane] = words[lane] != 20'h0;
      end
      any_sending = sending[0] | sending[1] | sending[2] | sending[3];
      all_sending = sending[0] & sending[1] & sending[2] & sending[3];

      // TX restart after the reset
      if (any_sending && awaiting_restart) begin
        awaiting_restart = 1'b0;
        gap_allowed = 1'b0;
        restarted = 1'b1;
        restart_ps = launch_ps;
        latency_on = judging;
      end
      if (ever_sent && was_sending && !any_sending && !gap_allowed) begin
        finding($sformatf("TX sends idle words (%s)", since_restart(launch_ps)));
      end
      if (any_sending) ever_sent = 1'b1;

      for (int lane = 0; lane < LANES; lane++) begin
        if (sending[lane]) for (int half = 0; half < 2; half++) follow_group(lane, words[lane][half * 10 +: 10], launch_ps);
      end

      // Every lane sends in the same cycles, at the same place
      if (any_sending != all_sending && judging && !sending_reported) begin
        sending_reported = 1'b1;
        finding($sformatf("TX lanes sending %b%b%b%b in one cycle (%s)", sending[3], sending[2], sending[1], sending[0],
                          since_restart(launch_ps)));
      end
      all_forward = 1'b1;
      for (int lane = 0; lane < LANES; lane++) if (follow_state[lane] != FOLLOW_FORWARD) all_forward = 1'b0;
      if (all_forward && judging && !step_reported &&
          !(next_index[1] == next_index[0] && next_index[2] == next_index[0] && next_index[3] == next_index[0])) begin
        step_reported = 1'b1;
        finding($sformatf("TX lanes out of step, symbols %0d %0d %0d %0d due (%s)", next_index[0], next_index[1],
                          next_index[2], next_index[3], since_restart(launch_ps)));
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

  // Every reset input low for 40 ns with the clocks running
  task automatic reset_all();
    @(negedge clk_core);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    #40.0;
    @(negedge clk_core);
    rx_rst_n = 4'hF;
    tx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  // Every lane follows its stream in step for RUNNING_WORDS words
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
        if (!sending[lane] || follow_state[lane] != FOLLOW_FORWARD || next_index[lane] != next_index[0]) good = 1'b0;
      end
      stable = good ? stable + 1 : 0;
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  // Times count from the clk_tx falling edge after which the clock stops.
  // tx_rst_n falls at reset_ns and clk_tx rises again at run_ns. With
  // low_ns at 0 the reset rises at the falling edge after the
  // RESET_EDGES-th rising edge of the running clock, and otherwise low_ns
  // after it fell. A nonzero irq_ns reads IRQ_STATUS at that time, inside
  // the pause.
  task automatic pause_trial(input string name, input real reset_ns, input real run_ns, input real low_ns,
                             input real irq_ns);
    real         stop_ns;
    logic [31:0] value;
    logic [31:0] paused_value;
    logic        paused_read;
    string       reason;

    case_name = name;
    wait_running(RUNNING_TIMEOUT_NS, {name, ", before the pause"});
    u_axi.write(REG_IRQ_STATUS, IRQ_ALL);
    u_axi.read(REG_IRQ_STATUS, value);
    check(value == 32'h0, $sformatf("%s: IRQ_STATUS %08h does not clear before the pause", name, value));

    case_faults.delete();
    case_fault_count = 0;
    step_reported = 1'b0;
    sending_reported = 1'b0;
    latency_samples = 0;
    latency_max_ps = 0;
    opening_index = -1;
    restarted = 1'b0;
    paused_read = 1'b0;
    judging = 1'b1;

    // Pause
    @(negedge clk_tx);
    tx_stop = 1'b1;
    stop_ns = $realtime;
    step($sformatf("%s: clk_tx stops", name));
    if (irq_ns > 0.0) begin
      wait_until(stop_ns + irq_ns);
      u_axi.read(REG_IRQ_STATUS, paused_value);
      paused_read = 1'b1;
      check($realtime < stop_ns + reset_ns, $sformatf("%s: the IRQ_STATUS read in the pause ends after tx_rst_n falls", name));
    end

    // Reset and restart
    wait_until(stop_ns + reset_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      end_before_reset[lane] = stream_end[lane];
      reopening[lane] = 1'b1;
    end
    gap_allowed = 1'b1;
    awaiting_restart = 1'b1;
    tx_rst_n = 1'b0;
    if (low_ns > 0.0) begin
      wait_until(stop_ns + reset_ns + low_ns);
      tx_rst_n = 1'b1;
      release_ps = now_ps();
    end
    wait_until(stop_ns + run_ns);
    tx_stop = 1'b0;
    if (low_ns == 0.0) begin
      repeat (RESET_EDGES) @(posedge clk_tx);
      @(negedge clk_tx);
      tx_rst_n = 1'b1;
      release_ps = now_ps();
    end

    while (!restarted && real'(now_ps() - release_ps) < RESTART_TIMEOUT_NS * 1000.0) @(posedge clk_tx);
    if (restarted) begin
      step($sformatf("%s: TX restarts %0.1f ns after the tx_rst_n release", name, real'(restart_ps - release_ps) / 1000.0));
      wait_until(real'(restart_ps) / 1000.0 + JUDGE_NS);
    end
    awaiting_restart = 1'b0;
    gap_allowed = 1'b0;
    latency_on = 1'b0;
    judging = 1'b0;
    u_axi.read(REG_IRQ_STATUS, value);

    // Verdict of the case
    $display("%s: latency max %0.2f ns (symbol %0d, captured last on lane %0d, %s) over %0d symbols, bound %0.2f ns",
             name, real'(latency_max_ps) / 1000.0, latency_max_index, latency_max_lane, since_restart(latency_max_at_ps),
             latency_samples, real'(latency_bound_ps()) / 1000.0);
    if (opening_index >= 0) begin
      $display("%s: TX reopens at symbol %0d, latency %0.2f ns, %0d faults, IRQ_STATUS %08h", name, opening_index,
               real'(opening_latency_ps) / 1000.0, case_fault_count, value);
    end
    check(restarted, $sformatf("%s: no TX restart within %0.0f ns of the tx_rst_n release", name, RESTART_TIMEOUT_NS));
    if (restarted) begin
      check(latency_samples > 0, $sformatf("%s: no symbol latency measured after TX restarted", name));
      check(latency_max_ps <= latency_bound_ps(),
            $sformatf("%s: symbol %0d, sent %s, took %0.2f ns from its capture on lane %0d, the latest, to its TX launch, bound %0.2f ns",
                      name, latency_max_index, since_restart(latency_max_at_ps), real'(latency_max_ps) / 1000.0,
                      latency_max_lane, real'(latency_bound_ps()) / 1000.0));
    end
    foreach (case_faults[i]) check(1'b0, case_faults[i]);
    if (case_fault_count > case_faults.size()) begin
      check(1'b0, $sformatf("%s: %0d faults in all", name, case_fault_count));
    end
    if (paused_read) begin
      check(paused_value == 32'h0, $sformatf("%s: IRQ_STATUS %08h (%s) %0.0f ns into the pause, before tx_rst_n", name,
                                             paused_value, irq_names(paused_value), irq_ns));
    end
    check(value == 32'h0, $sformatf("%s: IRQ_STATUS %08h (%s) after the case", name, value, irq_names(value)));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // HBR3 on four lanes, lane 3 the latest at 39 symbols, CONTROL at its
  // reset value. Each group of trials starts from a reset of every domain
  // and several microseconds of traffic. Its first trial is the base
  // sequence, and the trials after it follow back to back with other pause
  // lengths, which also move the phase of clk_tx against the RX clocks.
  task automatic fresh_start(input string what);
    reset_all();
    wait_running(START_TIMEOUT_NS, what);
    step($sformatf("TX running in step after %s", what));
    #(FIRST_RUN_NS);
  endtask

  initial begin
    init_8b10b();
    init_gf();
    init_state();
    for (int lane = 0; lane < LANES; lane++) begin
      follow_state[lane] = FOLLOW_HUNT;
      next_index[lane] = 0;
      stream_end[lane] = 0;
      end_before_reset[lane] = 0;
      reopening[lane] = 1'b0;
      hunt_reported[lane] = 1'b0;
      port_rd[lane] = 1'b0;
      port_rd_known[lane] = 1'b0;
      sending[lane] = 1'b0;
    end
    source_rx_phase_ps = '{0, 800, 1600, 400};
    source_skew = '{0, 21, 8, 39};
    $display("FIFO_DEPTH %0d, TX_START_LEVEL %0d, L_max %0.2f ns", lttpr_pkg::FIFO_DEPTH, lttpr_pkg::TX_START_LEVEL,
             real'(latency_bound_ps()) / 1000.0);

    fork
      begin
        #200000.0;
        check(1'b0, "watchdog: the bench is still running after 200 us");
        finish_bench();
      end
    join_none

    power_up();
    follow_on = 1'b1;
    wait_running(START_TIMEOUT_NS, "power-up");
    step("TX running in step after power-up");
    #(FIRST_RUN_NS);
    pause_trial("(a) pause 50.6 ns, tx_rst_n 1 ns before clk_tx runs", 50.6, 51.6, 0.0, 0.0);
    pause_trial("(a) pause 44.1 ns, tx_rst_n 1 ns before clk_tx runs", 44.1, 45.1, 0.0, 0.0);
    pause_trial("(a) pause 57.3 ns, tx_rst_n 1 ns before clk_tx runs", 57.3, 58.3, 0.0, 0.0);

    fresh_start("the reset before (b)");
    pause_trial("(b) pause 21.4 ns, tx_rst_n 1 ns before clk_tx runs", 21.4, 22.4, 0.0, 0.0);
    pause_trial("(b) pause 18.2 ns, tx_rst_n 1 ns before clk_tx runs", 18.2, 19.2, 0.0, 0.0);
    pause_trial("(b) pause 25.9 ns, tx_rst_n 1 ns before clk_tx runs", 25.9, 26.9, 0.0, 0.0);
    pause_trial("(b) pause 19.7 ns, tx_rst_n 1 ns before clk_tx runs", 19.7, 20.7, 0.0, 0.0);
    pause_trial("(b) pause 23.3 ns, tx_rst_n 1 ns before clk_tx runs", 23.3, 24.3, 0.0, 0.0);

    fresh_start("the reset before (c)");
    pause_trial("(c) tx_rst_n 300 ns in a pause, clk_tx runs 7 ns after the release", 5.0, 312.0, 300.0, 0.0);
    pause_trial("(c) tx_rst_n 180 ns in a pause, clk_tx runs 3 ns after the release", 5.0, 188.0, 180.0, 0.0);

    fresh_start("the reset before (d)");
    pause_trial("(d) pause 1200 ns, then tx_rst_n 1 ns before clk_tx runs", 1200.0, 1201.0, 0.0, 1100.0);
    finish_bench();
  end

endmodule
