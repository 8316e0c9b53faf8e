// ----------------------------------------------------------------------------
// fec_tracker.sv : FEC block framing and RS(254,250) syndrome check
// ----------------------------------------------------------------------------
module fec_tracker (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fec_en,
  input  logic        count_clear,
  input  logic        in_valid,
  input  logic [9:0]  in_code,
  input  logic        in_pm,
  output logic        out_fec_start,
  output logic [15:0] errors
);

  import lttpr_pkg::*;

  logic       framed_q;
  logic       parity_q;
  logic [2:0] parity_count_q;
  logic [8:0] data_count_q;
  logic       data_last_q;
  logic       data_exact_q;
  logic       data_over_q;
  logic       checking_q;
  logic       start_pending_q;
  logic [1:0] first_q;
  logic [1:0] check_q;
  logic       short_q;
  logic       short_second_q;
  logic       error_q;

  logic       marker;
  logic       parity_symbol;
  logic       data_symbol;
  logic       interleave;
  logic [1:0] update;
  logic [1:0] nonzero;
  logic [9:0] syndrome [2][4];
  logic [9:0] product [2][4];

  // Symbol role
  assign marker        = in_valid && fec_en && !parity_q && in_pm;
  assign parity_symbol = in_valid && fec_en && parity_q;
  assign data_symbol   = in_valid && fec_en && framed_q && !parity_q && !in_pm;
  assign interleave    = parity_q ? parity_count_q[0] : data_count_q[0];
  assign update[0]     = (data_symbol || parity_symbol) && !interleave;
  assign update[1]     = (data_symbol || parity_symbol) && interleave;

  // Framing: every PM opens eight parity groups, and the symbol after them
  // starts a block. Only a block of exactly 500 data groups is checked.
  always_ff @(posedge clk) begin
    if (rst || !fec_en) begin
      framed_q        <= 1'b0;
      parity_q        <= 1'b0;
      parity_count_q  <= '0;
      data_count_q    <= '0;
      data_last_q     <= 1'b0;
      data_exact_q    <= 1'b0;
      data_over_q     <= 1'b0;
      checking_q      <= 1'b0;
      start_pending_q <= 1'b0;
      first_q         <= '0;
    end else if (in_valid) begin
      start_pending_q <= 1'b0;
      if (marker) begin
        framed_q       <= 1'b1;
        parity_q       <= 1'b1;
        parity_count_q <= '0;
        checking_q     <= framed_q && data_exact_q;
      end else if (parity_q) begin
        parity_count_q <= parity_count_q + 3'd1;
        if (parity_count_q == 3'd7) begin
          parity_q        <= 1'b0;
          data_count_q    <= '0;
          data_last_q     <= 1'b0;
          data_exact_q    <= 1'b0;
          data_over_q     <= 1'b0;
          start_pending_q <= 1'b1;
          first_q         <= 2'b11;
        end
      end else if (framed_q) begin
        data_count_q             <= data_count_q + 9'd1;
        data_last_q              <= (data_count_q == 9'(FEC_DATA_GROUPS - 2));
        data_exact_q             <= data_last_q && !data_over_q;
        data_over_q              <= data_over_q || data_exact_q;
        first_q[data_count_q[0]] <= 1'b0;
      end
    end
  end

  // Block start, aligned with the descrambler output
  always_ff @(posedge clk) begin
    if (rst) begin
      out_fec_start <= 1'b0;
    end else begin
      out_fec_start <= in_valid && fec_en && start_pending_q;
    end
  end

  // Syndromes S_j = R(a^j) by Horner's rule, one unit per interleave
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | update[unit]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar power = 0; power < 4; power++) begin : g_power
      logic [9:0] register_q;

      gf_multiply_constant #(
        .FACTOR (10'(1 << power))
      ) u_multiply (
        .value   (syndrome[unit][power]),
        .product (product[unit][power])
      );

      // The first symbol of a codeword starts from zero.
      always_ff @(posedge gated_clk) begin
        if (rst) begin
          register_q <= '0;
        end else begin
          register_q <= (first_q[unit] ? 10'd0 : product[unit][power]) ^ in_code;
        end
      end

      assign syndrome[unit][power] = register_q;
    end

    assign nonzero[unit] = (syndrome[unit][0] != '0) || (syndrome[unit][1] != '0)
                        || (syndrome[unit][2] != '0) || (syndrome[unit][3] != '0);
  end

  // Interleave 0 ends at the seventh parity group, interleave 1 at the
  // eighth. A PM after any other data count fails both codewords, counted
  // in two cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q        <= '0;
      short_q        <= 1'b0;
      short_second_q <= 1'b0;
      error_q        <= 1'b0;
    end else begin
      check_q[0]     <= parity_symbol && checking_q && (parity_count_q == 3'd6);
      check_q[1]     <= parity_symbol && checking_q && (parity_count_q == 3'd7);
      short_q        <= marker && framed_q && !data_exact_q;
      short_second_q <= short_q;
      error_q        <= (check_q[0] && nonzero[0]) || (check_q[1] && nonzero[1]) || short_q || short_second_q;
    end
  end

  // Codeword errors
  saturating_counter u_errors (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (count_clear),
    .increment (error_q),
    .count     (errors)
  );

endmodule
