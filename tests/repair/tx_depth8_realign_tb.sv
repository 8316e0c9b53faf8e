// ----------------------------------------------------------------------------
// tx_depth8_realign_tb.sv : latency and pairs of a new alignment during a drain
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tx_depth8_realign_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "tx_depth8_realign_tb";

  localparam logic [11:0] REG_CONTROL = 12'h004;

  localparam logic [31:0] CONTROL_FEC = 32'h0000_003F;

  localparam int  RUNNING_WORDS     = 200;
  localparam real RUN_NS            = 2000.0;
  localparam real RESET_NS          = 0.040;
  localparam int  SR_POSITION       = 1;
  localparam real SR_PERIOD_NS      = real'(FEC_BLOCK) / 2.0 * 2.469;
  localparam int  ANCHOR_LANE       = 1;

  // Lanes judged. Lane 0 is reset in every trial and sends its fill, so
  // only its idle words and the SR with which it rejoins are watched.
  localparam logic [LANES-1:0] FOLLOWED_LANES = 4'b1110;

  // Offsets of the rx0_rst_n pulse from the SR at lane 1's RX pins, the
  // earliest of lanes 1 to 3. From about 2 to 9 ns lanes 1 to 3 align on
  // that SR while the TX FIFOs still drain the old stream. From 8.9 to
  // 9.3 ns on, depending on the clock phases, the pulse comes too late for
  // that SR and lanes 1 to 3 align only with lane 0 at a later one, so the
  // sweep ends at 8.5 ns. The first trials align after the readers have
  // stopped.
  localparam int  TRIALS            = 47;
  localparam real OFFSET_FIRST_NS   = -3.0;
  localparam real OFFSET_STEP_NS    = 0.25;

  // Latency bound, RX port to TX port of the latest lane
  // L_max = 6 T_rx + (4 + 18) T_core + (TX_START_LEVEL + 8) T_tx, from the
  // clk_rx edge that captures a symbol's word to the clk_tx edge that
  // launches its TX word
  localparam int LATENCY_RX_CYCLES       = 6;
  localparam int LATENCY_CROSSING_CYCLES = 4;
  localparam int LATENCY_CORE_CYCLES     = 18;
  localparam int LATENCY_TX_CYCLES       = lttpr_pkg::TX_START_LEVEL + 8;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  int         core_period_ps = 941;
  int         tx_period_ps   = 2469;
  int         tx_phase_ps    = 1517;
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
  // Each of lanes 1 to 3 follows its TX groups against the RX history. A
  // stream opens at an SR, at the latest place in the history that its
  // first groups follow, and must then go on one group after the other. It
  // may move on to a new alignment only at that alignment's SR, never to an
  // earlier place. Where idle words are allowed, the stream resumes at its
  // next group or at an SR. FEC parity groups are rebuilt by the parity
  // update, so any group is taken in a parity slot, and they leave the TX
  // running disparity alone. A group out of place is reported with the place
  // the stream went on from, and the stream is followed on from there. Lane 0
  // is not followed: it counts as back once it sends an SR in the same group
  // as lanes 1 to 3.
  typedef enum int {FOLLOW_IDLE, FOLLOW_OPENING, FOLLOW_FORWARD, FOLLOW_SPLICE, FOLLOW_LOST} follow_t;

  // Launch edge of a group, and whether lane 0 had rejoined by then
  typedef struct packed {
    longint launch_ps;
    logic   rejoined;
  } tag_t;

  localparam int OPENING_GROUPS = 8;
  localparam int SPLICE_GROUPS  = 8;
  localparam int SPLICE_REACH   = 1024;
  localparam int SEARCH_DEPTH   = 4096;

  string      case_name     = "";
  logic       follow_on     = 1'b0;
  logic       gap_allowed   = 1'b0;
  longint     tx_cycle      = 0;
  longint     launch_ps     = 0;
  follow_t    follow_state [LANES];
  longint     next_index [LANES];
  longint     stream_end [LANES];
  logic [9:0] pending [LANES][$];
  tag_t       pending_tag [LANES][$];
  longint     continue_at [LANES];
  logic       port_rd [LANES];
  logic       port_rd_known [LANES];
  logic       sending [LANES];
  logic       lane0_in_step = 1'b0;
  logic       ever_sent     = 1'b0;
  int         tx_starts     = 0;
  real        start_ns      = 0.0;
  logic       step_failed   = 1'b0;

  // Trial record
  logic       judging             = 1'b0;
  longint     new_first [LANES];
  longint     new_open_ps         = 0;
  longint     old_end_ps          = 0;
  longint     old_end_index       = -1;
  longint     latency_max_ps      = 0;
  longint     latency_max_index   = -1;
  int         latency_latest_lane = 0;
  longint     latency_samples     = 0;
  longint     rejoin_max_ps       = 0;
  longint     rejoin_max_index    = -1;
  int         rejoin_latest_lane  = 0;
  longint     rejoin_samples      = 0;
  longint     skipped [LANES];
  longint     repeated [LANES];

  function automatic string where_now(input int lane);
    return $sformatf("%s: lane %0d", case_name, lane);
  endfunction

  function automatic string when_now();
    if (tx_starts == 0) return $sformatf("cycle %0d, before TX start", tx_cycle);
    return $sformatf("cycle %0d, %0.1f ns after TX start", tx_cycle, $realtime - start_ns);
  endfunction

  function automatic logic parity_slot(input history_t entry);
    return entry.raw && int'(entry.position) > FEC_DATA;
  endfunction

  function automatic logic fits(input int lane, input longint index, input logic [9:0] group);
    history_t    entry;
    logic [10:0] want;
    logic [9:0]  seen;
    if (index < 0 || index >= history_head[lane] || index <= history_head[lane] - HISTORY_DEPTH) return 1'b0;
    entry = history[lane][index % HISTORY_DEPTH];
    if (!entry.used) return 1'b0;
    if (parity_slot(entry)) return 1'b1;
    want = expected_symbol(entry);
    if (want[10]) return group == want[9:0];
    seen = decode_any(group);
    return seen[9] && seen[8:0] == want[8:0];
  endfunction

  function automatic logic is_symbol(input logic [9:0] group, input logic [8:0] symbol);
    return decode_any(group) == {1'b1, symbol};
  endfunction

  function automatic logic run_fits(input int lane, input longint index, input int length);
    for (int i = 0; i < length; i++) if (!fits(lane, index + i, pending[lane][i])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void port_disparity(input int lane, input longint index, input logic [9:0] group);
    logic [11:0] result;
    int          required;
    if (index >= 0 && parity_slot(history[lane][index % HISTORY_DEPTH])) return;
    required = required_rd(group);
    check(required != 3, $sformatf("%s TX sends code violation %03h (%s)", where_now(lane), group, when_now()));
    if (required == 3) return;
    if (!port_rd_known[lane]) begin
      if (required == 2) return;
      port_rd[lane] = 1'(required);
      port_rd_known[lane] = 1'b1;
    end
    result = decode(group, port_rd[lane]);
    check(!result[9], $sformatf("%s TX disparity error, group %03h (%s)", where_now(lane), group, when_now()));
    port_rd[lane] = result[11];
  endfunction

  // --------------------------------------------------------------------------
  // Latency of the groups taken
  // --------------------------------------------------------------------------
  function automatic longint latency_bound_ps();
    return longint'(LATENCY_RX_CYCLES) * source_rx_period_ps[0] +
           longint'(LATENCY_CROSSING_CYCLES + LATENCY_CORE_CYCLES) * core_period_ps +
           longint'(LATENCY_TX_CYCLES) * tx_period_ps;
  endfunction

  // Capture edge of the symbol's word on the latest of the lanes given
  function automatic longint arrival_ps(input longint index, input logic [LANES-1:0] lanes, output int latest);
    longint arrival;
    longint captured;
    arrival = 0;
    latest = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lanes[lane]) continue;
      captured = history_time[lane][index % HISTORY_DEPTH];
      if (captured == 0) return 0;
      if (captured > arrival) begin
        arrival = captured;
        latest = lane;
      end
    end
    return arrival;
  endfunction

  // Until lane 0 rejoins, the symbols of the new stream are judged against
  // the latest of lanes 1 to 3, and those of the four-lane stream after it
  // against the latest of all four
  function automatic void take_group(input int lane, input longint index, input tag_t tag);
    longint arrival;
    longint latency;
    int     latest;
    if (!judging) return;
    if (!tag.rejoined && (new_first[lane] < 0 || index < new_first[lane])) begin
      if (tag.launch_ps > old_end_ps) begin
        old_end_ps = tag.launch_ps;
        old_end_index = index;
      end
      return;
    end
    arrival = arrival_ps(index, tag.rejoined ? 4'b1111 : FOLLOWED_LANES, latest);
    if (arrival == 0) begin
      check(1'b0, $sformatf("%s symbol %0d has no RX capture time (%s)", where_now(lane), index, when_now()));
      return;
    end
    latency = tag.launch_ps - arrival;
    if (tag.rejoined) begin
      rejoin_samples++;
      if (latency > rejoin_max_ps) begin
        rejoin_max_ps = latency;
        rejoin_max_index = index;
        rejoin_latest_lane = latest;
      end
      return;
    end
    latency_samples++;
    if (latency > latency_max_ps) begin
      latency_max_ps = latency;
      latency_max_index = index;
      latency_latest_lane = latest;
    end
  endfunction

  // A stream opened at an SR of its own, not one met in the stream
  function automatic void stream_opened(input int lane, input longint index);
    port_rd_known[lane] = 1'b0;
    if (!judging || new_first[lane] >= 0 || pending_tag[lane][0].rejoined) return;
    new_first[lane] = index;
    if (new_open_ps == 0 || pending_tag[lane][0].launch_ps < new_open_ps) new_open_ps = pending_tag[lane][0].launch_ps;
  endfunction

  // --------------------------------------------------------------------------
  // Following
  // --------------------------------------------------------------------------
  function automatic void clear_pending(input int lane);
    pending[lane].delete();
    pending_tag[lane].delete();
  endfunction

  function automatic void take_run(input int lane, input longint index);
    foreach (pending[lane][i]) begin
      port_disparity(lane, index + i, pending[lane][i]);
      take_group(lane, index + i, pending_tag[lane][i]);
    end
    next_index[lane] = index + pending[lane].size();
    if (next_index[lane] > stream_end[lane]) stream_end[lane] = next_index[lane];
    clear_pending(lane);
    follow_state[lane] = FOLLOW_FORWARD;
  endfunction

  function automatic logic sr_slot(input int lane, input longint index);
    history_t entry;
    entry = history[lane][index % HISTORY_DEPTH];
    return entry.used && !entry.raw && entry.k && entry.value == SYM_SR[7:0];
  endfunction

  // The stream opens at the latest SR in the history that the opening
  // groups follow. A parity group can look like an SR, so failing that the
  // stream goes on where it was.
  function automatic void open_stream(input int lane);
    longint first;
    first = history_head[lane] - SEARCH_DEPTH;
    if (first < 0) first = 0;
    for (longint index = history_head[lane] - longint'(pending[lane].size()); index >= first; index--) begin
      if (sr_slot(lane, index) && run_fits(lane, index, pending[lane].size())) begin
        if (index != continue_at[lane]) stream_opened(lane, index);
        if (index < stream_end[lane]) begin
          check(1'b0, $sformatf("%s TX opens at symbol %0d, %0d groups before the end of its last stream (%s)",
                                 where_now(lane), index, stream_end[lane] - index, when_now()));
          repeated[lane] += stream_end[lane] - index;
        end
        take_run(lane, index);
        return;
      end
    end
    if (continue_at[lane] >= 0 && run_fits(lane, continue_at[lane], pending[lane].size())) begin
      take_run(lane, continue_at[lane]);
      return;
    end
    check(1'b0, $sformatf("%s TX opens at an SR with groups that follow no received stream (%s)", where_now(lane),
                           when_now()));
    clear_pending(lane);
    follow_state[lane] = FOLLOW_LOST;
  endfunction

  // Place nearest to the due group where the pending groups follow. A short
  // run is searched only close by, where it cannot match by chance.
  function automatic longint nearest_run(input int lane, input longint due, input int length, input int reach);
    for (longint distance = 1; distance <= reach; distance++) begin
      if (run_fits(lane, due + distance, length)) return due + distance;
      if (run_fits(lane, due - distance, length)) return due - distance;
    end
    return -1;
  endfunction

  function automatic void resolve_splice(input int lane);
    longint     due;
    longint     found;
    int         length;
    string      what;
    string      sent;
    logic [9:0] rest [$];
    tag_t       rest_tag [$];
    due = next_index[lane];

    // The stream went on after all
    if (run_fits(lane, due, pending[lane].size())) begin
      take_run(lane, due);
      return;
    end

    found = -1;
    for (length = pending[lane].size(); length >= 2 && found < 0; length--) begin
      found = nearest_run(lane, due, length, length >= SPLICE_GROUPS ? SPLICE_REACH : 64);
    end
    if (found > due) begin
      what = $sformatf("%0d groups skipped", found - due);
      skipped[lane] += found - due;
    end else if (found >= 0) begin
      what = $sformatf("%0d groups repeated", due - found);
      repeated[lane] += due - found;
    end
    if (found >= 0) begin
      sent = pending[lane].size() > 1 ? $sformatf("symbols %0d/%0d where %0d/%0d were due", found, found + 1, due, due + 1)
                                      : $sformatf("symbol %0d where %0d was due", found, due);
      check(1'b0, $sformatf("%s TX sends %s, %s (%s)", where_now(lane), sent, what, when_now()));
    end else begin
      check(1'b0, $sformatf("%s TX sends group %03h where symbol %0d was due, then groups that follow no received stream (%s)",
                             where_now(lane), pending[lane][0], due, when_now()));
    end

    port_rd_known[lane] = 1'b0;
    rest = pending[lane];
    rest_tag = pending_tag[lane];
    clear_pending(lane);
    if (found < 0) begin
      follow_state[lane] = FOLLOW_LOST;
      return;
    end
    next_index[lane] = found;
    follow_state[lane] = FOLLOW_FORWARD;
    foreach (rest[i]) follow_group(lane, rest[i], rest_tag[i]);
  endfunction

  function automatic void start_pending(input int lane, input logic [9:0] group, input tag_t tag, input follow_t state);
    if (follow_state[lane] != FOLLOW_FORWARD) continue_at[lane] = -1;
    clear_pending(lane);
    pending[lane].push_back(group);
    pending_tag[lane].push_back(tag);
    follow_state[lane] = state;
  endfunction

  function automatic void follow_group(input int lane, input logic [9:0] group, input tag_t tag);
    case (follow_state[lane])
      FOLLOW_IDLE, FOLLOW_LOST: begin
        if (is_symbol(group, SYM_SR)) begin
          port_rd_known[lane] = 1'b0;
          start_pending(lane, group, tag, FOLLOW_OPENING);
        end else if (follow_state[lane] == FOLLOW_IDLE) begin
          check(1'b0, $sformatf("%s TX opens with group %03h, not an SR (%s)", where_now(lane), group, when_now()));
          follow_state[lane] = FOLLOW_LOST;
        end
      end
      FOLLOW_OPENING: begin
        pending[lane].push_back(group);
        pending_tag[lane].push_back(tag);
        if (pending[lane].size() >= OPENING_GROUPS) open_stream(lane);
      end
      FOLLOW_FORWARD: begin
        if (is_symbol(group, SYM_SR)) begin
          continue_at[lane] = next_index[lane];
          start_pending(lane, group, tag, FOLLOW_OPENING);
        end else if (fits(lane, next_index[lane], group)) begin
          port_disparity(lane, next_index[lane], group);
          take_group(lane, next_index[lane], tag);
          next_index[lane]++;
          if (next_index[lane] > stream_end[lane]) stream_end[lane] = next_index[lane];
        end else begin
          start_pending(lane, group, tag, FOLLOW_SPLICE);
        end
      end
      FOLLOW_SPLICE: begin
        pending[lane].push_back(group);
        pending_tag[lane].push_back(tag);
        if (pending[lane].size() >= SPLICE_GROUPS) resolve_splice(lane);
      end
      default: ;
    endcase
  endfunction

  // A splice can hand its last groups on to a new opening
  function automatic void end_burst(input int lane);
    for (int pass = 0; pass < 3; pass++) begin
      if (follow_state[lane] == FOLLOW_SPLICE) resolve_splice(lane);
      if (follow_state[lane] == FOLLOW_OPENING) open_stream(lane);
    end
  endfunction

  always @(posedge clk_tx) launch_ps = now_ps();

  // Idle words end a burst on every lane in the same cycle. A burst after
  // the first is a TX start of its own.
  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    logic        any_sending;
    logic        all_sending;
    logic        was_sending;
    logic        all_sr;
    logic        rejoined [2];
    tag_t        tag;
    longint      reference;
    words = '{tx0_data, tx1_data, tx2_data, tx3_data};
    tx_cycle++;
    if (follow_on) begin
      was_sending = sending[0] | sending[1] | sending[2] | sending[3];
      for (int lane = 0; lane < LANES; lane++) begin
        if (words[lane] == 20'h0) begin
          if (sending[lane] && FOLLOWED_LANES[lane]) end_burst(lane);
          sending[lane] = 1'b0;
        end else begin
          sending[lane] = 1'b1;
        end
      end
      any_sending = sending[0] | sending[1] | sending[2] | sending[3];
      all_sending = sending[0] & sending[1] & sending[2] & sending[3];
      if (any_sending && !was_sending) begin
        tx_starts++;
        start_ns = $realtime;
      end
      if (ever_sent && was_sending && !any_sending) begin
        check(gap_allowed, $sformatf("%s: TX sends idle words after its stream opened (%s)", case_name, when_now()));
      end
      if (any_sending) ever_sent = 1'b1;

      // Lane 0 back in step, from the group in which all four send an SR
      for (int half = 0; half < 2; half++) begin
        all_sr = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!sending[lane] || !is_symbol(words[lane][half * 10 +: 10], SYM_SR)) all_sr = 1'b0;
        end
        if (all_sr) lane0_in_step = 1'b1;
        rejoined[half] = lane0_in_step;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (!FOLLOWED_LANES[lane] || !sending[lane]) continue;
        for (int half = 0; half < 2; half++) begin
          tag.launch_ps = launch_ps;
          tag.rejoined = rejoined[half];
          follow_group(lane, words[lane][half * 10 +: 10], tag);
        end
      end

      // Every lane sends in the same cycles, and lanes 1 to 3 their streams
      // at the same place
      if (!step_failed && any_sending != all_sending) begin
        step_failed = 1'b1;
        check(1'b0, $sformatf("%s: TX lanes sending %b%b%b%b in one cycle (%s)", case_name, sending[3], sending[2],
                              sending[1], sending[0], when_now()));
      end
      reference = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!FOLLOWED_LANES[lane] || follow_state[lane] != FOLLOW_FORWARD) continue;
        if (reference < 0) reference = next_index[lane];
        else if (!step_failed && next_index[lane] != reference) begin
          step_failed = 1'b1;
          check(1'b0, $sformatf("%s: TX lanes 1 to 3 out of step, symbols %0d %0d %0d due (%s)", case_name,
                                next_index[1], next_index[2], next_index[3], when_now()));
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

  function automatic void follow_init();
    for (int lane = 0; lane < LANES; lane++) begin
      follow_state[lane] = FOLLOW_IDLE;
      next_index[lane] = 0;
      stream_end[lane] = 0;
      clear_pending(lane);
      continue_at[lane] = -1;
      port_rd[lane] = 1'b0;
      port_rd_known[lane] = 1'b0;
      sending[lane] = 1'b0;
    end
  endfunction

  function automatic void trial_init();
    for (int lane = 0; lane < LANES; lane++) begin
      new_first[lane] = -1;
      skipped[lane] = 0;
      repeated[lane] = 0;
    end
    new_open_ps = 0;
    old_end_ps = 0;
    old_end_index = -1;
    latency_max_ps = 0;
    latency_max_index = -1;
    latency_latest_lane = 0;
    latency_samples = 0;
    rejoin_max_ps = 0;
    rejoin_max_index = -1;
    rejoin_latest_lane = 0;
    rejoin_samples = 0;
    step_failed = 1'b0;
  endfunction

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

  // Every lane sends, and lanes 1 to 3 follow their streams in step, for
  // RUNNING_WORDS words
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
        if (!sending[lane]) good = 1'b0;
        if (FOLLOWED_LANES[lane] && follow_state[lane] != FOLLOW_FORWARD) good = 1'b0;
      end
      stable = good ? stable + 1 : 0;
    end
    step($sformatf("running in step: %s", what));
  endtask

  // Capture time of the next SR at the lane's RX pins
  task automatic next_sr(input int lane, output real capture_ns);
    longint index;
    index = history_head[lane];
    while (index % FEC_BLOCK != SR_POSITION) index++;
    wait (history_head[lane] > index && history_time[lane][index % HISTORY_DEPTH] != 0);
    capture_ns = real'(history_time[lane][index % HISTORY_DEPTH]) / 1000.0;
    wait_until(capture_ns);
  endtask

  task automatic wait_lane0_back(input real timeout_ns, input string what);
    real limit;
    limit = $realtime + timeout_ns;
    while (!lane0_in_step) begin
      @(posedge clk_tx);
      if ($realtime > limit) begin
        check(1'b0, $sformatf("%s: lane 0 not back in step with lanes 1 to 3 within %0.0f ns", what, timeout_ns));
        finish_bench();
      end
    end
  endtask

  function automatic longint worst_lane(input longint counts [LANES]);
    longint result;
    result = 0;
    foreach (counts[lane]) if (FOLLOWED_LANES[lane] && counts[lane] > result) result = counts[lane];
    return result;
  endfunction

  function automatic string ns(input longint value_ps);
    return $sformatf("%0.2f ns", real'(value_ps) / 1000.0);
  endfunction

  // Both streams against the bound, then the trial's summary
  function automatic void judge_trial(input int unsigned failures_before);
    longint first;
    first = -1;
    for (int lane = 0; lane < LANES; lane++) if (FOLLOWED_LANES[lane] && new_first[lane] >= 0) first = new_first[lane];
    if (first < 0 || latency_samples == 0) begin
      check(1'b0, $sformatf("%s: no new stream of lanes 1 to 3 judged, %0d latency samples", case_name,
                            latency_samples));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!FOLLOWED_LANES[lane] || new_first[lane] == first) continue;
      check(1'b0, $sformatf("%s: lanes 1 to 3 open the new stream at symbols %0d %0d %0d", case_name, new_first[1],
                            new_first[2], new_first[3]));
      break;
    end
    check(latency_max_ps <= latency_bound_ps(),
          $sformatf("%s: symbol %0d of the new stream took %s from its capture on lane %0d to TX, bound %s", case_name,
                    latency_max_index, ns(latency_max_ps), latency_latest_lane, ns(latency_bound_ps())));
    check(rejoin_samples > 0, $sformatf("%s: no four-lane stream measured after lane 0 rejoined", case_name));
    check(rejoin_max_ps <= latency_bound_ps(),
          $sformatf("%s: symbol %0d of the four-lane stream took %s from its capture on lane %0d to TX, bound %s",
                    case_name, rejoin_max_index, ns(rejoin_max_ps), rejoin_latest_lane, ns(latency_bound_ps())));
    $display("%s: new stream at symbol %0d, %s after the old one ended at %0d; latency max %s (symbol %0d, %0d samples), bound %s; pairs lost %0d, groups repeated %0d; four-lane stream max %s; faults %0d",
             case_name, first, ns(new_open_ps - old_end_ps), old_end_index, ns(latency_max_ps), latency_max_index,
             latency_samples, ns(latency_bound_ps()), (worst_lane(skipped) + 1) / 2, worst_lane(repeated), ns(rejoin_max_ps),
             failures - failures_before);
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================
  // FEC on, four lanes aligned and TX running. Each trial pulls rx0_rst_n
  // low for RESET_NS at its own offset from an SR of lane 1, so that lanes
  // 1 to 3 realign on the next SR while the TX FIFOs may still drain the old
  // stream. Lane 0 relocks and rejoins at a later SR, and the four-lane
  // stream then runs for RUN_NS before the next trial.
  initial begin
    real         sr_ns;
    real         offset_ns;
    int unsigned failures_before;
    int          faulty_trials;
    int          loss_trials;
    longint      worst_ps;
    real         worst_offset_ns;
    init_8b10b();
    init_gf();
    init_state();
    follow_init();
    trial_init();
    source_fec = 1'b1;
    source_rx_phase_ps = '{2266, 1977, 225, 110};
    source_skew = '{58, 37, 39, 37};
    faulty_trials = 0;
    loss_trials = 0;
    worst_ps = 0;
    worst_offset_ns = 0.0;
    $display("FIFO_DEPTH %0d, TX_START_LEVEL %0d, L_max %s", lttpr_pkg::FIFO_DEPTH, lttpr_pkg::TX_START_LEVEL,
             ns(latency_bound_ps()));

    fork
      begin
        #(20000.0 + real'(TRIALS) * 6000.0);
        check(1'b0, "watchdog: the bench is still running after its last trial was due");
        finish_bench();
      end
    join_none

    case_name = "FEC stream after power-up";
    power_up();
    follow_on = 1'b1;
    u_axi.write(REG_CONTROL, CONTROL_FEC);
    wait_running(20000.0, case_name);

    for (int trial = 0; trial < TRIALS; trial++) begin
      offset_ns = OFFSET_FIRST_NS + real'(trial) * OFFSET_STEP_NS;
      case_name = $sformatf("trial %0.2f ns", offset_ns);
      next_sr(ANCHOR_LANE, sr_ns);
      wait_until(sr_ns + SR_PERIOD_NS + offset_ns);
      failures_before = failures;
      trial_init();
      judging = 1'b1;
      gap_allowed = 1'b1;
      lane0_in_step = 1'b0;
      rx_rst_n[0] = 1'b0;
      #(RESET_NS);
      rx_rst_n[0] = 1'b1;

      wait_lane0_back(5000.0, case_name);
      wait_running(5000.0, case_name);
      gap_allowed = 1'b0;
      // The rest is rounded up to whole picoseconds, the time precision. A
      // rest under half a picosecond would otherwise wait 0 and spin.
      while ($realtime < start_ns + RUN_NS) #($ceil((start_ns + RUN_NS - $realtime) * 1000.0) / 1000.0);
      judging = 1'b0;
      judge_trial(failures_before);

      // Trial tally
      if (failures != failures_before) faulty_trials++;
      if (worst_lane(skipped) > 0 || worst_lane(repeated) > 0) loss_trials++;
      if (latency_max_ps > worst_ps) begin
        worst_ps = latency_max_ps;
        worst_offset_ns = offset_ns;
      end
    end

    $display("%0d of %0d trials with faults, %0d with pairs lost or repeated; new stream latency max %s (trial %0.2f ns), bound %s",
             faulty_trials, TRIALS, loss_trials, ns(worst_ps), worst_offset_ns, ns(latency_bound_ps()));
    finish_bench();
  end

endmodule
