// ----------------------------------------------------------------------------
// axi_regs_tb.sv : unit testbench of the register file and its resets
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module axi_regs_tb;

  localparam int CORE_PS = 941;
  localparam int CFG_PS  = 2 * CORE_PS;

  // ==========================================================================
  // Clocks, resets and the block
  // ==========================================================================
  logic clk_core  = 1'b0;
  logic rst_n     = 1'b0;
  logic cfg_rst_n = 1'b1;

  always #(CORE_PS / 2.0) clk_core = ~clk_core;

  logic       clk_core_root;
  logic       clk_cfg;
  logic [3:0] clk_rx_root;
  logic       clk_tx_root;
  logic       core_rst;
  logic       tx_core_rst;
  logic       cfg_hold;
  logic       cfg_phase;
  logic       band_phase;
  logic       tx_release;
  logic       cfg_rst;
  logic       cfg_port_enable;
  logic       tx_rst;

  clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .clk_rx          (4'd0),
    .clk_tx          (1'b0),
    .clk_test        (1'b0),
    .test_mode       (1'b0),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .tx_rst_n        (1'b1),
    .clk_core_root   (clk_core_root),
    .clk_cfg_root    (clk_cfg),
    .clk_rx_root     (clk_rx_root),
    .clk_tx_root     (clk_tx_root),
    .core_rst        (core_rst),
    .tx_core_rst     (tx_core_rst),
    .cfg_hold        (cfg_hold),
    .cfg_phase       (cfg_phase),
    .band_phase      (band_phase),
    .tx_ready_all    (1'b0),
    .tx_release      (tx_release),
    .cfg_rst         (cfg_rst),
    .cfg_port_enable (cfg_port_enable),
    .tx_rst          (tx_rst)
  );

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;

  logic [3:0]       lane_enable;
  logic             scramble_enable;
  logic             fec_enable;
  logic [2:0]       check_pattern;
  logic [2:0]       tx_pattern;
  logic [79:0]      custom_pattern;
  logic             substitute_enable;
  logic [8:0]       substitute_match;
  logic [8:0]       substitute_value;
  logic [3:0]       counter_clear;
  logic [9:0]       aux_half_bit;
  logic [7:0]       link_bw_set;
  logic [4:0]       lane_count_set;
  logic             lane_count_written;
  logic [7:0]       training_pattern_set;
  logic [7:0]       repeater_mode;
  logic [2:0]       training_pattern;
  logic             aux_answered;
  logic             training_changed;

  logic [3:0]       lane_lock           = '0;
  logic [3:0]       lane_up             = '0;
  logic [3:0]       check_lock          = '0;
  logic [3:0]       eb_overflow         = '0;
  logic [3:0][15:0] symbol_errors       = '0;
  logic [3:0][15:0] code_errors         = '0;
  logic [3:0][15:0] disparity_errors    = '0;
  logic [3:0][15:0] fec_errors          = '0;
  logic             deskew_aligned      = 1'b0;
  logic             deskew_error        = 1'b0;
  logic             tx_started          = 1'b0;
  logic             tx_underflow_toggle = 1'b0;

  logic aux_rx = 1'b0;
  logic aux_tx;
  logic aux_tx_en;

  axi_regs dut (
    .clk_cfg              (clk_cfg),
    .rst                  (cfg_rst),
    .port_enable          (cfg_port_enable),
    .scan_en              (1'b0),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .irq                  (irq),
    .lane_enable          (lane_enable),
    .scramble_enable      (scramble_enable),
    .fec_enable           (fec_enable),
    .check_pattern        (check_pattern),
    .tx_pattern           (tx_pattern),
    .custom_pattern       (custom_pattern),
    .substitute_enable    (substitute_enable),
    .substitute_match     (substitute_match),
    .substitute_value     (substitute_value),
    .counter_clear        (counter_clear),
    .aux_half_bit         (aux_half_bit),
    .link_bw_set          (link_bw_set),
    .lane_count_set       (lane_count_set),
    .lane_count_written   (lane_count_written),
    .training_pattern_set (training_pattern_set),
    .repeater_mode        (repeater_mode),
    .training_pattern     (training_pattern),
    .aux_answered         (aux_answered),
    .training_changed     (training_changed),
    .lane_lock            (lane_lock),
    .lane_up              (lane_up),
    .check_lock           (check_lock),
    .eb_overflow          (eb_overflow),
    .symbol_errors        (symbol_errors),
    .code_errors          (code_errors),
    .disparity_errors     (disparity_errors),
    .fec_errors           (fec_errors),
    .deskew_aligned       (deskew_aligned),
    .deskew_error         (deskew_error),
    .tx_started           (tx_started),
    .tx_underflow_toggle  (tx_underflow_toggle)
  );

  link_training u_training (
    .clk_cfg              (clk_cfg),
    .rst                  (cfg_rst),
    .port_enable          (cfg_port_enable),
    .scan_en              (1'b0),
    .aux_rx               (aux_rx),
    .aux_tx               (aux_tx),
    .aux_tx_en            (aux_tx_en),
    .half_bit             (aux_half_bit),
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
  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL axi_regs_tb %0t ps: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // AXI master on clk_core, qualified by cfg_phase
  // ==========================================================================
  // The master acts at the falling core edge of each cfg_phase cycle, so a
  // handshake it sees there happens at the clk_cfg edge that follows.
  task automatic cfg_slot();
    do begin
      @(negedge clk_core);
    end while (cfg_phase !== 1'b1);
  endtask

  task automatic write_start(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_bready  = 1'b1;
  endtask

  // From a slot with the valids up, until the response has been taken
  task automatic write_finish();
    bit aw_take;
    bit w_take;
    int slots;
    slots = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take  = s_axi_wvalid && s_axi_wready;
      cfg_slot();
      if (aw_take) s_axi_awvalid = 1'b0;
      if (w_take) s_axi_wvalid = 1'b0;
      check(++slots < 20, "write address or data never taken");
      if (slots >= 20) return;
    end
    while (!(s_axi_bvalid && s_axi_bready)) begin
      cfg_slot();
      check(++slots < 40, "no write response");
      if (slots >= 40) return;
    end
    check(s_axi_bresp == 2'b00, "write response not OKAY");
    cfg_slot();
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    cfg_slot();
    write_start(address, data, strobe);
    write_finish();
  endtask

  task automatic read_finish(output logic [31:0] data);
    int slots;
    slots = 0;
    s_axi_rready = 1'b1;
    while (s_axi_arvalid) begin
      bit ar_take;
      ar_take = s_axi_arready;
      cfg_slot();
      if (ar_take) s_axi_arvalid = 1'b0;
      check(++slots < 20, "read address never taken");
      if (slots >= 20) return;
    end
    while (!s_axi_rvalid) begin
      cfg_slot();
      check(++slots < 40, "no read data");
      if (slots >= 40) return;
    end
    data = s_axi_rdata;
    check(s_axi_rresp == 2'b00, "read response not OKAY");
    cfg_slot();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    cfg_slot();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    read_finish(data);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input string name);
    logic [31:0] data;
    axi_read(address, data);
    check(data === expected, $sformatf("%s: read %08h, expected %08h", name, data, expected));
  endtask

  // ==========================================================================
  // AUX source
  // ==========================================================================
  task automatic aux_request(input logic [3:0] comm, input logic [19:0] address,
                             input logic [7:0] data);
    time          half_ps;
    logic [39:0]  payload;
    int           bits;
    half_ps = time'(aux_half_bit) * CFG_PS;
    payload = {comm, address, 8'd0, data};
    bits    = (comm == 4'b1000) ? 40 : 32;
    if (bits == 32) payload = payload >> 8;
    for (int index = 0; index < 16; index++) begin
      aux_rx = 1'b0;
      #(half_ps);
      aux_rx = 1'b1;
      #(half_ps);
    end
    #(4 * half_ps);
    aux_rx = 1'b0;
    #(4 * half_ps);
    for (int index = bits - 1; index >= 0; index--) begin
      aux_rx = payload[index];
      #(half_ps);
      aux_rx = ~payload[index];
      #(half_ps);
    end
    aux_rx = 1'b1;
    #(4 * half_ps);
    aux_rx = 1'b0;
    #(4 * half_ps);
  endtask

  // ==========================================================================
  // Reset gating
  // ==========================================================================
  logic [7:0] gated_outputs;

  assign gated_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready,
                          s_axi_rvalid, irq, aux_tx, aux_tx_en};

  // Assert a reset between core edges; every gated output must be 0 within
  // one core period and stay 0 while the reset is held.
  task automatic reset_pulse(input bit whole_block, input logic [7:0] expect_high,
                             input string name);
    int cfg_edges;
    @(posedge clk_core);
    #(CORE_PS / 3);
    check((gated_outputs & expect_high) == expect_high,
          $sformatf("%s: outputs %08b before reset, expected %08b high", name, gated_outputs,
                    expect_high));
    if (whole_block) rst_n = 1'b0;
    else cfg_rst_n = 1'b0;
    #(CORE_PS);
    check(gated_outputs == '0, $sformatf("%s: outputs %08b one core period after reset", name,
                                         gated_outputs));
    cfg_edges = 0;
    fork
      begin
        repeat (40) begin
          #(CORE_PS / 4);
          check(gated_outputs == '0, $sformatf("%s: outputs %08b during reset", name,
                                               gated_outputs));
        end
      end
      begin
        repeat (20) begin
          @(posedge clk_cfg);
          cfg_edges++;
        end
      end
    join_any
    disable fork;
    if (whole_block) begin
      check(cfg_edges <= 2, $sformatf("%s: clk_cfg ran on in reset (%0d edges)", name, cfg_edges));
    end
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] CONTROL       = 12'h004;
  localparam logic [11:0] STATUS        = 12'h008;
  localparam logic [11:0] IRQ_STATUS    = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE    = 12'h010;
  localparam logic [11:0] AUX_HALF_BIT  = 12'h014;
  localparam logic [11:0] COUNTER_CLEAR = 12'h018;
  localparam logic [11:0] SUBSTITUTE    = 12'h01C;
  localparam logic [11:0] CUSTOM0       = 12'h020;
  localparam logic [11:0] CUSTOM1       = 12'h024;
  localparam logic [11:0] CUSTOM2       = 12'h028;
  localparam logic [11:0] TRAINING      = 12'h030;

  logic [3:0] clear_seen = '0;
  int         clear_cycles = 0;

  always @(posedge clk_cfg) begin
    clear_seen <= clear_seen | counter_clear;
    if (counter_clear != '0) clear_cycles <= clear_cycles + 1;
  end

  initial begin
    logic [31:0] data;
    logic [31:0] old_value;

    // Outputs known and low from the start of reset
    #(CORE_PS / 3);
    check(gated_outputs == '0 && cfg_phase == 1'b0, "outputs at power-up in reset");
    repeat (6) @(posedge clk_core);
    #(CORE_PS / 3);
    rst_n = 1'b1;

    // Reset values
    expect_read(ID, 32'h4C54_0100, "ID");
    expect_read(CONTROL, 32'h0000_001F, "CONTROL reset");
    expect_read(STATUS, 32'h0010_0000, "STATUS reset");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_read(AUX_HALF_BIT, 32'd266, "AUX_HALF_BIT reset");
    expect_read(COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR reads 0");
    expect_read(SUBSTITUTE, 32'h0, "SUBSTITUTE reset");
    expect_read(CUSTOM0, 32'h0, "CUSTOM0 reset");
    expect_read(CUSTOM1, 32'h0, "CUSTOM1 reset");
    expect_read(CUSTOM2, 32'h0, "CUSTOM2 reset");
    expect_read(TRAINING, 32'h5500_0000, "TRAINING reset");
    expect_read(12'h02C, 32'h0, "unmapped 02Ch");
    expect_read(12'hFFC, 32'h0, "unmapped FFCh");
    check(lane_enable == 4'hF && scramble_enable && !fec_enable && tx_pattern == 0
          && check_pattern == 0, "controls in force after reset");

    // CONTROL, byte strobes and stored fields
    axi_write(CONTROL, 32'hFFFF_FFFF, 4'b0001);
    expect_read(CONTROL, 32'h0000_003F, "CONTROL byte 0");
    axi_write(CONTROL, 32'hFFFF_FFFF, 4'b0010);
    expect_read(CONTROL, 32'h0000_713F, "CONTROL byte 1");
    axi_write(CONTROL, 32'hFFFF_FFFF, 4'b1100);
    expect_read(CONTROL, 32'h0007_713F, "CONTROL bytes 2 and 3");
    axi_write(CONTROL, 32'h0005_3125);
    expect_read(CONTROL, 32'h0005_3125, "CONTROL full word");
    repeat (4) @(posedge clk_cfg);
    check(lane_enable == 4'h5 && !scramble_enable && fec_enable && tx_pattern == 3'd3
          && check_pattern == 3'd5, "override controls in force");
    axi_write(CONTROL, 32'h0000_002A);
    repeat (4) @(posedge clk_cfg);
    check(lane_enable == 4'hA && scramble_enable == 1'b0 && fec_enable && tx_pattern == 3'd0,
          "training controls before any lane count");

    // IRQ_ENABLE, AUX_HALF_BIT
    axi_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_read(IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE");
    axi_write(IRQ_ENABLE, 32'h0000_0000, 4'b0000);
    expect_read(IRQ_ENABLE, 32'h0000_003F, "IRQ_ENABLE without strobes");
    axi_write(AUX_HALF_BIT, 32'hFFFF_0102, 4'b0001);
    expect_read(AUX_HALF_BIT, 32'h0000_0102, "AUX_HALF_BIT low byte");
    axi_write(AUX_HALF_BIT, 32'h0000_0002);
    expect_read(AUX_HALF_BIT, 32'd4, "AUX_HALF_BIT minimum");

    // SUBSTITUTE, CUSTOM0 to CUSTOM2
    axi_write(SUBSTITUTE, 32'hFFFF_FFFF);
    expect_read(SUBSTITUTE, 32'h81FF_01FF, "SUBSTITUTE fields");
    axi_write(SUBSTITUTE, 32'h0123_4567, 4'b0101);
    expect_read(SUBSTITUTE, 32'h8123_0167, "SUBSTITUTE strobes");
    check(substitute_enable && substitute_match == 9'h167 && substitute_value == 9'h123,
          "SUBSTITUTE outputs");
    axi_write(CUSTOM0, 32'h8899_AABB);
    axi_write(CUSTOM1, 32'h4455_6677);
    axi_write(CUSTOM2, 32'h1122_3344);
    expect_read(CUSTOM0, 32'h8899_AABB, "CUSTOM0");
    expect_read(CUSTOM1, 32'h4455_6677, "CUSTOM1");
    expect_read(CUSTOM2, 32'h0000_3344, "CUSTOM2");
    axi_write(CUSTOM1, 32'hFFFF_FFFF, 4'b1000);
    expect_read(CUSTOM1, 32'hFF55_6677, "CUSTOM1 top byte");
    check(custom_pattern == 80'h3344_FF55_6677_8899_AABB, "custom pattern output");

    // STATUS and counters
    lane_lock      = 4'b1011;
    lane_up        = 4'b0110;
    check_lock     = 4'b1001;
    deskew_aligned = 1'b1;
    tx_started     = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      symbol_errors[lane]    = 16'h1000 + 16'(lane);
      code_errors[lane]      = 16'h2000 + 16'(lane);
      disparity_errors[lane] = 16'h3000 + 16'(lane);
      fec_errors[lane]       = 16'h4000 + 16'(lane);
    end
    axi_write(CONTROL, 32'h0003_315F);
    expect_read(STATUS, 32'h0013_276B, "STATUS");
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(12'h040 + 12'(16 * lane), 32'h1000 + 32'(lane), "symbol errors");
      expect_read(12'h044 + 12'(16 * lane), 32'h2000 + 32'(lane), "code errors");
      expect_read(12'h048 + 12'(16 * lane), 32'h3000 + 32'(lane), "disparity errors");
      expect_read(12'h04C + 12'(16 * lane), 32'h4000 + 32'(lane), "FEC errors");
    end
    expect_read(12'h080, 32'h0, "beyond the counters");

    // COUNTER_CLEAR, one clk_cfg cycle a lane
    axi_write(COUNTER_CLEAR, 32'hFFFF_FFF5);
    repeat (4) @(posedge clk_cfg);
    check(clear_seen == 4'b0101 && clear_cycles == 1, "counter clear pulse");
    expect_read(COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR after a write");

    // Unmapped and read-only registers ignore writes
    axi_write(ID, 32'h0);
    axi_write(STATUS, 32'hFFFF_FFFF);
    axi_write(TRAINING, 32'hFFFF_FFFF);
    axi_write(12'h02C, 32'hFFFF_FFFF);
    expect_read(ID, 32'h4C54_0100, "ID after a write");
    expect_read(TRAINING, 32'h5500_0000, "TRAINING after a write");

    // Interrupt events
    lane_lock = 4'b1001;
    eb_overflow = 4'b0100;
    repeat (2) @(posedge clk_cfg);
    tx_underflow_toggle = 1'b1;
    cfg_slot();
    deskew_error = 1'b1;
    cfg_slot();
    deskew_error = 1'b0;
    repeat (6) @(posedge clk_cfg);
    expect_read(IRQ_STATUS, 32'h0000_000F, "IRQ_STATUS events");
    check(irq === 1'b1, "irq with events enabled");
    axi_write(IRQ_ENABLE, 32'h0000_0030);
    repeat (3) @(posedge clk_cfg);
    check(irq === 1'b0, "irq with events masked");
    axi_write(IRQ_ENABLE, 32'h0000_003F);

    // Write-1-clear with an event in the same cycle keeps that bit
    cfg_slot();
    write_start(IRQ_STATUS, 32'h0000_0003, 4'b0001);
    cfg_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    deskew_error  = 1'b1;
    cfg_slot();
    deskew_error  = 1'b0;
    while (!s_axi_bvalid) cfg_slot();
    cfg_slot();
    expect_read(IRQ_STATUS, 32'h0000_000D, "W1C with a same-cycle event");
    axi_write(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_read(IRQ_STATUS, 32'h0000_0000, "W1C of every bit");
    repeat (3) @(posedge clk_cfg);
    check(irq === 1'b0, "irq after clear");

    // Read and write of one register completing together
    cfg_slot();
    write_start(CUSTOM0, 32'h1234_5678, 4'hF);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = CUSTOM0;
    check(s_axi_awready && s_axi_wready && s_axi_arready, "slave idle before collision");
    fork
      write_finish();
      read_finish(data);
    join
    check(data == 32'h8899_AABB, $sformatf("collision read %08h, expected old value", data));
    expect_read(CUSTOM0, 32'h1234_5678, "value after collision");

    lane_lock = 4'b0001;
    repeat (4) @(posedge clk_cfg);
    cfg_slot();
    write_start(IRQ_STATUS, 32'h0000_0004, 4'hF);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = IRQ_STATUS;
    fork
      write_finish();
      read_finish(data);
    join
    check(data == 32'h0000_0004, $sformatf("collision W1C read %08h, expected 4", data));
    expect_read(IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after collision");

    // AW before W, W before AW
    cfg_slot();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = CUSTOM2;
    s_axi_bready  = 1'b1;
    repeat (3) cfg_slot();
    s_axi_awvalid = 1'b0;
    check(!s_axi_bvalid, "response before data");
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = 32'h0000_BEEF;
    s_axi_wstrb  = 4'hF;
    write_finish();
    expect_read(CUSTOM2, 32'h0000_BEEF, "address before data");
    cfg_slot();
    s_axi_wvalid = 1'b1;
    s_axi_wdata  = 32'h0000_CAFE;
    s_axi_wstrb  = 4'hF;
    repeat (3) cfg_slot();
    s_axi_wvalid = 1'b0;
    check(!s_axi_wready && !s_axi_bvalid, "second data accepted early");
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = CUSTOM2;
    write_finish();
    expect_read(CUSTOM2, 32'h0000_CAFE, "data before address");

    // Training register and controls in force from a snooped AUX write
    axi_write(CONTROL, 32'h0000_001F);
    aux_request(4'b1000, 20'h00101, 8'h02);
    #(time'(100) * CFG_PS * 4);
    aux_request(4'b1000, 20'h00000, 8'h00);
    aux_request(4'b1000, 20'h00102, 8'h23);
    repeat (4) @(posedge clk_cfg);
    expect_read(TRAINING, 32'h5523_0200, "TRAINING snooped");
    check(lane_enable == 4'b0011 && !scramble_enable && tx_pattern == 3'd3
          && check_pattern == 3'd3, "training controls in force");
    expect_read(STATUS, 32'h0003_2761, "STATUS pattern and scrambling in force");
    expect_read(IRQ_STATUS, 32'h0000_0020, "training pattern changed event");
    axi_write(CONTROL, 32'h0004_217C);
    repeat (4) @(posedge clk_cfg);
    check(lane_enable == 4'hC && scramble_enable && fec_enable && tx_pattern == 3'd2
          && check_pattern == 3'd4, "override over training");

    // rst_n with the slave idle and an AUX reply on the line
    lane_lock = 4'b0000;
    repeat (4) @(posedge clk_cfg);
    #(time'(1100) * CFG_PS * 4);
    fork
      aux_request(4'b1001, 20'hF0003, 8'h00);
    join
    wait (aux_tx_en === 1'b1);
    #(time'(20) * CFG_PS * 4);
    reset_pulse(1'b1, 8'b1101_0101, "rst_n during a reply");
    data = '1;

    // A write in the first cfg_phase cycle after release completes
    wait (cfg_phase === 1'b1);
    #(CORE_PS / 2);
    write_start(CUSTOM0, 32'hA5A5_0001, 4'hF);
    write_finish();
    expect_read(CUSTOM0, 32'hA5A5_0001, "write from the first cycle after rst_n");
    expect_read(TRAINING, 32'h5500_0000, "TRAINING after rst_n");
    check(!$isunknown(gated_outputs), "outputs known after rst_n");

    // Responses pending at cfg_rst_n and at rst_n
    axi_write(IRQ_ENABLE, 32'h0000_0004);
    lane_lock = 4'b0001;
    repeat (4) @(posedge clk_cfg);
    lane_lock = 4'b0000;
    repeat (4) @(posedge clk_cfg);
    cfg_slot();
    write_start(CUSTOM1, 32'h0, 4'hF);
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = ID;
    s_axi_rready  = 1'b0;
    repeat (3) cfg_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (3) cfg_slot();
    reset_pulse(1'b0, 8'b0010_1100, "cfg_rst_n with responses pending");
    repeat (10) cfg_slot();
    expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cfg_rst_n");
    axi_write(IRQ_ENABLE, 32'h0000_0004);
    lane_lock = 4'b0001;
    repeat (4) @(posedge clk_cfg);
    lane_lock = 4'b0000;
    repeat (4) @(posedge clk_cfg);
    cfg_slot();
    write_start(CUSTOM1, 32'h0, 4'hF);
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = ID;
    s_axi_rready  = 1'b0;
    repeat (3) cfg_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (3) cfg_slot();
    reset_pulse(1'b1, 8'b0010_1100, "rst_n with responses pending");
    repeat (12) cfg_slot();
    check(!s_axi_bvalid && !s_axi_rvalid && s_axi_awready && s_axi_arready,
          "slave idle after rst_n");

    // A cfg_rst_n glitch between edges must not show the responses or the
    // interrupt again before the synchronous reset has acted.
    axi_write(IRQ_ENABLE, 32'h0000_0004);
    lane_lock = 4'b0001;
    repeat (4) @(posedge clk_cfg);
    lane_lock = 4'b0000;
    repeat (4) @(posedge clk_cfg);
    cfg_slot();
    write_start(CUSTOM1, 32'h0, 4'hF);
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = ID;
    s_axi_rready  = 1'b0;
    repeat (3) cfg_slot();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (3) cfg_slot();
    check(s_axi_bvalid && s_axi_rvalid && irq, "responses and irq pending before the glitch");
    @(posedge clk_cfg);
    #(CORE_PS / 4);
    cfg_rst_n = 1'b0;
    #(CORE_PS / 2);
    cfg_rst_n = 1'b1;
    repeat (20) begin
      @(negedge clk_core);
      check(!s_axi_bvalid && !s_axi_rvalid && !irq,
            "response or irq shown again after a cfg_rst_n glitch");
    end

    if (errors == 0) begin
      $display("PASS axi_regs_tb");
    end else begin
      $display("FAIL axi_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'd400_000_000);
    $display("FAIL axi_regs_tb: watchdog");
    $finish;
  end

endmodule
