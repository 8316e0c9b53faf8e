// ----------------------------------------------------------------------------
// reset_x_tb.sv : four-state check of the control outputs through rst_n
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  import lttpr_pkg::*;

  localparam real CORE_PERIOD = 0.941;
  localparam real RX_PERIOD   = 2.469;
  localparam real TX_PERIOD   = 2.469;
  localparam real RELEASE     = 200.123;
  localparam real RUN_AFTER   = 2000.0;
  localparam real RESET_HOLD  = 100.0;
  localparam int  MAX_REPORTS = 10;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                   clk_core = 1'b0;
  logic                   rst_n;
  logic                   clk_test = 1'b0;
  logic                   test_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   cfg_phase;
  logic                   cfg_rst_n = 1'b1;
  logic                   s_axi_awvalid = 1'b0;
  logic                   s_axi_awready;
  logic [11:0]            s_axi_awaddr = 12'h004;
  logic [2:0]             s_axi_awprot = 3'd0;
  logic                   s_axi_wvalid = 1'b0;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata = 32'd0;
  logic [3:0]             s_axi_wstrb = 4'hf;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready = 1'b1;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid = 1'b0;
  logic                   s_axi_arready;
  logic [11:0]            s_axi_araddr = 12'h000;
  logic [2:0]             s_axi_arprot = 3'd0;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready = 1'b1;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   irq;
  logic                   aux_rx = 1'b0;
  logic                   aux_tx;
  logic                   aux_tx_en;
  logic [3:0]             clk_rx = '0;
  logic [3:0]             rx_rst_n = '1;
  logic [3:0][19:0]       rx_data = '0;
  logic                   clk_tx = 1'b0;
  logic                   tx_rst_n = 1'b1;
  logic [3:0][19:0]       tx_data;

  lttpr dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_test      (clk_test),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_phase     (cfg_phase),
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
    .aux_rx        (aux_rx),
    .aux_tx        (aux_tx),
    .aux_tx_en     (aux_tx_en),
    .clk_rx0       (clk_rx[0]),
    .clk_rx1       (clk_rx[1]),
    .clk_rx2       (clk_rx[2]),
    .clk_rx3       (clk_rx[3]),
    .rx0_rst_n     (rx_rst_n[0]),
    .rx1_rst_n     (rx_rst_n[1]),
    .rx2_rst_n     (rx_rst_n[2]),
    .rx3_rst_n     (rx_rst_n[3]),
    .rx0_data      (rx_data[0]),
    .rx1_data      (rx_data[1]),
    .rx2_data      (rx_data[2]),
    .rx3_data      (rx_data[3]),
    .clk_tx        (clk_tx),
    .tx_rst_n      (tx_rst_n),
    .tx0_data      (tx_data[0]),
    .tx1_data      (tx_data[1]),
    .tx2_data      (tx_data[2]),
    .tx3_data      (tx_data[3])
  );

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(TX_PERIOD / 2) clk_tx = ~clk_tx;
  always #2.5 clk_test = ~clk_test;

  // Every lane receives frames of a BS, an SR and D10.2 fill, so that the
  // lanes lock and deskew and the TX ports carry data before the second
  // reset. Only the BS changes the running disparity.
  localparam int FRAME = 64;

  function automatic logic [9:0] code_group(int position, logic disparity);
    case (position)
      0:       return disparity ? 10'h283 : 10'h17C;
      1:       return disparity ? 10'h343 : 10'h0BC;
      default: return 10'h2AA;
    endcase
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx
    initial begin
      #(0.31 * (lane + 1));
      forever #(RX_PERIOD / 2) clk_rx[lane] = ~clk_rx[lane];
    end

    int   position = 0;
    logic disparity = 1'b0;

    always @(posedge clk_rx[lane]) begin
      logic [19:0] word;

      for (int half = 0; half < 2; half++) begin
        word[10 * half +: 10] = code_group(position, disparity);
        disparity ^= position == 0;
        position = (position + 1) % FRAME;
      end
      rx_data[lane] <= word;
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================
  logic checking = 1'b0;
  real  reset_fell = 0.0;
  int   failures = 0;
  int   phase_pulses = 0;
  int   active_at_fall = 0;
  int   tx_words = 0;

  task automatic check_output(string name, logic [19:0] value);
    string problem;

    problem = "";
    if ($isunknown(value)) begin
      problem = "unknown";
    end else if (!rst_n && $realtime >= reset_fell + CORE_PERIOD && value != '0) begin
      problem = "active in reset";
    end
    if (problem != "") begin
      failures++;
      if (failures <= MAX_REPORTS) begin
        $display("reset X check: %s = %h %s at %0.3f ns", name, value, problem, $realtime);
      end
    end
  endtask

  task automatic check_all();
    check_output("s_axi_awready", 20'(s_axi_awready));
    check_output("s_axi_wready", 20'(s_axi_wready));
    check_output("s_axi_bvalid", 20'(s_axi_bvalid));
    check_output("s_axi_arready", 20'(s_axi_arready));
    check_output("s_axi_rvalid", 20'(s_axi_rvalid));
    check_output("irq", 20'(irq));
    check_output("aux_tx_en", 20'(aux_tx_en));
    check_output("aux_tx", 20'(aux_tx));
    check_output("cfg_phase", 20'(cfg_phase));
    for (int lane = 0; lane < 4; lane++) begin
      check_output($sformatf("tx%0d_data", lane), tx_data[lane]);
    end
  endtask

  function automatic int active_outputs();
    return int'(s_axi_awready === 1'b1) + int'(s_axi_wready === 1'b1) + int'(s_axi_bvalid === 1'b1)
         + int'(s_axi_arready === 1'b1) + int'(s_axi_rvalid === 1'b1) + int'(irq === 1'b1)
         + int'(aux_tx_en === 1'b1) + int'(aux_tx === 1'b1) + int'(cfg_phase === 1'b1)
         + int'(tx_data[0] != '0) + int'(tx_data[1] != '0) + int'(tx_data[2] != '0) + int'(tx_data[3] != '0);
  endfunction

  always @(s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
           irq, aux_tx_en, aux_tx, cfg_phase, tx_data, rst_n) begin
    if (checking) begin
      check_all();
    end
  end

  always @(posedge cfg_phase) begin
    if (rst_n) begin
      phase_pulses++;
    end
  end

  always @(tx_data) begin
    if (tx_data != '0) begin
      tx_words++;
    end
  end

  // Power-up reset, then a second one on the running block. The first
  // assignment is nonblocking so that every process waits on its event
  // control before rst_n steps from X to 0, which is then a falling edge to
  // all of them.
  initial begin
    rst_n <= 1'b0;
    #(CORE_PERIOD);
    checking = 1'b1;
    check_all();
    #(RELEASE - CORE_PERIOD);
    rst_n = 1'b1;
    #(RUN_AFTER);

    active_at_fall = active_outputs();
    rst_n = 1'b0;
    reset_fell = $realtime;
    #(CORE_PERIOD);
    check_all();
    #(RESET_HOLD - CORE_PERIOD);
    rst_n = 1'b1;
    #(RUN_AFTER);
    check_all();
    checking = 1'b0;

    // A block held in reset, or lanes that never send, would pass the rest.
    if (phase_pulses < 100 || tx_words == 0) begin
      failures++;
      $display("reset X check: the block did not run, cfg_phase rose %0d times, TX words changed %0d times",
               phase_pulses, tx_words);
    end
    if (failures == 0) begin
      $display("reset X check: PASS, 13 outputs known from %0.3f ns, low in both resets from one core period on, known for %0.0f ns after each release",
               CORE_PERIOD, RUN_AFTER);
      $display("reset X check: %0d outputs active when the second reset fell, cfg_phase rose %0d times, TX words changed %0d times",
               active_at_fall, phase_pulses, tx_words);
      $finish;
    end
    $display("reset X check: FAIL, %0d faults", failures);
    $fatal(1, "reset X check failed");
  end

endmodule
