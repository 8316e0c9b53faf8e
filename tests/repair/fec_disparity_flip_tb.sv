// ----------------------------------------------------------------------------
// fec_disparity_flip_tb.sv : FEC parity over a received disparity error
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module fec_disparity_flip_tb;
  import lttpr_tb_pkg::*;

  localparam string NAME = "fec_disparity_flip_tb";

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h018;
  localparam logic [11:0] REG_LANE          = 12'h040;

  localparam logic [31:0] CONTROL_FEC_ON    = 32'h0000_003F;

  localparam int FLIPS_PER_LANE = 3;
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
  // TX groups by symbol index
  // ==========================================================================
  // A lane monitor in step has mapped the word it took at the falling clk_tx
  // edge to the two indices below its next expected one.
  logic [19:0] tx_word  [LANES];
  logic [9:0]  tx_group [LANES][HISTORY_DEPTH];
  longint      tx_index [LANES][HISTORY_DEPTH];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < HISTORY_DEPTH; i++) tx_index[lane][i] = -1;
    end
  end

  always @(negedge clk_tx) tx_word = '{tx0_data, tx1_data, tx2_data, tx3_data};

  always @(posedge clk_tx) begin
    longint index;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tx_word[lane] == 20'h0 || !monitor_synced[lane] || monitor_mode[lane] != 0) continue;
      for (int half = 0; half < 2; half++) begin
        index = monitor_index[lane] - 2 + half;
        tx_group[lane][index % HISTORY_DEPTH] = tx_word[lane][half * 10 +: 10];
        tx_index[lane][index % HISTORY_DEPTH] = index;
      end
    end
  end

  // Block syndromes, interleave 0 in the upper half
  function automatic logic [79:0] block_syndromes(input int lane, input longint start, input logic sent,
                                                  output logic complete);
    logic [3:0][9:0] syndrome [2];
    logic [9:0]      group;
    longint          index;
    int              order;
    syndrome[0] = '0;
    syndrome[1] = '0;
    complete = 1'b1;
    for (int position = 0; position < FEC_BLOCK; position++) begin
      if (position == FEC_DATA) continue;
      index = start + position;
      if (sent) begin
        if (tx_index[lane][index % HISTORY_DEPTH] != index) complete = 1'b0;
        group = tx_group[lane][index % HISTORY_DEPTH];
      end else begin
        group = history[lane][index % HISTORY_DEPTH].group;
      end
      order = (position < FEC_DATA) ? position : position - FEC_DATA - 1;
      syndrome[order % 2] = syndrome_step(syndrome[order % 2], group);
    end
    return {syndrome[0][0], syndrome[0][1], syndrome[0][2], syndrome[0][3],
            syndrome[1][0], syndrome[1][1], syndrome[1][2], syndrome[1][3]};
  endfunction

  function automatic string syndrome_text(input logic [79:0] value);
    return $sformatf("%03h %03h %03h %03h / %03h %03h %03h %03h", value[79:70], value[69:60], value[59:50],
                     value[49:40], value[39:30], value[29:20], value[19:10], value[9:0]);
  endfunction

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  function automatic void step(input string name);
    $display("%0.3f ns: %s", $realtime, name);
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic rx_edge(input int lane);
    case (lane)
      0: @(posedge clk_rx0);
      1: @(posedge clk_rx1);
      2: @(posedge clk_rx2);
      default: @(posedge clk_rx3);
    endcase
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

  // Every lane in step at the TX ports for eight words. Every jump or gap is
  // then an error.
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
        if (!monitor_synced[lane]) good = 1'b0;
        else if (reference < 0) reference = monitor_index[lane];
        else if (monitor_index[lane] != reference) good = 1'b0;
      end
      stable = good ? stable + 1 : 0;
    end
    for (int lane = 0; lane < LANES; lane++) monitor_disrupt[lane] = 1'b0;
    running = 1'b1;
    step($sformatf("running in step: %s", what));
  endtask

  task automatic read_lane(input int lane, output logic [15:0] counts [4]);
    logic [31:0] value;
    for (int i = 0; i < 4; i++) begin
      u_axi.read(REG_LANE + 12'(16 * lane + 4 * i), value);
      counts[i] = value[15:0];
    end
  endtask

  // ==========================================================================
  // Disparity flips
  // ==========================================================================
  // The source sends one data group in its other-disparity form, but its
  // parity still covers the group it meant to send. The encoder is linear,
  // so XORing the encoded difference, carried through the later steps of
  // that interleave, into the source's parity makes the block cover the
  // group as sent, as an upstream encoder that chose that form would have.
  longint flip_index [LANES][$];

  task automatic patch_parity(input int lane, input int interleave, input logic [3:0][9:0] change);
    case (lane)
      0: u_source0.parity[interleave] ^= change;
      1: u_source1.parity[interleave] ^= change;
      2: u_source2.parity[interleave] ^= change;
      default: u_source3.parity[interleave] ^= change;
    endcase
  endtask

  function automatic longint head_position(input int lane);
    return longint'(history[lane][(history_head[lane] - 1) % HISTORY_DEPTH].position);
  endfunction

  task automatic flip_one(input int lane);
    longint          armed;
    longint          index;
    longint          last;
    history_t        entry;
    logic [10:0]     minus;
    logic [10:0]     plus;
    logic [9:0]      intended;
    logic [3:0][9:0] change;
    int              position;

    // Arm early in a block, so that the flip and the patch come well before
    // the parity slots
    do rx_edge(lane); while (!(head_position(lane) >= 40 && head_position(lane) < 300));
    armed = history_head[lane];
    source_disparity[lane] = 1;
    do rx_edge(lane); while (source_disparity[lane] != 0);

    index = -1;
    for (longint i = armed; i < history_head[lane]; i++) begin
      if (history[lane][i % HISTORY_DEPTH].error) index = i;
    end
    last = history_head[lane] - 1;
    if (index < 0) begin
      flaw($sformatf("lane %0d: no disparity flip found after index %0d", lane, armed));
      return;
    end
    entry = history[lane][index % HISTORY_DEPTH];
    position = int'(entry.position);
    if (position + (last - index) >= FEC_DATA) begin
      flaw($sformatf("lane %0d: flip at block position %0d too late to patch the parity", lane, position));
      return;
    end

    minus = encode(entry.value, entry.k, 1'b0);
    plus = encode(entry.value, entry.k, 1'b1);
    intended = (minus[9:0] == entry.group) ? plus[9:0] : minus[9:0];
    change = rs_encode_step('0, entry.group ^ intended);
    for (longint i = index + 1; i <= last; i++) begin
      if ((position + (i - index)) % 2 == position % 2) change = rs_encode_step(change, 10'h000);
    end
    patch_parity(lane, position % 2, change);

    // Clean as received
    history[lane][index % HISTORY_DEPTH].error = 1'b0;
    flip_index[lane].push_back(index);
    $display("lane %0d: %s%0d.%0d sent as %03h for %03h at index %0d, block position %0d", lane,
             entry.k ? "K" : "D", entry.value[4:0], entry.value[7:5], entry.group, intended, index, position);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    logic        running;
    logic [15:0] counts [4];
    logic [31:0] value;
    logic [79:0] received;
    logic [79:0] sent;
    logic        complete;
    longint      start;
    longint      blocks [LANES];
    longint      gaps [LANES];
    longint      last_block;

    init_8b10b();
    init_gf();
    init_state();
    fork
      begin
        #60000.0;
        flaw("time-out");
        verdict();
      end
    join_none

    source_fec = 1'b1;
    source_rx_phase_ps = '{0, 900, 300, 1500};
    source_skew = '{0, 4, 9, 2};
    u_source1.rd = 1'b1;
    u_source3.rd = 1'b1;
    monitor_fec = 1'b1;
    power_up();
    u_axi.write(REG_CONTROL, CONTROL_FEC_ON);
    wait_running(20000.0, "FEC stream", running);
    if (!running) verdict();
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane] = monitor_blocks[lane];
      gaps[lane] = monitor_gaps[lane];
    end
    while (monitor_blocks[0] < blocks[0] + 1) core_wait(100);
    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
    u_axi.write(REG_IRQ_STATUS, 32'h0000_003F);

    // Flips on every lane, a few blocks apart
    for (int round = 0; round < FLIPS_PER_LANE; round++) begin
      step($sformatf("disparity flips, round %0d", round));
      fork
        flip_one(0);
        flip_one(1);
        flip_one(2);
        flip_one(3);
      join
      core_wait(800);
    end
    if (reason != "") verdict();

    // Two more blocks after the last flipped one
    last_block = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (flip_index[lane][i]) begin
        start = flip_index[lane][i] - history[lane][flip_index[lane][i] % HISTORY_DEPTH].position;
        if (start > last_block) last_block = start;
      end
    end
    while (monitor_index[0] < last_block + 3 * FEC_BLOCK || monitor_index[3] < last_block + 3 * FEC_BLOCK) core_wait(100);

    // Flipped blocks at TX
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (flip_index[lane][i]) begin
        start = flip_index[lane][i] - history[lane][flip_index[lane][i] % HISTORY_DEPTH].position;
        received = block_syndromes(lane, start, 1'b0, complete);
        sent = block_syndromes(lane, start, 1'b1, complete);
        $display("lane %0d block at index %0d: syndromes received %s, sent %s", lane, start, syndrome_text(received),
                 syndrome_text(sent));
        if (received != '0) flaw($sformatf("lane %0d block at index %0d: received syndromes %s, the stimulus is wrong", lane,
                                           start, syndrome_text(received)));
        else if (!complete) flaw($sformatf("lane %0d block at index %0d not seen whole at TX", lane, start));
        else if (sent != received) flaw($sformatf("lane %0d block at index %0d, flip at %0d: TX syndromes %s, received 0",
                                                  lane, start, flip_index[lane][i], syndrome_text(sent)));
      end
    end

    // Lane counters
    for (int lane = 0; lane < LANES; lane++) begin
      read_lane(lane, counts);
      if (counts[1] != 0 || counts[2] != 16'(flip_index[lane].size()) || counts[3] != 0) begin
        flaw($sformatf("lane %0d counters code %0d disparity %0d fec %0d, expected 0 %0d 0", lane, counts[1], counts[2],
                       counts[3], flip_index[lane].size()));
      end
    end

    // Later blocks and gaps
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d blocks judged at TX, %0d with nonzero syndromes", lane, monitor_blocks[lane] - blocks[lane],
               monitor_bad_blocks[lane]);
      if (monitor_bad_blocks[lane] != 0) flaw($sformatf("lane %0d sent %0d blocks with nonzero syndromes", lane,
                                                        monitor_bad_blocks[lane]));
      if (monitor_blocks[lane] - blocks[lane] < FLIPS_PER_LANE + 2) flaw($sformatf("lane %0d: only %0d blocks judged at TX",
                                                                                  lane, monitor_blocks[lane] - blocks[lane]));
      if (monitor_gaps[lane] != gaps[lane]) flaw($sformatf("lane %0d TX sent %0d idle words", lane,
                                                           monitor_gaps[lane] - gaps[lane]));
    end
    u_axi.read(REG_IRQ_STATUS, value);
    if (value[1:0] != 2'b00) flaw($sformatf("IRQ_STATUS %08h, a deskew error or an underflow", value));
    verdict();
  end

endmodule
