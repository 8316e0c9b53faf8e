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

  // Clock only on an event, a clear or reset
  assign load = rst | clear | increment;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Clear wins over a same-cycle increment
  always_ff @(posedge gated_clk) begin
    if (rst || clear) begin
      count <= '0;
    end else if (count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
