// ----------------------------------------------------------------------------
// rs_tb_pkg.sv : bench reference for RS(254,250) over GF(2^10)
// ----------------------------------------------------------------------------
package rs_tb_pkg;

  localparam int DATA_SYMBOLS = 250;
  localparam int CODE_SYMBOLS = 254;

  typedef logic [9:0] symbol_t;
  typedef symbol_t    parity_t [4];

  // Multiply in GF(2^10) modulo x^10 + x^3 + 1, bit by bit
  function automatic symbol_t gf_mul(input symbol_t left, input symbol_t right);
    logic [19:0] wide;
    wide = '0;
    for (int index = 0; index < 10; index++) begin
      if (right[index]) begin
        wide = wide ^ (20'(left) << index);
      end
    end
    for (int index = 19; index >= 10; index--) begin
      if (wide[index]) begin
        wide = wide ^ (20'h409 << (index - 10));
      end
    end
    return wide[9:0];
  endfunction

  function automatic symbol_t gf_power(input int exponent);
    symbol_t value;
    value = 10'd1;
    for (int index = 0; index < exponent; index++) begin
      value = gf_mul(value, 10'd2);
    end
    return value;
  endfunction

  // Parity by long division of D(x) x^4 by the generator, data highest degree first
  function automatic void encode(input symbol_t data [DATA_SYMBOLS], output parity_t parity);
    symbol_t generator [5];
    symbol_t dividend [CODE_SYMBOLS];
    symbol_t next [5];

    generator = '{10'd1, 10'd0, 10'd0, 10'd0, 10'd0};
    for (int root = 0; root < 4; root++) begin
      next = '{default: 10'd0};
      for (int degree = 0; degree <= root; degree++) begin
        next[degree + 1] = next[degree + 1] ^ generator[degree];
        next[degree]     = next[degree] ^ gf_mul(generator[degree], gf_power(root));
      end
      generator = next;
    end

    // dividend[i] is the coefficient of x^i
    for (int index = 0; index < CODE_SYMBOLS; index++) begin
      dividend[index] = (index >= 4) ? data[CODE_SYMBOLS - 1 - index] : 10'd0;
    end
    for (int degree = CODE_SYMBOLS - 1; degree >= 4; degree--) begin
      symbol_t factor;
      factor = dividend[degree];
      for (int term = 0; term <= 4; term++) begin
        dividend[degree - 4 + term] = dividend[degree - 4 + term] ^ gf_mul(factor, generator[term]);
      end
    end
    for (int degree = 0; degree < 4; degree++) begin
      parity[degree] = dividend[degree];
    end
  endfunction

  // S_j as a direct sum of c_i a^(j i), i the degree
  function automatic symbol_t syndrome(input symbol_t data [DATA_SYMBOLS], input parity_t parity, input int power);
    symbol_t sum;
    symbol_t step;
    symbol_t weight;
    sum    = '0;
    step   = gf_power(power);
    weight = 10'd1;
    for (int degree = 0; degree < CODE_SYMBOLS; degree++) begin
      if (degree < 4) begin
        sum = sum ^ gf_mul(parity[degree], weight);
      end else begin
        sum = sum ^ gf_mul(data[CODE_SYMBOLS - 1 - degree], weight);
      end
      weight = gf_mul(weight, step);
    end
    return sum;
  endfunction

endpackage
