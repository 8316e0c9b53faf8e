// ----------------------------------------------------------------------------
// decode_8b10b_tb.sv : exhaustive check of the code group lookup
// ----------------------------------------------------------------------------
`timescale 1ps / 1ps

module decode_8b10b_tb;

  import code_8b10b_tb_pkg::*;

  logic [9:0] code;
  logic [7:0] value;
  logic       control;
  logic       legal_negative;
  logic       legal_positive;
  logic       rd_set;
  logic       rd_next;

  decode_8b10b dut (
    .code           (code),
    .value          (value),
    .control        (control),
    .legal_negative (legal_negative),
    .legal_positive (legal_positive),
    .rd_set         (rd_set),
    .rd_next        (rd_next)
  );

  int   errors;
  bit   legal_table[2][1024];
  logic [8:0] symbol_table[2][1024];
  int   legal_count[2];

  initial begin
    errors = 0;

    // Every symbol at both disparities
    for (int rd = 0; rd < 2; rd++) begin
      legal_count[rd] = 0;
      for (int symbol = 0; symbol < 512; symbol++) begin
        logic [10:0] encoded;
        bit          k;
        k = symbol[8];
        if (k && !is_control(symbol[7:0])) continue;
        encoded = encode(symbol[7:0], k, rd[0]);
        if (legal_table[rd][encoded[9:0]]) begin
          $display("ERROR reference encoder gives %b twice", encoded[9:0]);
          errors = errors + 1;
        end
        legal_table[rd][encoded[9:0]]  = 1'b1;
        symbol_table[rd][encoded[9:0]] = symbol[8:0];
        legal_count[rd] = legal_count[rd] + 1;

        code = encoded[9:0];
        #1;
        if (value !== symbol[7:0] || control !== k) begin
          $display("ERROR %s%0d.%0d at RD%s: code %b decodes to %h K %0b", k ? "K" : "D", symbol[4:0], symbol[7:5], rd ? "+" : "-", code, value, control);
          errors = errors + 1;
        end
        if ((rd_set ? rd_next : rd[0]) !== encoded[10]) begin
          $display("ERROR code %b at RD%s: disparity after %0b, expected %0b", code, rd ? "+" : "-", rd_set ? rd_next : rd[0], encoded[10]);
          errors = errors + 1;
        end
      end
    end

    // Known groups
    if (encode(8'hBC, 1'b1, 1'b0) !== {1'b1, 10'b0101111100} || encode(8'hBC, 1'b1, 1'b1) !== {1'b0, 10'b1010000011}) begin
      $display("ERROR reference K28.5 is %b / %b", encode(8'hBC, 1'b1, 1'b0), encode(8'hBC, 1'b1, 1'b1));
      errors = errors + 1;
    end

    // Every group: legal exactly where the encoder can produce it
    for (int group = 0; group < 1024; group++) begin
      code = 10'(group);
      #1;
      if (legal_negative !== legal_table[0][group] || legal_positive !== legal_table[1][group]) begin
        $display("ERROR code %b legal %0b/%0b, expected %0b/%0b", code, legal_negative, legal_positive, legal_table[0][group], legal_table[1][group]);
        errors = errors + 1;
      end
      for (int rd = 0; rd < 2; rd++) begin
        if ((rd_set ? rd_next : rd[0]) !== rd_after(code, rd[0])) begin
          $display("ERROR code %b at RD%0d: disparity after %0b", code, rd, rd_set ? rd_next : rd[0]);
          errors = errors + 1;
        end
      end
    end

    $display("%0d legal groups at RD-, %0d at RD+", legal_count[0], legal_count[1]);
    if (legal_count[0] != 268 || legal_count[1] != 268) begin
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
