// ----------------------------------------------------------------------------
// tx_pattern_gen.sv : transmit pattern regeneration and substitution
// ----------------------------------------------------------------------------
module tx_pattern_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  mode,
  input  logic [79:0] custom,
  input  logic        scramble_en,
  input  logic        sub_en,
  input  logic [8:0]  sub_match,
  input  logic [8:0]  sub_value,
  input  logic        in_valid,
  input  logic [10:0] in_slot,
  output logic        out_valid,
  output logic [10:0] out_slot,
  output logic        out_scramble,
  output logic [10:0] out_received_slot,
  output logic        out_received_scramble,
  output logic        out_forward
);

  import lttpr_pkg::*;

  localparam logic [7:0] BYTE_D10_2 = 8'h4A;
  localparam logic [7:0] BYTE_D11_6 = 8'hCB;
  localparam logic [9:0] PHASE_0    = 10'b00_0000_0001;

  logic [2:0]  mode_q;
  logic        restart;
  logic        forward;
  logic [9:0]  phase_q;
  logic [8:0]  frame_q;
  logic [6:0]  history_q;

  logic [7:0]  custom_byte;
  logic [7:0]  prbs_byte;
  logic [6:0]  prbs_history;
  logic        pattern_control;
  logic [7:0]  pattern_byte;
  logic        substitute;
  logic [10:0] forward_slot;

  // Mode in force
  assign restart = (mode != mode_q);
  assign forward = (mode_q == PATTERN_OFF) || (mode_q == 3'd7);

  // Pattern position
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      mode_q    <= rst ? PATTERN_OFF : mode;
      phase_q   <= PHASE_0;
      frame_q   <= '0;
      history_q <= 7'h7F;
    end else if (in_valid) begin
      phase_q   <= {phase_q[8:0], phase_q[9]};
      frame_q   <= frame_q + 9'd1;
      history_q <= prbs_history;
    end
  end

  // Custom byte at the current phase
  always_comb begin
    custom_byte = '0;
    for (int index = 0; index < 10; index++) begin
      custom_byte = custom_byte | (custom[8 * index +: 8] & {8{phase_q[index]}});
    end
  end

  prbs7_byte u_prbs (
    .history      (history_q),
    .data         (prbs_byte),
    .next_history (prbs_history)
  );

  // Pattern symbol
  always_comb begin
    pattern_control = 1'b0;
    pattern_byte    = BYTE_D10_2;
    case (mode_q)
      PATTERN_TPS2: begin
        if (phase_q[0] || phase_q[2]) begin
          pattern_control = 1'b1;
          pattern_byte    = BYTE_BS;
        end else if (phase_q[1] || phase_q[3]) begin
          pattern_byte = BYTE_D11_6;
        end
      end
      PATTERN_TPS3: begin
        if (phase_q[0] || phase_q[2]) begin
          pattern_control = 1'b1;
          pattern_byte    = BYTE_BS;
        end else if (phase_q[1] || phase_q[3] || phase_q[6] || phase_q[7]) begin
          pattern_byte = BYTE_D11_6;
        end
      end
      PATTERN_TPS4: begin
        if (frame_q == 9'd0) begin
          pattern_control = 1'b1;
          pattern_byte    = BYTE_SR;
        end else if (frame_q == 9'd1) begin
          pattern_control = 1'b1;
          pattern_byte    = BYTE_BS;
        end else begin
          pattern_byte = 8'h00;
        end
      end
      PATTERN_PRBS7: pattern_byte = prbs_byte;
      PATTERN_CUSTOM: pattern_byte = custom_byte;
      default: pattern_byte = BYTE_D10_2;
    endcase
  end

  // Substitution of a forwarded decoded symbol
  assign substitute   = sub_en && !in_slot[10] && ({in_slot[8], in_slot[7:0]} == sub_match);
  assign forward_slot = substitute ? {1'b0, in_slot[9], sub_value} : in_slot;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid             <= 1'b0;
      out_slot              <= '0;
      out_scramble          <= 1'b0;
      out_received_slot     <= '0;
      out_received_scramble <= 1'b0;
      out_forward           <= 1'b0;
    end else begin
      out_valid             <= in_valid;
      out_slot              <= forward ? forward_slot : {1'b0, 1'b0, pattern_control, pattern_byte};
      out_scramble          <= forward ? scramble_en : (mode_q == PATTERN_TPS4);
      out_received_slot     <= in_slot;
      out_received_scramble <= scramble_en;
      out_forward           <= forward;
    end
  end

endmodule
