// ----------------------------------------------------------------------------
// saturating_counter.sv : 16-bit saturating event counter with clear
// ----------------------------------------------------------------------------
module saturating_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  logic gated_clk;
  logic load;
  logic low_full_q;
  logic saturated_q;

  // Clock only on an event, a clear or reset
  assign load = rst | clear | increment;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The carry into the high byte and the saturation are registered a count
  // ahead, so no add runs longer than eight bits. Clear wins over a
  // same-cycle increment.
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      count       <= '0;
      low_full_q  <= 1'b0;
      saturated_q <= 1'b0;
    end else if (!saturated_q) begin
      count[7:0]  <= count[7:0] + 8'd1;
      count[15:8] <= count[15:8] + {7'd0, low_full_q};
      low_full_q  <= (count[7:0] == 8'hFE);
      saturated_q <= (count == 16'hFFFE);
    end
  end

endmodule
