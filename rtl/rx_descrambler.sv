// ----------------------------------------------------------------------------
// rx_descrambler.sv : receive descrambler, one slot per cycle
// ----------------------------------------------------------------------------
module rx_descrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        scramble_en,
  input  logic        in_valid,
  input  logic [10:0] in_slot,
  input  logic        in_sr,
  output logic        out_valid,
  output logic [10:0] out_slot,
  output logic        out_sr,
  output logic [7:0]  out_received_byte,
  output logic [7:0]  out_clear_byte
);

  import lttpr_pkg::*;

  logic [15:0] lfsr_q;
  logic [15:0] lfsr_next;
  logic [7:0]  mask;
  logic        is_data;
  logic        is_sr;
  logic [7:0]  clear_byte;

  // Slot class
  assign is_data = !in_slot[10] && !in_slot[8];
  assign is_sr   = !in_slot[10] && in_slot[8] && (in_slot[7:0] == BYTE_SR);

  // LFSR
  scrambler_lfsr u_lfsr (
    .state      (lfsr_q),
    .next_state (lfsr_next),
    .mask       (mask)
  );

  // Every decoded K28.0 reloads the seed without a step of its own. The SR
  // flag passed on comes from the decoder, which also checks its disparity.
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr_q <= 16'hFFFF;
    end else if (in_valid) begin
      lfsr_q <= is_sr ? 16'hFFFF : lfsr_next;
    end
  end

  assign clear_byte = in_slot[7:0] ^ (is_data ? mask : 8'h00);

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid         <= 1'b0;
      out_slot          <= '0;
      out_sr            <= 1'b0;
      out_received_byte <= '0;
      out_clear_byte    <= '0;
    end else begin
      out_valid         <= in_valid;
      out_slot          <= {in_slot[10:8], scramble_en ? clear_byte : in_slot[7:0]};
      out_sr            <= in_valid && in_sr;
      out_received_byte <= in_slot[7:0];
      out_clear_byte    <= clear_byte;
    end
  end

endmodule
