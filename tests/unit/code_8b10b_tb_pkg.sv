// ----------------------------------------------------------------------------
// code_8b10b_tb_pkg.sv : reference 8b/10b encoder for unit benches
// ----------------------------------------------------------------------------
package code_8b10b_tb_pkg;

  // Tables as written in the standard, first bit on the left:
  // {form at RD-, form at RD+}
  function automatic logic [11:0] six_forms(int x);
    case (x)
      0:  return {6'b100111, 6'b011000};
      1:  return {6'b011101, 6'b100010};
      2:  return {6'b101101, 6'b010010};
      3:  return {6'b110001, 6'b110001};
      4:  return {6'b110101, 6'b001010};
      5:  return {6'b101001, 6'b101001};
      6:  return {6'b011001, 6'b011001};
      7:  return {6'b111000, 6'b000111};
      8:  return {6'b111001, 6'b000110};
      9:  return {6'b100101, 6'b100101};
      10: return {6'b010101, 6'b010101};
      11: return {6'b110100, 6'b110100};
      12: return {6'b001101, 6'b001101};
      13: return {6'b101100, 6'b101100};
      14: return {6'b011100, 6'b011100};
      15: return {6'b010111, 6'b101000};
      16: return {6'b011011, 6'b100100};
      17: return {6'b100011, 6'b100011};
      18: return {6'b010011, 6'b010011};
      19: return {6'b110010, 6'b110010};
      20: return {6'b001011, 6'b001011};
      21: return {6'b101010, 6'b101010};
      22: return {6'b011010, 6'b011010};
      23: return {6'b111010, 6'b000101};
      24: return {6'b110011, 6'b001100};
      25: return {6'b100110, 6'b100110};
      26: return {6'b010110, 6'b010110};
      27: return {6'b110110, 6'b001001};
      28: return {6'b001110, 6'b001110};
      29: return {6'b101110, 6'b010001};
      30: return {6'b011110, 6'b100001};
      default: return {6'b101011, 6'b010100};
    endcase
  endfunction

  function automatic logic [7:0] four_forms(int y, bit k28, bit alternate);
    if (k28) begin
      case (y)
        0: return {4'b1011, 4'b0100};
        1: return {4'b0110, 4'b1001};
        2: return {4'b1010, 4'b0101};
        3: return {4'b1100, 4'b0011};
        4: return {4'b1101, 4'b0010};
        5: return {4'b0101, 4'b1010};
        6: return {4'b1001, 4'b0110};
        default: return {4'b0111, 4'b1000};
      endcase
    end
    case (y)
      0: return {4'b1011, 4'b0100};
      1: return {4'b1001, 4'b1001};
      2: return {4'b0101, 4'b0101};
      3: return {4'b1100, 4'b0011};
      4: return {4'b1101, 4'b0010};
      5: return {4'b1010, 4'b1010};
      6: return {4'b0110, 4'b0110};
      default: return alternate ? {4'b0111, 4'b1000} : {4'b1110, 4'b0001};
    endcase
  endfunction

  function automatic bit is_control(logic [7:0] value);
    int x;
    int y;
    x = value[4:0];
    y = value[7:5];
    return (x == 28 && y != 8) || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30));
  endfunction

  // Returns {rd after, code} with code bit 0 = a
  function automatic logic [10:0] encode(logic [7:0] value, bit control, bit rd);
    int         x;
    int         y;
    logic [5:0] six;
    logic [3:0] four;
    logic [11:0] six_pair;
    logic [7:0]  four_pair;
    bit         rd_mid;
    bit         rd_out;
    bit         alternate;
    bit         k28;

    x   = value[4:0];
    y   = value[7:5];
    k28 = control && x == 28;
    if (k28) begin
      six_pair = {6'b001111, 6'b110000};
    end else begin
      six_pair = six_forms(x);
    end
    six    = rd ? six_pair[5:0] : six_pair[11:6];
    rd_mid = ($countones(six) != 3) ? !rd : rd;
    alternate = control || (!rd_mid && (x == 17 || x == 18 || x == 20)) || (rd_mid && (x == 11 || x == 13 || x == 14));
    four_pair = four_forms(y, k28, alternate);
    four      = rd_mid ? four_pair[3:0] : four_pair[7:4];
    rd_out    = ($countones(four) != 2) ? !rd_mid : rd_mid;
    return {rd_out, four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // Disparity after any group, legal or not, by the sub-block rule
  function automatic bit rd_after(logic [9:0] code, bit rd);
    int  ones6;
    int  ones4;
    bit  rd_mid;
    logic [5:0] six;
    logic [3:0] four;
    six   = {code[0], code[1], code[2], code[3], code[4], code[5]};
    four  = {code[6], code[7], code[8], code[9]};
    ones6 = $countones(six);
    ones4 = $countones(four);
    rd_mid = rd;
    if (ones6 > 3 || six == 6'b000111) rd_mid = 1'b1;
    if (ones6 < 3 || six == 6'b111000) rd_mid = 1'b0;
    if (ones4 > 2 || four == 4'b0011) return 1'b1;
    if (ones4 < 2 || four == 4'b1100) return 1'b0;
    return rd_mid;
  endfunction

endpackage
