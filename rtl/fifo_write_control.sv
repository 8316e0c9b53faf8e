// ----------------------------------------------------------------------------
// fifo_write_control.sv : FIFO writer pointer and reset handshake
// ----------------------------------------------------------------------------
module fifo_write_control #(
  parameter int FIFO_DEPTH    = lttpr_pkg::FIFO_DEPTH,
  parameter int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH),
  parameter int ADDRESS_WIDTH = $clog2(FIFO_DEPTH)
) (
  input  logic                     clk,
  input  logic                     local_rst,
  input  logic                     writer_release,
  input  logic                     reader_ready_sync,
  input  logic [POINTER_WIDTH-1:0] read_gray,
  input  logic                     advance,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [POINTER_WIDTH-1:0] write_gray,
  output logic                     writable,
  output logic                     running,
  output logic                     request
);

endmodule
