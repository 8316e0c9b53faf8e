// ----------------------------------------------------------------------------
// fakeram_32x46.sv : behavioural model of the 32 x 46 SRAM macro
// ----------------------------------------------------------------------------
module fakeram_32x46 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [4:0]  addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  logic [45:0] memory [32];

  // A write replaces the word, and rd_out takes the word as it was before the
  // edge. With ce_in low, rd_out keeps its value.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
