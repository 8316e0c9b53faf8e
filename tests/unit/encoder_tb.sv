// ----------------------------------------------------------------------------
// encoder_tb.sv : 8b/10b encoder against table code groups
// ----------------------------------------------------------------------------
module encoder_tb;

  logic [7:0] data;
  logic       control;
  logic       rd;
  logic [9:0] code;
  logic       rd_next;
  int         failures;

  encode_8b10b dut (
    .data    (data),
    .control (control),
    .rd      (rd),
    .code    (code),
    .rd_next (rd_next)
  );

  // Table groups are written abcdei fghj, a first on the wire and code bit 0.
  function automatic logic [9:0] written(input string text);
    logic [9:0] value;
    int         position;
    position = 0;
    value    = '0;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] != " ") begin
        value[position] = (text[index] == "1");
        position++;
      end
    end
    return value;
  endfunction

  task automatic expect_group(input string name, input logic [7:0] value, input logic is_control,
                              input logic rd_in, input string group, input logic rd_out);
    data    = value;
    control = is_control;
    rd      = rd_in;
    #1;
    if (code !== written(group) || rd_next !== rd_out) begin
      $display("FAIL %s RD%s: got %b rd %0d, table %s rd %0d", name, rd_in ? "+" : "-",
               code, rd_next, group, rd_out);
      failures++;
    end
  endtask

  function automatic int ones(input logic [9:0] value);
    int count;
    count = 0;
    for (int index = 0; index < 10; index++) begin
      count += int'(value[index]);
    end
    return count;
  endfunction

  function automatic int longest_run(input logic [9:0] value);
    int longest;
    int run;
    longest = 1;
    run     = 1;
    for (int index = 1; index < 10; index++) begin
      run     = (value[index] == value[index - 1]) ? run + 1 : 1;
      longest = (run > longest) ? run : longest;
    end
    return longest;
  endfunction

  logic [9:0] seen [2][256];

  initial begin
    failures = 0;

    // Groups from the standard code table
    expect_group("D10.2", 8'h4A, 1'b0, 1'b0, "010101 0101", 1'b0);
    expect_group("D10.2", 8'h4A, 1'b0, 1'b1, "010101 0101", 1'b1);
    expect_group("D3.0",  8'h03, 1'b0, 1'b0, "110001 1011", 1'b1);
    expect_group("D3.0",  8'h03, 1'b0, 1'b1, "110001 0100", 1'b0);
    expect_group("D3.1",  8'h23, 1'b0, 1'b0, "110001 1001", 1'b0);
    expect_group("D3.1",  8'h23, 1'b0, 1'b1, "110001 1001", 1'b1);
    expect_group("D0.0",  8'h00, 1'b0, 1'b0, "100111 0100", 1'b0);
    expect_group("D0.0",  8'h00, 1'b0, 1'b1, "011000 1011", 1'b1);
    expect_group("D7.0",  8'h07, 1'b0, 1'b0, "111000 1011", 1'b1);
    expect_group("D7.0",  8'h07, 1'b0, 1'b1, "000111 0100", 1'b0);
    expect_group("D11.6", 8'hCB, 1'b0, 1'b0, "110100 0110", 1'b0);
    expect_group("D11.6", 8'hCB, 1'b0, 1'b1, "110100 0110", 1'b1);
    expect_group("D17.7", 8'hF1, 1'b0, 1'b0, "100011 0111", 1'b1);
    expect_group("D17.7", 8'hF1, 1'b0, 1'b1, "100011 0001", 1'b0);
    expect_group("D14.7", 8'hEE, 1'b0, 1'b0, "011100 1110", 1'b1);
    expect_group("D14.7", 8'hEE, 1'b0, 1'b1, "011100 1000", 1'b0);
    expect_group("D21.5", 8'hB5, 1'b0, 1'b0, "101010 1010", 1'b0);
    expect_group("K28.5", 8'hBC, 1'b1, 1'b0, "001111 1010", 1'b1);
    expect_group("K28.5", 8'hBC, 1'b1, 1'b1, "110000 0101", 1'b0);
    expect_group("K28.0", 8'h1C, 1'b1, 1'b0, "001111 0100", 1'b0);
    expect_group("K28.0", 8'h1C, 1'b1, 1'b1, "110000 1011", 1'b1);
    expect_group("K28.6", 8'hDC, 1'b1, 1'b0, "001111 0110", 1'b1);
    expect_group("K28.6", 8'hDC, 1'b1, 1'b1, "110000 1001", 1'b0);
    expect_group("K28.1", 8'h3C, 1'b1, 1'b0, "001111 1001", 1'b1);
    expect_group("K23.7", 8'hF7, 1'b1, 1'b0, "111010 1000", 1'b0);
    expect_group("K23.7", 8'hF7, 1'b1, 1'b1, "000101 0111", 1'b1);

    // Every data group: disparity 0 or 2 the right way, runs of at most
    // five, and no two bytes on one group at one RD
    for (int rd_in = 0; rd_in < 2; rd_in++) begin
      for (int value = 0; value < 256; value++) begin
        data    = 8'(value);
        control = 1'b0;
        rd      = rd_in[0];
        #1;
        seen[rd_in][value] = code;
        if (ones(code) == 5) begin
          if (rd_next != rd) begin
            $display("FAIL D%0d.%0d RD%0d: balanced group changes RD", value % 32, value / 32, rd_in);
            failures++;
          end
        end else if (ones(code) != (rd ? 4 : 6) || rd_next == rd) begin
          $display("FAIL D%0d.%0d RD%0d: disparity %0d", value % 32, value / 32, rd_in, ones(code));
          failures++;
        end
        if (longest_run(code) > 5) begin
          $display("FAIL D%0d.%0d RD%0d: run of %0d", value % 32, value / 32, rd_in, longest_run(code));
          failures++;
        end
        for (int other = 0; other < value; other++) begin
          if (seen[rd_in][other] == code) begin
            $display("FAIL D%0d and D%0d share a group at RD%0d", value, other, rd_in);
            failures++;
          end
        end
      end
    end

    if (failures != 0) begin
      $fatal(1, "encoder_tb: %0d failures", failures);
    end
    $display("PASS encoder_tb");
    $finish;
  end

endmodule
