// ----------------------------------------------------------------------------
// lane_tb.sv : lane partition forwarding smoke test
// ----------------------------------------------------------------------------
module lane_tb;

  import lttpr_pkg::*;

  localparam int SYMBOLS = 7000;
  localparam int CHECKED = 6000;
  localparam int SHIFT   = 7;

  logic        clk_core;
  logic        clk_rx;
  logic        clk_tx;
  logic        rx_rst_n;
  logic        tx_rst_n;
  logic        ctl_rst;
  logic        ctl_tx_rst;
  logic        ctl_tx_release;
  logic        ctl_count_clear;
  logic [19:0] rx_data;
  logic [19:0] tx_data;
  logic        dsk_wr_valid;
  logic [10:0] dsk_wr_slot;
  logic        dsk_wr_sr;
  logic        dsk_wr_fec_start;
  logic        dsk_wr_up;
  logic        dsk_rd_valid;
  logic [10:0] dsk_rd_slot;
  logic        sts_lock;
  logic        sts_check_lock;
  logic [15:0] sts_symbol_errors;
  logic [15:0] sts_code_errors;
  logic [15:0] sts_disparity_errors;
  logic [15:0] sts_fec_errors;
  logic        sts_eb_overflow;
  logic        sts_tx_ready;
  logic        sts_tx_fill;
  logic        sts_tx_underflow;
  logic        tx_start;
  int          failures;

  // Source symbols as sent: K flag, byte on the line, group
  logic        source_control [SYMBOLS];
  logic [7:0]  source_byte [SYMBOLS];
  logic [9:0]  source_group [SYMBOLS];
  logic [9:0]  source_form [SYMBOLS][2];
  logic [9:0]  sent_group [$];

  logic core_pause = 1'b0;

  initial clk_core = 1'b0;
  always begin
    #0.4705 clk_core = !clk_core;
    wait (!core_pause || clk_core);
  end
  initial clk_rx = 1'b0;
  always #1.2345 clk_rx = !clk_rx;
  initial begin
    clk_tx = 1'b0;
    #0.3;
    forever #1.2345 clk_tx = !clk_tx;
  end

  lttpr_lane dut (
    .clk_core             (clk_core),
    .clk_rx               (clk_rx),
    .clk_tx               (clk_tx),
    .rx_rst_n             (rx_rst_n),
    .tx_rst_n             (tx_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              ('0),
    .scan_out             (),
    .rx_data              (rx_data),
    .tx_data              (tx_data),
    .ctl_rst              (ctl_rst),
    .ctl_tx_rst           (ctl_tx_rst),
    .ctl_tx_release       (ctl_tx_release),
    .ctl_lane_en          (1'b1),
    .ctl_scramble_en      (1'b1),
    .ctl_fec_en           (1'b0),
    .ctl_check_pattern    (3'd0),
    .ctl_tx_pattern       (3'd0),
    .ctl_custom           ('0),
    .ctl_sub_en           (1'b0),
    .ctl_sub_match        ('0),
    .ctl_sub_value        ('0),
    .ctl_count_clear      (ctl_count_clear),
    .dsk_wr_valid         (dsk_wr_valid),
    .dsk_wr_slot          (dsk_wr_slot),
    .dsk_wr_sr            (dsk_wr_sr),
    .dsk_wr_fec_start     (dsk_wr_fec_start),
    .dsk_wr_up            (dsk_wr_up),
    .dsk_rd_valid         (dsk_rd_valid),
    .dsk_rd_slot          (dsk_rd_slot),
    .sts_lock             (sts_lock),
    .sts_check_lock       (sts_check_lock),
    .sts_symbol_errors    (sts_symbol_errors),
    .sts_code_errors      (sts_code_errors),
    .sts_disparity_errors (sts_disparity_errors),
    .sts_fec_errors       (sts_fec_errors),
    .sts_eb_overflow      (sts_eb_overflow),
    .sts_tx_ready         (sts_tx_ready),
    .sts_tx_fill          (sts_tx_fill),
    .sts_tx_underflow     (sts_tx_underflow),
    .tx_start             (tx_start)
  );

  // Bench encoder, checked on its own by encoder_tb
  logic [7:0] encode_byte;
  logic       encode_control;
  logic       encode_rd;
  logic [9:0] encode_group;
  logic       encode_rd_next;

  encode_8b10b u_encode (
    .data    (encode_byte),
    .control (encode_control),
    .rd      (encode_rd),
    .code    (encode_group),
    .rd_next (encode_rd_next)
  );

  // Source: BS every 16 symbols, SR every 512, scrambled data between
  initial begin
    logic [15:0] lfsr;
    logic        rd;
    lfsr = 16'hFFFF;
    rd   = 1'b0;
    for (int index = 0; index < SYMBOLS; index++) begin
      logic [7:0] mask;
      for (int step = 0; step < 8; step++) begin
        mask[step] = lfsr[15];
        lfsr       = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
      end
      if (index % 512 == 0) begin
        source_control[index] = 1'b1;
        source_byte[index]    = BYTE_SR;
        lfsr                  = 16'hFFFF;
      end else if (index % 16 == 0) begin
        source_control[index] = 1'b1;
        source_byte[index]    = BYTE_BS;
      end else begin
        source_control[index] = 1'b0;
        source_byte[index]    = 8'($urandom) ^ mask;
      end
      encode_byte    = source_byte[index];
      encode_control = source_control[index];
      for (int form = 0; form < 2; form++) begin
        encode_rd = form[0];
        #0.001;
        source_form[index][form] = encode_group;
      end
      source_group[index] = source_form[index][rd];
      encode_rd           = rd;
      #0.001;
      rd = encode_rd_next;
    end
  end

  // Line: the group stream cut into 20-bit words SHIFT bits late
  initial begin
    logic [39:0] bits;
    int          filled;
    rx_data = '0;
    bits    = '0;
    filled  = SHIFT;
    #1;
    for (int index = 0; index < SYMBOLS; index++) begin
      bits[filled +: 10] = source_group[index];
      filled += 10;
      if (filled >= 20) begin
        @(posedge clk_rx);
        #0.2;
        rx_data = bits[19:0];
        bits    = bits >> 20;
        filled -= 20;
      end
    end
  end

  // Band stand-in: deskew write to deskew read through one register
  always @(posedge clk_core) begin
    dsk_rd_valid <= dsk_wr_valid && dsk_wr_up;
    dsk_rd_slot  <= dsk_wr_slot;
  end

  // Top stand-in: release and start
  logic release_meta;

  always @(posedge clk_core) begin
    release_meta   <= sts_tx_ready;
    ctl_tx_release <= release_meta;
  end

  always @(posedge clk_tx) begin
    if (!tx_rst_n) begin
      tx_start <= 1'b0;
    end else if (sts_tx_fill) begin
      tx_start <= 1'b1;
    end
  end

  always @(posedge clk_tx) begin
    if (tx_start && tx_data != '0) begin
      sent_group.push_back(tx_data[9:0]);
      sent_group.push_back(tx_data[19:10]);
    end
  end

  task automatic pause_core(input real duration);
    @(negedge clk_core);
    core_pause = 1'b1;
    #(duration);
    core_pause = 1'b0;
    #100;
  endtask

  task automatic clear_counters();
    @(posedge clk_core);
    ctl_count_clear <= 1'b1;
    @(posedge clk_core);
    ctl_count_clear <= 1'b0;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic check_overflow(input logic expected, input string what);
    if (sts_eb_overflow !== expected) begin
      $display("FAIL elastic-buffer overflow %b %s, expected %b", sts_eb_overflow, what, expected);
      failures++;
    end
  endtask

  function automatic logic either_form(input int index, input logic [9:0] group);
    return (source_form[index][0] == group) || (source_form[index][1] == group);
  endfunction

  initial begin
    int first;
    int matched;
    int disparity;
    int lowest;
    int highest;
    failures        = 0;
    rx_rst_n        = 1'b0;
    tx_rst_n        = 1'b0;
    ctl_rst         = 1'b1;
    ctl_tx_rst      = 1'b1;
    ctl_count_clear = 1'b0;
    #20;
    rx_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    @(posedge clk_core);
    ctl_rst    <= 1'b0;
    ctl_tx_rst <= 1'b0;

    #(CHECKED * 1.2345 - 200);

    if (!sts_lock || !dsk_wr_up || !sts_tx_ready || sts_code_errors != 0 || sts_disparity_errors != 0) begin
      $display("FAIL status: lock %0d up %0d tx ready %0d, %0d code and %0d disparity errors",
               sts_lock, dsk_wr_up, sts_tx_ready, sts_code_errors, sts_disparity_errors);
      failures++;
    end

    // The first groups sent are some run of source symbols, each at either
    // RD, since the transmitter keeps its own disparity.
    first = -1;
    for (int index = 0; index + 8 < SYMBOLS && first < 0 && sent_group.size() > 8; index++) begin
      int hits;
      hits = 0;
      for (int offset = 0; offset < 8; offset++) begin
        hits += int'(either_form(index + offset, sent_group[offset]));
      end
      if (hits == 8) begin
        first = index;
      end
    end
    matched = 0;
    if (first < 0 || sent_group.size() < 1000) begin
      $display("FAIL %0d groups sent, none lined up with the source", sent_group.size());
      failures++;
    end else begin
      for (int index = 0; index < sent_group.size() && first + index < SYMBOLS; index++) begin
        if (either_form(first + index, sent_group[index])) begin
          matched++;
        end else begin
          if (failures < 10) begin
            $display("FAIL group %0d: %b, source %s%0d.%0d", index, sent_group[index],
                     source_control[first + index] ? "K" : "D",
                     source_byte[first + index] % 32, source_byte[first + index] / 32);
          end
          failures++;
        end
      end
    end

    // Groups sent keep one running disparity: the running sum of ones less
    // zeros stays within a band two wide, wherever it starts.
    disparity = 0;
    lowest    = 0;
    highest   = 0;
    for (int index = 0; index < sent_group.size(); index++) begin
      disparity += 2 * $countones(sent_group[index]) - 10;
      lowest     = (disparity < lowest) ? disparity : lowest;
      highest    = (disparity > highest) ? disparity : highest;
      if (highest - lowest > 2) begin
        $display("FAIL group %0d breaks the running disparity", index);
        failures++;
        break;
      end
    end

    // Elastic-buffer drops: seen again after a counter clear, and a lane
    // reset is not taken for one
    check_overflow(1'b0, "in traffic");
    pause_core(100.0);
    check_overflow(1'b1, "after a core clock pause");
    clear_counters();
    check_overflow(1'b0, "after the clear");
    pause_core(100.0);
    check_overflow(1'b1, "after a second pause");

    // The reset clears a toggle left at 1, which must not count as a drop
    for (int attempt = 0; attempt < 8 && dut.u_eb.overflow_q !== 1'b1; attempt++) begin
      pause_core(60.0 + 3.0 * attempt);
    end
    clear_counters();
    if (dut.u_eb.overflow_q !== 1'b1) begin
      $display("FAIL the drop toggle could not be left at 1 before the lane reset");
      failures++;
    end
    @(negedge clk_rx);
    rx_rst_n = 1'b0;
    repeat (4) @(posedge clk_rx);
    rx_rst_n = 1'b1;
    #200;
    check_overflow(1'b0, "after a lane reset");

    if (failures != 0) begin
      $fatal(1, "lane_tb: %0d failures", failures);
    end
    $display("PASS lane_tb: %0d groups forwarded", matched);
    $finish;
  end

  initial begin
    #(SYMBOLS * 1.2345 + 1000);
    $fatal(1, "lane_tb: watchdog");
  end

endmodule
