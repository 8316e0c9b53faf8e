// ----------------------------------------------------------------------------
// link_training_tb.sv : unit testbench of the AUX training controller
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module link_training_tb;

  localparam int PERIOD_PS = 1882;
  localparam int HALF      = 10;
  localparam int GAP       = 64;

  logic       clk_cfg = 1'b0;
  logic       rst     = 1'b1;
  logic       aux_rx  = 1'b0;
  logic       aux_tx;
  logic       aux_tx_en;
  logic [9:0] half_bit = 10'(HALF);
  logic [7:0] link_bw_set;
  logic [4:0] lane_count_set;
  logic       lane_count_written;
  logic [7:0] training_pattern_set;
  logic [7:0] repeater_mode;
  logic [2:0] training_pattern;
  logic       aux_answered;
  logic       training_changed;

  int errors = 0;

  always #(PERIOD_PS / 2) clk_cfg = ~clk_cfg;

  link_training dut (
    .clk_cfg              (clk_cfg),
    .rst                  (rst),
    .port_enable          (~rst),
    .scan_en              (1'b0),
    .aux_rx               (aux_rx),
    .aux_tx               (aux_tx),
    .aux_tx_en            (aux_tx_en),
    .half_bit             (half_bit),
    .link_bw_set          (link_bw_set),
    .lane_count_set       (lane_count_set),
    .lane_count_written   (lane_count_written),
    .training_pattern_set (training_pattern_set),
    .repeater_mode        (repeater_mode),
    .training_pattern     (training_pattern),
    .aux_answered         (aux_answered),
    .training_changed     (training_changed)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL link_training_tb %0t ps: %s", $time, message);
    end
  endtask

  // The bench drives the line between clock edges, as an outside PHY would.
  time half_ps;
  time stop_end_ps;

  task automatic drive_half(input logic level);
    aux_rx = level;
    #(half_ps);
  endtask

  // Frame: SYNC, SYNC_END, payload MSB first, STOP
  task automatic send_frame(input logic [159:0] payload, input int bits);
    half_ps = time'(half_bit) * PERIOD_PS;
    for (int index = 0; index < 16; index++) begin
      drive_half(1'b0);
      drive_half(1'b1);
    end
    repeat (4) drive_half(1'b1);
    repeat (4) drive_half(1'b0);
    for (int index = bits - 1; index >= 0; index--) begin
      drive_half(payload[index]);
      drive_half(~payload[index]);
    end
    repeat (4) drive_half(1'b1);
    aux_rx = 1'b0;
    #(4 * half_ps);
    stop_end_ps = $time;
  endtask

  task automatic send_request(input logic [3:0] comm, input logic [19:0] address,
                              input int length, input logic [127:0] data);
    logic [159:0] payload;
    int           bits;
    payload = '0;
    payload[31:0] = {comm, address, 8'(length - 1)};
    bits = 32;
    if (comm == 4'b1000) begin
      for (int index = 0; index < length; index++) begin
        payload = {payload[151:0], data[8*index +: 8]};
      end
      bits = 32 + 8 * length;
    end
    send_frame(payload, bits);
  endtask

  // Reply: sample the middle of every half bit from the first SYNC half
  task automatic expect_reply(input int data_bytes, input logic [127:0] data, input string name);
    time          rise_ps;
    time          gap_ps;
    int           halves;
    logic [287:0] expected;
    int           count;
    bit           fault;
    fork
      begin
        wait (aux_tx_en === 1'b1);
      end
      begin
        #(time'(GAP + 40) * half_ps);
      end
    join_any
    disable fork;
    if (aux_tx_en !== 1'b1) begin
      check(1'b0, $sformatf("%s: no reply", name));
      return;
    end
    rise_ps = $time;
    gap_ps  = rise_ps - stop_end_ps;
    $display("%s: reply gap %0d ps for %0d ps", name, gap_ps, time'(GAP) * half_ps);
    check(gap_ps + PERIOD_PS >= time'(GAP) * half_ps && gap_ps <= time'(GAP) * half_ps + PERIOD_PS,
          $sformatf("%s: reply gap %0d ps, expected %0d ps", name, gap_ps, time'(GAP) * half_ps));
    count = 0;
    for (int index = 0; index < 16; index++) begin
      expected[count++] = 1'b0;
      expected[count++] = 1'b1;
    end
    repeat (4) expected[count++] = 1'b1;
    repeat (4) expected[count++] = 1'b0;
    for (int index = 0; index < 8 * (data_bytes + 1); index++) begin
      logic value;
      value = (index < 8) ? 1'b0 : data[8 * ((index - 8) / 8) + 7 - (index % 8)];
      expected[count++] = value;
      expected[count++] = ~value;
    end
    repeat (4) expected[count++] = 1'b1;
    repeat (4) expected[count++] = 1'b0;
    halves = count;
    fault  = 1'b0;
    #(half_ps / 2);
    for (int index = 0; index < halves; index++) begin
      if (aux_tx !== expected[index] || aux_tx_en !== 1'b1) begin
        fault = 1'b1;
      end
      #(half_ps);
    end
    check(!fault, $sformatf("%s: reply waveform", name));
    #(half_ps / 2 + PERIOD_PS);
    check(aux_tx_en === 1'b0, $sformatf("%s: aux_tx_en still high after STOP", name));
  endtask

  task automatic expect_silence(input string name);
    bit seen;
    seen = 1'b0;
    fork
      begin
        repeat ((GAP + 40) * int'(half_bit)) begin
          @(posedge clk_cfg);
          if (aux_tx_en !== 1'b0) seen = 1'b1;
        end
      end
    join
    check(!seen, $sformatf("%s: answered", name));
  endtask

  // Events seen since the last look
  int answered_count = 0;
  int changed_count  = 0;

  always @(posedge clk_cfg) begin
    if (aux_answered) answered_count++;
    if (training_changed) changed_count++;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================
  localparam logic [3:0] WRITE = 4'b1000;
  localparam logic [3:0] READ  = 4'b1001;
  localparam logic [3:0] I2C   = 4'b0101;

  initial begin
    half_ps = time'(HALF) * PERIOD_PS;
    repeat (4) @(posedge clk_cfg);
    #1;
    rst = 1'b0;
    repeat (10) @(posedge clk_cfg);
    #300;

    // Native read of F0003
    check(repeater_mode == 8'h55, "repeater mode reset value");
    send_request(READ, 20'hF0003, 1, '0);
    expect_reply(1, 128'h55, "read F0003");
    check(answered_count == 1, "answered event after read");

    // Native write of F0003, then read back
    send_request(WRITE, 20'hF0003, 1, 128'hA5);
    expect_reply(0, '0, "write F0003");
    check(repeater_mode == 8'hA5, "repeater mode written");
    send_request(READ, 20'hF0000, 6, '0);
    expect_reply(6, 128'h00_04_A5_80_1E_14, "read F0000 to F0005");
    check(answered_count == 3, "answered events");

    // Snooped write to TRAINING_PATTERN_SET, no reply, then the sink's reply
    check(training_pattern == 3'd0, "no pattern before training");
    send_request(WRITE, 20'h00102, 1, 128'h22);
    repeat (4) @(posedge clk_cfg);
    check(training_pattern_set == 8'h22, "pattern set snooped at frame end");
    check(training_pattern == 3'd2, "TPS2 in force");
    check(changed_count == 1, "pattern change event");
    expect_silence("snooped write");
    send_frame(160'h00, 8);
    expect_silence("sink reply to a snooped write");

    // Request during training
    send_request(READ, 20'hF0001, 2, '0);
    expect_reply(2, 128'h80_1E, "read during training");

    // Other address, then the sink's reply, neither answered
    send_request(READ, 20'h00000, 1, '0);
    expect_silence("read of 00000h");
    send_frame({152'h0, 8'h12}, 16);
    expect_silence("sink reply to a read");

    // Edges of the own range
    send_request(READ, 20'hF02FF, 1, '0);
    expect_reply(1, 128'h00, "read F02FF");
    send_request(READ, 20'hF0300, 1, '0);
    expect_silence("read of F0300h");
    send_frame({152'h0, 8'h12}, 16);
    send_request(READ, 20'hF0400, 1, '0);
    expect_silence("read of F0400h");
    send_frame({152'h0, 8'h12}, 16);
    send_request(READ, 20'hEFFFF, 1, '0);
    expect_silence("read of EFFFFh");
    send_frame({152'h0, 8'h12}, 16);

    // Burst over 0x000FF to 0x00102, and TPS4 with scrambling off
    send_request(WRITE, 20'h000FF, 4, 128'h27_04_14_99);
    repeat (4) @(posedge clk_cfg);
    check(link_bw_set == 8'h14, "LINK_BW_SET snooped in a burst");
    check(lane_count_set == 5'd4 && lane_count_written, "LANE_COUNT_SET snooped in a burst");
    check(training_pattern == 3'd4, "TPS4 in force");
    check(changed_count == 2, "second pattern change event");
    expect_silence("burst write");

    // Sink reply missing: after 1024 half bits requests are answered again
    #(time'(1030) * half_ps);
    send_request(READ, 20'hF0004, 1, '0);
    expect_reply(1, 128'h04, "read after reply timeout");

    // Write to the sink's reply slot is not snooped
    send_request(I2C, 20'h00050, 1, '0);
    expect_silence("I2C-over-AUX request");
    send_request(WRITE, 20'h00102, 1, 128'h00);
    repeat (4) @(posedge clk_cfg);
    check(training_pattern_set == 8'h27, "frame after an unanswered request is not snooped");
    expect_silence("reply slot");
    send_request(WRITE, 20'h00102, 1, 128'h00);
    repeat (4) @(posedge clk_cfg);
    check(training_pattern == 3'd0 && changed_count == 3, "training ends");
    send_frame(160'h00, 8);

    // Default half-bit period
    half_bit = 10'd266;
    repeat (4) @(posedge clk_cfg);
    #300;
    send_request(READ, 20'hF0002, 1, '0);
    expect_reply(1, 128'h80, "read at 266 cycles a half bit");

    if (errors == 0) begin
      $display("PASS link_training_tb");
    end else begin
      $display("FAIL link_training_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("FAIL link_training_tb: watchdog");
    $finish;
  end

endmodule
