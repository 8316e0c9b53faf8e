// ----------------------------------------------------------------------------
// rx_aligner.sv : comma search and symbol lock
// ----------------------------------------------------------------------------
module rx_aligner (
  input  logic        clk_rx,
  input  logic        rst_n,
  input  logic [19:0] rx_data,
  input  logic [1:0]  violation,
  output logic [19:0] aligned_data,
  output logic        aligned_valid,
  output logic        lock
);

endmodule
