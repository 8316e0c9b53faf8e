// ----------------------------------------------------------------------------
// lttpr_tb_pkg.sv : testbench reference functions and shared state
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package lttpr_tb_pkg;

  // ==========================================================================
  // Symbols
  // ==========================================================================
  localparam logic [8:0] SYM_BS   = {1'b1, 8'hBC};
  localparam logic [8:0] SYM_SR   = {1'b1, 8'h1C};
  localparam logic [8:0] SYM_PM   = {1'b1, 8'hDC};
  localparam logic [8:0] SYM_D102 = {1'b0, 8'h4A};
  localparam logic [8:0] SYM_D116 = {1'b0, 8'hCB};
  localparam logic [8:0] SYM_D30  = {1'b0, 8'h03};
  localparam logic [9:0] GROUP_INVALID = 10'h2EB;

  localparam int LANES         = 4;
  localparam int FEC_BLOCK     = 509;
  localparam int FEC_DATA      = 500;
  localparam int FRAME         = 512;
  localparam int BS_SPACING    = 32;
  localparam int HISTORY_DEPTH = 65536;

  // Pattern modes, as the lane control codes
  localparam int MODE_OFF    = 0;
  localparam int MODE_TPS1   = 1;
  localparam int MODE_TPS2   = 2;
  localparam int MODE_TPS3   = 3;
  localparam int MODE_TPS4   = 4;
  localparam int MODE_PRBS7  = 5;
  localparam int MODE_CUSTOM = 6;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================
  int unsigned failures = 0;

  // Simulation time in ps. The real value is taken first, because a cast of
  // an expression holding $realtime truncates it to whole ns.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0 + 0.5);
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  // ==========================================================================
  // 8b/10b
  // ==========================================================================
  // Tables are written in abcdei and fghj order (leftmost bit first on the
  // wire) and bit-reversed into code groups, whose bit 0 is 'a'.
  logic [5:0] six_minus [32];
  logic [5:0] six_plus  [32];
  logic [3:0] four_minus [8];
  logic [3:0] four_plus  [8];
  logic [3:0] four_k_minus [8];
  logic [3:0] four_k_plus  [8];

  // Decode table: [rd][group] = {valid, k, byte, rd_next}
  logic [10:0] decode_table [2][1024];

  logic [7:0] k_codes [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC,
                               8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    logic [5:0] result;
    for (int i = 0; i < 6; i++) result[i] = value[5 - i];
    return result;
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    logic [3:0] result;
    for (int i = 0; i < 4; i++) result[i] = value[3 - i];
    return result;
  endfunction

  function automatic int ones(input logic [9:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++) count += int'(value[i]);
    return count;
  endfunction

  // Returns {rd_next, group[9:0]}
  function automatic logic [10:0] encode(input logic [7:0] value, input logic k, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic       running;
    x = value[4:0];
    y = value[7:5];
    running = rd;
    six = running ? six_plus[x] : six_minus[x];
    if (k && x == 5'd28) six = running ? reverse6(6'b110000) : reverse6(6'b001111);
    if (ones({4'b0, six}, 6) != 3) running = ~running;
    if (k) begin
      four = running ? four_k_plus[y] : four_k_minus[y];
    end else if (y == 3'd7 && ((!running && (x == 17 || x == 18 || x == 20)) ||
                               (running && (x == 11 || x == 13 || x == 14)))) begin
      four = running ? reverse4(4'b1000) : reverse4(4'b0111);
    end else begin
      four = running ? four_plus[y] : four_minus[y];
    end
    if (ones({6'b0, four}, 4) != 2) running = ~running;
    return {running, four, six};
  endfunction

  function automatic void init_8b10b();
    logic [5:0] minus_text [32] = '{
      6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
      6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
      6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
      6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    logic [5:0] plus_text [32] = '{
      6'b011000, 6'b100010, 6'b010010, 6'b110001, 6'b001010, 6'b101001, 6'b011001, 6'b000111,
      6'b000110, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b101000,
      6'b100100, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b000101,
      6'b001100, 6'b100110, 6'b010110, 6'b001001, 6'b001110, 6'b010001, 6'b100001, 6'b010100};
    logic [3:0] four_minus_text [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
    logic [3:0] four_plus_text  [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b0001};
    logic [3:0] k_minus_text    [8] = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
    logic [3:0] k_plus_text     [8] = '{4'b0100, 4'b1001, 4'b0101, 4'b0011, 4'b0010, 4'b1010, 4'b0110, 4'b1000};
    logic [10:0] coded;
    for (int i = 0; i < 32; i++) begin
      six_minus[i] = reverse6(minus_text[i]);
      six_plus[i]  = reverse6(plus_text[i]);
    end
    for (int i = 0; i < 8; i++) begin
      four_minus[i]   = reverse4(four_minus_text[i]);
      four_plus[i]    = reverse4(four_plus_text[i]);
      four_k_minus[i] = reverse4(k_minus_text[i]);
      four_k_plus[i]  = reverse4(k_plus_text[i]);
    end
    for (int rd = 0; rd < 2; rd++) begin
      for (int group = 0; group < 1024; group++) decode_table[rd][group] = '0;
      for (int value = 0; value < 256; value++) begin
        coded = encode(8'(value), 1'b0, 1'(rd));
        decode_table[rd][coded[9:0]] = {1'b1, 1'b0, 8'(value), coded[10]};
      end
      for (int i = 0; i < 12; i++) begin
        coded = encode(k_codes[i], 1'b1, 1'(rd));
        decode_table[rd][coded[9:0]] = {1'b1, 1'b1, k_codes[i], coded[10]};
      end
    end
  endfunction

  // Decodes one group against the running disparity rd. Returns {rd after
  // the group, code_violation, disparity_error, k, byte}; a code violation
  // keeps rd, as the transmitter keeps it over raw groups.
  function automatic logic [11:0] decode(input logic [9:0] group, input logic rd);
    logic [10:0] entry;
    logic [10:0] other;
    entry = decode_table[rd][group];
    other = decode_table[!rd][group];
    if (entry[10]) return {entry[0], 1'b0, 1'b0, entry[9:1]};
    if (other[10]) return {other[0], 1'b0, 1'b1, other[9:1]};
    return {rd, 1'b1, 1'b0, 9'h000};
  endfunction

  // Decodes one group in whichever running disparity fits. Returns
  // {valid, k, byte}.
  function automatic logic [9:0] decode_any(input logic [9:0] group);
    if (decode_table[0][group][10]) return decode_table[0][group][10:1];
    return decode_table[1][group][10:1];
  endfunction

  // Group from its sub-blocks in table order, first bit on the left
  function automatic logic [9:0] code_group(input logic [5:0] abcdei, input logic [3:0] fghj);
    return {reverse4(fghj), reverse6(abcdei)};
  endfunction

  // Disparity a group requires: 0 for RD-, 1 for RD+, 2 for either, 3 for none
  function automatic int required_rd(input logic [9:0] group);
    logic minus_ok;
    logic plus_ok;
    minus_ok = decode_table[0][group][10];
    plus_ok  = decode_table[1][group][10];
    if (minus_ok && plus_ok) return 2;
    if (minus_ok) return 0;
    if (plus_ok) return 1;
    return 3;
  endfunction

  // ==========================================================================
  // Scrambler, G(x) = x^16 + x^5 + x^4 + x^3 + 1
  // ==========================================================================
  // Data bit 0 is scrambled first, with the LFSR's bit 15; the register
  // shifts left with feedback into bits 0, 3, 4 and 5. The first key byte
  // after the 0xFFFF seed is 0xFF.
  function automatic logic [7:0] scramble_key(input logic [15:0] lfsr);
    logic [7:0] key;
    for (int i = 0; i < 8; i++) key[i] = lfsr[15 - i];
    return key;
  endfunction

  // State after one symbol slot, eight steps
  function automatic logic [15:0] scramble_next(input logic [15:0] lfsr);
    logic [15:0] state;
    logic        out;
    state = lfsr;
    for (int i = 0; i < 8; i++) begin
      out = state[15];
      state = {state[14:0], 1'b0} ^ (out ? 16'h0039 : 16'h0000);
    end
    return state;
  endfunction

  // ==========================================================================
  // GF(2^10), x^10 + x^3 + 1, alpha = 2, and RS(254,250)
  // ==========================================================================
  int gf_exp [2048];
  int gf_log [1024];
  logic [9:0] rs_generator [4];
  logic [9:0] alpha_power [4];

  function automatic logic [9:0] gf_multiply(input logic [9:0] a, input logic [9:0] b);
    if (a == 0 || b == 0) return 10'd0;
    return 10'(gf_exp[gf_log[a] + gf_log[b]]);
  endfunction

  function automatic void init_gf();
    int value = 1;
    logic [9:0] poly [5];
    logic [9:0] next [5];
    for (int i = 0; i < 1023; i++) begin
      gf_exp[i] = value;
      gf_exp[i + 1023] = value;
      gf_log[value] = i;
      value = value << 1;
      if (value & 1024) value = (value ^ 'h409) & 1023;
    end
    gf_exp[2046] = gf_exp[0];
    gf_exp[2047] = gf_exp[1];
    gf_log[0] = 0;
    for (int j = 0; j < 4; j++) alpha_power[j] = 10'(gf_exp[j]);

    // g(x) = (x - 1)(x - a)(x - a^2)(x - a^3), poly[i] = coefficient of x^i
    poly = '{10'd1, 10'd0, 10'd0, 10'd0, 10'd0};
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 5; i++) next[i] = gf_multiply(poly[i], alpha_power[j]);
      for (int i = 1; i < 5; i++) next[i] ^= poly[i - 1];
      poly = next;
    end
    for (int i = 0; i < 4; i++) rs_generator[i] = poly[i];
  endfunction

  // Systematic encoder step; coefficient i of x^i is parity[i]
  function automatic logic [3:0][9:0] rs_encode_step(input logic [3:0][9:0] parity, input logic [9:0] data);
    logic [3:0][9:0] next;
    logic [9:0]      feedback;
    feedback = data ^ parity[3];
    for (int i = 3; i > 0; i--) next[i] = parity[i - 1] ^ gf_multiply(feedback, rs_generator[i]);
    next[0] = gf_multiply(feedback, rs_generator[0]);
    return next;
  endfunction

  // Syndrome step for a coefficient taken highest degree first
  function automatic logic [3:0][9:0] syndrome_step(input logic [3:0][9:0] syndrome, input logic [9:0] coefficient);
    logic [3:0][9:0] next;
    for (int j = 0; j < 4; j++) next[j] = gf_multiply(syndrome[j], alpha_power[j]) ^ coefficient;
    return next;
  endfunction

  // ==========================================================================
  // Pattern references
  // ==========================================================================
  function automatic logic [8:0] tps_symbol(input int mode, input int phase);
    if (mode == MODE_TPS1) return SYM_D102;
    if (phase == 0 || phase == 2) return SYM_BS;
    if (phase == 1 || phase == 3) return SYM_D116;
    if (mode == MODE_TPS3 && (phase == 6 || phase == 7)) return SYM_D116;
    return SYM_D102;
  endfunction

  // ==========================================================================
  // Shared state of sources, monitors and the test sequence
  // ==========================================================================
  // Source history, one entry per symbol index and lane
  typedef struct packed {
    logic        used;
    logic        raw;          // sent as a raw group (parity or code violation)
    logic        k;
    logic [7:0]  value;        // byte as received by the lane
    logic [7:0]  key;          // scrambler key of this slot
    logic [9:0]  group;        // group on the wire
    logic        error;        // an injected error that upsets the FEC block
    logic [8:0]  position;     // FEC block position, 0 = block start
    logic        scrambled;    // the key applies (scrambling in force, seeded)
  } history_t;

  history_t history      [LANES][HISTORY_DEPTH];
  longint   history_time [LANES][HISTORY_DEPTH];
  longint   history_head [LANES];

  // Sources
  int       source_mode        [LANES];   // 0 traffic, 1 pattern, 2 case file, 3 silence
  int       source_pattern     [LANES];
  int       source_skip        [LANES];
  int       source_violations  [LANES];
  longint   source_illegal_index [LANES][$];   // the group at this index is replaced
  logic [9:0] source_illegal_group [LANES][$];
  int       source_disparity   [LANES];
  int       source_flip        [LANES];
  int       source_pattern_err [LANES];
  int       source_garbage     [LANES];
  logic [9:0] source_garbage_group [LANES];
  int       source_d102_weight;
  logic     source_fec;
  int       source_fec_shift    [LANES];   // block starts this many symbols before the SR's block
  logic     source_scramble;
  int       source_rx_period_ps [LANES];
  int       source_rx_phase_ps  [LANES];
  int       source_skew         [LANES];
  int       source_initial_slip [LANES];
  logic     source_false_sr     [LANES];

  // Monitors
  int       monitor_mode     [LANES];     // 0 forward, 1 pattern, 2 fill, 3 ignore
  int       monitor_pattern  [LANES];
  logic     monitor_disrupt  [LANES];     // a jump or gap of the stream is allowed
  logic     monitor_fec;
  logic     monitor_synced   [LANES];
  longint   monitor_index    [LANES];
  longint   monitor_hunt_min [LANES];
  logic     monitor_locked   [LANES];
  longint   monitor_symbols  [LANES];
  longint   monitor_gaps     [LANES];
  longint   monitor_blocks   [LANES];
  longint   monitor_bad_blocks [LANES];
  longint   monitor_error_blocks [LANES];
  longint   monitor_started_index [LANES];
  longint   monitor_resyncs  [LANES];
  longint   monitor_launch_ps [LANES];
  logic     monitor_force_hunt [LANES];
  longint   monitor_resync_mark [LANES];
  longint   monitor_discarded [LANES];
  longint   monitor_discard_ps [LANES];       // first group that fit no stream
  logic [9:0] monitor_discard_group [LANES];
  longint   monitor_jump_from [LANES];     // the stream may jump from this index on
  logic [79:0] custom_pattern;

  // Settings in force in the lanes, as the scoreboard sees them
  logic       expect_sub_en;
  logic [8:0] expect_sub_match;
  logic [8:0] expect_sub_value;

  function automatic void init_state();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < HISTORY_DEPTH; index++) begin
        history[lane][index] = '0;
        history_time[lane][index] = 0;
      end
      history_head[lane]        = 0;
      source_mode[lane]         = 0;
      source_pattern[lane]      = 0;
      source_skip[lane]         = 0;
      source_violations[lane]   = 0;
      source_disparity[lane]    = 0;
      source_flip[lane]         = 0;
      source_pattern_err[lane]  = 0;
      source_garbage[lane]      = 0;
      source_garbage_group[lane] = GROUP_INVALID;
      source_rx_period_ps[lane] = 2469;
      source_rx_phase_ps[lane]  = 0;
      source_skew[lane]         = 0;
      source_fec_shift[lane]    = 0;
      source_initial_slip[lane] = 3 * lane + 1;
      source_false_sr[lane]     = 1'b0;
      monitor_mode[lane]        = 0;
      monitor_pattern[lane]     = 0;
      monitor_disrupt[lane]     = 1'b1;
      monitor_synced[lane]      = 1'b0;
      monitor_index[lane]       = 0;
      monitor_hunt_min[lane]    = 0;
      monitor_locked[lane]      = 1'b0;
      monitor_symbols[lane]     = 0;
      monitor_gaps[lane]        = 0;
      monitor_blocks[lane]      = 0;
      monitor_bad_blocks[lane]  = 0;
      monitor_error_blocks[lane] = 0;
      monitor_started_index[lane] = 0;
      monitor_resyncs[lane]     = 0;
      monitor_launch_ps[lane]   = 0;
      monitor_force_hunt[lane]  = 1'b0;
      monitor_resync_mark[lane] = 0;
      monitor_discarded[lane]   = 0;
      monitor_discard_ps[lane]  = 0;
      monitor_discard_group[lane] = '0;
      monitor_jump_from[lane]   = longint'(1) << 62;
    end
    source_d102_weight = 0;
    source_fec         = 1'b0;
    source_scramble    = 1'b1;
    monitor_fec        = 1'b0;
    custom_pattern     = '0;
    expect_sub_en      = 1'b0;
    expect_sub_match   = '0;
    expect_sub_value   = '0;
  endfunction

  // Expected symbol at the TX port for a history entry: {raw, k, byte}, or
  // the raw group in the low bits
  function automatic logic [10:0] expected_symbol(input history_t entry);
    logic [7:0] plain;
    logic [7:0] sent;
    logic       k;
    if (entry.raw) return {1'b1, entry.group};
    plain = (entry.k || !entry.scrambled) ? entry.value : entry.value ^ entry.key;
    k = entry.k;
    sent = entry.value;
    if (expect_sub_en && {entry.k, plain} == expect_sub_match) begin
      k = expect_sub_value[8];
      sent = (k || !entry.scrambled) ? expect_sub_value[7:0] : expect_sub_value[7:0] ^ entry.key;
    end
    return {2'b00, k, sent};
  endfunction

endpackage
