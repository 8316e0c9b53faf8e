// ----------------------------------------------------------------------------
// scrambler_lfsr.sv : DisplayPort scrambler LFSR, one symbol step
// ----------------------------------------------------------------------------
module scrambler_lfsr (
  input  logic [15:0] state,
  output logic [15:0] next_state,
  output logic [7:0]  mask
);

  logic [15:0] shift;

  // Eight serial steps of x^16 + x^5 + x^4 + x^3 + 1. The bit shifted out
  // of position 15 in step n scrambles byte bit n (bit 0 = A first).
  always_comb begin
    shift = state;
    for (int step = 0; step < 8; step++) begin
      mask[step] = shift[15];
      shift = {shift[14:0], 1'b0} ^ (shift[15] ? 16'h0039 : 16'h0000);
    end
    next_state = shift;
  end

endmodule
