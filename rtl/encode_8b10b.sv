// ----------------------------------------------------------------------------
// encode_8b10b.sv : 8b/10b encoder with running disparity
// ----------------------------------------------------------------------------
module encode_8b10b (
  input  logic [7:0] data,
  input  logic       control,
  input  logic       rd,
  output logic [9:0] code,
  output logic       rd_next
);

  logic [4:0] low;
  logic [2:0] high;
  logic [5:0] six_negative;
  logic       six_unbalanced;
  logic       six_flip;
  logic       rd_middle;
  logic [3:0] four_negative;
  logic       four_unbalanced;
  logic       four_flip;
  logic       alternate;
  logic [5:0] six;
  logic [3:0] four;

  assign low  = data[4:0];
  assign high = data[7:5];

  // 5b/6b, RD- column written abcdei
  always_comb begin
    case (low)
      5'd0:    six_negative = 6'b100111;
      5'd1:    six_negative = 6'b011101;
      5'd2:    six_negative = 6'b101101;
      5'd3:    six_negative = 6'b110001;
      5'd4:    six_negative = 6'b110101;
      5'd5:    six_negative = 6'b101001;
      5'd6:    six_negative = 6'b011001;
      5'd7:    six_negative = 6'b111000;
      5'd8:    six_negative = 6'b111001;
      5'd9:    six_negative = 6'b100101;
      5'd10:   six_negative = 6'b010101;
      5'd11:   six_negative = 6'b110100;
      5'd12:   six_negative = 6'b001101;
      5'd13:   six_negative = 6'b101100;
      5'd14:   six_negative = 6'b011100;
      5'd15:   six_negative = 6'b010111;
      5'd16:   six_negative = 6'b011011;
      5'd17:   six_negative = 6'b100011;
      5'd18:   six_negative = 6'b010011;
      5'd19:   six_negative = 6'b110010;
      5'd20:   six_negative = 6'b001011;
      5'd21:   six_negative = 6'b101010;
      5'd22:   six_negative = 6'b011010;
      5'd23:   six_negative = 6'b111010;
      5'd24:   six_negative = 6'b110011;
      5'd25:   six_negative = 6'b100110;
      5'd26:   six_negative = 6'b010110;
      5'd27:   six_negative = 6'b110110;
      5'd28:   six_negative = control ? 6'b001111 : 6'b001110;
      5'd29:   six_negative = 6'b101110;
      5'd30:   six_negative = 6'b011110;
      default: six_negative = 6'b101011;
    endcase
  end

  assign six_unbalanced = (low inside {5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23,
                                       5'd24, 5'd27, 5'd29, 5'd30, 5'd31})
                        | (control && low == 5'd28);

  // D.07 is balanced but still takes the complement at RD+
  assign six_flip  = rd & (six_unbalanced | (low == 5'd7));
  assign rd_middle = rd ^ six_unbalanced;

  // Alternate D.x.7 where the primary form would run five equal bits
  assign alternate = (!rd_middle && (low == 5'd17 || low == 5'd18 || low == 5'd20))
                   || (rd_middle && (low == 5'd11 || low == 5'd13 || low == 5'd14));

  // 3b/4b, RD- column written fghj
  always_comb begin
    case (high)
      3'd0:    four_negative = 4'b1011;
      3'd1:    four_negative = control ? 4'b0110 : 4'b1001;
      3'd2:    four_negative = control ? 4'b1010 : 4'b0101;
      3'd3:    four_negative = 4'b1100;
      3'd4:    four_negative = 4'b1101;
      3'd5:    four_negative = control ? 4'b0101 : 4'b1010;
      3'd6:    four_negative = control ? 4'b1001 : 4'b0110;
      default: four_negative = (control || alternate) ? 4'b0111 : 4'b1110;
    endcase
  end

  assign four_unbalanced = (high == 3'd0) | (high == 3'd4) | (high == 3'd7);

  // Every K form and D.x.3 take the complement at RD+ as well
  assign four_flip = rd_middle & (four_unbalanced | control | (high == 3'd3));
  assign rd_next   = rd_middle ^ four_unbalanced;

  assign six  = six_negative ^ {6{six_flip}};
  assign four = four_negative ^ {4{four_flip}};

  // Written order a first, so the table's leftmost bit is code bit 0
  always_comb begin
    for (int index = 0; index < 6; index++) begin
      code[index] = six[5 - index];
    end
    for (int index = 0; index < 4; index++) begin
      code[6 + index] = four[3 - index];
    end
  end

endmodule
