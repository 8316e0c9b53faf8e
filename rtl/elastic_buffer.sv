// ----------------------------------------------------------------------------
// elastic_buffer.sv : receive clock to core clock symbol FIFO
// ----------------------------------------------------------------------------
module elastic_buffer #(
  parameter int FIFO_DEPTH = lttpr_pkg::FIFO_DEPTH
) (
  input  logic        clk_rx,
  input  logic        write_rst_n,
  input  logic        write_valid,
  input  logic [49:0] write_data,
  output logic        overflow,
  input  logic        clk_core,
  input  logic        read_rst,
  output logic        read_valid,
  output logic [24:0] read_symbol,
  output logic        read_ready,
  input  logic        scan_en
);

endmodule
