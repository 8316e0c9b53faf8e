// ----------------------------------------------------------------------------
// clock_reset_tb.sv : unit testbench of clocks, resets and TX start
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module clock_reset_tb;

  localparam int CORE_PS = 941;
  localparam int TX_PS   = 2469;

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
  logic       underflow_toggle;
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

  tx_start_control u_tx_start (
    .clk_tx           (clk_tx_root),
    .tx_rst           (tx_rst),
    .sts_tx_ready     (sts_tx_ready),
    .sts_tx_fill      (sts_tx_fill),
    .sts_tx_underflow (sts_tx_underflow),
    .tx_start         (tx_start),
    .ready_all        (ready_all),
    .underflow_toggle (underflow_toggle)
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

    // TX start: all four fills, cleared by any underflow, re-armed
    sts_tx_fill = 4'b1011;
    repeat (6) @(posedge clk_tx);
    check(!tx_start, "start with one FIFO short");
    sts_tx_fill = 4'b1111;
    repeat (3) @(posedge clk_tx);
    check(tx_start, "no start with all FIFOs filled");
    @(posedge clk_tx);
    sts_tx_underflow = 4'b0100;
    @(posedge clk_tx);
    sts_tx_underflow = 4'b0010;
    sts_tx_fill      = 4'b1101;
    @(posedge clk_tx);
    sts_tx_underflow = 4'b0000;
    repeat (3) @(posedge clk_tx);
    check(!tx_start, "start kept after an underflow");
    check(underflow_toggle == 1'b1, "one underflow event for two lanes' pulses");
    sts_tx_fill = 4'b1111;
    repeat (3) @(posedge clk_tx);
    check(tx_start, "start not re-armed after refill");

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
