// ----------------------------------------------------------------------------
// fec_parity_update.sv : RS parity correction for rewritten groups
// ----------------------------------------------------------------------------
module fec_parity_update (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       fec_en,
  input  logic       in_valid,
  input  logic [9:0] in_group,
  input  logic [9:0] in_received_group,
  input  logic       in_received_pm,
  input  logic       in_forward,
  output logic       out_valid,
  output logic [9:0] out_group
);

  // g(x) = (x - a^0)(x - a^1)(x - a^2)(x - a^3) over x^10 + x^3 + 1
  localparam logic [9:0] GENERATOR [4] = '{10'h040, 10'h078, 10'h036, 10'h00F};

  logic       active;
  logic       acquired_q;
  logic       parity_q;
  logic [2:0] parity_count_q;
  logic       interleave_q;
  logic       data_symbol;
  logic       parity_symbol;
  logic       parity_done;
  logic [9:0] difference;
  logic [9:0] correction;

  logic [9:0] remainder [2][4];

  // Framing follows the forwarded stream only
  assign active        = fec_en && in_forward;
  assign data_symbol   = in_valid && acquired_q && !parity_q && !in_received_pm;
  assign parity_symbol = in_valid && parity_q;
  assign parity_done   = parity_symbol && (parity_count_q == 3'd7);
  assign difference    = in_group ^ in_received_group;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      acquired_q     <= 1'b0;
      parity_q       <= 1'b0;
      parity_count_q <= '0;
      interleave_q   <= 1'b0;
    end else if (in_valid) begin
      if (parity_q) begin
        parity_count_q <= parity_count_q + 3'd1;
        parity_q       <= (parity_count_q != 3'd7);
        interleave_q   <= 1'b0;
      end else if (in_received_pm) begin
        acquired_q     <= 1'b1;
        parity_q       <= 1'b1;
        parity_count_q <= '0;
      end else begin
        interleave_q <= !interleave_q;
      end
    end
  end

  // Encoder LFSR of each interleave, cleared after the last parity group.
  // The loop is XOR, constant multiply and XOR; the clock gate holds it.
  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    logic       gated_clk;
    logic       clear;
    logic       load;
    logic [9:0] feedback;
    logic [9:0] product [4];
    logic [9:0] next [4];
    logic [9:0] register_q [4];

    assign clear    = rst || parity_done || (acquired_q && !active);
    assign load     = clear || (data_symbol && (interleave_q == unit[0]));
    assign feedback = difference ^ remainder[unit][3];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar degree = 0; degree < 4; degree++) begin : g_degree
      gf_multiply_constant #(
        .FACTOR (GENERATOR[degree])
      ) u_multiply (
        .value   (feedback),
        .product (product[degree])
      );

      if (degree == 0) begin : g_low
        assign next[degree] = product[degree];
      end else begin : g_high
        assign next[degree] = remainder[unit][degree - 1] ^ product[degree];
      end

      always_ff @(posedge gated_clk) begin
        if (clear) begin
          register_q[degree] <= '0;
        end else begin
          register_q[degree] <= next[degree];
        end
      end

      assign remainder[unit][degree] = register_q[degree];
    end
  end

  // Parity order p0[3], p1[3], p0[2], p1[2], ... p1[0]
  assign correction = remainder[parity_count_q[0]][3 - parity_count_q[2:1]];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_group <= '0;
    end else begin
      out_valid <= in_valid;
      out_group <= parity_symbol ? (in_group ^ correction) : in_group;
    end
  end

endmodule
