// ----------------------------------------------------------------------------
// rx_decoder.sv : paired 8b/10b decode with parity framing
// ----------------------------------------------------------------------------
module rx_decoder (
  input  logic        clk_rx,
  input  logic        rst_n,
  input  logic [19:0] aligned_data,
  input  logic        aligned_valid,
  output logic [49:0] symbol_pair,
  output logic        symbol_valid,
  output logic [1:0]  violation
);

  import lttpr_pkg::*;

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  // Everything here is independent of the running disparity, so the lookup
  // gets a stage of its own and the disparity chain starts from registers.
  logic [1:0][7:0] lookup_value;
  logic [1:0]      lookup_control;
  logic [1:0]      lookup_negative;
  logic [1:0]      lookup_positive;
  logic [1:0]      lookup_set;
  logic [1:0]      lookup_next;

  for (genvar group = 0; group < 2; group++) begin : g_lookup
    decode_8b10b u_decode (
      .code           (aligned_data[group*10 +: 10]),
      .value          (lookup_value[group]),
      .control        (lookup_control[group]),
      .legal_negative (lookup_negative[group]),
      .legal_positive (lookup_positive[group]),
      .rd_set         (lookup_set[group]),
      .rd_next        (lookup_next[group])
    );
  end

  logic [1:0][9:0] code_q;
  logic [1:0][7:0] value_q;
  logic [1:0]      control_q;
  logic [1:0]      negative_q;
  logic [1:0]      positive_q;
  logic [1:0]      set_q;
  logic [1:0]      next_q;
  logic            decoded_valid_q;

  always_ff @(posedge clk_rx) begin
    if (!rst_n) begin
      code_q          <= '0;
      value_q         <= '0;
      control_q       <= '0;
      negative_q      <= '0;
      positive_q      <= '0;
      set_q           <= '0;
      next_q          <= '0;
      decoded_valid_q <= 1'b0;
    end else begin
      code_q          <= aligned_data;
      value_q         <= lookup_value;
      control_q       <= lookup_control;
      negative_q      <= lookup_negative;
      positive_q      <= lookup_positive;
      set_q           <= lookup_set;
      next_q          <= lookup_next;
      decoded_valid_q <= aligned_valid;
    end
  end

  // ==========================================================================
  // Disparity chain and parity framing
  // ==========================================================================

  logic       rd_q;
  logic       known_q;
  logic [3:0] parity_left_q;

  logic [2:0]      chain_rd;
  logic [2:0]      chain_known;
  logic [2:0][3:0] chain_left;
  logic [1:0]      group_rd;
  logic [1:0]      group_legal;
  logic [1:0]      group_other;
  logic [1:0]      group_parity;
  logic [1:0]      group_violation;
  logic [1:0]      group_disparity;
  logic [1:0]      group_sr;
  logic [1:0]      group_pm;

  assign chain_rd[0]    = rd_q;
  assign chain_known[0] = known_q;
  assign chain_left[0]  = parity_left_q;

  // Until a group has set the disparity, each group is taken at the
  // disparity for which it is legal, so a fresh lock counts no disparity
  // error.
  for (genvar group = 0; group < 2; group++) begin : g_chain
    logic adopted_rd;

    assign adopted_rd             = positive_q[group] && !negative_q[group];
    assign group_parity[group]    = chain_left[group] != 4'd0;
    assign group_rd[group]        = chain_known[group] ? chain_rd[group] : adopted_rd;
    assign group_legal[group]     = group_rd[group] ? positive_q[group] : negative_q[group];
    assign group_other[group]     = group_rd[group] ? negative_q[group] : positive_q[group];
    assign group_violation[group] = !group_parity[group] && !group_legal[group] && !group_other[group];
    assign group_disparity[group] = !group_parity[group] && !group_legal[group] && group_other[group];
    assign group_sr[group]        = !group_parity[group] && group_legal[group] && control_q[group] && (value_q[group] == BYTE_SR);
    assign group_pm[group]        = !group_parity[group] && group_legal[group] && control_q[group] && (value_q[group] == BYTE_PM);

    // Parity groups pass the disparity through and count down the frame
    assign chain_rd[group + 1]    = (set_q[group] && !group_parity[group]) ? next_q[group] : group_rd[group];
    assign chain_known[group + 1] = chain_known[group] || (set_q[group] && !group_parity[group]);
    assign chain_left[group + 1]  = group_parity[group] ? chain_left[group] - 4'd1 : (group_pm[group] ? 4'(FEC_PARITY_GROUPS) : 4'd0);
  end

  always_ff @(posedge clk_rx) begin
    if (!rst_n || !decoded_valid_q) begin
      rd_q          <= 1'b0;
      known_q       <= 1'b0;
      parity_left_q <= 4'd0;
    end else begin
      rd_q          <= chain_rd[2];
      known_q       <= chain_known[2];
      parity_left_q <= chain_left[2];
    end
  end

  // ==========================================================================
  // Symbol register
  // ==========================================================================

  // Symbol fields, low to high: code, byte, K, RD, cv, de, sr, pm, par
  logic [1:0][24:0] symbol_q;
  logic             symbol_valid_q;

  always_ff @(posedge clk_rx) begin
    if (!rst_n || !decoded_valid_q) begin
      symbol_q       <= '0;
      symbol_valid_q <= 1'b0;
    end else begin
      for (int group = 0; group < 2; group++) begin
        symbol_q[group] <= {group_parity[group],
                            group_pm[group],
                            group_sr[group],
                            group_disparity[group],
                            group_violation[group],
                            group_rd[group],
                            control_q[group],
                            value_q[group],
                            code_q[group]};
      end
      symbol_valid_q <= 1'b1;
    end
  end

  assign symbol_pair  = symbol_q;
  assign symbol_valid = symbol_valid_q;
  assign violation    = {symbol_q[1][20], symbol_q[0][20]};

endmodule
