// ----------------------------------------------------------------------------
// tx_fifo.sv : core clock to transmit clock group FIFO
// ----------------------------------------------------------------------------
module tx_fifo #(
  parameter int FIFO_DEPTH  = lttpr_pkg::FIFO_DEPTH,
  parameter int START_LEVEL = lttpr_pkg::TX_START_LEVEL
) (
  input  logic        clk_core,
  input  logic        write_rst,
  input  logic        writer_release,
  input  logic        write_valid,
  input  logic [9:0]  write_group,
  input  logic        clk_tx,
  input  logic        read_rst_n,
  input  logic        read_rst_async_n,
  input  logic        tx_start,
  output logic [19:0] tx_data,
  output logic        read_ready,
  output logic        fill,
  output logic        underflow,
  input  logic        scan_en
);

endmodule
