// ----------------------------------------------------------------------------
// decode_8b10b.sv : 8b/10b code group lookup
// ----------------------------------------------------------------------------
module decode_8b10b (
  input  logic [9:0] code,
  output logic [7:0] value,
  output logic       control,
  output logic       legal_negative,
  output logic       legal_positive,
  output logic       rd_set,
  output logic       rd_next
);

  // Sub-blocks in table order, first bit on the left
  logic [5:0] six;
  logic [3:0] four;

  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // 5b/6b table: {EDCBA, legal at RD-, legal at RD+}
  logic [6:0] six_entry;
  logic [4:0] low_value;
  logic       six_negative;
  logic       six_positive;

  always_comb begin
    case (six)
      6'b100111: six_entry = {5'd0,  2'b10};
      6'b011000: six_entry = {5'd0,  2'b01};
      6'b011101: six_entry = {5'd1,  2'b10};
      6'b100010: six_entry = {5'd1,  2'b01};
      6'b101101: six_entry = {5'd2,  2'b10};
      6'b010010: six_entry = {5'd2,  2'b01};
      6'b110001: six_entry = {5'd3,  2'b11};
      6'b110101: six_entry = {5'd4,  2'b10};
      6'b001010: six_entry = {5'd4,  2'b01};
      6'b101001: six_entry = {5'd5,  2'b11};
      6'b011001: six_entry = {5'd6,  2'b11};
      6'b111000: six_entry = {5'd7,  2'b10};
      6'b000111: six_entry = {5'd7,  2'b01};
      6'b111001: six_entry = {5'd8,  2'b10};
      6'b000110: six_entry = {5'd8,  2'b01};
      6'b100101: six_entry = {5'd9,  2'b11};
      6'b010101: six_entry = {5'd10, 2'b11};
      6'b110100: six_entry = {5'd11, 2'b11};
      6'b001101: six_entry = {5'd12, 2'b11};
      6'b101100: six_entry = {5'd13, 2'b11};
      6'b011100: six_entry = {5'd14, 2'b11};
      6'b010111: six_entry = {5'd15, 2'b10};
      6'b101000: six_entry = {5'd15, 2'b01};
      6'b011011: six_entry = {5'd16, 2'b10};
      6'b100100: six_entry = {5'd16, 2'b01};
      6'b100011: six_entry = {5'd17, 2'b11};
      6'b010011: six_entry = {5'd18, 2'b11};
      6'b110010: six_entry = {5'd19, 2'b11};
      6'b001011: six_entry = {5'd20, 2'b11};
      6'b101010: six_entry = {5'd21, 2'b11};
      6'b011010: six_entry = {5'd22, 2'b11};
      6'b111010: six_entry = {5'd23, 2'b10};
      6'b000101: six_entry = {5'd23, 2'b01};
      6'b110011: six_entry = {5'd24, 2'b10};
      6'b001100: six_entry = {5'd24, 2'b01};
      6'b100110: six_entry = {5'd25, 2'b11};
      6'b010110: six_entry = {5'd26, 2'b11};
      6'b110110: six_entry = {5'd27, 2'b10};
      6'b001001: six_entry = {5'd27, 2'b01};
      6'b001110: six_entry = {5'd28, 2'b11};
      6'b101110: six_entry = {5'd29, 2'b10};
      6'b010001: six_entry = {5'd29, 2'b01};
      6'b011110: six_entry = {5'd30, 2'b10};
      6'b100001: six_entry = {5'd30, 2'b01};
      6'b101011: six_entry = {5'd31, 2'b10};
      6'b010100: six_entry = {5'd31, 2'b01};
      6'b001111: six_entry = {5'd28, 2'b10};
      6'b110000: six_entry = {5'd28, 2'b01};
      default:   six_entry = {5'd0,  2'b00};
    endcase
  end

  assign low_value    = six_entry[6:2];
  assign six_negative = six_entry[1];
  assign six_positive = six_entry[0];

  // 3b/4b table: {HGF, legal at RD-, legal at RD+}
  logic [4:0] four_entry;
  logic [2:0] high_value;
  logic       four_negative;
  logic       four_positive;

  always_comb begin
    case (four)
      4'b1011: four_entry = {3'd0, 2'b10};
      4'b0100: four_entry = {3'd0, 2'b01};
      4'b1001: four_entry = {3'd1, 2'b11};
      4'b0101: four_entry = {3'd2, 2'b11};
      4'b1100: four_entry = {3'd3, 2'b10};
      4'b0011: four_entry = {3'd3, 2'b01};
      4'b1101: four_entry = {3'd4, 2'b10};
      4'b0010: four_entry = {3'd4, 2'b01};
      4'b1010: four_entry = {3'd5, 2'b11};
      4'b0110: four_entry = {3'd6, 2'b11};
      4'b1110: four_entry = {3'd7, 2'b10};
      4'b0001: four_entry = {3'd7, 2'b01};
      4'b0111: four_entry = {3'd7, 2'b10};
      4'b1000: four_entry = {3'd7, 2'b01};
      default: four_entry = {3'd0, 2'b00};
    endcase
  end

  assign high_value    = four_entry[4:2];
  assign four_negative = four_entry[1];
  assign four_positive = four_entry[0];

  // Sub-block disparity
  logic [2:0] six_ones;
  logic [2:0] four_ones;

  always_comb begin
    six_ones = 3'd0;
    for (int i = 0; i < 6; i++) begin
      six_ones = six_ones + 3'(six[i]);
    end
    four_ones = 3'd0;
    for (int i = 0; i < 4; i++) begin
      four_ones = four_ones + 3'(four[i]);
    end
  end

  logic six_set;
  logic six_value;
  logic four_set;
  logic four_value;

  assign six_set    = (six_ones != 3'd3) || (six == 6'b000111) || (six == 6'b111000);
  assign six_value  = (six_ones > 3'd3) || (six == 6'b000111);
  assign four_set   = (four_ones != 3'd2) || (four == 4'b0011) || (four == 4'b1100);
  assign four_value = (four_ones > 3'd2) || (four == 4'b0011);

  assign rd_set  = six_set || four_set;
  assign rd_next = four_set ? four_value : six_value;

  // Special cases of the 4b sub-block
  logic k28;
  logic primary_seven;
  logic alternate_seven;
  logic control_seven;
  logic alternate_negative;
  logic alternate_positive;

  assign k28             = (six == 6'b001111) || (six == 6'b110000);
  assign primary_seven   = (four == 4'b1110) || (four == 4'b0001);
  assign alternate_seven = (four == 4'b0111) || (four == 4'b1000);
  assign control_seven   = (low_value == 5'd23) || (low_value == 5'd27) || (low_value == 5'd29) || (low_value == 5'd30);

  // D.x.A7 replaces D.x.P7 after these 6b codes to avoid a run of five
  assign alternate_negative = (low_value == 5'd17) || (low_value == 5'd18) || (low_value == 5'd20);
  assign alternate_positive = (low_value == 5'd11) || (low_value == 5'd13) || (low_value == 5'd14);

  // Legality at each running disparity
  logic negative_four_rd;
  logic positive_four_rd;
  logic negative_four_ok;
  logic positive_four_ok;

  assign negative_four_rd = six_set ? six_value : 1'b0;
  assign positive_four_rd = six_set ? six_value : 1'b1;

  always_comb begin
    negative_four_ok = negative_four_rd ? four_positive : four_negative;
    positive_four_ok = positive_four_rd ? four_positive : four_negative;
    if (primary_seven) begin
      negative_four_ok = negative_four_ok && !k28 && !(negative_four_rd ? alternate_positive : alternate_negative);
      positive_four_ok = positive_four_ok && !k28 && !(positive_four_rd ? alternate_positive : alternate_negative);
    end
    if (!k28 && alternate_seven) begin
      negative_four_ok = negative_four_ok && (control_seven || (negative_four_rd ? alternate_positive : alternate_negative));
      positive_four_ok = positive_four_ok && (control_seven || (positive_four_rd ? alternate_positive : alternate_negative));
    end
  end

  assign legal_negative = six_negative && negative_four_ok;
  assign legal_positive = six_positive && positive_four_ok;

  // Decoded symbol
  logic swap_high;

  // K28.1, .2, .5 and .6 take the other column of the 4b table after 110000
  assign swap_high = (six == 6'b110000) && (high_value[0] != high_value[1]);
  assign control   = k28 || (alternate_seven && control_seven);
  assign value     = {swap_high ? ~high_value : high_value, low_value};

endmodule
