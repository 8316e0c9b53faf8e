// ----------------------------------------------------------------------------
// lane_source.sv : RX PHY model, one lane's symbol stream
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_source #(
  parameter int LANE = 0
) (
  output logic        clk_rx,
  output logic [19:0] rx_data
);
  import lttpr_tb_pkg::*;

  // D.x whose 6b block is balanced, and whose RD- block raises the disparity
  localparam logic [4:0] NEUTRAL_SIX [18] = '{5'd3, 5'd5, 5'd6, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14,
                                              5'd17, 5'd18, 5'd19, 5'd20, 5'd21, 5'd22, 5'd25, 5'd26, 5'd28};
  localparam logic [4:0] RAISING_SIX [13] = '{5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23, 5'd24,
                                              5'd27, 5'd29, 5'd30, 5'd31};

  logic        rd               = 1'b0;
  logic [15:0] lfsr             = 16'hFFFF;
  logic [6:0]  prbs             = 7'h7F;
  logic [3:0][9:0] parity [2];
  logic [39:0] bit_queue        = '0;
  int          bits_queued      = 0;
  longint      bits_pushed      = 0;
  longint      bits_sent        = 0;
  longint      pending_index [$];
  longint      pending_end   [$];
  int          slip_bits        = 0;
  int          file_position    = 0;
  logic [20:0] case_words [8192];
  logic [19:0] parse_bits       = '0;
  int          parse_count      = 0;
  int          lead_left        = 0;
  logic        pair_pending     = 1'b0;
  longint      capture_time_ps  = 0;
  logic        started          = 1'b0;

  initial begin
    clk_rx  = 1'b0;
    rx_data = '0;
    for (int i = 0; i < 2; i++) parity[i] = '0;
    for (int i = 0; i < 8192; i++) case_words[i] = 21'h100000;
  end

  // --------------------------------------------------------------------------
  // Case file
  // --------------------------------------------------------------------------
  // RX words played as they stand; the lane's history is the bench's own
  // decode of the stream from the first symbol boundary.
  function automatic int load_case(input string path, input int lead_bits);
    int length;
    $readmemh(path, case_words);
    length = 0;
    while (length < 8192 && !case_words[length][20]) length++;
    file_position = 0;
    parse_count = 0;
    lead_left = lead_bits;
    return length;
  endfunction

  function automatic void parse_case_word(input logic [19:0] word);
    longint      index;
    history_t    entry;
    logic [9:0]  group;
    logic [11:0] decoded;
    logic        case_rd;
    for (int i = 0; i < 20; i++) begin
      if (lead_left > 0) begin
        lead_left--;
        continue;
      end
      parse_bits[parse_count] = word[i];
      parse_count++;
      if (parse_count < 10) continue;
      parse_count = 0;
      group = parse_bits[9:0];
      index = history_head[LANE];
      entry = '0;
      entry.used = 1'b1;
      entry.group = group;
      case_rd = rd;
      if (required_rd(group) < 2) case_rd = 1'(required_rd(group));
      decoded = decode(group, case_rd);
      rd = decoded[11];
      if (decoded[10]) begin
        entry.raw = 1'b1;
      end else begin
        entry.k = decoded[8];
        entry.value = decoded[7:0];
      end
      if (!decoded[10] && decoded[8:0] == SYM_SR) begin
        lfsr = 16'hFFFF;
      end else begin
        entry.key = scramble_key(lfsr);
        lfsr = scramble_next(lfsr);
      end
      entry.scrambled = source_scramble;
      record(index, entry);
      history_time[LANE][index % HISTORY_DEPTH] = capture_time_ps;
      history_head[LANE] = index + 1;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Symbol generator
  // --------------------------------------------------------------------------
  function automatic logic [7:0] data_byte(input longint index);
    logic [31:0] hash;
    hash = 32'(index) * 32'h9E3779B1 ^ 32'(LANE * 32'h85EBCA77 + 32'h1234567);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    if (int'(hash[27:24]) < source_d102_weight) return 8'h4A;
    return hash[7:0];
  endfunction

  function automatic void record(input longint index, input history_t entry);
    history[LANE][index % HISTORY_DEPTH] = entry;
    history_time[LANE][index % HISTORY_DEPTH] = 0;
  endfunction

  function automatic void push_group(input longint index, input logic [9:0] group);
    bit_queue[bits_queued +: 10] = group;
    bits_queued += 10;
    bits_pushed += 10;
    pending_index.push_back(index);
    pending_end.push_back(bits_pushed);
  endfunction

  function automatic void push_bits(input int count);
    for (int i = 0; i < count; i++) begin
      bit_queue[bits_queued] = 1'(i % 2);
      bits_queued++;
      bits_pushed++;
    end
  endfunction

  // One symbol slot of normal traffic or a pattern
  function automatic void next_symbol();
    longint     index;
    history_t   entry;
    logic [10:0] coded;
    logic [8:0] symbol;
    int         position;
    logic       data_slot;
    logic       parity_slot;
    logic [9:0] group;
    logic [7:0] key;

    index = history_head[LANE];
    entry = '0;
    entry.used = 1'b1;
    data_slot = 1'b0;
    parity_slot = 1'b0;
    position = 0;

    // Framing
    if (source_mode[LANE] == 1) begin
      case (source_pattern[LANE])
        MODE_TPS4: begin
          position = int'(index % FRAME);
          symbol = (position == 0) ? SYM_SR : (position == 1) ? SYM_BS : 9'h000;
          data_slot = (position > 1);
        end
        MODE_PRBS7: begin
          logic [7:0] value;
          for (int i = 7; i >= 0; i--) begin
            value[i] = prbs[6] ^ prbs[5];
            prbs = {prbs[5:0], value[i]};
          end
          symbol = {1'b0, value};
        end
        MODE_CUSTOM: symbol = {1'b0, custom_pattern[int'(index % 10) * 8 +: 8]};
        default: symbol = tps_symbol(source_pattern[LANE], int'(index % 10));
      endcase
      if (source_pattern_err[LANE] > 0 && !symbol[8]) begin
        symbol = {1'b0, symbol[7:0] ^ 8'h10};
        source_pattern_err[LANE]--;
      end
    end else if (source_fec) begin
      position = int'((index + source_fec_shift[LANE]) % FEC_BLOCK);
      if (position == 0) symbol = SYM_BS;
      else if (position == 1 + source_fec_shift[LANE]) symbol = SYM_SR;
      else if (position == FEC_DATA) symbol = SYM_PM;
      else if (position > FEC_DATA) parity_slot = 1'b1;
      else if (position % BS_SPACING == 0) symbol = SYM_BS;
      else data_slot = 1'b1;
      if (data_slot) symbol = {1'b0, data_byte(index)};
    end else begin
      position = int'(index % FRAME);
      if (position == 0) symbol = SYM_SR;
      else if (position % BS_SPACING == 0) symbol = SYM_BS;
      else data_slot = 1'b1;
      if (data_slot) symbol = {1'b0, data_byte(index)};
    end

    // Scrambler: an SR seeds the LFSR and does not advance it
    key = 8'h00;
    if (!parity_slot && symbol == SYM_SR) begin
      lfsr = 16'hFFFF;
    end else begin
      key = scramble_key(lfsr);
      lfsr = scramble_next(lfsr);
    end
    if (!parity_slot && !symbol[8]) begin
      if (source_mode[LANE] == 0 && source_scramble) symbol[7:0] ^= key;
      if (source_mode[LANE] == 1 && source_pattern[LANE] == MODE_TPS4) symbol[7:0] ^= key;
    end
    entry.key = key;
    entry.scrambled = source_scramble;
    entry.position = 9'(source_fec && source_mode[LANE] == 0 ? position : 0);

    // False K28.0 six bits into a pair: D.x.3 ending at RD+, then D11.y, on
    // the wire and at a place of its own in each lane
    if (source_false_sr[LANE] && source_mode[LANE] == 0 && !source_fec && data_slot) begin
      if (pair_pending) begin
        symbol = {1'b0, data_byte(index + 7) & 8'hE0 | 8'd11};
        pair_pending = 1'b0;
      end else if (position % 16 == (5 + 3 * LANE) % 16 && (position + 1) % BS_SPACING != 0 && position + 1 < FRAME) begin
        symbol = {1'b0, 3'd3, rd ? NEUTRAL_SIX[int'(index % 18)] : RAISING_SIX[int'(index % 13)]};
        pair_pending = 1'b1;
      end
    end

    // Parity slots: raw groups, the running disparity is kept
    if (parity_slot) begin
      int order;
      order = position - FEC_DATA - 1;
      group = parity[order % 2][3 - order / 2];
      entry.raw = 1'b1;
      entry.group = group;
      record(index, entry);
      push_group(index, group);
      history_head[LANE] = index + 1;
      return;
    end

    // D3.0 at RD- turned into D3.1 by a flipped h bit
    if (data_slot && source_flip[LANE] > 0 && !rd && source_mode[LANE] == 0) begin
      symbol = {1'b0, 8'h03};
      source_flip[LANE]--;
      coded = encode(symbol[7:0], 1'b0, rd);
      if (source_fec && position < FEC_DATA) parity[position % 2] = rs_encode_step(parity[position % 2], coded[9:0]);
      rd = coded[10];
      group = coded[9:0] ^ 10'h100;
      entry.value = 8'h23;
      entry.group = group;
      entry.error = 1'b1;
      record(index, entry);
      push_group(index, group);
      history_head[LANE] = index + 1;
      return;
    end

    coded = encode(symbol[7:0], symbol[8], rd);
    group = coded[9:0];
    if (source_fec && source_mode[LANE] == 0 && position == 0) begin
      for (int i = 0; i < 2; i++) parity[i] = '0;
    end
    if (source_fec && source_mode[LANE] == 0 && position < FEC_DATA) parity[position % 2] = rs_encode_step(parity[position % 2], group);
    entry.k = symbol[8];
    entry.value = symbol[7:0];
    entry.group = group;

    // Injected errors
    while (source_illegal_index[LANE].size() > 0 && source_illegal_index[LANE][0] < index) begin
      void'(source_illegal_index[LANE].pop_front());
      void'(source_illegal_group[LANE].pop_front());
    end
    if (data_slot && source_illegal_index[LANE].size() > 0 && source_illegal_index[LANE][0] == index) begin
      void'(source_illegal_index[LANE].pop_front());
      group = source_illegal_group[LANE].pop_front();
      entry.raw = 1'b1;
      entry.group = group;
      entry.error = 1'b1;
    end else if (data_slot && source_violations[LANE] > 0) begin
      source_violations[LANE]--;
      group = GROUP_INVALID;
      entry.raw = 1'b1;
      entry.group = group;
      entry.error = 1'b1;
    end else if ((data_slot || source_mode[LANE] == 1) && source_disparity[LANE] > 0 && required_rd(group) != 2) begin
      source_disparity[LANE]--;
      coded = encode(symbol[7:0], symbol[8], !rd);
      group = coded[9:0];
      entry.group = group;
      entry.error = 1'b1;
    end
    rd = coded[10];
    record(index, entry);
    push_group(index, group);
    history_head[LANE] = index + 1;
  endfunction

  function automatic void next_garbage();
    longint   index;
    history_t entry;
    index = history_head[LANE];
    entry = '0;
    entry.used = 1'b1;
    entry.raw = 1'b1;
    entry.group = source_garbage_group[LANE];
    entry.error = 1'b1;
    lfsr = scramble_next(lfsr);
    record(index, entry);
    push_group(index, source_garbage_group[LANE]);
    history_head[LANE] = index + 1;
    source_garbage[LANE]--;
  endfunction

  function automatic void fill_queue();
    while (bits_queued < 20) begin
      if (source_skip[LANE] > 0) begin
        source_skip[LANE]--;
        history[LANE][history_head[LANE] % HISTORY_DEPTH] = '0;
        history_head[LANE]++;
      end
      if (slip_bits > 0) begin
        push_bits(slip_bits);
        slip_bits = 0;
      end else if (source_garbage[LANE] > 0) begin
        next_garbage();
      end else begin
        next_symbol();
      end
    end
  endfunction

  function automatic void slip(input int count);
    slip_bits = count;
  endfunction

  // --------------------------------------------------------------------------
  // Clock and word output
  // --------------------------------------------------------------------------
  // Words change on the falling edge, so the capture time of a word is the
  // next rising edge.
  initial begin
    int high_ps;
    int low_ps;
    #0.001;
    wait (started);
    slip_bits = source_initial_slip[LANE];
    #(real'(source_rx_phase_ps[LANE]) / 1000.0);
    forever begin
      high_ps = source_rx_period_ps[LANE] / 2;
      low_ps = source_rx_period_ps[LANE] - high_ps;
      clk_rx = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_rx = 1'b0;
      capture_time_ps = now_ps() + low_ps;
      if (source_mode[LANE] == 2) begin
        if (case_words[file_position][20]) begin
          rx_data = 20'h00000;
        end else begin
          rx_data = case_words[file_position][19:0];
          parse_case_word(rx_data);
          file_position++;
        end
      end else if (source_mode[LANE] == 3) begin
        rx_data = 20'h00000;
      end else begin
        fill_queue();
        rx_data = bit_queue[19:0];
        bit_queue = bit_queue >> 20;
        bits_queued -= 20;
        bits_sent += 20;
        while (pending_end.size() > 0 && pending_end[0] <= bits_sent) begin
          history_time[LANE][pending_index[0] % HISTORY_DEPTH] = capture_time_ps;
          void'(pending_index.pop_front());
          void'(pending_end.pop_front());
        end
      end
      #(real'(low_ps) / 1000.0);
    end
  end

endmodule
