// ----------------------------------------------------------------------------
// gf_multiply_constant.sv : GF(2^10) multiply by a constant
// ----------------------------------------------------------------------------
module gf_multiply_constant #(
  parameter logic [9:0] FACTOR = 10'd1
) (
  input  logic [9:0] value,
  output logic [9:0] product
);

  logic [9:0] power;

  // Sum of value * x^n over the factor's set bits, reduced by x^10 + x^3 + 1
  always_comb begin
    product = '0;
    power = value;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (FACTOR[bit_index]) begin
        product = product ^ power;
      end
      power = {power[8:0], 1'b0} ^ (power[9] ? 10'h009 : 10'h000);
    end
  end

endmodule
