// ----------------------------------------------------------------------------
// tx_reset_pairing_tb.sv : TX running disparity across tx_rst_n and realignment
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tx_reset_pairing_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "tx_reset_pairing_tb";

  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [31:0] CONTROL_FEC = 32'h0000_003F;

  localparam int  RUNNING_WORDS = 64;
  localparam int  SR_POSITION   = 1;
  localparam real SR_PERIOD_NS  = real'(FEC_BLOCK) / 2.0 * 2.469;
  localparam real RESET_GAP_NS  = 1300.0;
  localparam real RUN_NS        = 400.0;
  localparam real RX_PULSE_NS   = 0.040;

  // ==========================================================================
  // Trials
  // ==========================================================================
  // Each trial pulls tx_rst_n low for TX_PULSE_PS at a core-clock phase, a
  // number of core cycles after an SR at lane 0's RX pins. About 1.3 us
  // later one lane's rx_rst_n goes low for 40 ps, RX_LEAD_NS before the SR
  // reaches the pins of the latest lane that stays up, so that the new
  // alignment can follow the old stream with no word of 0 between. Trial 0
  // has no tx_rst_n.
  localparam int TRIALS = 13;

  localparam int  TX_PULSE_PS [TRIALS] = '{0,    40,   5000, 40,   5000, 40,   5000, 40,   5000, 40,   5000, 40,   5000};
  localparam int  TX_CYCLES   [TRIALS] = '{0,    0,    1,    2,    3,    5,    4,    7,    6,    9,    8,    10,   11};
  localparam int  TX_PHASE_PS [TRIALS] = '{0,    150,  470,  800,  300,  620,  60,   900,  380,  240,  710,  530,  30};
  localparam int  RX_LANE     [TRIALS] = '{3,    3,    0,    3,    0,    3,    0,    3,    0,    3,    0,    3,    0};
  localparam real RX_LEAD_NS  [TRIALS] = '{12.0, 12.0, 12.0, 6.0,  6.0,  18.0, 18.0, 9.0,  9.0,  15.0, 15.0, 3.0,  3.0};

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  int         core_period_ps = 941;
  int         tx_period_ps   = 2469;
  int         tx_phase_ps    = 1180;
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
    if (first_failure == "") first_failure = $sformatf("%0d checks failed, the first BENCH FAIL line above", failures);
    $display("FAIL %s: %s", BENCH, first_failure);
    $fatal(1, "%s failed", BENCH);
  endtask

  // ==========================================================================
  // Running disparity at the TX ports
  // ==========================================================================
  // Parity groups leave the disparity alone. Words of 0 while a lane is
  // stopped change nothing either: every group of the old stream has been
  // sent, so the next alignment goes on from the last group sent, whether
  // it joins the old stream or follows idle words. tx_rst_n alone starts
  // the disparity afresh, because the words then in the TX FIFOs are never
  // sent. The restart takes it from its first group legal at one disparity
  // only, and whether that continues the last group before the reset is
  // counted, not judged.
  logic   port_rd [LANES];
  logic   port_rd_known [LANES];
  logic   saved_rd [LANES];
  logic   saved_known [LANES];
  logic   restart_watch [LANES];
  int     restart_rd_kept   = 0;
  int     restart_rd_broken = 0;
  longint judged [LANES];
  longint disparity_errors [LANES];
  int     openings_judged [LANES];

  function automatic string rd_text(input logic rd);
    return rd ? "RD+" : "RD-";
  endfunction

  function automatic string symbol_text(input logic [9:0] group);
    logic [9:0] decoded;
    decoded = decode_any(group);
    if (!decoded[9]) return "no symbol";
    if (decoded[8]) return $sformatf("K%0d.%0d", decoded[4:0], decoded[7:5]);
    return $sformatf("D%0d.%0d", decoded[4:0], decoded[7:5]);
  endfunction

  // ==========================================================================
  // TX stream followers
  // ==========================================================================
  // Each lane's TX groups are followed against the RX history, which tells
  // the parity slots apart. After tx_rst_n a stream restarts at the latest
  // place that its first groups follow. Otherwise it opens at an SR, goes
  // on group by group, may move to a new alignment only at that
  // alignment's SR, and a lane that is down may send its fill. Groups whose
  // place is still open are judged once it is found, in the order sent.
  typedef enum int {FOLLOW_IDLE, FOLLOW_OPENING, FOLLOW_FORWARD, FOLLOW_SPLICE, FOLLOW_FILL, FOLLOW_LOST} follow_t;

  localparam int OPENING_GROUPS = 8;
  localparam int RESTART_GROUPS = 24;
  localparam int SPLICE_GROUPS  = 8;
  localparam int SPLICE_REACH   = 1024;
  localparam int SEARCH_DEPTH   = 4096;

  string      case_name     = "power-up";
  logic       follow_on     = 1'b0;
  follow_t    follow_state [LANES];
  longint     next_index [LANES];
  longint     stream_end [LANES];
  logic [9:0] pending [LANES][$];
  longint     continue_at [LANES];
  logic       may_fill [LANES];
  logic       sending [LANES];
  logic       restarting [LANES];
  logic       tx_reset_seen [LANES];
  logic       idle_since_group [LANES];
  logic       fill_opening [LANES];
  string      opening_note [LANES];
  longint     idle_words [LANES];
  int         restarts [LANES];
  int         sr_openings [LANES];
  int         joined_openings [LANES];
  int         idle_openings [LANES];
  longint     break_index   = -1;
  int         stream_faults = 0;
  logic       step_failed   = 1'b0;

  function automatic string where_now(input int lane);
    return $sformatf("%s: lane %0d", case_name, lane);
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

  function automatic logic sr_slot(input int lane, input longint index);
    history_t entry;
    entry = history[lane][index % HISTORY_DEPTH];
    return entry.used && !entry.raw && entry.k && entry.value == SYM_SR[7:0];
  endfunction

  // One group sent, at its history index or -1 for fill. Returns 1 if the
  // group was judged at a known disparity.
  function automatic logic port_disparity(input int lane, input longint index, input logic [9:0] group,
                                          input string place);
    logic [11:0] result;
    int          required;
    if (index >= 0 && parity_slot(history[lane][index % HISTORY_DEPTH])) return 1'b0;
    required = required_rd(group);
    if (required == 3) begin
      check(1'b0, $sformatf("%s sends %03h, a code violation, at %s", where_now(lane), group, place));
      return 1'b0;
    end
    if (restart_watch[lane] && required != 2) begin
      restart_watch[lane] = 1'b0;
      if (saved_known[lane] && required == int'(saved_rd[lane])) restart_rd_kept++;
      else if (saved_known[lane]) restart_rd_broken++;
    end
    if (!port_rd_known[lane]) begin
      if (required == 2) return 1'b0;
      port_rd[lane] = 1'(required);
      port_rd_known[lane] = 1'b1;
    end
    result = decode(group, port_rd[lane]);
    judged[lane]++;
    if (result[9]) begin
      disparity_errors[lane]++;
      check(1'b0, $sformatf("%s sends %03h (%s) at %s, legal only at %s, at %s", where_now(lane), group,
                            symbol_text(group), rd_text(port_rd[lane]), rd_text(!port_rd[lane]), place));
    end
    port_rd[lane] = result[11];
    return 1'b1;
  endfunction

  function automatic void take_run(input int lane, input longint index, input logic opening);
    string place;
    foreach (pending[lane][i]) begin
      if (opening && i == 0) place = $sformatf("the SR that opens a new alignment %s, symbol %0d", opening_note[lane],
                                               index);
      else if (opening) place = $sformatf("symbol %0d, %0d groups after the SR of a new alignment", index + i, i);
      else place = $sformatf("symbol %0d", index + i);
      if (port_disparity(lane, index + i, pending[lane][i], place) && opening && i == 0) openings_judged[lane]++;
    end
    next_index[lane] = index + pending[lane].size();
    if (next_index[lane] > stream_end[lane]) stream_end[lane] = next_index[lane];
    pending[lane].delete();
    follow_state[lane] = FOLLOW_FORWARD;
    restarting[lane] = 1'b0;
    idle_since_group[lane] = 1'b0;
  endfunction

  function automatic void note_opening(input int lane);
    if (idle_since_group[lane]) begin
      idle_openings[lane]++;
      opening_note[lane] = "after idle words";
    end else begin
      joined_openings[lane]++;
      opening_note[lane] = "joined to the old stream";
    end
  endfunction

  function automatic void fill_group(input int lane, input logic [9:0] group);
    string place;
    place = fill_opening[lane] ? $sformatf("the first fill group of a new alignment %s", opening_note[lane]) : "fill";
    if (port_disparity(lane, -1, group, place) && fill_opening[lane]) openings_judged[lane]++;
    fill_opening[lane] = 1'b0;
    idle_since_group[lane] = 1'b0;
  endfunction

  // An SR opens the latest alignment in the history that its groups
  // follow, unless the stream simply goes on through its own SR
  function automatic void open_stream(input int lane);
    longint first;
    int     length;
    first = history_head[lane] - SEARCH_DEPTH;
    if (first < 0) first = 0;
    length = pending[lane].size();
    if (is_symbol(pending[lane][0], SYM_SR)) begin
      for (longint index = history_head[lane] - longint'(length); index >= first; index--) begin
        if (!sr_slot(lane, index) || !run_fits(lane, index, length)) continue;
        if (index == continue_at[lane]) begin
          take_run(lane, index, 1'b0);
          return;
        end
        if (index < stream_end[lane]) begin
          stream_fault($sformatf("%s TX opens at symbol %0d, %0d groups before the end of its last stream", where_now(lane),
                                 index, stream_end[lane] - index));
        end
        if (restarting[lane]) restarts[lane]++;
        sr_openings[lane]++;
        note_opening(lane);
        take_run(lane, index, 1'b1);
        return;
      end
      if (continue_at[lane] >= 0 && run_fits(lane, continue_at[lane], length)) begin
        take_run(lane, continue_at[lane], 1'b0);
        return;
      end
    end

    if (restarting[lane] && length >= RESTART_GROUPS) begin
      for (longint index = history_head[lane] - longint'(length); index >= first; index--) begin
        if (!run_fits(lane, index, length)) continue;
        if (index < stream_end[lane]) begin
          stream_fault($sformatf("%s TX restarts at symbol %0d, %0d groups before the end of its last stream",
                                 where_now(lane), index, stream_end[lane] - index));
        end
        restarts[lane]++;
        take_run(lane, index, 1'b0);
        return;
      end
    end
    stream_fault($sformatf("%s TX opens with %0d groups from %03h that follow no received stream", where_now(lane), length,
                           pending[lane][0]));
    pending[lane].delete();
    follow_state[lane] = FOLLOW_LOST;
  endfunction

  function automatic longint nearest_run(input int lane, input longint due, input int length, input int reach);
    for (longint distance = 1; distance <= reach; distance++) begin
      if (run_fits(lane, due + distance, length)) return due + distance;
      if (run_fits(lane, due - distance, length)) return due - distance;
    end
    return -1;
  endfunction

  // BS groups from the given one on, then at most an SR that opens a new
  // alignment
  function automatic int fill_length(input int lane, input int from);
    int length;
    if (!may_fill[lane]) return 0;
    length = 0;
    while (from + length < pending[lane].size() && is_symbol(pending[lane][from + length], SYM_BS)) length++;
    if (from + length < pending[lane].size() && !is_symbol(pending[lane][from + length], SYM_SR)) return 0;
    return length;
  endfunction

  function automatic void enter_fill(input int lane);
    logic [9:0] rest [$];
    note_opening(lane);
    fill_opening[lane] = 1'b1;
    rest = pending[lane];
    pending[lane].delete();
    follow_state[lane] = FOLLOW_FILL;
    foreach (rest[i]) follow_group(lane, rest[i]);
  endfunction

  function automatic void resolve_splice(input int lane);
    longint     due;
    longint     found;
    int         length;
    string      what;
    logic [9:0] rest [$];
    due = next_index[lane];

    // Fill from a BS or a parity slot of the stream on
    if (fill_length(lane, 0) > 0) begin
      enter_fill(lane);
      return;
    end

    // Fill from where the other lanes' stream broke off. A parity slot
    // takes any group, so only that place tells the last groups of the
    // stream from the fill.
    length = int'(break_index - due);
    if (may_fill[lane] && length > 0 && length < pending[lane].size() && run_fits(lane, due, length) &&
        fill_length(lane, length) > 0) begin
      while (pending[lane].size() > length) rest.push_front(pending[lane].pop_back());
      take_run(lane, due, 1'b0);
      pending[lane] = rest;
      enter_fill(lane);
      return;
    end

    // The stream went on after all
    if (run_fits(lane, due, pending[lane].size())) begin
      take_run(lane, due, 1'b0);
      return;
    end

    found = -1;
    for (length = pending[lane].size(); length >= 2 && found < 0; length--) begin
      found = nearest_run(lane, due, length, length >= SPLICE_GROUPS ? SPLICE_REACH : 64);
    end
    if (found > due) what = $sformatf("%0d groups skipped", found - due);
    else if (found >= 0) what = $sformatf("%0d groups repeated", due - found);
    if (found >= 0) begin
      stream_fault($sformatf("%s TX sends symbol %0d where %0d was due, %s", where_now(lane), found, due, what));
    end else begin
      stream_fault($sformatf("%s TX sends group %03h where symbol %0d was due, then groups that follow no received stream",
                             where_now(lane), pending[lane][0], due));
    end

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
        if (restarting[lane] || is_symbol(group, SYM_SR)) begin
          start_pending(lane, group, FOLLOW_OPENING);
        end else if (may_fill[lane] && is_symbol(group, SYM_BS)) begin
          note_opening(lane);
          fill_opening[lane] = 1'b1;
          follow_state[lane] = FOLLOW_FILL;
          fill_group(lane, group);
        end else if (follow_state[lane] == FOLLOW_IDLE) begin
          stream_fault($sformatf("%s TX opens with group %03h, not an SR", where_now(lane), group));
          follow_state[lane] = FOLLOW_LOST;
        end
      end
      FOLLOW_OPENING: begin
        pending[lane].push_back(group);
        if (pending[lane].size() >= (restarting[lane] ? RESTART_GROUPS : OPENING_GROUPS)) open_stream(lane);
      end
      FOLLOW_FORWARD: begin
        if (is_symbol(group, SYM_SR)) begin
          if (!may_fill[lane] && !sr_slot(lane, next_index[lane])) break_index = next_index[lane];
          continue_at[lane] = next_index[lane];
          start_pending(lane, group, FOLLOW_OPENING);
        end else if (may_fill[lane] && is_symbol(group, SYM_BS) && fits(lane, next_index[lane], group)) begin
          start_pending(lane, group, FOLLOW_SPLICE);
        end else if (fits(lane, next_index[lane], group)) begin
          void'(port_disparity(lane, next_index[lane], group, $sformatf("symbol %0d", next_index[lane])));
          idle_since_group[lane] = 1'b0;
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
          fill_group(lane, group);
        end else if (is_symbol(group, SYM_SR)) begin
          start_pending(lane, group, FOLLOW_OPENING);
        end else begin
          stream_fault($sformatf("%s TX sends %03h in its fill", where_now(lane), group));
          follow_state[lane] = FOLLOW_LOST;
        end
      end
      default: ;
    endcase
  endfunction

  // Pending groups are placed before the lane goes idle
  function automatic void end_burst(input int lane);
    for (int pass = 0; pass < 3; pass++) begin
      if (follow_state[lane] == FOLLOW_SPLICE) resolve_splice(lane);
      if (follow_state[lane] == FOLLOW_OPENING) open_stream(lane);
    end
    if (follow_state[lane] == FOLLOW_FORWARD) continue_at[lane] = -1;
  endfunction

  function automatic void tx_reset_cut(input int lane);
    end_burst(lane);
    saved_rd[lane] = port_rd[lane];
    saved_known[lane] = port_rd_known[lane];
    port_rd_known[lane] = 1'b0;
    restart_watch[lane] = 1'b1;
    pending[lane].delete();
    follow_state[lane] = FOLLOW_IDLE;
    continue_at[lane] = -1;
    restarting[lane] = 1'b1;
  endfunction

  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    logic        any_sending;
    logic        all_sending;
    longint      reference;
    words = '{tx0_data, tx1_data, tx2_data, tx3_data};
    if (follow_on) begin
      // A lane that may send its fill comes last, so that it finds where
      // the other lanes' stream broke off in this word
      for (int order = 0; order < 2 * LANES; order++) begin
        int lane;
        lane = order % LANES;
        if (may_fill[lane] != (order >= LANES)) continue;
        if (words[lane] == 20'h0) begin
          if (tx_reset_seen[lane]) begin
            tx_reset_seen[lane] = 1'b0;
            tx_reset_cut(lane);
          end else if (sending[lane]) begin
            end_burst(lane);
          end
          sending[lane] = 1'b0;
          idle_since_group[lane] = 1'b1;
          idle_words[lane]++;
        end else begin
          sending[lane] = 1'b1;
          for (int half = 0; half < 2; half++) follow_group(lane, words[lane][half * 10 +: 10]);
        end
      end

      // Every lane sends in the same cycles, and its stream at the same place
      any_sending = sending[0] | sending[1] | sending[2] | sending[3];
      all_sending = sending[0] & sending[1] & sending[2] & sending[3];
      if (!step_failed && any_sending != all_sending) begin
        step_failed = 1'b1;
        check(1'b0, $sformatf("%s: TX lanes sending %b%b%b%b in one cycle", case_name, sending[3], sending[2], sending[1],
                              sending[0]));
      end
      reference = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (follow_state[lane] != FOLLOW_FORWARD) continue;
        if (reference < 0) reference = next_index[lane];
        else if (!step_failed && next_index[lane] != reference) begin
          step_failed = 1'b1;
          check(1'b0, $sformatf("%s: TX lanes out of step, symbols %0d %0d %0d %0d due", case_name, next_index[0],
                                next_index[1], next_index[2], next_index[3]));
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
      pending[lane].delete();
      continue_at[lane] = -1;
      may_fill[lane] = 1'b0;
      sending[lane] = 1'b0;
      restarting[lane] = 1'b0;
      tx_reset_seen[lane] = 1'b0;
      idle_since_group[lane] = 1'b1;
      fill_opening[lane] = 1'b0;
      opening_note[lane] = "";
      idle_words[lane] = 0;
      port_rd[lane] = 1'b0;
      port_rd_known[lane] = 1'b0;
      saved_rd[lane] = 1'b0;
      saved_known[lane] = 1'b0;
      restart_watch[lane] = 1'b0;
      judged[lane] = 0;
      disparity_errors[lane] = 0;
      openings_judged[lane] = 0;
      restarts[lane] = 0;
      sr_openings[lane] = 0;
      joined_openings[lane] = 0;
      idle_openings[lane] = 0;
    end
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

  // Every lane follows its stream, or its fill where allowed, in step for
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
        for (int lane = 0; lane < LANES; lane++) begin
          $display("lane %0d: %s, %s, symbol %0d due%s", lane, follow_state[lane].name(), sending[lane] ? "sending" : "idle",
                   next_index[lane], may_fill[lane] ? ", fill allowed" : "");
        end
        check(1'b0, $sformatf("%s: TX not running in step within %0.0f ns", what, timeout_ns));
        finish_bench();
      end
      good = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!sending[lane] || !(follow_state[lane] inside {FOLLOW_FORWARD, FOLLOW_FILL})) good = 1'b0;
        if (follow_state[lane] == FOLLOW_FILL && !may_fill[lane]) good = 1'b0;
      end
      stable = good ? stable + 1 : 0;
    end
  endtask

  // Capture time of the next SR at the lane's RX pins
  task automatic next_sr(input int lane, output real capture_ns);
    longint index;
    index = history_head[lane];
    while (index % FEC_BLOCK != SR_POSITION) index++;
    wait (history_head[lane] > index && history_time[lane][index % HISTORY_DEPTH] != 0);
    capture_ns = real'(history_time[lane][index % HISTORY_DEPTH]) / 1000.0;
  endtask

  // Time at which the next SR is due at the lane's RX pins, from the last
  // one captured
  function automatic real sr_due_ns(input int lane, input real after_ns);
    longint index;
    real    due_ns;
    index = history_head[lane] - 1;
    while (index > 0 && (index % FEC_BLOCK != SR_POSITION || history_time[lane][index % HISTORY_DEPTH] == 0)) index--;
    due_ns = real'(history_time[lane][index % HISTORY_DEPTH]) / 1000.0;
    while (due_ns < after_ns) due_ns += SR_PERIOD_NS;
    return due_ns;
  endfunction

  function automatic int latest_lane(input int skipped);
    int latest;
    latest = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == skipped) continue;
      if (latest < 0 || source_skew[lane] > source_skew[latest]) latest = lane;
    end
    return latest;
  endfunction

  function automatic longint judged_total();
    longint total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += judged[lane];
    return total;
  endfunction

  // ==========================================================================
  // Trial
  // ==========================================================================
  int joined_trials = 0;
  int failed_trials = 0;

  // tx_rst_n at a core-clock phase, counted from an SR at lane 0's pins,
  // and the TX restart that follows
  task automatic tx_reset(input int number, output string summary);
    real    sr_ns;
    real    limit;
    int     marks [LANES];
    longint idle_before;
    longint judged_before;
    logic   done;

    next_sr(0, sr_ns);
    wait_until(sr_ns);
    repeat (TX_CYCLES[number] + 1) @(posedge clk_core);
    #(real'(TX_PHASE_PS[number]) / 1000.0);
    for (int lane = 0; lane < LANES; lane++) begin
      marks[lane] = restarts[lane];
      tx_reset_seen[lane] = 1'b1;
    end
    idle_before = idle_words[0];
    judged_before = judged_total();
    tx_rst_n = 1'b0;
    #(real'(TX_PULSE_PS[number]) / 1000.0);
    tx_rst_n = 1'b1;

    limit = $realtime + 5000.0;
    done = 1'b0;
    while (!done) begin
      @(posedge clk_tx);
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) if (restarts[lane] == marks[lane]) done = 1'b0;
      if (!done && $realtime > limit) begin
        for (int lane = 0; lane < LANES; lane++) begin
          check(restarts[lane] != marks[lane], $sformatf("%s: lane %0d TX does not restart after tx_rst_n within 5000 ns",
                                                         case_name, lane));
        end
        finish_bench();
      end
    end
    wait_running(2000.0, $sformatf("%s, TX restart", case_name));
    check(judged_total() > judged_before, $sformatf("%s: no group judged after the TX restart", case_name));
    summary = $sformatf("TX restart after %0d idle words", idle_words[0] - idle_before);
  endtask

  // rx_rst_n of one lane for 40 ps, just before the SR reaches the latest
  // lane that stays up, the new alignment and the lane's return
  task automatic rx_reset(input int number, input real after_ns, output string summary);
    real    due_ns;
    real    limit;
    int     rx_lane;
    int     marks [LANES];
    int     judged_marks [LANES];
    int     joined_mark;
    int     joined_now;
    longint judged_before;
    logic   done;
    string  notes;

    rx_lane = RX_LANE[number];
    due_ns = sr_due_ns(latest_lane(rx_lane), after_ns);
    wait_until(due_ns - RX_LEAD_NS[number]);
    joined_mark = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      marks[lane] = sr_openings[lane];
      judged_marks[lane] = openings_judged[lane];
      joined_mark += joined_openings[lane];
    end
    judged_before = judged_total();
    may_fill[rx_lane] = 1'b1;
    rx_rst_n[rx_lane] = 1'b0;
    #(RX_PULSE_NS);
    rx_rst_n[rx_lane] = 1'b1;

    // Every lane at its SR, or the reset lane at its fill
    limit = $realtime + 3000.0;
    done = 1'b0;
    while (!done) begin
      @(posedge clk_tx);
      done = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (sr_openings[lane] == marks[lane] && !(lane == rx_lane && follow_state[lane] == FOLLOW_FILL)) done = 1'b0;
      end
      if (!done && $realtime > limit) begin
        for (int lane = 0; lane < LANES; lane++) begin
          check(sr_openings[lane] != marks[lane] || (lane == rx_lane && follow_state[lane] == FOLLOW_FILL),
                $sformatf("%s: lane %0d TX does not open a new alignment within 3000 ns", case_name, lane));
        end
        finish_bench();
      end
    end
    notes = "";
    for (int lane = 0; lane < LANES; lane++) begin
      notes = {notes, $sformatf("%s lane %0d %s%s", lane == 0 ? "" : ",", lane,
                                follow_state[lane] == FOLLOW_FILL ? "fill " : "", opening_note[lane])};
    end

    // Reset lane back in its stream
    limit = $realtime + 5000.0;
    while (follow_state[rx_lane] != FOLLOW_FORWARD || !sending[rx_lane]) begin
      @(posedge clk_tx);
      if ($realtime > limit) begin
        check(1'b0, $sformatf("%s: lane %0d not back in its stream within 5000 ns", case_name, rx_lane));
        finish_bench();
      end
    end
    may_fill[rx_lane] = 1'b0;
    wait_running(3000.0, $sformatf("%s, lane %0d back", case_name, rx_lane));
    wait_until($realtime + RUN_NS);

    for (int lane = 0; lane < LANES; lane++) begin
      check(openings_judged[lane] > judged_marks[lane],
            $sformatf("%s: lane %0d, no opening of a new alignment judged at a known disparity", case_name, lane));
    end
    check(judged_total() > judged_before, $sformatf("%s: no group judged after the new alignment", case_name));
    joined_now = 0;
    for (int lane = 0; lane < LANES; lane++) joined_now += joined_openings[lane];
    if (joined_now > joined_mark) joined_trials++;
    summary = $sformatf("new alignment:%s; %0d groups judged since", notes, judged_total() - judged_before);
  endtask

  task automatic trial(input int number);
    int    failures_before;
    string restart;
    string alignment;
    real   start_ns;
    failures_before = failures;
    if (TX_PULSE_PS[number] == 0) begin
      case_name = $sformatf("trial %0d, no tx_rst_n, rx%0d_rst_n %0.0f ns before an SR", number, RX_LANE[number],
                            RX_LEAD_NS[number]);
      restart = "no TX restart";
      start_ns = $realtime;
    end else begin
      case_name = $sformatf("trial %0d, tx_rst_n %0d ps at core cycle %0d + %0d ps, rx%0d_rst_n %0.0f ns before an SR",
                            number, TX_PULSE_PS[number], TX_CYCLES[number], TX_PHASE_PS[number], RX_LANE[number],
                            RX_LEAD_NS[number]);
      start_ns = $realtime;
      tx_reset(number, restart);
    end
    rx_reset(number, start_ns + RESET_GAP_NS, alignment);
    if (failures != failures_before) failed_trials++;
    step($sformatf("%s: %s; %s; %0d failures", case_name, restart, alignment, failures - failures_before));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    init_8b10b();
    init_gf();
    init_state();
    follow_init();
    source_fec = 1'b1;
    source_rx_phase_ps = '{2266, 1977, 225, 110};
    source_skew = '{6, 0, 3, 5};
    u_source1.rd = 1'b1;
    u_source2.rd = 1'b1;
    $display("FIFO_DEPTH %0d, TX_START_LEVEL %0d", lttpr_pkg::FIFO_DEPTH, lttpr_pkg::TX_START_LEVEL);

    fork
      begin
        #200000.0;
        check(1'b0, "watchdog: the bench is still running after 200 us");
        finish_bench();
      end
    join_none

    case_name = "FEC stream after power-up";
    power_up();
    follow_on = 1'b1;
    u_axi.write(REG_CONTROL, CONTROL_FEC);
    wait_running(20000.0, case_name);
    check(judged_total() > 0, "FEC stream after power-up: no group judged");
    step("TX running");

    for (int number = 0; number < TRIALS; number++) trial(number);

    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d groups judged, %0d disparity errors, %0d openings judged, %0d joined, %0d after idle words",
               lane, judged[lane], disparity_errors[lane], openings_judged[lane], joined_openings[lane], idle_openings[lane]);
    end
    $display("%0d of %0d trials failed, %0d with a joined opening, %0d stream faults", failed_trials, TRIALS, joined_trials,
             stream_faults);
    $display("TX restarts after tx_rst_n, not judged: %0d lanes go on at the disparity of the last group sent, %0d do not",
             restart_rd_kept, restart_rd_broken);
    check(joined_trials >= 2, $sformatf("only %0d trials open a new alignment joined to the old stream", joined_trials));
    finish_bench();
  end

endmodule
