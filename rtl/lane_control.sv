// ----------------------------------------------------------------------------
// lane_control.sv : lane port registers, status and counters
// ----------------------------------------------------------------------------
module lane_control (
  input  logic        clk_core,
  input  logic        scan_en,

  // Controls from the top
  input  logic        ctl_rst,
  input  logic        ctl_tx_rst,
  input  logic        ctl_tx_release,
  input  logic        ctl_lane_en,
  input  logic        ctl_scramble_en,
  input  logic        ctl_fec_en,
  input  logic [2:0]  ctl_check_pattern,
  input  logic [2:0]  ctl_tx_pattern,
  input  logic [79:0] ctl_custom,
  input  logic        ctl_sub_en,
  input  logic [8:0]  ctl_sub_match,
  input  logic [8:0]  ctl_sub_value,
  input  logic        ctl_count_clear,

  // Controls in force
  output logic [4:0]  unit_rst,
  output logic        tx_write_rst,
  output logic        tx_writer_release,
  output logic        scramble_en,
  output logic        fec_en,
  output logic [2:0]  check_pattern,
  output logic [2:0]  tx_pattern,
  output logic [79:0] custom,
  output logic        sub_en,
  output logic [8:0]  sub_match,
  output logic [8:0]  sub_value,
  output logic        count_clear,

  // Deskew write port
  input  logic        rx_valid,
  input  logic [10:0] rx_slot,
  input  logic        rx_sr,
  input  logic        rx_fec_start,
  output logic        dsk_wr_valid,
  output logic [10:0] dsk_wr_slot,
  output logic        dsk_wr_sr,
  output logic        dsk_wr_fec_start,
  output logic        dsk_wr_up,

  // Deskew read port
  input  logic        dsk_rd_valid,
  input  logic [10:0] dsk_rd_slot,
  output logic        tx_valid,
  output logic [10:0] tx_slot,

  // Status sources
  input  logic        rx_lock,
  input  logic        rx_eb_drop_toggle,
  input  logic        eb_read_ready,
  input  logic        symbol_valid,
  input  logic        code_violation,
  input  logic        disparity_error,
  input  logic        check_lock,
  input  logic [15:0] symbol_errors,
  input  logic [15:0] fec_errors,

  // Status to the top
  output logic        sts_lock,
  output logic        sts_check_lock,
  output logic [15:0] sts_symbol_errors,
  output logic [15:0] sts_code_errors,
  output logic [15:0] sts_disparity_errors,
  output logic [15:0] sts_fec_errors,
  output logic        sts_eb_overflow
);

  import lttpr_pkg::*;

  // ==========================================================================
  // Control port registers
  // ==========================================================================

  // Input port registers carry no reset, so that nothing lies between pin
  // and flop.
  logic core_rst;
  logic lane_en;
  logic sub_en_q;

  always_ff @(posedge clk_core) begin
    core_rst          <= ctl_rst;
    tx_write_rst      <= ctl_tx_rst;
    tx_writer_release <= ctl_tx_release;
    lane_en           <= ctl_lane_en;
    scramble_en       <= ctl_scramble_en;
    fec_en            <= ctl_fec_en;
    check_pattern     <= ctl_check_pattern;
    tx_pattern        <= ctl_tx_pattern;
    sub_en_q          <= ctl_sub_en;
    count_clear       <= ctl_count_clear;
  end

  // One reset register for each group of units, to keep the fanout of each
  // reset net within the cycle. Units leave reset one cycle after this block.
  always_ff @(posedge clk_core) begin
    unit_rst <= {5{core_rst}};
  end

  // The custom pattern loads only while a unit uses it. The pattern units
  // take a mode change one cycle after its port register, so they never
  // read a stale pattern.
  logic custom_clk;

  clock_gate u_custom_gate (
    .clk         (clk_core),
    .enable      (check_pattern == PATTERN_CUSTOM || tx_pattern == PATTERN_CUSTOM),
    .test_enable (scan_en),
    .gated_clk   (custom_clk)
  );

  always_ff @(posedge custom_clk) begin
    custom <= ctl_custom;
  end

  // Match and value load only while substitution is on. Its enable is
  // delayed one cycle to follow them.
  logic substitute_clk;

  clock_gate u_substitute_gate (
    .clk         (clk_core),
    .enable      (sub_en_q),
    .test_enable (scan_en),
    .gated_clk   (substitute_clk)
  );

  always_ff @(posedge substitute_clk) begin
    sub_match <= ctl_sub_match;
    sub_value <= ctl_sub_value;
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      sub_en <= 1'b0;
    end else begin
      sub_en <= sub_en_q;
    end
  end

  // ==========================================================================
  // Deskew ports
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      dsk_wr_valid     <= 1'b0;
      dsk_wr_slot      <= '0;
      dsk_wr_sr        <= 1'b0;
      dsk_wr_fec_start <= 1'b0;
    end else begin
      dsk_wr_valid     <= rx_valid && lane_en;
      dsk_wr_slot      <= rx_slot;
      dsk_wr_sr        <= rx_sr;
      dsk_wr_fec_start <= rx_fec_start;
    end
  end

  always_ff @(posedge clk_core) begin
    tx_valid <= dsk_rd_valid;
    tx_slot  <= dsk_rd_slot;
  end

  // ==========================================================================
  // Status from the receive clock
  // ==========================================================================

  logic lock_sync;
  logic overflow_sync;
  logic overflow_seen_q;

  sync_bit #(
    .WIDTH (2)
  ) u_rx_status_sync (
    .clk (clk_core),
    .d   ({rx_eb_drop_toggle, rx_lock}),
    .q   ({overflow_sync, lock_sync})
  );

  // Each change of the buffer's toggle is a dropped word. A change while
  // the reader is in reset is the toggle's own clear and is ignored. A new
  // event wins over a clear in the same cycle.
  logic overflow_event;

  assign overflow_event = (overflow_sync != overflow_seen_q) && eb_read_ready;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      overflow_seen_q <= 1'b0;
      sts_eb_overflow <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_sync;
      sts_eb_overflow <= overflow_event || (sts_eb_overflow && !count_clear);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      sts_lock       <= 1'b0;
      sts_check_lock <= 1'b0;
      dsk_wr_up      <= 1'b0;
    end else begin
      sts_lock       <= lock_sync;
      sts_check_lock <= check_lock;
      dsk_wr_up      <= lock_sync && lane_en && eb_read_ready;
    end
  end

  // ==========================================================================
  // Code and disparity error counters
  // ==========================================================================

  logic        code_event_q;
  logic        disparity_event_q;
  logic [15:0] code_errors;
  logic [15:0] disparity_errors;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      code_event_q      <= 1'b0;
      disparity_event_q <= 1'b0;
    end else begin
      code_event_q      <= symbol_valid && code_violation;
      disparity_event_q <= symbol_valid && disparity_error;
    end
  end

  saturating_counter u_code_errors (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .clear     (count_clear),
    .increment (code_event_q),
    .count     (code_errors)
  );

  saturating_counter u_disparity_errors (
    .clk       (clk_core),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .clear     (count_clear),
    .increment (disparity_event_q),
    .count     (disparity_errors)
  );

  // ==========================================================================
  // Counter export
  // ==========================================================================

  // Each export register is clocked only when its counter has moved.
  logic [3:0][15:0] counts;
  logic [3:0][15:0] exports;

  assign counts = {fec_errors, disparity_errors, code_errors, symbol_errors};

  for (genvar index = 0; index < 4; index++) begin : g_export
    logic        export_clk;
    logic [15:0] export_q;

    clock_gate u_export_gate (
      .clk         (clk_core),
      .enable      (core_rst || counts[index] != export_q),
      .test_enable (scan_en),
      .gated_clk   (export_clk)
    );

    always_ff @(posedge export_clk) begin
      if (core_rst) begin
        export_q <= '0;
      end else begin
        export_q <= counts[index];
      end
    end

    assign exports[index] = export_q;
  end

  assign sts_symbol_errors    = exports[0];
  assign sts_code_errors      = exports[1];
  assign sts_disparity_errors = exports[2];
  assign sts_fec_errors       = exports[3];

endmodule
