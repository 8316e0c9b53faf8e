// ----------------------------------------------------------------------------
// aux_first_bit_tb.sv : AUX frames broken in their first payload bits
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module aux_first_bit_tb;
  import lttpr_tb_pkg::*;

  localparam string BENCH = "aux_first_bit_tb";

  localparam logic [11:0] REG_AUX_HALF_BIT = 12'h014;

  localparam logic [3:0]  AUX_WRITE        = 4'b1000;
  localparam logic [3:0]  AUX_READ         = 4'b1001;
  localparam logic [3:0]  I2C_WRITE        = 4'b0000;
  localparam logic [3:0]  I2C_READ         = 4'b0001;
  localparam logic [3:0]  I2C_WRITE_STATUS = 4'b0010;
  localparam logic [3:0]  I2C_READ_MOT     = 4'b0101;
  localparam int          HALF_BIT         = 4;
  localparam int          REPLY_GAP        = 64;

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
  // Requests are built half bit by half bit. The broken bit keeps its first
  // level through both halves, so a 0 in bit 0 leaves the line low for 6 H
  // after SYNC_END's fall, or 7 H when bit 1 is a 0 as well.
  typedef struct {
    logic [3:0]  command;
    logic [19:0] address;
    int          data_bytes;
    int          broken_bit;
    logic        broken_value;
  } broken_case_t;

  int replies = 0;

  always @(posedge aux_tx_en) if (rst_n && cfg_rst_n) replies++;

  function automatic void append(inout logic bits [$], input logic [31:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) bits.push_back(value[i]);
  endfunction

  task automatic half_bits(input int count);
    repeat (count * HALF_BIT) u_aux.sample_point();
  endtask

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

  task automatic send_broken(input broken_case_t request);
    logic payload [$];
    logic halves [$];
    append(payload, 32'(request.command), 4);
    append(payload, 32'(request.address), 20);
    append(payload, 32'(request.data_bytes > 0 ? request.data_bytes - 1 : 0), 8);
    for (int i = 0; i < request.data_bytes; i++) append(payload, 32'h5A ^ i, 8);
    check(payload[request.broken_bit] === request.broken_value,
          $sformatf("case table: payload bit %0d of COMM %04b, address %05hh is not %b", request.broken_bit,
                    request.command, request.address, request.broken_value));
    for (int i = 0; i < 16; i++) begin
      halves.push_back(1'b0);
      halves.push_back(1'b1);
    end
    repeat (4) halves.push_back(1'b1);
    repeat (4) halves.push_back(1'b0);
    foreach (payload[i]) begin
      halves.push_back(payload[i]);
      halves.push_back(i == request.broken_bit ? payload[i] : !payload[i]);
    end
    repeat (4) halves.push_back(1'b1);
    repeat (4) halves.push_back(1'b0);
    drive_halves(halves);
  endtask

  task automatic reply_done();
    while (aux_tx_en === 1'b1) u_aux.sample_point();
    half_bits(16);
  endtask

  // Good native read of F0000h through the AUX model, which judges the
  // reply's gap, framing and ACK
  task automatic expect_answer(input string what);
    logic [7:0] none [$];
    logic [7:0] reply [$];
    int         seen;
    seen = replies;
    u_aux.transact(AUX_READ, 20'hF0000, 1, none, reply);
    check(replies == seen + 1 && reply.size() == 1 && reply[0] == 8'h14,
          $sformatf("%s: a native read of F0000h is not answered with ACK and 14h (%0d replies)", what, replies - seen));
    reply_done();
  endtask

  // Native read of F0000h, LEN 0, sent where a reply may or may not be due.
  // The reply is counted at aux_tx_en, so that an unwanted one does not stop
  // the AUX model.
  task automatic follow_frame(input string what, input logic answered);
    logic [7:0]  none [$];
    logic [15:0] reply;
    int          seen;
    int          decoded;
    seen = replies;
    decoded = u_aux.replies;
    u_aux.expect_reply = 1'b1;
    u_aux.request(AUX_READ, 20'hF0000, 1, none);
    half_bits(REPLY_GAP + 16);
    reply_done();
    u_aux.expect_reply = 1'b0;
    if (answered) begin
      check(replies == seen + 1 && u_aux.replies == decoded + 1 && u_aux.reply_bits.size() == 16,
            $sformatf("%s: the native read of F0000h after it is not answered (%0d replies)", what, replies - seen));
      if (u_aux.reply_bits.size() == 16) begin
        for (int i = 0; i < 16; i++) reply[15 - i] = u_aux.reply_bits[i];
        check(reply === 16'h0014,
              $sformatf("%s: the native read of F0000h after it is answered with %04h, not ACK and 14h", what, reply));
      end
    end else begin
      check(replies == seen, $sformatf("%s: the native read of F0000h after it, where the sink's reply is due, is answered (%0d replies)",
                                       what, replies - seen));
    end
  endtask

  task automatic broken_case(input broken_case_t request);
    string what;
    int    seen;
    what = $sformatf("COMM %04b, address %05hh, payload bit %0d (a %b) without its mid-bit transition", request.command,
                     request.address, request.broken_bit, request.broken_value);
    step(what);
    seen = replies;
    send_broken(request);
    half_bits(REPLY_GAP + 16);
    check(replies == seen, $sformatf("%s: the broken frame is answered", what));
    follow_frame(what, 1'b0);
    expect_answer($sformatf("%s, the request after the ignored frame", what));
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
    broken_case_t cases [$];
    init_8b10b();
    init_gf();
    init_state();
    for (int lane = 0; lane < LANES; lane++) source_mode[lane] = 3;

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

    // Control: two good requests, both answered
    step("good native read of F0000h, then a second one");
    expect_answer("first good request");
    follow_frame("good native read of F0000h", 1'b1);

    // Broken bits 0 to 5, each value
    cases = '{
      '{command: I2C_READ,         address: 20'hF0000, data_bytes: 0, broken_bit: 0, broken_value: 1'b0},
      '{command: AUX_READ,         address: 20'hF0000, data_bytes: 0, broken_bit: 0, broken_value: 1'b1},
      '{command: I2C_READ_MOT,     address: 20'h00050, data_bytes: 0, broken_bit: 0, broken_value: 1'b0},
      '{command: I2C_WRITE,        address: 20'h00050, data_bytes: 1, broken_bit: 0, broken_value: 1'b0},
      '{command: AUX_WRITE,        address: 20'hF0003, data_bytes: 1, broken_bit: 0, broken_value: 1'b1},
      '{command: AUX_READ,         address: 20'hF0000, data_bytes: 0, broken_bit: 1, broken_value: 1'b0},
      '{command: I2C_READ_MOT,     address: 20'h00050, data_bytes: 0, broken_bit: 1, broken_value: 1'b1},
      '{command: AUX_READ,         address: 20'hF0000, data_bytes: 0, broken_bit: 2, broken_value: 1'b0},
      '{command: I2C_WRITE_STATUS, address: 20'h00050, data_bytes: 0, broken_bit: 2, broken_value: 1'b1},
      '{command: I2C_WRITE,        address: 20'h00050, data_bytes: 1, broken_bit: 3, broken_value: 1'b0},
      '{command: AUX_READ,         address: 20'hF0000, data_bytes: 0, broken_bit: 3, broken_value: 1'b1},
      '{command: I2C_READ,         address: 20'h00050, data_bytes: 0, broken_bit: 4, broken_value: 1'b0},
      '{command: AUX_READ,         address: 20'hF0000, data_bytes: 0, broken_bit: 4, broken_value: 1'b1},
      '{command: I2C_READ,         address: 20'h00050, data_bytes: 0, broken_bit: 5, broken_value: 1'b0},
      '{command: AUX_READ,         address: 20'hF0000, data_bytes: 0, broken_bit: 5, broken_value: 1'b1}
    };
    foreach (cases[i]) broken_case(cases[i]);

    finish_bench();
  end

endmodule
