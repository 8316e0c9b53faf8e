// ----------------------------------------------------------------------------
// tx_scrambler.sv : transmit scrambler for sent and received bytes
// ----------------------------------------------------------------------------
module tx_scrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [10:0] in_slot,
  input  logic        in_scramble,
  input  logic [10:0] in_received_slot,
  input  logic        in_received_scramble,
  input  logic        in_forward,
  output logic        out_valid,
  output logic [10:0] out_slot,
  output logic [10:0] out_received_slot,
  output logic        out_forward
);

  import lttpr_pkg::*;

  logic [15:0] lfsr_q;
  logic [15:0] lfsr_next;
  logic [7:0]  mask;
  logic        is_sr;
  logic        sent_data;
  logic        received_data;

  // Slot class
  assign is_sr         = !in_slot[10] && in_slot[8] && (in_slot[7:0] == BYTE_SR);
  assign sent_data     = !in_slot[10] && !in_slot[8] && in_scramble;
  assign received_data = !in_received_slot[10] && !in_received_slot[8] && in_received_scramble;

  // LFSR
  scrambler_lfsr u_lfsr (
    .state      (lfsr_q),
    .next_state (lfsr_next),
    .mask       (mask)
  );

  // An SR sent reloads the seed without a step of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr_q <= 16'hFFFF;
    end else if (in_valid) begin
      lfsr_q <= is_sr ? 16'hFFFF : lfsr_next;
    end
  end

  // The received byte is scrambled again so that its code group can be rebuilt.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid         <= 1'b0;
      out_slot          <= '0;
      out_received_slot <= '0;
      out_forward       <= 1'b0;
    end else begin
      out_valid         <= in_valid;
      out_slot          <= {in_slot[10:8], in_slot[7:0] ^ (sent_data ? mask : 8'h00)};
      out_received_slot <= {in_received_slot[10:8], in_received_slot[7:0] ^ (received_data ? mask : 8'h00)};
      out_forward       <= in_forward;
    end
  end

endmodule
