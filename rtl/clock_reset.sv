// ----------------------------------------------------------------------------
// clock_reset.sv : root clock muxes, clk_cfg divider and resets
// ----------------------------------------------------------------------------
module clock_reset (
  // Clock ports
  input  logic       clk_core,
  input  logic [3:0] clk_rx,
  input  logic       clk_tx,
  input  logic       clk_test,
  input  logic       test_mode,

  // Reset ports
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  input  logic       tx_rst_n,

  // Clock roots
  output logic       clk_core_root,
  output logic       clk_cfg_root,
  output logic [3:0] clk_rx_root,
  output logic       clk_tx_root,

  // clk_core domain
  output logic       core_rst,
  output logic       tx_core_rst,
  output logic       cfg_hold,
  output logic       cfg_phase,
  output logic       band_phase,
  input  logic       tx_ready_all,
  output logic       tx_release,

  // clk_cfg domain
  output logic       cfg_rst,
  output logic       cfg_port_enable,

  // clk_tx domain
  output logic       tx_rst
);

  // ==========================================================================
  // Root clock muxes
  // ==========================================================================
  logic divider_q;
  logic clk_cfg_divided;

  clock_mux u_core_mux (
    .clk_func    (clk_core),
    .clk_test    (clk_test),
    .select_test (test_mode),
    .clk_out     (clk_core_root)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_mux
    clock_mux u_rx_mux (
      .clk_func    (clk_rx[lane]),
      .clk_test    (clk_test),
      .select_test (test_mode),
      .clk_out     (clk_rx_root[lane])
    );
  end

  clock_mux u_tx_mux (
    .clk_func    (clk_tx),
    .clk_test    (clk_test),
    .select_test (test_mode),
    .clk_out     (clk_tx_root)
  );

  // The generated clk_cfg is defined on this buffer's output.
  clock_buf u_cfg_buf (
    .clk_in  (divider_q),
    .clk_out (clk_cfg_divided)
  );

  clock_mux u_cfg_mux (
    .clk_func    (clk_cfg_divided),
    .clk_test    (clk_test),
    .select_test (test_mode),
    .clk_out     (clk_cfg_root)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic tx_core_rst_sync_n;
  logic cfg_rst_async_n;
  logic cfg_rst_sync_n;
  logic tx_rst_sync_n;
  logic cfg_reset_in_n;
  logic tx_reset_in_n;

  assign cfg_reset_in_n = rst_n & cfg_rst_n;
  assign tx_reset_in_n  = rst_n & tx_rst_n;

  reset_sync u_core_reset (
    .clk         (clk_core_root),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  // tx_rst_n into clk_core, once for all four lanes. Only the synchronous
  // output is used, so that assertion never reaches running core logic
  // between clock edges.
  reset_sync u_tx_core_reset (
    .clk         (clk_core_root),
    .rst_in_n    (tx_reset_in_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (tx_core_rst_sync_n)
  );

  reset_sync u_cfg_reset (
    .clk         (clk_cfg_root),
    .rst_in_n    (cfg_reset_in_n),
    .test_mode   (test_mode),
    .rst_async_n (cfg_rst_async_n),
    .rst_sync_n  (cfg_rst_sync_n)
  );

  reset_sync u_tx_reset (
    .clk         (clk_tx_root),
    .rst_in_n    (tx_reset_in_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (tx_rst_sync_n)
  );

  assign core_rst    = ~core_rst_sync_n;
  assign tx_core_rst = ~tx_core_rst_sync_n;
  assign cfg_rst     = ~cfg_rst_sync_n;
  assign tx_rst      = ~tx_rst_sync_n;

  // Output gates open only once the synchronous reset has acted. The
  // synchronous stages can hold a value from before the reset while clk_cfg
  // is stopped, so the clock-free output alone would open too early.
  logic core_port_enable;

  assign core_port_enable = core_rst_async_n & core_rst_sync_n;
  assign cfg_port_enable  = cfg_rst_async_n & cfg_rst_sync_n;

  // ==========================================================================
  // clk_cfg divider and phase
  // ==========================================================================
  logic divider_enable_q;
  logic cfg_phase_q;
  logic band_phase_q;

  always_ff @(posedge clk_core_root) begin
    if (core_rst) begin
      divider_enable_q <= 1'b0;
      divider_q        <= 1'b0;
      cfg_phase_q      <= 1'b0;
      band_phase_q     <= 1'b0;
    end else begin
      divider_enable_q <= 1'b1;
      divider_q        <= divider_enable_q & ~divider_q;
      cfg_phase_q      <= ~divider_enable_q | divider_q;
      band_phase_q     <= ~divider_enable_q | divider_q;
    end
  end

  output_gate u_phase_gate (
    .data_in     (cfg_phase_q),
    .rst_async_n (core_port_enable),
    .data_out    (cfg_phase)
  );

  assign band_phase = band_phase_q;

  // ==========================================================================
  // clk_cfg reset seen from clk_core
  // ==========================================================================
  // After rst_n, clk_core leaves reset before clk_cfg has run its own reset,
  // so the lane controls are held until the clk_cfg reset has been seen to
  // assert and release.
  logic cfg_seen_q;
  logic cfg_hold_q;

  always_ff @(posedge clk_core_root) begin
    if (core_rst) begin
      cfg_seen_q <= 1'b0;
      cfg_hold_q <= 1'b1;
    end else begin
      cfg_seen_q <= cfg_seen_q | ~cfg_rst_sync_n;
      cfg_hold_q <= ~cfg_seen_q | ~cfg_rst_sync_n;
    end
  end

  assign cfg_hold = cfg_hold_q;

  // ==========================================================================
  // TX release
  // ==========================================================================
  sync_bit u_release_sync (
    .clk (clk_core_root),
    .d   (tx_ready_all),
    .q   (tx_release)
  );

endmodule
