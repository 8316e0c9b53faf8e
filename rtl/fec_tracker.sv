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

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    DATA   = 2'd1,
    MARKER = 2'd2,
    PARITY = 2'd3
  } state_t;

  state_t     state_q;
  logic [8:0] data_count_q;
  logic       data_last_q;
  logic [2:0] parity_count_q;
  logic       complete_q;
  logic [1:0] first_q;
  logic [1:0] check_q;
  logic       error_q;

  logic       data_symbol;
  logic       parity_symbol;
  logic       interleave;
  logic [1:0] update;
  logic [1:0] nonzero;
  logic [9:0] syndrome [2][4];
  logic [9:0] product [2][4];

  // Symbol role
  assign data_symbol   = in_valid && fec_en && (state_q == DATA);
  assign parity_symbol = in_valid && fec_en && (state_q == PARITY);
  assign interleave    = (state_q == PARITY) ? parity_count_q[0] : data_count_q[0];
  assign update[0]     = (data_symbol || parity_symbol) && !interleave;
  assign update[1]     = (data_symbol || parity_symbol) && interleave;

  // Framing: PM, eight parity groups, 500 data groups, PM again
  always_ff @(posedge clk) begin
    if (rst || !fec_en) begin
      state_q        <= HUNT;
      data_count_q   <= '0;
      data_last_q    <= 1'b0;
      parity_count_q <= '0;
      complete_q     <= 1'b0;
      first_q        <= '0;
    end else if (in_valid) begin
      case (state_q)
        HUNT: begin
          if (in_pm) begin
            state_q        <= PARITY;
            parity_count_q <= '0;
            complete_q     <= 1'b0;
          end
        end
        DATA: begin
          if (in_pm) begin
            // A marker among the data restarts the framing, and this block goes unchecked.
            state_q        <= PARITY;
            parity_count_q <= '0;
            complete_q     <= 1'b0;
          end else begin
            data_count_q             <= data_count_q + 9'd1;
            data_last_q              <= (data_count_q == 9'(FEC_DATA_GROUPS - 2));
            first_q[data_count_q[0]] <= 1'b0;
            if (data_last_q) begin
              state_q <= MARKER;
            end
          end
        end
        MARKER: begin
          if (in_pm) begin
            state_q        <= PARITY;
            parity_count_q <= '0;
          end else begin
            state_q <= HUNT;
          end
        end
        default: begin
          parity_count_q <= parity_count_q + 3'd1;
          if (parity_count_q == 3'd7) begin
            state_q      <= DATA;
            data_count_q <= '0;
            data_last_q  <= 1'b0;
            complete_q   <= 1'b1;
            first_q      <= 2'b11;
          end
        end
      endcase
    end
  end

  // Block start, aligned with the descrambler output
  always_ff @(posedge clk) begin
    if (rst) begin
      out_fec_start <= 1'b0;
    end else begin
      out_fec_start <= data_symbol && !in_pm && first_q[0];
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

  // Interleave 0 ends at the seventh parity group, interleave 1 at the eighth
  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= '0;
      error_q <= 1'b0;
    end else begin
      check_q[0] <= parity_symbol && complete_q && (parity_count_q == 3'd6);
      check_q[1] <= parity_symbol && complete_q && (parity_count_q == 3'd7);
      error_q    <= (check_q[0] && nonzero[0]) || (check_q[1] && nonzero[1]);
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
