// ----------------------------------------------------------------------------
// tx_depth8_drain_lanes_tb.sv : lanes 1 to 3 through a drain and realignment
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tx_depth8_drain_lanes_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "tx_depth8_drain_lanes_tb";

  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;

  localparam logic [31:0] CONTROL_FEC = 32'h0000_003F;

  localparam int  STATUS_TX_STARTED = 9;
  localparam int  IRQ_UNDERFLOW     = 1;
  localparam int  RUNNING_WORDS     = 200;
  localparam real RUN_NS            = 2000.0;
  localparam real RESET_NS          = 100.0;
  localparam int  SR_POSITION       = 1;
  localparam real SR_PERIOD_NS      = real'(FEC_BLOCK) / 2.0 * 2.469;
  localparam int  ANCHOR_LANE       = 1;

  // Streams followed and judged. Lane 0's RX is reset in every trial, which
  // cuts its stream, so only its idle words are watched.
  localparam logic [LANES-1:0] FOLLOWED_LANES = 4'b1110;

  // Offsets of the rx0_rst_n pulse from the SR at lane 1's RX pins, the
  // earliest of lanes 1 to 3. From about 1 to 9 ns deskew aligns those
  // lanes 13 to 19 ns before the underflow clears TX start.
  localparam int  TRIALS            = 41;
  localparam real OFFSET_FIRST_NS   = -8.0;
  localparam real OFFSET_STEP_NS    = 0.5;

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
  // Each lane's TX groups are followed against the RX history. A stream
  // opens at an SR, at the latest place in the history that its first
  // groups follow, and must then go on one group after the other. It may
  // move on to a new alignment only at that alignment's SR, never to an
  // earlier place, and a down or disabled lane may send its fill. Where idle
  // words are allowed, the stream resumes at its next group or at an SR.
  // FEC parity groups are rebuilt by the parity update, so any group is
  // taken in a parity slot, and they leave the TX running disparity alone.
  // A group out of place is reported with the place the stream went on
  // from, and the stream is followed on from there. Lane 0 is not followed:
  // it counts as back once it sends an SR in the same group as lanes 1 to 3.
  typedef enum int {FOLLOW_IDLE, FOLLOW_OPENING, FOLLOW_FORWARD, FOLLOW_SPLICE, FOLLOW_FILL, FOLLOW_LOST} follow_t;

  localparam int OPENING_GROUPS = 8;
  localparam int SPLICE_GROUPS  = 8;
  localparam int SPLICE_REACH   = 1024;
  localparam int SEARCH_DEPTH   = 4096;

  string      case_name   = "";
  logic       follow_on   = 1'b0;
  logic       gap_allowed = 1'b0;
  longint     tx_cycle    = 0;
  follow_t    follow_state [LANES];
  longint     next_index [LANES];
  longint     stream_end [LANES];
  logic [9:0] pending [LANES][$];
  longint     continue_at [LANES];
  logic       port_rd [LANES];
  logic       port_rd_known [LANES];
  logic       may_fill [LANES];
  logic       sending [LANES];
  logic       lane0_in_step = 1'b0;
  logic       ever_sent   = 1'b0;
  int         tx_starts   = 0;
  int         gaps        = 0;
  int         resumes     = 0;
  int         stream_faults = 0;
  real        start_ns    = 0.0;
  logic       step_failed = 1'b0;

  function automatic string where_now(input int lane);
    return $sformatf("%s: lane %0d", case_name, lane);
  endfunction

  function automatic string when_now();
    if (tx_starts == 0) return $sformatf("cycle %0d, before TX start", tx_cycle);
    return $sformatf("cycle %0d, %0.1f ns after TX start", tx_cycle, $realtime - start_ns);
  endfunction

  function automatic void stream_fault(input string message);
    stream_faults++;
    check(1'b0, message);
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

  function automatic void take_run(input int lane, input longint index);
    foreach (pending[lane][i]) port_disparity(lane, index + i, pending[lane][i]);
    next_index[lane] = index + pending[lane].size();
    if (next_index[lane] > stream_end[lane]) stream_end[lane] = next_index[lane];
    pending[lane].delete();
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
        if (index != continue_at[lane]) port_rd_known[lane] = 1'b0;
        if (index < stream_end[lane]) begin
          stream_fault($sformatf("%s TX opens at symbol %0d, %0d groups before the end of its last stream (%s)",
                                 where_now(lane), index, stream_end[lane] - index, when_now()));
        end
        take_run(lane, index);
        return;
      end
    end
    if (continue_at[lane] >= 0 && run_fits(lane, continue_at[lane], pending[lane].size())) begin
      take_run(lane, continue_at[lane]);
      return;
    end
    stream_fault($sformatf("%s TX opens at an SR with groups that follow no received stream (%s)", where_now(lane),
                           when_now()));
    pending[lane].delete();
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

  // Leading BS groups, then at most an SR that opens a new alignment
  function automatic int fill_length(input int lane);
    int length;
    if (!may_fill[lane]) return 0;
    length = 0;
    while (length < pending[lane].size() && is_symbol(pending[lane][length], SYM_BS)) length++;
    if (length < pending[lane].size() && !is_symbol(pending[lane][length], SYM_SR)) return 0;
    return length;
  endfunction

  function automatic void resolve_splice(input int lane);
    longint     due;
    longint     found;
    int         length;
    string      what;
    string      sent;
    logic [9:0] rest [$];
    due = next_index[lane];

    // A fill that began at a BS or a parity slot of the stream
    length = fill_length(lane);
    if (length > 0) begin
      port_rd_known[lane] = 1'b0;
      rest = pending[lane];
      pending[lane].delete();
      follow_state[lane] = FOLLOW_FILL;
      foreach (rest[i]) follow_group(lane, rest[i]);
      return;
    end

    // The stream went on after all
    if (run_fits(lane, due, pending[lane].size())) begin
      take_run(lane, due);
      return;
    end

    found = -1;
    for (length = pending[lane].size(); length >= 2 && found < 0; length--) begin
      found = nearest_run(lane, due, length, length >= SPLICE_GROUPS ? SPLICE_REACH : 64);
    end
    if (found > due) what = $sformatf("%0d groups skipped", found - due);
    else if (found >= 0) what = $sformatf("%0d groups repeated", due - found);
    if (found >= 0) begin
      sent = pending[lane].size() > 1 ? $sformatf("symbols %0d/%0d where %0d/%0d were due", found, found + 1, due, due + 1)
                                      : $sformatf("symbol %0d where %0d was due", found, due);
      stream_fault($sformatf("%s TX sends %s, %s (%s)", where_now(lane), sent, what, when_now()));
    end else begin
      stream_fault($sformatf("%s TX sends group %03h where symbol %0d was due, then groups that follow no received stream (%s)",
                             where_now(lane), pending[lane][0], due, when_now()));
    end

    port_rd_known[lane] = 1'b0;
    rest = pending[lane];
    pending[lane].delete();
    if (found < 0) begin
      follow_state[lane] = FOLLOW_LOST;
      return;
    end
    next_index[lane] = found;
    follow_state[lane] = FOLLOW_FORWARD;
    foreach (rest[i]) follow_group(lane, rest[i]);
  endfunction

  function automatic void start_pending(input int lane, input logic [9:0] group, input follow_t state);
    if (follow_state[lane] != FOLLOW_FORWARD) continue_at[lane] = -1;
    pending[lane].delete();
    pending[lane].push_back(group);
    follow_state[lane] = state;
  endfunction

  function automatic void follow_group(input int lane, input logic [9:0] group);
    case (follow_state[lane])
      FOLLOW_IDLE, FOLLOW_LOST: begin
        if (is_symbol(group, SYM_SR)) begin
          port_rd_known[lane] = 1'b0;
          start_pending(lane, group, FOLLOW_OPENING);
        end else if (may_fill[lane] && is_symbol(group, SYM_BS)) begin
          port_rd_known[lane] = 1'b0;
          follow_state[lane] = FOLLOW_FILL;
          port_disparity(lane, -1, group);
        end else if (follow_state[lane] == FOLLOW_IDLE) begin
          stream_fault($sformatf("%s TX opens with group %03h, not an SR (%s)", where_now(lane), group, when_now()));
          follow_state[lane] = FOLLOW_LOST;
        end
      end
      FOLLOW_OPENING: begin
        pending[lane].push_back(group);
        if (pending[lane].size() >= OPENING_GROUPS) open_stream(lane);
      end
      FOLLOW_FORWARD: begin
        if (is_symbol(group, SYM_SR)) begin
          continue_at[lane] = next_index[lane];
          start_pending(lane, group, FOLLOW_OPENING);
        end else if (may_fill[lane] && is_symbol(group, SYM_BS) && fits(lane, next_index[lane], group)) begin
          start_pending(lane, group, FOLLOW_SPLICE);
        end else if (fits(lane, next_index[lane], group)) begin
          port_disparity(lane, next_index[lane], group);
          next_index[lane]++;
          if (next_index[lane] > stream_end[lane]) stream_end[lane] = next_index[lane];
        end else begin
          start_pending(lane, group, FOLLOW_SPLICE);
        end
      end
      FOLLOW_SPLICE: begin
        pending[lane].push_back(group);
        if (pending[lane].size() >= SPLICE_GROUPS) resolve_splice(lane);
      end
      FOLLOW_FILL: begin
        if (is_symbol(group, SYM_BS)) begin
          port_disparity(lane, -1, group);
        end else if (is_symbol(group, SYM_SR)) begin
          port_rd_known[lane] = 1'b0;
          start_pending(lane, group, FOLLOW_OPENING);
        end else begin
          stream_fault($sformatf("%s TX sends %03h in its fill (%s)", where_now(lane), group, when_now()));
          follow_state[lane] = FOLLOW_LOST;
        end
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

  // Idle words end a burst on every lane in the same cycle. A burst after
  // the first is a TX start of its own.
  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    logic        any_sending;
    logic        all_sending;
    logic        was_sending;
    logic        all_sr;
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
          if (!sending[lane] && FOLLOWED_LANES[lane] && follow_state[lane] == FOLLOW_FORWARD
              && fits(lane, next_index[lane], words[lane][9:0])) begin
            resumes++;
          end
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
        gaps++;
        check(gap_allowed, $sformatf("%s: TX sends idle words after its stream opened (%s)", case_name, when_now()));
      end
      if (any_sending) ever_sent = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!FOLLOWED_LANES[lane]) continue;
        if (sending[lane]) for (int half = 0; half < 2; half++) follow_group(lane, words[lane][half * 10 +: 10]);
      end

      // Lane 0 back in step
      for (int half = 0; half < 2; half++) begin
        all_sr = 1'b1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!sending[lane] || !is_symbol(words[lane][half * 10 +: 10], SYM_SR)) all_sr = 1'b0;
        end
        if (all_sr) lane0_in_step = 1'b1;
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

  function automatic void follow_reset();
    for (int lane = 0; lane < LANES; lane++) begin
      follow_state[lane] = FOLLOW_IDLE;
      pending[lane].delete();
      continue_at[lane] = -1;
      port_rd_known[lane] = 1'b0;
      sending[lane] = 1'b0;
    end
    ever_sent = 1'b0;
    tx_starts = 0;
    step_failed = 1'b0;
  endfunction

  function automatic void follow_init();
    for (int lane = 0; lane < LANES; lane++) begin
      next_index[lane] = 0;
      stream_end[lane] = 0;
      port_rd[lane] = 1'b0;
      may_fill[lane] = 1'b0;
    end
    follow_reset();
  endfunction

  // The frame offset moves every lane's SR against the moment of power-up
  task automatic power_up(input int frame_offset);
    for (int lane = 0; lane < LANES; lane++) history_head[lane] = longint'(8192 - source_skew[lane] - frame_offset);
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
    @(negedge clk_tx);
    follow_reset();
    #40.0;
    @(negedge clk_core);
    rx_rst_n = 4'hF;
    tx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  // Every lane sends, and lanes 1 to 3 follow their streams or fills in
  // step, for RUNNING_WORDS words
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
        if (!FOLLOWED_LANES[lane]) continue;
        if (!(follow_state[lane] inside {FOLLOW_FORWARD, FOLLOW_FILL})) good = 1'b0;
        if (follow_state[lane] == FOLLOW_FILL && !may_fill[lane]) good = 1'b0;
      end
      stable = good ? stable + 1 : 0;
    end
    step($sformatf("running in step: %s", what));
  endtask

  // STATUS polled until the time given, with tx_started held at 1
  task automatic hold_started(input real until_ns, input string what);
    logic [31:0] value;
    while ($realtime < until_ns) begin
      u_axi.read(REG_STATUS, value);
      if (value[STATUS_TX_STARTED] !== 1'b1) begin
        check(1'b0, $sformatf("%s: STATUS %08h, tx_started fell (%s)", what, value, when_now()));
        return;
      end
    end
  endtask

  task automatic expect_no_underflow(input string what);
    logic [31:0] value;
    u_axi.read(REG_IRQ_STATUS, value);
    check(value[IRQ_UNDERFLOW] === 1'b0, $sformatf("%s: IRQ_STATUS %08h, TX underflow", what, value));
  endtask

  task automatic clear_irq();
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);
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

  function automatic logic lane_back(input int lane);
    if (!FOLLOWED_LANES[lane]) return lane0_in_step;
    return follow_state[lane] == FOLLOW_FORWARD && sending[lane];
  endfunction

  task automatic wait_lane_back(input int lane, input real timeout_ns, input string what);
    real limit;
    limit = $realtime + timeout_ns;
    while (!lane_back(lane)) begin
      @(posedge clk_tx);
      if ($realtime > limit) begin
        check(1'b0, $sformatf("%s: lane %0d not back in its stream within %0.0f ns", what, lane, timeout_ns));
        finish_bench();
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // FEC on, four lanes aligned and TX running. Each trial pulls rx0_rst_n
  // low for RESET_NS at its own offset from an SR of lane 1, so that lanes
  // 1 to 3 realign while the TX FIFOs drain. Lanes 1 to 3 lie within two
  // symbols of each other, because a wider spread delays the alignment past
  // the underflow. Lane 0 sends its fill, unjudged, until all four lanes
  // align again.
  initial begin
    real sr_ns;
    real offset_ns;
    int  faults_before;
    int  gaps_before;
    int  hit_trials;
    init_8b10b();
    init_gf();
    init_state();
    follow_init();
    source_fec = 1'b1;
    source_rx_phase_ps = '{2266, 1977, 225, 110};
    source_skew = '{58, 37, 39, 37};
    hit_trials = 0;
    $display("FIFO_DEPTH %0d, TX_START_LEVEL %0d", lttpr_pkg::FIFO_DEPTH, lttpr_pkg::TX_START_LEVEL);

    fork
      begin
        #400000.0;
        check(1'b0, "watchdog: the bench is still running after 400 us");
        finish_bench();
      end
    join_none

    case_name = "FEC stream after power-up";
    power_up(0);
    follow_on = 1'b1;
    u_axi.write(REG_CONTROL, CONTROL_FEC);
    wait_running(20000.0, case_name);

    for (int trial = 0; trial < TRIALS; trial++) begin
      offset_ns = OFFSET_FIRST_NS + real'(trial) * OFFSET_STEP_NS;
      case_name = $sformatf("rx0_rst_n %0.1f ns from an SR of lane %0d", offset_ns, ANCHOR_LANE);
      faults_before = stream_faults;
      gaps_before = gaps;
      clear_irq();
      next_sr(ANCHOR_LANE, sr_ns);
      wait_until(sr_ns + SR_PERIOD_NS + offset_ns);
      gap_allowed = 1'b1;
      rx_rst_n[0] = 1'b0;
      #(RESET_NS);
      rx_rst_n[0] = 1'b1;

      // Only an SR after the release marks lane 0 back
      lane0_in_step = 1'b0;
      wait_lane_back(0, 5000.0, case_name);
      wait_running(5000.0, case_name);
      gap_allowed = 1'b0;
      // The rest is rounded up to whole picoseconds, the time precision. A
      // rest under half a picosecond would otherwise wait 0 and spin.
      while ($realtime < start_ns + RUN_NS) #($ceil((start_ns + RUN_NS - $realtime) * 1000.0) / 1000.0);
      if (stream_faults != faults_before) hit_trials++;
      step($sformatf("trial %0d, %s: %0d idle runs, %0d stream faults", trial, case_name, gaps - gaps_before,
                     stream_faults - faults_before));
    end

    $display("%0d of %0d trials with stream faults", hit_trials, TRIALS);
    finish_bench();
  end

endmodule
