// ----------------------------------------------------------------------------
// fifo_read_control.sv : FIFO reader pointer and reset handshake
// ----------------------------------------------------------------------------
module fifo_read_control #(
  parameter int FIFO_DEPTH    = lttpr_pkg::FIFO_DEPTH,
  parameter int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH),
  parameter int ADDRESS_WIDTH = $clog2(FIFO_DEPTH),
  parameter int LEVEL_WIDTH   = $clog2(FIFO_DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     local_rst,
  input  logic                     request,
  input  logic [POINTER_WIDTH-1:0] write_gray,
  input  logic                     advance,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [POINTER_WIDTH-1:0] read_gray,
  output logic                     available,
  output logic [LEVEL_WIDTH-1:0]   level,
  output logic                     resetting,
  output logic                     ready
);

endmodule
