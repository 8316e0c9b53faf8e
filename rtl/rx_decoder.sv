// ----------------------------------------------------------------------------
// rx_decoder.sv : paired 8b/10b decode with parity framing
// ----------------------------------------------------------------------------
module rx_decoder (
  input  logic        clk_rx,
  input  logic        rst_n,
  input  logic [19:0] aligned_data,
  input  logic        aligned_valid,
  output logic [49:0] symbol_pair,
  output logic        symbol_valid,
  output logic [1:0]  violation
);

endmodule
