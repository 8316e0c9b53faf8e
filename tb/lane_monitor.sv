// ----------------------------------------------------------------------------
// lane_monitor.sv : TX PHY model, one lane's scoreboard
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_monitor #(
  parameter int LANE = 0
) (
  input  logic        clk_tx,
  input  logic [19:0] tx_data
);
  import lttpr_tb_pkg::*;

  localparam int WINDOW = 24;
  localparam int SEARCH = 4096;

  longint     launch_time_ps = 0;
  int         mode_seen      = -1;
  int         pattern_seen   = -1;

  // Running disparity at the port
  logic       rd       = 1'b0;
  logic       rd_known = 1'b0;
  logic       disparity_seen = 1'b0;

  // Forward scoreboard
  logic [9:0] hunt_groups [$];
  longint     hunt_times  [$];
  longint     expected   = 0;
  logic       continuation = 1'b0;
  longint     discarded  = 0;
  longint     discard_ps = 0;
  logic [9:0] discard_group = '0;

  // FEC blocks
  logic       in_block     = 1'b0;
  logic       block_error  = 1'b0;
  longint     block_index  = 0;
  logic [3:0][9:0] syndrome [2];

  // Patterns
  int         phase        = 0;
  logic [8:0] recent [3];
  logic [15:0] lfsr        = 16'hFFFF;
  int         prbs_bits    = 0;
  logic [6:0] prbs_recent  = '0;
  int         custom_seen  = 0;
  logic [7:0] custom_window [10];

  initial begin
    for (int i = 0; i < 2; i++) syndrome[i] = '0;
    for (int i = 0; i < 3; i++) recent[i] = '0;
    for (int i = 0; i < 10; i++) custom_window[i] = '0;
  end

  // --------------------------------------------------------------------------
  // Running disparity
  // --------------------------------------------------------------------------
  // Returns {code_violation, k, byte}. Before the disparity is known it is
  // taken from the first group that has only one legal form.
  function automatic logic [9:0] decode_port(input logic [9:0] group, input logic strict);
    logic [11:0] result;
    int          required;
    required = required_rd(group);
    disparity_seen = 1'b0;
    if (required == 3) return {1'b1, 9'h000};
    if (!rd_known) begin
      if (required != 2) begin
        rd = 1'(required);
        rd_known = 1'b1;
      end else begin
        return {1'b0, decode_any(group)};
      end
    end
    result = decode(group, rd);
    rd = result[11];
    disparity_seen = result[9];
    if (result[9] && strict) begin
      fail($sformatf("lane %0d TX disparity error, group %03h at RD%s", LANE, group, rd ? "-" : "+"));
    end
    return {1'b0, result[8:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Forward scoreboard
  // --------------------------------------------------------------------------
  // Parity groups change where the sent groups differ from the received
  // ones, so the block's syndromes judge them, not a comparison
  function automatic logic parity_slot(input history_t entry);
    return monitor_fec && entry.raw && int'(entry.position) > FEC_DATA;
  endfunction

  function automatic logic fits(input history_t entry, input logic [9:0] group);
    logic [10:0] want;
    logic [9:0]  seen;
    if (!entry.used) return 1'b0;
    if (parity_slot(entry)) return 1'b1;
    want = expected_symbol(entry);
    if (want[10]) return group == want[9:0];
    seen = decode_any(group);
    return seen[9] && seen[8:0] == want[8:0];
  endfunction

  function automatic void discard(input logic [9:0] group, input longint launched_ps);
    if (discarded == 0) begin
      discard_ps = launched_ps;
      discard_group = group;
    end
    discarded++;
  endfunction

  function automatic void lose_sync();
    if (monitor_synced[LANE] && expected > monitor_hunt_min[LANE]) monitor_hunt_min[LANE] = expected;
    continuation = monitor_synced[LANE] || continuation;
    if (monitor_synced[LANE]) discarded = 0;
    monitor_synced[LANE] = 1'b0;
    hunt_groups.delete();
    hunt_times.delete();
    in_block = 1'b0;
  endfunction

  // Restart cut short by the next one, as when a lane comes up just after
  // the others have aligned: an SR and the stream after it, or a down lane's
  // fill, up to the next SR
  function automatic int aborted_run(input longint first, input longint last);
    int         next;
    logic       fill_only;
    logic       match;
    logic [9:0] decoded;
    history_t   entry;
    next = 0;
    for (int i = 1; i < hunt_groups.size() && next == 0; i++) begin
      decoded = decode_any(hunt_groups[i]);
      if (decoded == {1'b1, SYM_SR}) next = i;
    end
    if (next == 0) return 0;

    fill_only = 1'b1;
    for (int i = 0; i < next; i++) if (decode_any(hunt_groups[i]) != {1'b1, SYM_BS}) fill_only = 1'b0;
    if (fill_only && next % 2 == 0) return next;

    if (decode_any(hunt_groups[0]) != {1'b1, SYM_SR}) return 0;
    if (first < monitor_hunt_min[LANE]) first = monitor_hunt_min[LANE];
    for (longint index = first; index <= last; index++) begin
      entry = history[LANE][index % HISTORY_DEPTH];
      if (!(entry.used && !entry.raw && entry.k && entry.value == SYM_SR[7:0])) continue;
      match = 1'b1;
      for (int i = 0; i < next && match; i++) begin
        if (!fits(history[LANE][(index + i) % HISTORY_DEPTH], hunt_groups[i])) match = 1'b0;
      end
      if (match) return next;
    end
    return 0;
  endfunction

  function automatic void hunt(input logic [9:0] group);
    longint   first;
    longint   last;
    logic     found;
    history_t entry;
    logic [9:0] decoded;

    // Anchor the window on a K symbol, where streams restart, or on the
    // first group after a gap if it continues the stream
    if (hunt_groups.size() == 0) begin
      decoded = decode_any(group);
      if (!(decoded[9] && decoded[8]) &&
          !(continuation && fits(history[LANE][monitor_hunt_min[LANE] % HISTORY_DEPTH], group))) begin
        continuation = 1'b0;
        discard(group, launch_time_ps);
        return;
      end
    end
    continuation = 1'b0;
    hunt_groups.push_back(group);
    hunt_times.push_back(launch_time_ps);
    if (hunt_groups.size() < WINDOW) return;

    last = history_head[LANE] - WINDOW;
    first = last - SEARCH;
    if (first < 0) first = 0;
    found = 1'b0;
    for (longint index = first; index <= last && !found; index++) begin
      if (!fits(history[LANE][index % HISTORY_DEPTH], hunt_groups[0])) continue;
      found = 1'b1;
      for (int i = 1; i < WINDOW && found; i++) begin
        if (!fits(history[LANE][(index + i) % HISTORY_DEPTH], hunt_groups[i])) found = 1'b0;
      end
      if (found) begin
        monitor_started_index[LANE] = index;
        expected = index + WINDOW;
      end
    end

    if (!found) begin
      for (int i = aborted_run(first, last); i > 0; i--) begin
        void'(hunt_groups.pop_front());
        void'(hunt_times.pop_front());
      end
      if (hunt_groups.size() < WINDOW) return;
      discard(hunt_groups.pop_front(), hunt_times.pop_front());
      while (hunt_groups.size() > 0) begin
        decoded = decode_any(hunt_groups[0]);
        if (decoded[9] && decoded[8]) break;
        discard(hunt_groups.pop_front(), hunt_times.pop_front());
      end
      return;
    end
    monitor_discarded[LANE] = discarded;
    monitor_discard_ps[LANE] = discard_ps;
    monitor_discard_group[LANE] = discard_group;

    if (monitor_started_index[LANE] < monitor_hunt_min[LANE]) begin
      fail($sformatf("lane %0d TX sends symbols from index %0d again, nothing before %0d may follow", LANE,
                     monitor_started_index[LANE], monitor_hunt_min[LANE]));
    end

    // Take the running disparity from the window
    rd_known = 1'b0;
    for (int i = 0; i < WINDOW; i++) begin
      entry = history[LANE][(monitor_started_index[LANE] + i) % HISTORY_DEPTH];
      if (!entry.raw) void'(decode_port(hunt_groups[i], 1'b1));
    end
    hunt_groups.delete();
    hunt_times.delete();
    monitor_synced[LANE] = 1'b1;
    monitor_index[LANE] = expected;
    monitor_resyncs[LANE]++;

    // A restart begins at an SR inside a block, and the TX takes its framing
    // from that block's PM. The block under way goes out uncorrected and is
    // not judged.
    in_block = 1'b0;
  endfunction

  function automatic void check_block(input history_t entry, input logic [9:0] group);
    int  position;
    int  order;
    logic nonzero;
    position = int'(entry.position);
    if (position == 0) begin
      in_block = 1'b1;
      block_error = 1'b0;
      block_index = expected;
      for (int i = 0; i < 2; i++) syndrome[i] = '0;
    end
    if (!in_block) return;
    if (entry.error) block_error = 1'b1;
    if (position < FEC_DATA) syndrome[position % 2] = syndrome_step(syndrome[position % 2], group);
    if (position > FEC_DATA) begin
      order = position - FEC_DATA - 1;
      syndrome[order % 2] = syndrome_step(syndrome[order % 2], group);
    end
    if (position == FEC_BLOCK - 1) begin
      nonzero = 1'b0;
      for (int i = 0; i < 2; i++) if (syndrome[i] != '0) nonzero = 1'b1;
      monitor_blocks[LANE]++;
      if (nonzero) monitor_bad_blocks[LANE]++;
      if (block_error) begin
        monitor_error_blocks[LANE]++;
        if (!nonzero) fail($sformatf("lane %0d block at index %0d carries an injected error but has zero syndromes at TX", LANE, block_index));
      end else if (nonzero && !monitor_disrupt[LANE]) begin
        fail($sformatf("lane %0d block at index %0d has nonzero syndromes at TX (%h %h %h %h / %h %h %h %h)", LANE, block_index,
                       syndrome[0][0], syndrome[0][1], syndrome[0][2], syndrome[0][3],
                       syndrome[1][0], syndrome[1][1], syndrome[1][2], syndrome[1][3]));
      end
      in_block = 1'b0;
    end
  endfunction

  // Context for a failure report: the symbols sent around the expected one
  function automatic void show_history();
    history_t    entry;
    logic [10:0] want;
    for (longint index = expected - 4; index <= expected + 4; index++) begin
      entry = history[LANE][index % HISTORY_DEPTH];
      want = expected_symbol(entry);
      $display("  lane %0d index %0d: %s %03h, group %03h, position %0d, RX at %0d ps", LANE, index,
               want[10] ? "raw" : (want[8] ? "K" : "D"), want[10] ? want[9:0] : {2'b00, want[7:0]}, entry.group,
               entry.position, history_time[LANE][index % HISTORY_DEPTH]);
    end
  endfunction

  function automatic void forward(input logic [9:0] group);
    history_t    entry;
    logic [10:0] want;
    logic [9:0]  seen;
    logic        good;
    if (!monitor_synced[LANE]) begin
      hunt(group);
      return;
    end
    entry = history[LANE][expected % HISTORY_DEPTH];
    want = expected_symbol(entry);
    seen = 10'h000;
    if (!entry.used) begin
      good = 1'b0;
    end else if (parity_slot(entry)) begin
      good = 1'b1;
    end else if (want[10]) begin
      good = (group == want[9:0]);
    end else begin
      seen = decode_port(group, !monitor_disrupt[LANE]);
      good = !seen[9] && !disparity_seen && seen[8:0] == want[8:0];
    end
    if (!good) begin
      if (!monitor_disrupt[LANE] && expected < monitor_jump_from[LANE]) begin
        show_history();
        fail($sformatf("lane %0d TX index %0d: group %03h (%s %02h), expected %s %03h", LANE, expected, group,
                       seen[8] ? "K" : "D", seen[7:0], want[10] ? "raw" : (want[8] ? "K" : "D"),
                       want[10] ? want[9:0] : {2'b00, want[7:0]}));
      end
      lose_sync();
      hunt(group);
      return;
    end
    if (monitor_fec) check_block(entry, group);
    expected++;
    monitor_index[LANE] = expected;
  endfunction

  // --------------------------------------------------------------------------
  // Pattern and fill checks
  // --------------------------------------------------------------------------
  function automatic void pattern_mismatch(input string what);
    if (monitor_locked[LANE] && !monitor_disrupt[LANE]) fail($sformatf("lane %0d TX pattern %0d: %s", LANE, monitor_pattern[LANE], what));
    monitor_locked[LANE] = 1'b0;
    custom_seen = 0;
    prbs_bits = 0;
  endfunction

  function automatic void pattern(input logic [9:0] group);
    logic [9:0] seen;
    logic [8:0] symbol;
    logic [7:0] plain;
    logic [7:0] key;
    logic       bit_value;
    logic       match;
    int         rotation;
    seen = decode_port(group, monitor_locked[LANE] && !monitor_disrupt[LANE]);
    if (seen[9]) begin
      pattern_mismatch($sformatf("code violation %03h", group));
      return;
    end
    symbol = seen[8:0];
    case (monitor_pattern[LANE])
      MODE_TPS1: begin
        if (symbol == SYM_D102) monitor_locked[LANE] = 1'b1;
        else pattern_mismatch($sformatf("symbol %03h", symbol));
      end
      MODE_TPS2, MODE_TPS3: begin
        recent[0] = recent[1];
        recent[1] = recent[2];
        recent[2] = symbol;
        if (monitor_locked[LANE]) begin
          if (symbol != tps_symbol(monitor_pattern[LANE], phase)) pattern_mismatch($sformatf("symbol %03h at phase %0d", symbol, phase));
          phase = (phase + 1) % 10;
        end
        if (!monitor_locked[LANE] && recent[0] == SYM_BS && recent[1] == SYM_D116 && recent[2] == SYM_BS) begin
          monitor_locked[LANE] = 1'b1;
          phase = 3;
        end
      end
      MODE_TPS4: begin
        if (symbol == SYM_SR) begin
          if (monitor_locked[LANE] && phase != FRAME) pattern_mismatch($sformatf("SR after %0d symbols", phase));
          monitor_locked[LANE] = 1'b1;
          lfsr = 16'hFFFF;
          phase = 1;
        end else if (monitor_locked[LANE]) begin
          key = scramble_key(lfsr);
          lfsr = scramble_next(lfsr);
          plain = symbol[7:0] ^ key;
          if (phase == 1 && symbol != SYM_BS) pattern_mismatch($sformatf("symbol %03h after SR, not K28.5", symbol));
          if (phase > 1 && (symbol[8] || plain != 8'h00)) pattern_mismatch($sformatf("symbol %03h descrambles to %02h at position %0d", symbol, plain, phase));
          phase++;
          if (phase > FRAME) pattern_mismatch("no SR after 512 symbols");
        end
      end
      MODE_PRBS7: begin
        if (symbol[8]) begin
          pattern_mismatch("K symbol");
        end else begin
          match = 1'b1;
          for (int i = 7; i >= 0; i--) begin
            bit_value = symbol[i];
            if (prbs_bits >= 7 && bit_value != (prbs_recent[5] ^ prbs_recent[6])) match = 1'b0;
            prbs_recent = {prbs_recent[5:0], bit_value};
            prbs_bits++;
          end
          if (!match) pattern_mismatch($sformatf("byte %02h breaks the sequence", symbol[7:0]));
          else if (prbs_bits >= 24) monitor_locked[LANE] = 1'b1;
        end
      end
      MODE_CUSTOM: begin
        if (monitor_locked[LANE]) begin
          if (symbol != {1'b0, custom_pattern[phase * 8 +: 8]}) pattern_mismatch($sformatf("symbol %03h at byte %0d", symbol, phase));
          phase = (phase + 1) % 10;
        end else begin
          for (int i = 0; i < 9; i++) custom_window[i] = custom_window[i + 1];
          custom_window[9] = symbol[7:0];
          custom_seen++;
          if (custom_seen >= 10 && !symbol[8]) begin
            for (rotation = 0; rotation < 10; rotation++) begin
              match = 1'b1;
              for (int i = 0; i < 10; i++) if (custom_window[i] != custom_pattern[((rotation + i) % 10) * 8 +: 8]) match = 1'b0;
              if (match) break;
            end
            if (match) begin
              monitor_locked[LANE] = 1'b1;
              phase = rotation;
            end
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void fill(input logic [9:0] group);
    logic [9:0] seen;
    seen = decode_port(group, monitor_locked[LANE] && !monitor_disrupt[LANE]);
    if (seen[9] || seen[8:0] != SYM_BS) begin
      if (monitor_locked[LANE] && !monitor_disrupt[LANE]) fail($sformatf("lane %0d TX sends %03h where the fill symbol is due", LANE, group));
      monitor_locked[LANE] = 1'b0;
      phase = 0;
    end else begin
      phase++;
      if (phase >= 16) monitor_locked[LANE] = 1'b1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Word sampling
  // --------------------------------------------------------------------------
  always @(posedge clk_tx) launch_time_ps = now_ps();

  always @(negedge clk_tx) begin
    if (monitor_force_hunt[LANE]) begin
      monitor_force_hunt[LANE] = 1'b0;
      lose_sync();
    end
    if (monitor_mode[LANE] != mode_seen || monitor_pattern[LANE] != pattern_seen) begin
      mode_seen = monitor_mode[LANE];
      pattern_seen = monitor_pattern[LANE];
      lose_sync();
      monitor_locked[LANE] = 1'b0;
      custom_seen = 0;
      prbs_bits = 0;
      phase = 0;
    end

    if (tx_data == 20'h00000) begin
      monitor_gaps[LANE]++;
      if ((monitor_synced[LANE] || monitor_locked[LANE]) && !monitor_disrupt[LANE] && mode_seen != 3) begin
        fail($sformatf("lane %0d TX sends an idle word in running traffic", LANE));
      end
      lose_sync();
      discarded = 0;
      monitor_locked[LANE] = 1'b0;
      rd_known = 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        monitor_symbols[LANE]++;
        case (mode_seen)
          0: forward(tx_data[half * 10 +: 10]);
          1: pattern(tx_data[half * 10 +: 10]);
          2: fill(tx_data[half * 10 +: 10]);
          default: ;
        endcase
      end
    end
    monitor_launch_ps[LANE] = launch_time_ps;
  end

endmodule
