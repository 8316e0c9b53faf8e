// ----------------------------------------------------------------------------
// deskew_tb.sv : unit testbench of the four-lane deskew
// ----------------------------------------------------------------------------
module deskew_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lttpr_pkg::*;

  localparam int LANES         = 4;
  localparam int INDEX_OFFSET  = 256;
  localparam int INDEX_SPACE   = 65536;
  localparam int SR_PERIOD     = 512;
  localparam int SR_FIRST      = 20;
  localparam int FEC_PERIOD    = 509;
  localparam int FEC_FIRST     = 7;
  localparam int LATENCY       = 4;

  // ==========================================================================
  // Clock, reset and lane stimulus
  // ==========================================================================
  logic clk_core = 1'b0;
  logic core_rst = 1'b1;

  always #0.4705 clk_core = ~clk_core;

  logic [LANES-1:0]             wr_valid;
  logic [LANES-1:0][SLOT_W-1:0] wr_slot;
  logic [LANES-1:0]             wr_sr;
  logic [LANES-1:0]             wr_fec_start;
  logic [LANES-1:0]             wr_up;
  logic [LANES-1:0]             rd_valid;
  logic [LANES-1:0][SLOT_W-1:0] rd_slot;

  // ==========================================================================
  // Design under test, wired as in the top
  // ==========================================================================
  logic [LANES-1:0]      lane_up;
  logic [LANES-1:0]      lane_available;
  logic [LANES-1:0]      lane_overflow;
  logic [LANES-1:0]      marker_found;
  logic [LANES-1:0]      marker_late;
  logic [LANES-1:0]      word_end;
  logic [LANES-1:0][1:0] word_bits;
  logic                  marker_clear;
  logic                  read_load;
  logic                  read_advance;
  logic                  deskew_error;
  logic                  aligned;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic              sram_enable;
    logic              sram_write_enable;
    logic [4:0]        sram_address;
    logic [WORD_W-1:0] sram_write_data;
    logic [WORD_W-1:0] sram_read_data;

    lane_deskew u_deskew (
      .clk_core          (clk_core),
      .core_rst          (core_rst),
      .scan_en           (1'b0),
      .dsk_wr_valid      (wr_valid[lane]),
      .dsk_wr_slot       (wr_slot[lane]),
      .dsk_wr_sr         (wr_sr[lane]),
      .dsk_wr_fec_start  (wr_fec_start[lane]),
      .dsk_wr_up         (wr_up[lane]),
      .dsk_rd_valid      (rd_valid[lane]),
      .dsk_rd_slot       (rd_slot[lane]),
      .lane_up           (lane_up[lane]),
      .lane_available    (lane_available[lane]),
      .lane_overflow     (lane_overflow[lane]),
      .marker_found      (marker_found[lane]),
      .marker_late       (marker_late[lane]),
      .word_end          (word_end[lane]),
      .word_bits         (word_bits[lane]),
      .marker_clear      (marker_clear),
      .read_load         (read_load),
      .read_advance      (read_advance),
      .sram_enable       (sram_enable),
      .sram_write_enable (sram_write_enable),
      .sram_address      (sram_address),
      .sram_write_data   (sram_write_data),
      .sram_read_data    (sram_read_data)
    );

    sram_32x46 u_sram (
      .clk_core     (clk_core),
      .enable       (sram_enable),
      .write_enable (sram_write_enable),
      .address      (sram_address),
      .write_data   (sram_write_data),
      .read_data    (sram_read_data)
    );
  end

  deskew_control #(
    .LANES (LANES)
  ) u_control (
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .lane_up        (lane_up),
    .lane_available (lane_available),
    .lane_overflow  (lane_overflow),
    .marker_found   (marker_found),
    .marker_late    (marker_late),
    .word_end       (word_end),
    .word_bits      (word_bits),
    .marker_clear   (marker_clear),
    .read_load      (read_load),
    .read_advance   (read_advance),
    .deskew_error   (deskew_error),
    .aligned        (aligned)
  );

  // ==========================================================================
  // Symbol streams
  // ==========================================================================
  // Every lane carries the same symbol indices; lane i delivers index n at
  // source tick n + skew[i]. The content depends on lane and index, so that a
  // slip, a stale SRAM word or a crossed lane shows as a mismatch.
  int unsigned cycle;
  int          skew [LANES];
  int          source_percent;
  int          lane_percent;
  bit          independent_gaps;
  bit          fec_mode;
  bit          lane_down [LANES];
  bit          lane_stall [LANES];
  int          inject_lane;
  int          source_index;
  int          queue [LANES][$];
  int          delivered [LANES][INDEX_SPACE];

  function automatic bit is_sr(int index);
    return (index >= 0) && (index % SR_PERIOD == SR_FIRST);
  endfunction

  function automatic bit is_fec_start(int index);
    return fec_mode && (index >= 0) && (index % FEC_PERIOD == FEC_FIRST);
  endfunction

  function automatic logic [SLOT_W-1:0] content(int lane, int index);
    int unsigned hash;
    if (is_sr(index)) begin
      return {1'b0, 1'b0, 1'b1, BYTE_SR};
    end
    hash = (index + INDEX_OFFSET) * 32'h9E3779B1 + lane * 32'h85EBCA77;
    hash = hash ^ (hash >> 15);
    return hash[SLOT_W-1:0];
  endfunction

  task automatic drive_lanes();
    bit tick;
    tick = $urandom_range(99) < source_percent;
    if (tick) begin
      for (int lane = 0; lane < LANES; lane++) begin
        queue[lane].push_back(source_index - skew[lane]);
      end
      source_index++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      bit deliver;
      int index;
      deliver = queue[lane].size() > 0;
      if (independent_gaps) begin
        deliver = deliver && ($urandom_range(99) < lane_percent);
      end
      if (lane_stall[lane]) begin
        deliver = 1'b0;
      end
      if (lane_down[lane]) begin
        queue[lane].delete();
        deliver = 1'b0;
      end
      wr_up[lane] = ~lane_down[lane];
      if (deliver) begin
        index = queue[lane].pop_front();
        wr_valid[lane]     = 1'b1;
        wr_slot[lane]      = content(lane, index);
        wr_sr[lane]        = is_sr(index) || (inject_lane == lane);
        wr_fec_start[lane] = is_fec_start(index);
        if (inject_lane == lane) begin
          inject_lane = -1;
        end
        if (index >= 0) begin
          delivered[lane][index] = int'(cycle);
        end
      end else begin
        wr_valid[lane]     = 1'b0;
        wr_slot[lane]      = SLOT_W'($urandom);
        wr_sr[lane]        = 1'b0;
        wr_fec_start[lane] = 1'b0;
      end
    end
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================
  int          errors;
  int          outputs;
  int          epochs;
  int          error_pulses;
  int          latency_histogram [16];
  int          expected_index;
  int          previous_output;
  bit          epoch_pending;
  bit          epoch_up [LANES];
  logic [2:0]  aligned_history;
  int          collisions [LANES];
  int          fetches [LANES];

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int first_index();
    // The latest SR that every up lane has delivered starts the epoch
    for (int index = source_index; index >= 0; index--) begin
      bit all_delivered;
      if (!is_sr(index)) begin
        continue;
      end
      all_delivered = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (epoch_up[lane] && (delivered[lane][index] < 0 || delivered[lane][index] >= int'(cycle))) begin
          all_delivered = 1'b0;
        end
      end
      if (all_delivered) begin
        return index;
      end
    end
    return -1;
  endfunction

  task automatic check_outputs();
    int latest;

    if (deskew_error) begin
      error_pulses++;
    end

    if (rd_valid !== '0 && rd_valid !== '1) begin
      fail($sformatf("lanes output in different cycles (%b)", rd_valid));
    end

    if (aligned && !aligned_history[0]) begin
      epoch_pending = 1'b1;
      epochs++;
      for (int lane = 0; lane < LANES; lane++) begin
        epoch_up[lane] = lane_up[lane];
      end
    end
    aligned_history = {aligned_history[1:0], aligned};

    if (rd_valid[0] !== 1'b1) begin
      return;
    end

    if (aligned_history[2] != 1'b1) begin
      fail("output while not aligned");
    end

    if (epoch_pending) begin
      expected_index = first_index();
      if (expected_index < 0) begin
        fail("first output of an epoch without a marker on every lane");
        return;
      end
      previous_output = -1;
      epoch_pending = 1'b0;
    end

    latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SLOT_W-1:0] expected;
      expected = epoch_up[lane] ? content(lane, expected_index) : SLOT_FILL;
      if (rd_slot[lane] !== expected) begin
        fail($sformatf("lane %0d index %0d: got %h, expected %h", lane, expected_index, rd_slot[lane], expected));
      end
      if (epoch_up[lane] && delivered[lane][expected_index] > latest) begin
        latest = delivered[lane][expected_index];
      end
    end

    // Output as early as the latest lane and the previous symbol allow
    if (int'(cycle) - latest < LATENCY) begin
      fail($sformatf("index %0d out %0d cycles after its latest input", expected_index, int'(cycle) - latest));
    end
    if (previous_output >= 0) begin
      int earliest;
      earliest = (latest + LATENCY > previous_output + 1) ? latest + LATENCY : previous_output + 1;
      if (int'(cycle) != earliest) begin
        fail($sformatf("index %0d out at %0d, possible at %0d", expected_index, cycle, earliest));
      end
      if (int'(cycle) == latest + LATENCY && int'(cycle) > previous_output + 1) begin
        latency_histogram[LATENCY]++;
      end else if (int'(cycle) - latest < 16) begin
        latency_histogram[int'(cycle) - latest]++;
      end
    end
    previous_output = int'(cycle);
    expected_index++;
    outputs++;
  endtask

  // Fetches that lose the single port to a write
  for (genvar lane = 0; lane < LANES; lane++) begin : g_collision
    always @(posedge clk_core) begin
      if (g_lane[lane].u_deskew.reading_q
          && (g_lane[lane].u_deskew.fetch_word_q != g_lane[lane].u_deskew.write_word)
          && g_lane[lane].u_deskew.fetch_in_window
          && g_lane[lane].u_deskew.word_complete) begin
        collisions[lane]++;
      end
      if (g_lane[lane].u_deskew.fetch_issue) begin
        fetches[lane]++;
      end
    end
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  // Outputs are checked and inputs driven at the falling edge
  always @(negedge clk_core) begin
    check_outputs();
    drive_lanes();
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic start(string name, int skew0, int skew1, int skew2, int skew3,
                       bit independent, bit fec, int percent);
    string gaps;
    string fec_text;
    gaps    = independent ? "independent" : "common";
    fec_text = fec ? "FEC-block start word bits" : "no FEC";
    $display("-- %s: skews %0d %0d %0d %0d, %s gaps, SR markers, %s, %0d%% load", name,
             skew0, skew1, skew2, skew3, gaps, fec_text, percent);
    skew[0] = skew0;
    skew[1] = skew1;
    skew[2] = skew2;
    skew[3] = skew3;
    independent_gaps = independent;
    fec_mode         = fec;
    source_percent   = percent;
    lane_percent     = 90;
    source_index     = 0;
    inject_lane      = -1;
    outputs          = 0;
    epochs           = 0;
    error_pulses     = 0;
    epoch_pending    = 1'b0;
    aligned_history  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_down[lane]  = 1'b0;
      lane_stall[lane] = 1'b0;
      queue[lane].delete();
      for (int index = 0; index < INDEX_SPACE; index++) begin
        delivered[lane][index] = -1;
      end
    end
    core_rst = 1'b1;
    run_cycles(4);
    core_rst = 1'b0;
  endtask

  task automatic expect_count(string what, int value, int low, int high);
    $display("   %s: %0d", what, value);
    if (value < low || value > high) begin
      fail($sformatf("%s is %0d, expected %0d to %0d", what, value, low, high));
    end
  endtask

  int collision_total;
  int fetch_total;

  initial begin
    wr_valid     = '0;
    wr_slot      = '0;
    wr_sr        = '0;
    wr_fec_start = '0;
    wr_up        = '0;
    errors       = 0;
    cycle        = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      collisions[lane] = 0;
      fetches[lane] = 0;
    end
    for (int bin = 0; bin < 16; bin++) begin
      latency_histogram[bin] = 0;
    end

    // Window edge: 64 symbols aligns
    start("window edge", 0, 17, 64, 40, 1'b0, 1'b0, 80);
    run_cycles(3000);
    expect_count("epochs", epochs, 1, 1);
    expect_count("deskew errors", error_pulses, 0, 0);
    expect_count("symbols out", outputs, 2000, 3000);

    // Beyond the window: 65 symbols never aligns
    start("beyond window", 0, 17, 65, 40, 1'b0, 1'b0, 80);
    run_cycles(3000);
    expect_count("epochs", epochs, 0, 0);
    expect_count("deskew errors", error_pulses, 4, 5);
    expect_count("symbols out", outputs, 0, 0);

    // A symbol every cycle
    start("full load", 64, 0, 17, 40, 1'b0, 1'b0, 100);
    run_cycles(2000);
    expect_count("epochs", epochs, 1, 1);
    expect_count("deskew errors", error_pulses, 0, 0);
    expect_count("symbols out", outputs, 1800, 2000);

    // Far beyond the window: the retry after the first miss raises the error
    start("far beyond window", 0, 17, 100, 40, 1'b0, 1'b0, 80);
    run_cycles(3000);
    expect_count("epochs", epochs, 0, 0);
    expect_count("deskew errors", error_pulses, 1, 12);
    expect_count("symbols out", outputs, 0, 0);

    // Independent gaps on each lane
    // Each lane's own gaps move its skew by a few symbols, so the latest lane
    // stays clear of the window edge here.
    start("independent gaps", 0, 17, 56, 33, 1'b1, 1'b0, 70);
    run_cycles(8000);
    expect_count("epochs", epochs, 1, 1);
    expect_count("deskew errors", error_pulses, 0, 0);
    expect_count("symbols out", outputs, 5000, 8000);

    // Lane 2 goes down and returns; it sends fill while down
    start("lane down and up", 17, 0, 56, 5, 1'b1, 1'b0, 70);
    run_cycles(1500);
    lane_down[2] = 1'b1;
    run_cycles(1500);
    lane_down[2] = 1'b0;
    run_cycles(2500);
    expect_count("epochs", epochs, 3, 3);
    expect_count("deskew errors", error_pulses, 0, 0);

    // A lane that stalls while up lets the others overflow
    start("stalled lane", 0, 17, 40, 5, 1'b1, 1'b0, 70);
    run_cycles(1500);
    lane_stall[3] = 1'b1;
    run_cycles(300);
    lane_stall[3] = 1'b0;
    run_cycles(3000);
    expect_count("epochs", epochs, 2, 3);
    expect_count("deskew errors", error_pulses, 1, 4);

    // A word bit on one lane alone breaks alignment
    start("word bit mismatch", 0, 17, 64, 40, 1'b0, 1'b0, 80);
    run_cycles(1500);
    inject_lane = 1;
    run_cycles(2000);
    expect_count("epochs", epochs, 2, 2);
    expect_count("deskew errors", error_pulses, 1, 1);

    // FEC-block starts ride in the word bits, and SR stays the marker
    start("FEC-block starts", 56, 0, 17, 40, 1'b1, 1'b1, 70);
    run_cycles(3000);
    expect_count("epochs", epochs, 1, 1);
    expect_count("deskew errors", error_pulses, 0, 0);
    expect_count("symbols out", outputs, 1500, 3000);

    collision_total = 0;
    fetch_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      collision_total += collisions[lane];
      fetch_total += fetches[lane];
    end
    $display("-- totals");
    expect_count("SRAM fetches", fetch_total, 1000, 1000000);
    expect_count("fetches delayed by a write", collision_total, 100, 1000000);
    expect_count("latency 4 outputs", latency_histogram[LATENCY], 100, 1000000);
    for (int bin = 0; bin < LATENCY; bin++) begin
      expect_count($sformatf("latency %0d outputs", bin), latency_histogram[bin], 0, 0);
    end

    if (errors == 0) begin
      $display("PASS deskew_tb");
      $finish;
    end else begin
      $fatal(1, "FAIL deskew_tb: %0d errors", errors);
    end
  end

endmodule
