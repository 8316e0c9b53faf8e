// ----------------------------------------------------------------------------
// clock_reset_tb.sv : unit testbench of clocks, resets and TX start
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module clock_reset_tb;

  localparam int CORE_PS      = 941;
  localparam int TX_PS        = 2469;
  localparam int START_GROUPS = 2 * lttpr_pkg::TX_START_LEVEL - 2;

  logic clk_core  = 1'b0;
  logic clk_tx    = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic tx_rst_n  = 1'b1;

  always #(CORE_PS / 2.0) clk_core = ~clk_core;
  always #(TX_PS / 2.0) clk_tx = ~clk_tx;

  // ==========================================================================
  // Blocks
  // ==========================================================================
  logic       clk_core_root;
  logic       clk_cfg;
  logic [3:0] clk_rx_root;
  logic       clk_tx_root;
  logic       core_rst;
  logic       tx_core_rst;
  logic       cfg_hold;
  logic       cfg_phase;
  logic       band_phase;
  logic       tx_release;
  logic       cfg_rst;
  logic       cfg_port_enable;
  logic       tx_rst;
  logic       ready_all;
  logic       underflow_level;
  logic       tx_start;

  clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .clk_rx          (4'd0),
    .clk_tx          (clk_tx),
    .clk_test        (1'b0),
    .test_mode       (1'b0),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .tx_rst_n        (tx_rst_n),
    .clk_core_root   (clk_core_root),
    .clk_cfg_root    (clk_cfg),
    .clk_rx_root     (clk_rx_root),
    .clk_tx_root     (clk_tx_root),
    .core_rst        (core_rst),
    .tx_core_rst     (tx_core_rst),
    .cfg_hold        (cfg_hold),
    .cfg_phase       (cfg_phase),
    .band_phase      (band_phase),
    .tx_ready_all    (ready_all),
    .tx_release      (tx_release),
    .cfg_rst         (cfg_rst),
    .cfg_port_enable (cfg_port_enable),
    .tx_rst          (tx_rst)
  );

  logic [3:0] sts_tx_ready     = '0;
  logic [3:0] sts_tx_fill      = '0;
  logic [3:0] sts_tx_underflow = '0;
  logic [6:0] sent_gray;
  logic [2:0] fill_credit;

  tx_start_control u_tx_start (
    .clk_tx           (clk_tx_root),
    .tx_rst           (tx_rst),
    .sts_tx_ready     (sts_tx_ready),
    .sts_tx_fill      (sts_tx_fill),
    .sts_tx_underflow (sts_tx_underflow),
    .deskew_aligned   (1'b0),
    .sent_gray        (sent_gray),
    .tx_start         (tx_start),
    .ready_all        (ready_all),
    .underflow_toggle (underflow_level),
    .fill_credit      (fill_credit)
  );

  // Groups sent, counted in clk_core and crossing in Gray code as in the top
  int         groups_to_send = 0;
  logic [6:0] sent_count     = '0;
  logic [6:0] sent_gray_core = '0;

  always @(posedge clk_core_root) begin
    if (groups_to_send > 0) begin
      groups_to_send--;
      sent_count     <= sent_count + 7'd1;
      sent_gray_core <= (sent_count + 7'd1) ^ ((sent_count + 7'd1) >> 1);
    end
  end

  sync_bit #(
    .WIDTH (7)
  ) u_sent_sync (
    .clk (clk_tx_root),
    .d   (sent_gray_core),
    .q   (sent_gray)
  );

  // clk_cfg side of the lane controls
  logic [3:0] counter_clear = '0;
  logic       lane_enable   = 1'b0;

  logic [3:0] ctl_rst;
  logic [3:0] ctl_tx_rst;
  logic [3:0] ctl_tx_release;
  logic [3:0] ctl_lane_en;
  logic [3:0] ctl_count_clear;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    band_ports u_band (
      .clk_core             (clk_core_root),
      .core_rst             (core_rst),
      .tx_core_rst          (tx_core_rst),
      .tx_release           (tx_release),
      .cfg_hold             (cfg_hold),
      .band_phase           (band_phase),
      .lane_enable          (lane_enable),
      .scramble_enable      (1'b1),
      .fec_enable           (1'b0),
      .check_pattern        (3'd0),
      .tx_pattern           (3'd0),
      .custom_pattern       ('0),
      .substitute_enable    (1'b0),
      .substitute_match     ('0),
      .substitute_value     ('0),
      .counter_clear        (counter_clear[lane]),
      .ctl_rst              (ctl_rst[lane]),
      .ctl_tx_rst           (ctl_tx_rst[lane]),
      .ctl_tx_release       (ctl_tx_release[lane]),
      .ctl_lane_en          (ctl_lane_en[lane]),
      .ctl_scramble_en      (),
      .ctl_fec_en           (),
      .ctl_check_pattern    (),
      .ctl_tx_pattern       (),
      .ctl_custom           (),
      .ctl_sub_en           (),
      .ctl_sub_match        (),
      .ctl_sub_value        (),
      .ctl_count_clear      (ctl_count_clear[lane]),
      .sts_lock             (1'b0),
      .sts_check_lock       (1'b0),
      .sts_symbol_errors    ('0),
      .sts_code_errors      ('0),
      .sts_disparity_errors ('0),
      .sts_fec_errors       ('0),
      .sts_eb_overflow      (1'b0),
      .lock                 (),
      .check_lock           (),
      .symbol_errors        (),
      .code_errors          (),
      .disparity_errors     (),
      .fec_errors           (),
      .eb_overflow          ()
    );
  end

  logic deskew_error = 1'b0;
  logic deskew_error_held;

  event_hold u_event_hold (
    .clk_core    (clk_core_root),
    .core_rst    (core_rst),
    .band_phase  (band_phase),
    .event_pulse (deskew_error),
    .event_held  (deskew_error_held)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL clock_reset_tb %0t ps: %s", $time, message);
    end
  endtask

  // cfg_phase is high exactly in the core cycles that end with a clk_cfg
  // rising edge, from the release of the core reset on, and low while rst_n
  // is low. While rst_n asserts, clk_cfg can still make one edge before the
  // divider's synchronous reset stops it, and cfg_phase is already forced low.
  logic previous_phase = 1'b0;
  logic previous_cfg   = 1'b0;
  bit   phase_judged   = 1'b0;
  bit   core_reset     = 1'b1;

  always @(negedge rst_n) begin
    core_reset = 1'b1;
  end

  always @(negedge clk_core) begin
    if (rst_n && core_rst) begin
      core_reset = 1'b0;
    end
  end

  always @(negedge clk_core) begin
    if (phase_judged) begin
      check(previous_phase === (~previous_cfg & clk_cfg),
            $sformatf("cfg_phase %b in a cycle with clk_cfg %b to %b", previous_phase,
                      previous_cfg, clk_cfg));
    end
    previous_phase = cfg_phase;
    previous_cfg   = clk_cfg;
    phase_judged   = !core_reset && !core_rst;
  end

  always @(negedge clk_core) begin
    if (!rst_n) begin
      check(cfg_phase === 1'b0, "cfg_phase high in reset");
    end
  end

  always @(rst_n) begin
    #1;
    if (!rst_n) begin
      check(cfg_phase === 1'b0, "cfg_phase not cleared at once by rst_n");
    end
  end

  // Lane ports move together
  always @(negedge clk_core) begin
    check(ctl_rst == '0 || ctl_rst == '1, "ctl_rst differs between lanes");
    check(ctl_tx_rst == '0 || ctl_tx_rst == '1, "ctl_tx_rst differs between lanes");
    check(ctl_tx_release == '0 || ctl_tx_release == '1, "ctl_tx_release differs between lanes");
  end

  // The lane controls hold their defaults from the core reset until the
  // clk_cfg reset has acted, and follow clk_cfg only after that.
  bit cfg_reset_seen    = 1'b0;
  bit previous_lane_en  = 1'b0;
  bit previous_core_rst = 1'b1;

  always @(negedge clk_core) begin
    if (core_rst) begin
      cfg_reset_seen = 1'b0;
    end else if (cfg_rst) begin
      cfg_reset_seen = 1'b1;
    end
    if (previous_lane_en && !ctl_lane_en[0]) begin
      check(cfg_reset_seen && !cfg_rst, "lane controls followed clk_cfg before its reset");
    end
    if (previous_core_rst && !core_rst) begin
      check(ctl_lane_en == '1, "lane controls not at their defaults after the core reset");
    end
    previous_lane_en  = ctl_lane_en[0];
    previous_core_rst = core_rst;
  end

  // Counter clears: one core cycle for each clk_cfg pulse
  int clear_core_cycles = 0;
  int held_seen         = 0;

  always @(posedge clk_core) begin
    if (ctl_count_clear[0]) clear_core_cycles++;
  end

  always @(posedge clk_cfg) begin
    if (deskew_error_held) held_seen++;
  end

  // TX start monitors, sampled on falling clock edges
  int         underflow_events   = 0;
  int         ready_low_cycles   = 0;
  int         release_low_cycles = 0;
  logic       level_before       = 1'b0;
  logic       tx_rst_before      = 1'b1;
  logic [2:0] credit_before      = '0;

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    return gray ^ (gray >> 1) ^ (gray >> 2);
  endfunction

  always @(negedge clk_tx_root) begin
    if (underflow_level && !level_before) underflow_events++;
    if (!ready_all) ready_low_cycles++;
    level_before = underflow_level;
  end

  always @(negedge clk_core_root) begin
    if (ctl_tx_release == '0) release_low_cycles++;
  end

  // One fill credit every clk_tx cycle, one Gray bit at a time
  always @(negedge clk_tx_root) begin
    if (tx_rst && tx_rst_before) begin
      check(fill_credit == '0, "fill credit not cleared in clk_tx reset");
    end else if (!tx_rst_before) begin
      check(gray_to_binary(fill_credit) == gray_to_binary(credit_before) + 3'd1 &&
            $countones(fill_credit ^ credit_before) == 1,
            $sformatf("fill credit stepped %b to %b in one clk_tx cycle", credit_before, fill_credit));
    end
    credit_before = fill_credit;
    tx_rst_before = tx_rst;
  end

  // ==========================================================================
  // Reset sequences
  // ==========================================================================
  // Core edges from the release of the core reset to the first clk_cfg
  // rising edge
  task automatic release_and_measure(input string name);
    int count;
    rst_n = 1'b1;
    wait (core_rst === 1'b1);
    wait (core_rst === 1'b0);
    count = 0;
    fork
      begin
        @(posedge clk_cfg);
      end
      begin
        forever begin
          @(posedge clk_core);
          count++;
        end
      end
    join_any
    disable fork;
    check(count == 2, $sformatf("%s: first clk_cfg edge %0d core edges after release", name,
                                count));
  endtask

  task automatic rst_n_pulse(input int offset_ps, input int length_ps, input string name);
    @(posedge clk_core);
    #(offset_ps);
    rst_n = 1'b0;
    #(length_ps);
    release_and_measure(name);
    repeat (12) @(posedge clk_core);
  endtask

  task automatic tx_edges(input int count);
    repeat (count) @(negedge clk_tx_root);
  endtask

  task automatic send_groups(input int count);
    groups_to_send = count;
    wait (groups_to_send == 0);
    @(negedge clk_tx_root);
  endtask

  task automatic underflow_pulses(input logic [3:0] first, input logic [3:0] second);
    @(negedge clk_tx_root);
    sts_tx_underflow = first;
    @(negedge clk_tx_root);
    sts_tx_underflow = second;
    @(negedge clk_tx_root);
    sts_tx_underflow = 4'b0000;
  endtask

  initial begin
    // Power-up reset
    repeat (5) @(posedge clk_core);
    #(CORE_PS / 3);
    release_and_measure("power-up");
    repeat (20) @(posedge clk_core);

    // rst_n of several lengths at several offsets
    for (int offset = 50; offset < 2 * CORE_PS; offset += 170) begin
      rst_n_pulse(offset, 200, "rst_n glitch");
      rst_n_pulse(offset, CORE_PS, "rst_n one cycle");
      rst_n_pulse(offset, 3 * CORE_PS, "rst_n three cycles");
      rst_n_pulse(offset, 25 * CORE_PS, "rst_n long");
    end

    // cfg_rst_n and tx_rst_n alone leave clk_cfg running
    @(posedge clk_core);
    #300;
    cfg_rst_n = 1'b0;
    repeat (10) @(posedge clk_core);
    #300;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge clk_core);

    // TX release: synchronized once, all lanes in one cycle
    check(ctl_tx_release == '0 && !tx_start, "TX released before the readers");
    sts_tx_ready = 4'b0111;
    repeat (6) @(posedge clk_tx);
    check(ctl_tx_release == '0, "TX released with a reader in reset");
    sts_tx_ready = 4'b1111;
    repeat (4) @(posedge clk_tx);
    check(ctl_tx_release == '1, "TX not released");

    // TX start on the groups sent past the base. With every fill flag at 0
    // the base trails the count by eight clk_tx edges, fewer groups than
    // a start needs, and groups sent just before a flag rises still count.
    send_groups(200);
    tx_edges(12);
    check(!tx_start, "start with every FIFO empty");
    send_groups(10);
    sts_tx_fill = 4'b0001;
    send_groups(START_GROUPS - 11);
    tx_edges(10);
    check(!tx_start, "start before 2 x TX_START_LEVEL - 2 groups past the base");
    send_groups(1);
    tx_edges(4);
    check(tx_start, "no start 2 x TX_START_LEVEL - 2 groups past the base");
    sts_tx_fill = 4'b1111;
    tx_edges(4);

    // Underflow of every lane: no restart, and with no FIFO seen empty the
    // fill flags restart TX. Flags sampled from the sixth edge after TX
    // start fell count, so TX start sets again at the seventh.
    begin
      int edges;

      ready_low_cycles = 0;
      underflow_pulses(4'b1111, 4'b0000);
      check(!tx_start, "start kept after an underflow");
      edges = 0;
      while (!tx_start && edges < 20) begin
        tx_edges(1);
        edges++;
      end
      check(edges == 7, $sformatf("start on four fill flags %0d edges after the underflow, expected 7", edges));
      check(ready_low_cycles == 0, "restart on an underflow of every lane");
      check(underflow_events == 1, $sformatf("%0d underflow events for one underflow", underflow_events));
      tx_edges(2);
      check(!underflow_level, "underflow level held after TX start set");
    end

    // Two lanes' pulses in successive cycles: one event, one restart
    ready_low_cycles   = 0;
    release_low_cycles = 0;
    sts_tx_fill        = 4'b1101;
    underflow_pulses(4'b0100, 4'b0010);
    tx_edges(12);
    check(!tx_start, "start kept after an underflow");
    check(underflow_level, "underflow level cleared before TX start set");
    check(underflow_events == 2, "one underflow event for two lanes' pulses");
    // A split underflow restarts the FIFOs as a return to the search before
    // TX start: ready_all is 0 from the restart edge until the eighth clk_tx
    // edge after it, nine clk_tx cycles, which reach the writers' release as
    // 23 or 24 core cycles.
    check(ready_low_cycles == 9, $sformatf("ready_all low %0d cycles on a split underflow, expected 9",
                                           ready_low_cycles));
    check(release_low_cycles inside {[23:24]},
          $sformatf("release low %0d core cycles on a split underflow, expected 23 or 24", release_low_cycles));
    sts_tx_fill = 4'b1111;
    tx_edges(20);
    check(!tx_start, "start after a split underflow before every FIFO was seen empty");
    sts_tx_fill = 4'b0000;
    tx_edges(12);
    sts_tx_fill = 4'b1111;
    tx_edges(12);
    check(!tx_start, "start on four fill flags with a base taken");
    send_groups(START_GROUPS);
    tx_edges(4);
    check(tx_start, "start not re-armed after refill");

    // Underflow with one FIFO short of a word
    sts_tx_fill = 4'b1011;
    underflow_pulses(4'b1111, 4'b0000);
    tx_edges(14);
    check(!tx_start, "start with one FIFO short");
    sts_tx_fill = 4'b1111;
    tx_edges(2);
    check(tx_start, "no start on four fill flags after an underflow");
    check(underflow_events == 3, $sformatf("%0d underflow events for three underflows", underflow_events));

    // tx_rst_n: synchronous in clk_core, all lanes together
    @(posedge clk_tx);
    #200;
    tx_rst_n = 1'b0;
    sts_tx_ready = 4'b0000;
    sts_tx_fill  = 4'b0000;
    repeat (6) @(posedge clk_core);
    check(ctl_tx_rst == '1, "ctl_tx_rst not asserted");
    check(ctl_rst == '0, "ctl_rst asserted by tx_rst_n");
    repeat (4) @(posedge clk_tx);
    check(!tx_start, "start kept in clk_tx reset");
    tx_rst_n = 1'b1;
    repeat (10) @(posedge clk_core);
    check(ctl_tx_rst == '0, "ctl_tx_rst not released");
    check(ctl_tx_release == '0, "release kept after tx_rst_n");

    // Counter clear: a clk_cfg pulse gives one core pulse
    lane_enable = 1'b1;
    for (int pulse = 0; pulse < 4; pulse++) begin
      @(posedge clk_cfg);
      counter_clear <= 4'b0001;
      @(posedge clk_cfg);
      counter_clear <= 4'b0000;
      repeat (3) @(posedge clk_cfg);
    end
    check(clear_core_cycles == 4, $sformatf("%0d core clear cycles for 4 pulses", clear_core_cycles));

    // Deskew error pulses at both core phases, each seen once in clk_cfg
    for (int pulse = 0; pulse < 6; pulse++) begin
      @(posedge clk_core);
      deskew_error <= 1'b1;
      @(posedge clk_core);
      deskew_error <= 1'b0;
      repeat (3 + pulse % 2) @(posedge clk_core);
    end
    repeat (6) @(posedge clk_core);
    check(held_seen == 6, $sformatf("%0d deskew errors seen in clk_cfg for 6", held_seen));

    // A reset after the lane controls changed
    rst_n_pulse(400, 30 * CORE_PS, "rst_n with controls set");

    if (errors == 0) begin
      $display("PASS clock_reset_tb");
    end else begin
      $display("FAIL clock_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd50_000_000);
    $display("FAIL clock_reset_tb: watchdog");
    $finish;
  end

endmodule
