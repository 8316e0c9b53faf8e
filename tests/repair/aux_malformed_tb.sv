// ----------------------------------------------------------------------------
// aux_malformed_tb.sv : AUX frames broken after SYNC_END
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module aux_malformed_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "aux_malformed_tb";

  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_AUX_HALF_BIT = 12'h014;
  localparam logic [11:0] REG_TRAINING     = 12'h030;

  localparam logic [3:0]  AUX_WRITE = 4'b1000;
  localparam logic [3:0]  AUX_READ  = 4'b1001;
  localparam int          HALF_BIT  = 4;
  localparam int          REPLY_GAP = 64;
  localparam int          IRQ_TRAINING = 5;

  localparam logic [31:0] TRAINING_RESET = 32'h5500_0000;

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
  logic [lttpr_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  wire  [lttpr_pkg::SCAN_CHAINS-1:0] scan_out;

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
  wire        aux_tx;
  wire        aux_tx_en;
  wire        device_aux_rx;
  logic       drive_own = 1'b0;
  logic       own_level = 1'b0;
  wire        aux_rx = drive_own ? own_level : device_aux_rx;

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
    .scan_in       (scan_in),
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
    .aux_rx    (device_aux_rx),
    .aux_tx    (aux_tx),
    .aux_tx_en (aux_tx_en)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  string first_failure = "";

  function automatic void check(input logic condition, input string message);
    if (condition) return;
    if (first_failure == "") first_failure = message;
    fail(message);
  endfunction

  task automatic finish_bench();
    if (failures == 0) begin
      $display("PASS %s", BENCH);
      $finish;
      wait (1'b0);
    end
    if (first_failure == "") first_failure = $sformatf("%0d checks of the bench parts failed", failures);
    $display("FAIL %s: %s", BENCH, first_failure);
    $fatal(1, "%s failed", BENCH);
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================
  // Requests built half bit by half bit, so that one part can break the
  // line code. A broken bit keeps its first level through both halves.
  typedef struct {
    int sync_end_high;   // half bits of SYNC_END's high part, 4 when good
    int broken_bit;      // payload bit without its mid-bit transition, -1 for none
    int stop_high;       // half bits of STOP's high part, 4 when good
    int payload_bits;    // payload bits sent, all when negative
  } breakage_t;

  int replies = 0;

  always @(posedge aux_tx_en) if (rst_n && cfg_rst_n) replies++;

  function automatic void append(inout logic bits [$], input logic [31:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) bits.push_back(value[i]);
  endfunction

  task automatic drive_halves(input logic halves [$]);
    drive_own = 1'b1;
    u_aux.sample_point();
    foreach (halves[i]) begin
      own_level = halves[i];
      repeat (HALF_BIT) u_aux.sample_point();
    end
    own_level = 1'b0;
    drive_own = 1'b0;
  endtask

  // Native write of one byte to 00102h, TRAINING_PATTERN_SET
  task automatic send_pattern_write(input logic [7:0] value, input breakage_t breakage);
    logic payload [$];
    logic halves [$];
    int   bits;
    append(payload, 32'(AUX_WRITE), 4);
    append(payload, 32'h00102, 20);
    append(payload, 32'h00, 8);
    append(payload, 32'(value), 8);
    bits = breakage.payload_bits < 0 ? payload.size() : breakage.payload_bits;
    for (int i = 0; i < 16; i++) begin
      halves.push_back(1'b0);
      halves.push_back(1'b1);
    end
    repeat (breakage.sync_end_high) halves.push_back(1'b1);
    repeat (4) halves.push_back(1'b0);
    for (int i = 0; i < bits; i++) begin
      halves.push_back(payload[i]);
      halves.push_back(i == breakage.broken_bit ? payload[i] : !payload[i]);
    end
    repeat (breakage.stop_high) halves.push_back(1'b1);
    repeat (4) halves.push_back(1'b0);
    drive_halves(halves);
  endtask

  task automatic half_bits(input int count);
    repeat (count * HALF_BIT) u_aux.sample_point();
  endtask

  task automatic reply_done();
    while (aux_tx_en === 1'b1) u_aux.sample_point();
    half_bits(16);
  endtask

  // A good native read of F0000h must be answered with 14h
  task automatic expect_answer(input string what);
    logic [7:0] none [$];
    logic [7:0] reply [$];
    int         seen;
    seen = replies;
    u_aux.transact(AUX_READ, 20'hF0000, 1, none, reply);
    check(replies == seen + 1 && reply.size() == 1 && reply[0] == 8'h14,
          $sformatf("%s: the next native read of F0000h is not answered with 14h (%0d replies)", what, replies - seen));
    reply_done();
  endtask

  // A frame that reads as a native read of F0000h, LEN 0, where the sink's
  // reply is due: it must be ignored
  task automatic expect_ignored(input string what);
    logic [7:0] none [$];
    int         seen;
    seen = replies;
    u_aux.expect_reply = 1'b1;
    u_aux.request(AUX_READ, 20'hF0000, 1, none);
    half_bits(REPLY_GAP + 16);
    check(replies == seen, $sformatf("%s: the frame after it, where the sink's reply is due, is answered as a request", what));
    reply_done();
    u_aux.expect_reply = 1'b0;
  endtask

  task automatic malformed_case(input string what, input breakage_t breakage);
    step(what);
    send_pattern_write(8'h21, breakage);
    half_bits(REPLY_GAP);
    expect_ignored(what);
    expect_answer(what);
  endtask

  task automatic no_frame_case(input string what, input breakage_t breakage);
    step(what);
    send_pattern_write(8'h21, breakage);
    half_bits(REPLY_GAP);
    expect_answer(what);
  endtask

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================
  function automatic void step(input string name);
    $display("%0.3f ns: %s", $realtime, name);
  endfunction

  task automatic power_up();
    #0.5;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    #0.5;
    clocks_on = 1'b1;
    #40.0;
    @(negedge clk_core);
    rx_rst_n = 4'hF;
    tx_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    logic [31:0] value;
    breakage_t   good;
    breakage_t   breakage;
    init_8b10b();
    init_gf();
    init_state();
    for (int lane = 0; lane < LANES; lane++) source_mode[lane] = 3;
    good = '{sync_end_high: 4, broken_bit: -1, stop_high: 4, payload_bits: -1};

    fork
      begin
        #200000.0;
        check(1'b0, "watchdog: the bench is still running after 200 us");
        finish_bench();
      end
    join_none

    power_up();
    u_axi.write(REG_AUX_HALF_BIT, 32'(HALF_BIT));
    u_aux.half_bit = HALF_BIT;
    expect_answer("after reset");

    // Breaks after a good SYNC_END: a malformed request
    breakage = good;
    breakage.broken_bit = 20;
    malformed_case("write to 00102h, address bit 20 without its mid-bit transition", breakage);
    breakage.broken_bit = 1;
    malformed_case("write to 00102h, COMM bit 1 without its mid-bit transition", breakage);
    breakage.broken_bit = 29;
    malformed_case("write to 00102h, LEN bit 5 without its mid-bit transition", breakage);
    breakage.broken_bit = 37;
    malformed_case("write to 00102h, data bit 5 without its mid-bit transition", breakage);
    breakage = good;
    breakage.stop_high = 2;
    malformed_case("write to 00102h, STOP high for one bit period", breakage);
    breakage = good;
    breakage.payload_bits = 17;
    breakage.stop_high = 0;
    malformed_case("write to 00102h, cut off in its address", breakage);

    // A burst without a good SYNC_END is no frame
    breakage = good;
    breakage.sync_end_high = 2;
    no_frame_case("write to 00102h with SYNC_END high for one bit period", breakage);
    breakage = good;
    breakage.payload_bits = 0;
    breakage.sync_end_high = 0;
    breakage.stop_high = 0;
    no_frame_case("SYNC alone", breakage);

    // Nothing of the broken writes is snooped
    u_axi.expect_read(REG_TRAINING, TRAINING_RESET);
    u_axi.read(REG_IRQ_STATUS, value);
    check(value[IRQ_TRAINING] === 1'b0, $sformatf("IRQ_STATUS %08h: a broken write to 00102h was snooped", value));

    // The same write intact is snooped and not answered, and the frame
    // after it is ignored
    step("write to 00102h intact");
    send_pattern_write(8'h21, good);
    half_bits(REPLY_GAP);
    expect_ignored("write to 00102h intact");
    expect_answer("write to 00102h intact");
    u_axi.expect_read(REG_TRAINING, TRAINING_RESET | 32'h0021_0000);
    u_axi.read(REG_IRQ_STATUS, value);
    check(value[IRQ_TRAINING] === 1'b1, $sformatf("IRQ_STATUS %08h after an intact write to 00102h", value));
    finish_bench();
  end

endmodule
