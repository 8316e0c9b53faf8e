// ----------------------------------------------------------------------------
// tx_encoder.sv : transmit 8b/10b encode and received group rebuild
// ----------------------------------------------------------------------------
module tx_encoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [10:0] in_slot,
  input  logic [10:0] in_received_slot,
  input  logic        in_forward,
  output logic        out_valid,
  output logic [9:0]  out_group,
  output logic [9:0]  out_received_group,
  output logic        out_received_pm,
  output logic        out_forward
);

  import lttpr_pkg::*;

  logic       rd_q;
  logic [9:0] sent_code;
  logic       sent_rd_next;
  logic [9:0] received_code;
  logic       received_pm;

  // Group sent, at the transmit running disparity
  encode_8b10b u_sent (
    .data    (in_slot[7:0]),
    .control (in_slot[8]),
    .rd      (rd_q),
    .code    (sent_code),
    .rd_next (sent_rd_next)
  );

  // Group received, at the disparity it arrived with
  encode_8b10b u_received (
    .data    (in_received_slot[7:0]),
    .control (in_received_slot[8]),
    .rd      (in_received_slot[9]),
    .code    (received_code),
    .rd_next ()
  );

  assign received_pm = !in_received_slot[10] && in_received_slot[8] && (in_received_slot[7:0] == BYTE_PM);

  // Raw groups leave the disparity alone
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_q <= 1'b0;
    end else if (in_valid && !in_slot[10]) begin
      rd_q <= sent_rd_next;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid          <= 1'b0;
      out_group          <= '0;
      out_received_group <= '0;
      out_received_pm    <= 1'b0;
      out_forward        <= 1'b0;
    end else begin
      out_valid          <= in_valid;
      out_group          <= in_slot[10] ? in_slot[9:0] : sent_code;
      out_received_group <= in_received_slot[10] ? in_received_slot[9:0] : received_code;
      out_received_pm    <= in_valid && received_pm;
      out_forward        <= in_forward;
    end
  end

endmodule
