// ----------------------------------------------------------------------------
// band_ports.sv : one lane's control and status port registers
// ----------------------------------------------------------------------------
module band_ports (
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        tx_core_rst,
  input  logic        tx_release,
  input  logic        cfg_hold,
  input  logic        band_phase,

  // Controls in force, clk_cfg registers
  input  logic        lane_enable,
  input  logic        scramble_enable,
  input  logic        fec_enable,
  input  logic [2:0]  check_pattern,
  input  logic [2:0]  tx_pattern,
  input  logic [79:0] custom_pattern,
  input  logic        substitute_enable,
  input  logic [8:0]  substitute_match,
  input  logic [8:0]  substitute_value,
  input  logic        counter_clear,

  // Lane control ports
  output logic        ctl_rst,
  output logic        ctl_tx_rst,
  output logic        ctl_tx_release,
  output logic        ctl_lane_en,
  output logic        ctl_scramble_en,
  output logic        ctl_fec_en,
  output logic [2:0]  ctl_check_pattern,
  output logic [2:0]  ctl_tx_pattern,
  output logic [79:0] ctl_custom,
  output logic        ctl_sub_en,
  output logic [8:0]  ctl_sub_match,
  output logic [8:0]  ctl_sub_value,
  output logic        ctl_count_clear,

  // Lane status ports
  input  logic        sts_lock,
  input  logic        sts_check_lock,
  input  logic [15:0] sts_symbol_errors,
  input  logic [15:0] sts_code_errors,
  input  logic [15:0] sts_disparity_errors,
  input  logic [15:0] sts_fec_errors,
  input  logic        sts_eb_overflow,

  // Status to the register file
  output logic        lock,
  output logic        check_lock,
  output logic [15:0] symbol_errors,
  output logic [15:0] code_errors,
  output logic [15:0] disparity_errors,
  output logic [15:0] fec_errors,
  output logic        eb_overflow
);

  // ==========================================================================
  // Resets and release
  // ==========================================================================
  logic rst_q;
  logic tx_rst_q;
  logic tx_release_q;

  always_ff @(posedge clk_core) begin
    rst_q    <= core_rst;
    tx_rst_q <= tx_core_rst;
    if (core_rst) begin
      tx_release_q <= 1'b0;
    end else begin
      tx_release_q <= tx_release;
    end
  end

  assign ctl_rst        = rst_q;
  assign ctl_tx_rst     = tx_rst_q;
  assign ctl_tx_release = tx_release_q;

  // ==========================================================================
  // Controls
  // ==========================================================================
  // The counter clear is taken only at a core edge between two clk_cfg
  // edges, so that one clk_cfg pulse gives one core pulse.
  logic        lane_enable_q;
  logic        scramble_enable_q;
  logic        fec_enable_q;
  logic [2:0]  check_pattern_q;
  logic [2:0]  tx_pattern_q;
  logic [79:0] custom_pattern_q;
  logic        substitute_enable_q;
  logic [8:0]  substitute_match_q;
  logic [8:0]  substitute_value_q;
  logic        counter_clear_q;

  always_ff @(posedge clk_core) begin
    if (cfg_hold) begin
      lane_enable_q       <= 1'b1;
      scramble_enable_q   <= 1'b1;
      fec_enable_q        <= 1'b0;
      check_pattern_q     <= '0;
      tx_pattern_q        <= '0;
      custom_pattern_q    <= '0;
      substitute_enable_q <= 1'b0;
      substitute_match_q  <= '0;
      substitute_value_q  <= '0;
      counter_clear_q     <= 1'b0;
    end else begin
      lane_enable_q       <= lane_enable;
      scramble_enable_q   <= scramble_enable;
      fec_enable_q        <= fec_enable;
      check_pattern_q     <= check_pattern;
      tx_pattern_q        <= tx_pattern;
      custom_pattern_q    <= custom_pattern;
      substitute_enable_q <= substitute_enable;
      substitute_match_q  <= substitute_match;
      substitute_value_q  <= substitute_value;
      counter_clear_q     <= counter_clear & ~band_phase;
    end
  end

  assign ctl_lane_en       = lane_enable_q;
  assign ctl_scramble_en   = scramble_enable_q;
  assign ctl_fec_en        = fec_enable_q;
  assign ctl_check_pattern = check_pattern_q;
  assign ctl_tx_pattern    = tx_pattern_q;
  assign ctl_custom        = custom_pattern_q;
  assign ctl_sub_en        = substitute_enable_q;
  assign ctl_sub_match     = substitute_match_q;
  assign ctl_sub_value     = substitute_value_q;
  assign ctl_count_clear   = counter_clear_q;

  // ==========================================================================
  // Status
  // ==========================================================================
  logic        lock_q;
  logic        check_lock_q;
  logic [15:0] symbol_errors_q;
  logic [15:0] code_errors_q;
  logic [15:0] disparity_errors_q;
  logic [15:0] fec_errors_q;
  logic        eb_overflow_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      lock_q             <= 1'b0;
      check_lock_q       <= 1'b0;
      symbol_errors_q    <= '0;
      code_errors_q      <= '0;
      disparity_errors_q <= '0;
      fec_errors_q       <= '0;
      eb_overflow_q      <= 1'b0;
    end else begin
      lock_q             <= sts_lock;
      check_lock_q       <= sts_check_lock;
      symbol_errors_q    <= sts_symbol_errors;
      code_errors_q      <= sts_code_errors;
      disparity_errors_q <= sts_disparity_errors;
      fec_errors_q       <= sts_fec_errors;
      eb_overflow_q      <= sts_eb_overflow;
    end
  end

  assign lock             = lock_q;
  assign check_lock       = check_lock_q;
  assign symbol_errors    = symbol_errors_q;
  assign code_errors      = code_errors_q;
  assign disparity_errors = disparity_errors_q;
  assign fec_errors       = fec_errors_q;
  assign eb_overflow      = eb_overflow_q;

endmodule
