// ----------------------------------------------------------------------------
// gray_counter.sv : FIFO pointer over the middle Gray codes
// ----------------------------------------------------------------------------
module gray_counter #(
  parameter int FIFO_DEPTH    = lttpr_pkg::FIFO_DEPTH,
  parameter int START         = 0,
  parameter int POINTER_WIDTH = $clog2(2 * FIFO_DEPTH),
  parameter int ADDRESS_WIDTH = $clog2(FIFO_DEPTH)
) (
  input  logic                     clk,
  input  logic                     clear,
  input  logic                     advance,
  output logic [POINTER_WIDTH-1:0] value,
  output logic [POINTER_WIDTH-1:0] gray,
  output logic [ADDRESS_WIDTH-1:0] address
);

  // The count runs over the middle 2 x FIFO_DEPTH binary values, so the
  // wrap from LAST to FIRST changes only the top Gray bit.
  localparam int OFFSET = (2 ** POINTER_WIDTH - 2 * FIFO_DEPTH) / 2;
  localparam int FIRST  = OFFSET;
  localparam int LAST   = OFFSET + 2 * FIFO_DEPTH - 1;

  localparam logic [POINTER_WIDTH-1:0] INITIAL_VALUE   = POINTER_WIDTH'(OFFSET + START);
  localparam logic [POINTER_WIDTH-1:0] INITIAL_GRAY    = INITIAL_VALUE ^ (INITIAL_VALUE >> 1);
  localparam logic [ADDRESS_WIDTH-1:0] INITIAL_ADDRESS = ADDRESS_WIDTH'(START % FIFO_DEPTH);

  // Depth check at elaboration
  if (FIFO_DEPTH % 2 != 0 || FIFO_DEPTH < 8 || FIFO_DEPTH > 32) begin : depth_check
    $error("FIFO_DEPTH %0d is not an even value from 8 to 32", FIFO_DEPTH);
  end

  logic [POINTER_WIDTH-1:0] value_q;
  logic [POINTER_WIDTH-1:0] gray_q;
  logic [ADDRESS_WIDTH-1:0] address_q;
  logic [POINTER_WIDTH-1:0] value_next;

  assign value_next = (value_q == POINTER_WIDTH'(LAST)) ? POINTER_WIDTH'(FIRST) : value_q + 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      value_q   <= INITIAL_VALUE;
      gray_q    <= INITIAL_GRAY;
      address_q <= INITIAL_ADDRESS;
    end else if (advance) begin
      value_q   <= value_next;
      gray_q    <= value_next ^ (value_next >> 1);
      address_q <= (address_q == ADDRESS_WIDTH'(FIFO_DEPTH - 1)) ? '0 : address_q + 1'b1;
    end
  end

  assign value   = value_q;
  assign gray    = gray_q;
  assign address = address_q;

endmodule
