// ----------------------------------------------------------------------------
// rx_tb.sv : aligner and decoder unit testbench
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module rx_tb;

  import code_8b10b_tb_pkg::*;

  localparam int PERIOD_PS = 2469;

  int errors;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
  end

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic        clk_rx;
  logic        rst_n;
  logic [19:0] rx_data;
  logic [1:0]  violation;
  logic [19:0] aligned_data;
  logic        aligned_valid;
  logic        lock;
  logic [49:0] symbol_pair;
  logic        symbol_valid;

  initial begin
    clk_rx = 1'b0;
    forever #(PERIOD_PS / 2) clk_rx = !clk_rx;
  end

  rx_aligner u_aligner (
    .clk_rx        (clk_rx),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .rx_data       (rx_data),
    .violation     (violation),
    .aligned_data  (aligned_data),
    .aligned_valid (aligned_valid),
    .lock          (lock)
  );

  rx_decoder u_decoder (
    .clk_rx        (clk_rx),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .aligned_data  (aligned_data),
    .aligned_valid (aligned_valid),
    .symbol_pair   (symbol_pair),
    .symbol_valid  (symbol_valid),
    .violation     (violation)
  );

  // ==========================================================================
  // Transmitter model
  // ==========================================================================

  // Symbol fields as the decoder packs them
  typedef struct packed {
    logic       par;
    logic       pm;
    logic       sr;
    logic       de;
    logic       cv;
    logic       rd;
    logic       k;
    logic [7:0] value;
    logic [9:0] code;
  } symbol_t;

  bit         tx_rd;
  bit         bits[$];
  logic [9:0] sent_groups[$];
  int         srs_sent;

  // Legal groups of the reference encoder
  bit         legal_table[2][1024];
  logic [8:0] symbol_table[2][1024];

  initial begin
    for (int rd = 0; rd < 2; rd++) begin
      for (int symbol = 0; symbol < 512; symbol++) begin
        logic [10:0] encoded;
        if (symbol[8] && !is_control(symbol[7:0])) continue;
        encoded = encode(symbol[7:0], symbol[8], rd[0]);
        legal_table[rd][encoded[9:0]]  = 1'b1;
        symbol_table[rd][encoded[9:0]] = symbol[8:0];
      end
    end
    tx_rd    = 1'b0;
    srs_sent = 0;
    slipped  = 1'b0;
  end

  function automatic void send_group(logic [9:0] code);
    for (int index = 0; index < 10; index++) begin
      bits.push_back(code[index]);
    end
    sent_groups.push_back(code);
  endfunction

  function automatic void send_symbol(logic [7:0] value, bit k);
    logic [10:0] encoded;
    encoded = encode(value, k, tx_rd);
    tx_rd   = encoded[10];
    send_group(encoded[9:0]);
    if (k && value == 8'h1C) begin
      srs_sent = srs_sent + 1;
    end
  endfunction

  function automatic void send_data(int count);
    for (int index = 0; index < count; index++) begin
      send_symbol(8'($urandom), 1'b0);
    end
  endfunction

  // PM and eight raw parity groups, which leave the disparity alone
  function automatic void send_fec_marker();
    send_symbol(8'hDC, 1'b1);
    for (int index = 0; index < 8; index++) begin
      send_group(10'($urandom));
    end
  endfunction

  // D.x.3 then D.11.y: these pairs hold the K28.0 pattern off the boundary
  function automatic void send_false_sr_pair();
    send_symbol({3'd3, 5'($urandom % 32)}, 1'b0);
    send_symbol({3'($urandom % 8), 5'd11}, 1'b0);
  endfunction

  // A data group in the form of the other disparity
  function automatic void send_wrong_disparity();
    logic [10:0] encoded;
    encoded = encode(8'h00, 1'b0, !tx_rd);
    send_group(encoded[9:0]);
  endfunction

  // A group that is legal at neither disparity
  function automatic void send_violation();
    send_group(10'b1111100000);
  endfunction

  bit slipped;

  function automatic void slip(int count);
    slipped = 1'b1;
    for (int index = 0; index < count; index++) begin
      void'(bits.pop_back());
    end
  endfunction

  // Word feed: bit 0 of rx_data is the earliest. Data fills in when the
  // queue runs low, so the stream never breaks.
  longint bits_queued;
  longint bits_fed;

  initial begin
    bits_fed = 0;
  end

  always @(posedge clk_rx) begin
    logic [19:0] word;
    while (bits.size() < 20) begin
      send_data(1);
    end
    for (int index = 0; index < 20; index++) begin
      word[index] = bits.pop_front();
    end
    bits_fed = bits_fed + 20;
    rx_data <= word;
  end

  task automatic wait_sent();
    longint target;
    target = bits_fed + bits.size();
    while (bits_fed < target) begin
      @(posedge clk_rx);
    end
    repeat (8) @(posedge clk_rx);
  endtask

  // ==========================================================================
  // Receiver check
  // ==========================================================================

  // The reference decodes every group sent in order, and the check finds
  // the first decoded pair in that list, then follows it one by one.
  int  check_index;
  bit  checking;
  bit  receiver_rd;
  int  parity_left;
  int  checked_symbols;
  int  srs_seen;
  int  disparity_errors;
  int  lock_losses;

  initial begin
    checking        = 1'b0;
    checked_symbols = 0;
    srs_seen         = 0;
    disparity_errors = 0;
    lock_losses      = 0;
  end

  // Until a group has set the disparity, the receiver takes each group at
  // the disparity for which it is legal.
  bit receiver_known;

  function automatic symbol_t reference(logic [9:0] code);
    symbol_t result;
    if (!receiver_known) begin
      receiver_rd = legal_table[1][code] && !legal_table[0][code];
    end
    result      = '0;
    result.code = code;
    result.rd   = receiver_rd;
    if (parity_left > 0) begin
      result.par  = 1'b1;
      parity_left = parity_left - 1;
      return result;
    end
    if (legal_table[receiver_rd][code]) begin
      result.value = symbol_table[receiver_rd][code][7:0];
      result.k     = symbol_table[receiver_rd][code][8];
      result.sr    = result.k && result.value == 8'h1C;
      result.pm    = result.k && result.value == 8'hDC;
    end else if (legal_table[!receiver_rd][code]) begin
      result.de    = 1'b1;
      result.rd    = !receiver_rd;
      result.value = symbol_table[!receiver_rd][code][7:0];
      result.k     = symbol_table[!receiver_rd][code][8];
    end else begin
      result.cv = 1'b1;
    end
    if (result.pm) begin
      parity_left = 8;
    end
    receiver_known = receiver_known || (rd_after(code, 1'b0) == rd_after(code, 1'b1));
    receiver_rd    = rd_after(code, receiver_rd);
    return result;
  endfunction

  function automatic bit same(symbol_t got, symbol_t want);
    if (got.code != want.code || got.cv != want.cv || got.par != want.par || got.rd != want.rd) return 1'b0;
    if (want.cv || want.par) return 1'b1;
    if (got.de != want.de || got.sr != want.sr || got.pm != want.pm) return 1'b0;
    return got.value == want.value && got.k == want.k;
  endfunction

  always @(posedge clk_rx) begin
    symbol_t got[2];
    got[0] = symbol_pair[24:0];
    got[1] = symbol_pair[49:25];

    if (symbol_valid && !checking && !slipped) begin
      // Find the pair among the groups sent, and take the transmitter's
      // disparity there, since a locked stream is error-free at that point.
      for (int index = sent_groups.size() - 2; index >= 0 && !checking; index--) begin
        if (sent_groups[index] == got[0].code && sent_groups[index + 1] == got[1].code) begin
          checking         = 1'b1;
          check_index      = index;
          receiver_rd      = 1'b0;
          receiver_known   = 1'b0;
          parity_left      = 0;
        end
      end
      if (!checking) begin
        $display("ERROR decoded pair %h %h not found among the groups sent", got[0].code, got[1].code);
        errors = errors + 1;
      end
    end

    // After a slip the words decode as garbage until lock falls
    if (!symbol_valid) begin
      slipped = 1'b0;
    end

    if (symbol_valid && checking && !slipped) begin
      for (int half = 0; half < 2; half++) begin
        symbol_t want;
        want = reference(sent_groups[check_index]);
        if (!same(got[half], want)) begin
          $display("ERROR group %0d: got %h, expected %h at %0t", check_index, got[half], want, $time);
          errors = errors + 1;
        end
        if (got[half].sr) begin
          srs_seen = srs_seen + 1;
        end
        if (got[half].de) begin
          disparity_errors = disparity_errors + 1;
        end
        check_index     = check_index + 1;
        checked_symbols = checked_symbols + 1;
      end
    end

    if (!symbol_valid) begin
      checking = 1'b0;
    end
  end

  // Lock watch
  bit lock_before;

  always @(posedge clk_rx) begin
    if (lock_before && !lock) begin
      lock_losses = lock_losses + 1;
    end
    lock_before = lock;
  end

  task automatic expect_lock(bit level, string what);
    if (lock !== level) begin
      $display("ERROR %s: lock %0b", what, lock);
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int losses;
    int sr_count;

    rst_n = 1'b0;
    repeat (4) @(posedge clk_rx);
    rst_n <= 1'b1;

    // Acquisition: two commas at one offset, then a slip, then three
    for (int index = 0; index < 13; index++) begin
      send_group(10'b1010101010);
    end
    send_data(40);
    for (int index = 0; index < 2; index++) begin
      send_symbol(8'hBC, 1'b1);
      send_data(5);
    end
    slip(3);
    for (int index = 0; index < 2; index++) begin
      send_symbol(8'hBC, 1'b1);
      send_data(7);
    end
    wait_sent();
    expect_lock(1'b0, "two commas at a new offset");
    send_symbol(8'hBC, 1'b1);
    send_data(9);
    wait_sent();
    expect_lock(1'b1, "three commas at one offset");

    // Traffic with SR, FEC markers and false SR patterns
    losses   = lock_losses;
    sr_count = srs_sent;
    srs_seen = 0;
    for (int block = 0; block < 60; block++) begin
      send_data(1 + $urandom % 30);
      case ($urandom % 5)
        0: send_symbol(8'hBC, 1'b1);
        1: send_symbol(8'h1C, 1'b1);
        2: send_fec_marker();
        default: begin
          for (int pair = 0; pair < 6; pair++) begin
            send_false_sr_pair();
          end
        end
      endcase
      if (block % 20 == 10) begin
        send_wrong_disparity();
      end
    end
    send_data(20);
    wait_sent();
    expect_lock(1'b1, "traffic");
    if (lock_losses != losses) begin
      $display("ERROR lock lost during clean traffic");
      errors = errors + 1;
    end
    if (srs_seen != srs_sent - sr_count) begin
      $display("ERROR %0d SR flagged, %0d sent", srs_seen, srs_sent - sr_count);
      errors = errors + 1;
    end

    if (disparity_errors == 0) begin
      $display("ERROR no disparity error flagged");
      errors = errors + 1;
    end

    // Parity groups that are not code groups count no violation
    for (int block = 0; block < 6; block++) begin
      send_symbol(8'hDC, 1'b1);
      for (int index = 0; index < 8; index++) begin
        send_group(10'b0000000000);
      end
      send_data(4);
    end
    wait_sent();
    expect_lock(1'b1, "raw parity groups");

    // Three violations, a clean stretch that clears them, then three more
    for (int index = 0; index < 3; index++) begin
      send_violation();
      send_data(20);
    end
    send_data(260);
    for (int index = 0; index < 3; index++) begin
      send_violation();
      send_data(20);
    end
    wait_sent();
    expect_lock(1'b1, "three violations after a clean stretch");

    // The fourth inside the window drops lock
    send_violation();
    send_data(10);
    wait_sent();
    expect_lock(1'b0, "fourth violation");

    // Reacquire, then slip by five bits: violations drop lock, commas relock
    for (int index = 0; index < 3; index++) begin
      send_symbol(8'hBC, 1'b1);
      send_data(11);
    end
    wait_sent();
    expect_lock(1'b1, "relock");
    losses = lock_losses;
    slip(5);
    for (int block = 0; block < 20; block++) begin
      send_data(13);
      send_symbol(8'hBC, 1'b1);
    end
    send_data(40);
    wait_sent();
    expect_lock(1'b1, "relock after a slip");
    if (lock_losses != losses + 1) begin
      $display("ERROR slip: %0d lock losses", lock_losses - losses);
      errors = errors + 1;
    end

    // Exactly 256 clean symbols clear the count, on either symbol of a word.
    // Both shifts run before the first relock, which can move the word phase.
    for (int clean = 256; clean >= 255; clean--) begin
      for (int shift = 0; shift < 2; shift++) begin
        send_data(300 + shift);
        for (int index = 0; index < 3; index++) begin
          send_violation();
          send_data(10);
        end
        send_data(clean - 10);
        send_violation();
        send_data(10);
        wait_sent();
        if (clean == 256) begin
          expect_lock(1'b1, $sformatf("violation after 256 clean symbols, shift %0d", shift));
        end else begin
          expect_lock(1'b0, $sformatf("violation after 255 clean symbols, shift %0d", shift));
          for (int index = 0; index < 3; index++) begin
            send_symbol(8'hBC, 1'b1);
            send_data(11);
          end
          wait_sent();
          expect_lock(1'b1, "relock after 255 clean symbols");
        end
      end
    end

    // The false SR pairs must really hold K28.0 off the group boundary
    begin
      logic [9:0] window;
      int         false_srs;
      false_srs = 0;
      window    = '0;
      for (int group = 0; group < sent_groups.size(); group++) begin
        for (int index = 0; index < 10; index++) begin
          window = {sent_groups[group][index], window[9:1]};
          if (index != 9 && (window == 10'b0010111100 || window == 10'b1101000011)) begin
            false_srs = false_srs + 1;
          end
        end
      end
      $display("%0d K28.0 patterns off the group boundary", false_srs);
      if (false_srs == 0) begin
        $display("ERROR the stream holds no K28.0 pattern off the boundary");
        errors = errors + 1;
      end
    end

    $display("%0d symbols checked, %0d disparity errors, %0d lock losses", checked_symbols, disparity_errors, lock_losses);
    if (checked_symbols < 2000) begin
      $display("ERROR only %0d symbols checked", checked_symbols);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd500_000_000);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
