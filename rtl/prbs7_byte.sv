// ----------------------------------------------------------------------------
// prbs7_byte.sv : eight PRBS7 bits per symbol, MSB first
// ----------------------------------------------------------------------------
module prbs7_byte (
  input  logic [6:0] history,
  output logic [7:0] data,
  output logic [6:0] next_history
);

  logic [6:0] shift;

  // x^7 + x^6 + 1: each bit is the XOR of the bits 6 and 7 before it.
  // history[0] holds the latest bit.
  always_comb begin
    shift = history;
    for (int step = 0; step < 8; step++) begin
      data[7 - step] = shift[6] ^ shift[5];
      shift = {shift[5:0], shift[6] ^ shift[5]};
    end
    next_history = shift;
  end

endmodule
