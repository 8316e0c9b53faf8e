// ----------------------------------------------------------------------------
// fec_realign_parity_tb.sv : FEC parity update across a new alignment
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fec_realign_parity_tb;
  import lttpr_tb_pkg::*;

  localparam string NAME = "fec_realign_parity_tb";

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_SUBSTITUTE    = 12'h01C;

  localparam logic [31:0] CONTROL_FEC_ON    = 32'h0000_013F;
  localparam logic [31:0] SUBSTITUTE_ON     = 32'h8055_000F;

  localparam int LATE_SR_SHIFT  = 495;
  localparam int WINDOW         = 24;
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

  // ==========================================================================
  // Stimulus timing
  // ==========================================================================
  // Peeks at deskew's ports time the stimulus: the core cycle of each PM
  // that deskew sends to the lanes, the valid slots sent since, and the
  // cycle in which a lane's dsk_wr_up changed. They place the stops and
  // count those inside a parity run. The verdict comes from the TX ports.
  longint     core_cycle      = 0;
  longint     pm_out_cycle    = -1;
  longint     pm_out_previous = -1;
  int         out_after_pm    = 0;
  logic [3:0] up_seen         = 4'h0;
  longint     up_change_cycle = 0;
  longint     up_change_pm    = -1;
  int         up_change_slots = 0;

  always @(posedge clk_core) begin
    logic pm;
    core_cycle++;
    if (|dut.dsk_rd_valid) begin
      pm = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.dsk_rd_valid[lane] && !dut.dsk_rd_slot[lane][10] && dut.dsk_rd_slot[lane][8] &&
            dut.dsk_rd_slot[lane][7:0] == 8'hDC) pm = 1'b1;
      end
      if (pm) begin
        pm_out_previous = pm_out_cycle;
        pm_out_cycle = core_cycle;
        out_after_pm = 0;
      end else begin
        out_after_pm++;
      end
    end
    if (dut.dsk_wr_up !== up_seen) begin
      up_seen = dut.dsk_wr_up;
      up_change_cycle = core_cycle;
      up_change_pm = pm_out_cycle;
      up_change_slots = out_after_pm;
    end
  end

  int stops_in_parity  = 0;
  int classified_stops = 0;

  task automatic classify_stop(input string what, input longint since);
    logic in_run;
    while (up_change_cycle <= since && core_cycle < since + 3000) core_wait(1);
    if (up_change_cycle <= since) begin
      flaw($sformatf("%s: no lane's dsk_wr_up changed", what));
      verdict();
    end
    classified_stops++;
    in_run = up_change_cycle - up_change_pm <= 16 && up_change_slots < 8;
    if (in_run) stops_in_parity++;
    step($sformatf("%s: lane set changes %0d slots after the PM left deskew, %0s", what, up_change_slots,
                   in_run ? "inside the parity run" : "outside the parity run"));
  endtask

  // The write lands so that a lane's dsk_wr_up changes offset cycles after
  // the next PM leaves deskew. Its latency is learnt from the last write.
  int latency [2] = '{14, 14};

  task automatic timed_control(input logic [31:0] value, input int offset, input int direction, input string what);
    longint predicted;
    longint start;
    do core_wait(1); while (pm_out_cycle != core_cycle || pm_out_previous < 0);
    predicted = pm_out_cycle + (pm_out_cycle - pm_out_previous);
    while (core_cycle < predicted + offset - latency[direction]) core_wait(1);
    start_capture();
    start = core_cycle;
    u_axi.write(REG_CONTROL, value);
    classify_stop(what, start);
    latency[direction] = int'(up_change_cycle - start);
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

  // ==========================================================================
  // TX capture
  // ==========================================================================
  // Every group sent from the stimulus on, an idle word as two entries with
  // bit 10 set. A lane in step at the start continues the old stream from
  // its monitor's next index, and a fill lane sends K28.5.
  logic        capture_on = 1'b0;
  logic [10:0] captured    [LANES][$];
  longint      first_index [LANES];
  longint      first_head  [LANES];
  logic        fill_before [LANES];

  always @(negedge clk_tx) begin
    logic [19:0] words [LANES];
    if (capture_on) begin
      words = '{tx0_data, tx1_data, tx2_data, tx3_data};
      for (int lane = 0; lane < LANES; lane++) begin
        for (int half = 0; half < 2; half++) begin
          captured[lane].push_back(words[lane] == 20'h0 ? 11'h400 : {1'b0, words[lane][half * 10 +: 10]});
        end
      end
    end
  end

  task automatic start_capture();
    @(posedge clk_tx);
    for (int lane = 0; lane < LANES; lane++) begin
      captured[lane].delete();
      first_index[lane] = monitor_index[lane];
      first_head[lane] = history_head[lane];
      fill_before[lane] = (monitor_mode[lane] == 2);
      if (monitor_mode[lane] == 0 && !monitor_synced[lane]) flaw($sformatf("lane %0d not in step before the stimulus", lane));
    end
    capture_on = 1'b1;
  endtask

  // Parity groups change with the update and fit any group
  function automatic logic fits(input int lane, input longint index, input logic [9:0] group);
    history_t    entry;
    logic [10:0] want;
    logic [9:0]  seen;
    entry = history[lane][index % HISTORY_DEPTH];
    if (!entry.used) return 1'b0;
    if (entry.raw && int'(entry.position) > FEC_DATA) return 1'b1;
    want = expected_symbol(entry);
    if (want[10]) return group == want[9:0];
    seen = decode_any(group);
    return seen[9] && seen[8:0] == want[8:0];
  endfunction

  function automatic logic is_sr(input history_t entry);
    return entry.used && !entry.raw && entry.k && entry.value == SYM_SR[7:0];
  endfunction

  // Received SR whose stream follows the captured one, or -1
  function automatic longint opening_index(input int lane, input int at, input longint lowest);
    logic [10:0] group;
    logic        match;
    group = captured[lane][at];
    if (group[10] || decode_any(group[9:0]) != {1'b1, SYM_SR}) return -1;
    for (longint candidate = lowest; candidate < history_head[lane]; candidate++) begin
      if (!is_sr(history[lane][candidate % HISTORY_DEPTH])) continue;
      match = 1'b1;
      for (int m = 1; m < WINDOW && match; m++) begin
        group = captured[lane][at + m];
        if (group[10] || !fits(lane, candidate + m, group[9:0])) match = 1'b0;
      end
      if (match) return candidate;
    end
    return -1;
  endfunction

  function automatic logic [79:0] captured_syndromes(input int lane, input int at, input longint opening,
                                                     input longint start);
    logic [3:0][9:0] syndrome [2];
    logic [10:0]     group;
    int              slot;
    int              order;
    syndrome[0] = '0;
    syndrome[1] = '0;
    for (int position = 0; position < FEC_BLOCK; position++) begin
      if (position == FEC_DATA) continue;
      slot = at + int'(start + position - opening);
      group = captured[lane][slot];
      order = (position < FEC_DATA) ? position : position - FEC_DATA - 1;
      syndrome[order % 2] = syndrome_step(syndrome[order % 2], group[9:0]);
    end
    return {syndrome[0][0], syndrome[0][1], syndrome[0][2], syndrome[0][3],
            syndrome[1][0], syndrome[1][1], syndrome[1][2], syndrome[1][3]};
  endfunction

  function automatic logic [79:0] received_syndromes(input int lane, input longint start);
    logic [3:0][9:0] syndrome [2];
    int              order;
    syndrome[0] = '0;
    syndrome[1] = '0;
    for (int position = 0; position < FEC_BLOCK; position++) begin
      if (position == FEC_DATA) continue;
      order = (position < FEC_DATA) ? position : position - FEC_DATA - 1;
      syndrome[order % 2] = syndrome_step(syndrome[order % 2], history[lane][(start + position) % HISTORY_DEPTH].group);
    end
    return {syndrome[0][0], syndrome[0][1], syndrome[0][2], syndrome[0][3],
            syndrome[1][0], syndrome[1][1], syndrome[1][2], syndrome[1][3]};
  endfunction

  function automatic string syndrome_text(input logic [79:0] value);
    return $sformatf("%03h %03h %03h %03h / %03h %03h %03h %03h", value[79:70], value[69:60], value[59:50],
                     value[49:40], value[39:30], value[29:20], value[19:10], value[9:0]);
  endfunction

  // ==========================================================================
  // Opening of a new alignment
  // ==========================================================================
  // Every forwarding lane sends the rest of the old stream or idle words,
  // then its SR and the received stream. The block under way at the SR ends
  // at the first PM and goes out as received, its parity included. The
  // block after it has the received syndromes.
  int openings = 0;

  task automatic judge_lane(input string what, input int lane, output longint opening);
    int          at;
    longint      start;
    longint      needed;
    longint      next;
    logic        idle;
    logic        good;
    logic [10:0] group;
    int          slot;
    logic [9:0]  received;
    logic [79:0] want;
    logic [79:0] sent;
    real         limit;

    opening = -1;

    // The old stream or the fill, idle words, then the SR of the new
    // stream. A group at an old parity slot fits anything, so an SR followed
    // by a later part of the received stream is taken as the opening first.
    limit = $realtime + 20000.0;
    at = -1;
    while (at < 0) begin
      next = first_index[lane];
      idle = 1'b0;
      for (int i = 0; i + WINDOW <= captured[lane].size() && at < 0; i++) begin
        group = captured[lane][i];
        if (group[10]) begin
          idle = 1'b1;
          continue;
        end
        opening = opening_index(lane, i, fill_before[lane] ? first_head[lane] - 300 : (idle ? next : next + 1));
        if (opening >= 0) begin
          at = i;
          break;
        end
        if (fill_before[lane]) good = !idle && decode_any(group[9:0]) == {1'b1, SYM_BS};
        else good = !idle && fits(lane, next, group[9:0]);
        next++;
        if (!good) begin
          flaw($sformatf("%s: lane %0d sends %03h%s, neither the old stream nor an SR followed by the received stream", what,
                         lane, group[9:0], idle ? " after idle words" : ""));
          return;
        end
      end
      if (at >= 0) break;
      if ($realtime > limit) begin
        flaw($sformatf("%s: lane %0d TX stream does not restart at an SR", what, lane));
        return;
      end
      core_wait(64);
    end

    // Through the end of the second block
    start = opening - longint'(history[lane][opening % HISTORY_DEPTH].position);
    needed = start + 2 * FEC_BLOCK - opening;
    limit = $realtime + 4000.0;
    while (captured[lane].size() < at + needed && $realtime < limit) core_wait(32);
    if (captured[lane].size() < at + needed) begin
      flaw($sformatf("%s: lane %0d TX stream ends before two blocks", what, lane));
      return;
    end
    for (int m = 0; m < needed; m++) begin
      group = captured[lane][at + m];
      if (group[10] || !fits(lane, opening + m, group[9:0])) begin
        flaw($sformatf("%s: lane %0d sends %s at index %0d, %0d groups after its SR", what, lane,
                       group[10] ? "an idle word" : $sformatf("%03h", group[9:0]), opening + m, m));
        return;
      end
    end
    for (int position = FEC_DATA + 1; position < FEC_BLOCK; position++) begin
      slot = at + int'(start + position - opening);
      group = captured[lane][slot];
      received = history[lane][(start + position) % HISTORY_DEPTH].group;
      if (group[9:0] != received) begin
        flaw($sformatf("%s: lane %0d first block's parity at index %0d sent %03h, received %03h", what, lane,
                       start + position, group[9:0], received));
        return;
      end
    end
    want = received_syndromes(lane, start + FEC_BLOCK);
    sent = captured_syndromes(lane, at, opening, start + FEC_BLOCK);
    if (sent != want) begin
      flaw($sformatf("%s: lane %0d second block at index %0d: TX syndromes %s, received %s", what, lane,
                     start + FEC_BLOCK, syndrome_text(sent), syndrome_text(want)));
    end
  endtask

  task automatic judge_opening(input string what);
    logic   running;
    longint opening [LANES];
    longint reference;
    openings++;
    reference = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (monitor_mode[lane] != 0) continue;
      judge_lane(what, lane, opening[lane]);
      if (reference < 0) reference = opening[lane];
      else if (opening[lane] != reference) flaw($sformatf("%s: lane %0d opens at index %0d, an earlier lane at %0d", what,
                                                          lane, opening[lane], reference));
    end
    capture_on = 1'b0;
    if (failures != 0) verdict();
    step($sformatf("%s: every lane opens at its SR, index %0d", what, reference));

    // Lane monitors in step again for the later blocks
    for (int lane = 0; lane < LANES; lane++) monitor_force_hunt[lane] = 1'b1;
    wait_running(4000.0, what, running);
    if (!running) verdict();
  endtask

  // ==========================================================================
  // Stops
  // ==========================================================================
  task automatic drop_lane(input int lane, input int offset);
    string what;
    what = $sformatf("CONTROL drops lane %0d, %0d cycles after the PM", lane, offset);
    disrupt_all();
    timed_control(CONTROL_FEC_ON & ~(32'h1 << lane), offset, 0, what);
    monitor_mode[lane] = 2;
    judge_opening(what);
  endtask

  task automatic return_lane(input int lane, input int offset);
    string what;
    what = $sformatf("CONTROL returns lane %0d, %0d cycles after the PM", lane, offset);
    disrupt_all();
    timed_control(CONTROL_FEC_ON, offset, 1, what);
    monitor_mode[lane] = 0;
    monitor_hunt_min[lane] = history_head[lane] - 200;
    judge_opening(what);
  endtask

  // Lane 0 stays down over the first new alignment. It returns by CONTROL
  // as in return_lane, so that every restart comes well before an SR at
  // any lane's deskew input.
  task automatic reset_lane0(input int position, input real hold_ns, input int offset);
    string  what;
    longint since;
    what = $sformatf("rx0_rst_n at block position %0d", position);
    disrupt_all();
    do begin
      @(negedge clk_rx0);
      #0.05;
    end while (pin_position(0) != position);
    start_capture();
    since = core_cycle;
    rx_rst_n[0] = 1'b0;
    monitor_mode[0] = 2;
    classify_stop(what, since);
    judge_opening($sformatf("%s, lane 0 down", what));

    u_axi.write(REG_CONTROL, CONTROL_FEC_ON & ~32'h1);
    rx_rst_n[0] = 1'b1;
    #(hold_ns);
    return_lane(0, offset);
  endtask

  // Every source moves its SR within the block. Deskew checks no marker
  // while aligned, so the stream runs on, and the block cut by the move is
  // not judged.
  task automatic move_sr(input int shift);
    logic running;
    step($sformatf("SR moved to block position %0d", shift + 1));
    disrupt_all();
    for (int lane = 0; lane < LANES; lane++) source_fec_shift[lane] = shift;
    core_wait(2000);
    for (int lane = 0; lane < LANES; lane++) monitor_force_hunt[lane] = 1'b1;
    wait_running(4000.0, "SR moved", running);
    if (!running) verdict();
    core_wait(1000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // +part=control, reset, late_sr or substitute runs that part alone
  string part = "";

  function automatic logic part_on(input string name);
    return part == "" || part == name;
  endfunction

  initial begin
    logic running;
    real  holds [9] = '{300.0, 650.0, 390.0, 900.0, 305.0, 540.0, 770.0, 430.0, 340.0};
    int   offsets [8] = '{2, 5, 8, 3, 6, 1, 4, 7};
    int   dropped [4] = '{3, 1, 2, 0};

    init_8b10b();
    init_gf();
    init_state();
    void'($value$plusargs("part=%s", part));
    if (!(part inside {"", "control", "reset", "late_sr", "substitute"})) begin
      flaw($sformatf("unknown part %s", part));
      verdict();
    end
    fork
      begin
        #300000.0;
        flaw("time-out");
        verdict();
      end
    join_none

    source_fec = 1'b1;
    source_rx_phase_ps = '{0, 900, 300, 1500};
    source_skew = '{20, 8, 0, 13};
    u_source1.rd = 1'b1;
    u_source3.rd = 1'b1;
    monitor_fec = 1'b1;
    power_up();
    u_axi.write(REG_CONTROL, CONTROL_FEC_ON);
    wait_running(20000.0, "FEC stream", running);
    if (!running) verdict();
    core_wait(1500);

    // A lane dropped and returned by CONTROL, each stop timed into a
    // parity run
    if (part_on("control")) begin
      for (int i = 0; i < 4; i++) begin
        drop_lane(dropped[i], offsets[2 * i]);
        return_lane(dropped[i], offsets[2 * i + 1]);
      end
    end

    // rx0_rst_n while lane 0, the latest lane by 20 symbols, has block
    // positions 0 to 8 on its pins, with the SR early in the block and then
    // just before the PM
    if (part_on("reset")) begin
      for (int position = 0; position <= 8; position++) reset_lane0(position, holds[position], offsets[position % 8]);
    end
    if (part_on("late_sr")) begin
      move_sr(LATE_SR_SHIFT);
      for (int position = 0; position <= 8; position++) reset_lane0(position, holds[8 - position], offsets[(position + 3) % 8]);
      move_sr(0);
    end

    // Substitutions in the blocks, a lane leaving and returning
    if (part_on("substitute")) begin
      step("SUBSTITUTE 0x8055000F");
      disrupt_all();
      u_axi.write(REG_SUBSTITUTE, SUBSTITUTE_ON);
      expect_sub_en = 1'b1;
      expect_sub_match = 9'h00F;
      expect_sub_value = 9'h055;
      for (int lane = 0; lane < LANES; lane++) monitor_force_hunt[lane] = 1'b1;
      wait_running(10000.0, "substitution on", running);
      if (!running) verdict();
      core_wait(1500);
      drop_lane(2, 4);
      return_lane(2, 6);
      drop_lane(0, 7);
      return_lane(0, 2);
    end

    $display("%0d openings judged, %0d of %0d timed stops inside a parity run", openings, stops_in_parity,
             classified_stops);
    if (openings == 0) flaw("no opening judged");
    if (2 * stops_in_parity < classified_stops) flaw($sformatf("only %0d of %0d stops fell inside a parity run",
                                                               stops_in_parity, classified_stops));
    verdict();
  end

endmodule
