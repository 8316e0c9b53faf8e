// ----------------------------------------------------------------------------
// fec_tracker_tb.sv : FEC framing and syndrome units against a reference
// ----------------------------------------------------------------------------
module fec_tracker_tb;

  import rs_tb_pkg::*;

  // K28.6 at RD-, 001111 0110
  localparam logic [9:0] GROUP_PM = 10'b0110_111100;

  logic        clk;
  logic        rst;
  logic        fec_en;
  logic        count_clear;
  logic        in_valid;
  logic [9:0]  in_code;
  logic        in_pm;
  logic        out_fec_start;
  logic [15:0] errors;
  int          failures;
  int          starts_seen;
  int          starts_sent;
  logic        start_expected;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  fec_tracker dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .fec_en        (fec_en),
    .count_clear   (count_clear),
    .in_valid      (in_valid),
    .in_code       (in_code),
    .in_pm         (in_pm),
    .out_fec_start (out_fec_start),
    .errors        (errors)
  );

  // The start flag follows its symbol by one cycle
  always @(posedge clk) begin
    if (!rst) begin
      if (out_fec_start !== start_expected) begin
        $display("FAIL block start flag %0d, expected %0d at %0t", out_fec_start, start_expected, $time);
        failures++;
      end
      starts_seen += int'(out_fec_start);
    end
  end

  task automatic send(input logic [9:0] code, input logic pm, input logic start);
    while ($urandom_range(3) == 0) begin
      in_valid       = 1'b0;
      @(posedge clk);
      #0.1;
      start_expected = 1'b0;
    end
    in_valid = 1'b1;
    in_code  = code;
    in_pm    = pm;
    @(posedge clk);
    #0.1;
    start_expected = start;
    starts_sent   += int'(start);
    in_valid       = 1'b0;
    in_pm          = 1'b0;
  endtask

  // One block: 500 data groups, PM, 8 parity groups. corrupt[i] flips bits
  // of data group i (0..499) or parity group i - 500 (500..507) after encoding.
  task automatic send_block(input logic [9:0] corrupt [508], input logic marker, input logic start);
    symbol_t data [2][DATA_SYMBOLS];
    parity_t parity [2];
    for (int unit = 0; unit < 2; unit++) begin
      for (int index = 0; index < DATA_SYMBOLS; index++) begin
        data[unit][index] = 10'($urandom);
      end
      encode(data[unit], parity[unit]);
      for (int power = 0; power < 4; power++) begin
        if (syndrome(data[unit], parity[unit], power) != '0) begin
          $display("FAIL bench reference: S%0d of a clean codeword is nonzero", power);
          failures++;
        end
      end
    end
    for (int index = 0; index < 500; index++) begin
      send(data[index % 2][index / 2] ^ corrupt[index], 1'b0, start && index == 0);
    end
    send(marker ? GROUP_PM : 10'h155, marker, 1'b0);
    for (int index = 0; index < 8; index++) begin
      send(parity[index % 2][3 - index / 2] ^ corrupt[500 + index], 1'b0, 1'b0);
    end
  endtask

  task automatic expect_errors(input int count, input string what);
    repeat (4) @(posedge clk);
    #0.1;
    if (errors !== 16'(count)) begin
      $display("FAIL %s: %0d codeword errors, expected %0d", what, errors, count);
      failures++;
    end
  endtask

  logic [9:0] corrupt [508];

  initial begin
    failures       = 0;
    starts_seen    = 0;
    starts_sent    = 0;
    start_expected = 1'b0;
    rst            = 1'b1;
    fec_en         = 1'b1;
    count_clear    = 1'b0;
    in_valid       = 1'b0;
    in_code        = '0;
    in_pm          = 1'b0;
    corrupt        = '{default: 10'd0};
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Hunt, then the first marker; that block's parity is not checked
    for (int index = 0; index < 37; index++) begin
      send(10'($urandom), 1'b0, 1'b0);
    end
    send(GROUP_PM, 1'b1, 1'b0);
    for (int index = 0; index < 8; index++) begin
      send(10'($urandom), 1'b0, 1'b0);
    end
    expect_errors(0, "acquisition");

    send_block(corrupt, 1'b1, 1'b1);
    expect_errors(0, "clean block");
    for (int unit = 0; unit < 2; unit++) begin
      for (int power = 0; power < 4; power++) begin
        if (dut.syndrome[unit][power] != '0) begin
          $display("FAIL clean block: interleave %0d S%0d = %h", unit, power, dut.syndrome[unit][power]);
          failures++;
        end
      end
    end

    corrupt[301] = 10'h200;
    send_block(corrupt, 1'b1, 1'b1);
    expect_errors(1, "one group flipped in interleave 1");
    if (dut.syndrome[0][0] != '0 || dut.syndrome[1][0] == '0) begin
      $display("FAIL flipped group: syndromes %h %h", dut.syndrome[0][0], dut.syndrome[1][0]);
      failures++;
    end

    corrupt[301] = 10'h000;
    corrupt[0]   = 10'h001;
    corrupt[499] = 10'h3FF;
    send_block(corrupt, 1'b1, 1'b1);
    expect_errors(3, "one group flipped in each interleave");

    corrupt[0]   = 10'h000;
    corrupt[499] = 10'h000;
    corrupt[506] = 10'h040;
    send_block(corrupt, 1'b1, 1'b1);
    expect_errors(4, "parity group p0[0] flipped");

    // A clear in the cycle of the count wins
    corrupt[506] = 10'h000;
    corrupt[2]   = 10'h010;
    send_block(corrupt, 1'b1, 1'b1);
    wait (dut.error_q == 1'b1);
    #0.1;
    count_clear = 1'b1;
    @(posedge clk);
    #0.1;
    count_clear = 1'b0;
    expect_errors(0, "clear with an error in the same cycle");

    // No marker after 500 groups: framing is lost until the next marker
    corrupt[2] = 10'h000;
    send_block(corrupt, 1'b0, 1'b1);
    for (int index = 0; index < 20; index++) begin
      send(10'($urandom), 1'b0, 1'b0);
    end
    send(GROUP_PM, 1'b1, 1'b0);
    for (int index = 0; index < 8; index++) begin
      send(10'($urandom), 1'b0, 1'b0);
    end
    corrupt[5] = 10'h100;
    send_block(corrupt, 1'b1, 1'b1);
    expect_errors(1, "framing regained");

    // A marker after 100 data groups restarts the framing, and that block
    // goes unchecked.
    for (int index = 0; index < 100; index++) begin
      send(10'($urandom), 1'b0, index == 0);
    end
    send(GROUP_PM, 1'b1, 1'b0);
    for (int index = 0; index < 8; index++) begin
      send(10'($urandom), 1'b0, 1'b0);
    end
    expect_errors(1, "short block");
    corrupt[5] = 10'h000;
    send_block(corrupt, 1'b1, 1'b1);
    expect_errors(1, "block after a short one");

    // FEC off: no block start and no count
    repeat (2) @(posedge clk);
    #0.1;
    fec_en = 1'b0;
    corrupt[7] = 10'h001;
    send_block(corrupt, 1'b1, 1'b0);
    send_block(corrupt, 1'b1, 1'b0);
    expect_errors(1, "FEC off");

    if (starts_seen != starts_sent || starts_sent != 9) begin
      $display("FAIL %0d block starts flagged, %0d sent", starts_seen, starts_sent);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "fec_tracker_tb: %0d failures", failures);
    end
    $display("PASS fec_tracker_tb");
    $finish;
  end

endmodule
