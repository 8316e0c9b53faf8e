// ----------------------------------------------------------------------------
// parity_update_tb.sv : transmit chain keeps forwarded FEC codewords valid
// ----------------------------------------------------------------------------
module parity_update_tb;

  import rs_tb_pkg::*;

  localparam int BLOCKS = 3;

  typedef enum int {
    ROLE_OTHER,
    ROLE_DATA,
    ROLE_PM,
    ROLE_PARITY
  } role_t;

  logic        clk;
  logic        rst;
  logic        scramble_en;
  logic        fec_en;
  logic        in_valid;
  logic [10:0] in_slot;
  int          failures;

  logic        pattern_valid;
  logic [10:0] pattern_slot;
  logic        pattern_scramble;
  logic [10:0] pattern_received_slot;
  logic        pattern_received_scramble;
  logic        pattern_forward;
  logic        scrambler_valid;
  logic [10:0] scrambler_slot;
  logic [10:0] scrambler_received_slot;
  logic        scrambler_forward;
  logic        encoder_valid;
  logic [9:0]  encoder_group;
  logic [9:0]  encoder_received_group;
  logic        encoder_received_pm;
  logic        encoder_forward;
  logic        out_valid;
  logic [9:0]  out_group;

  // Bench encoder for the received line, checked on its own by encoder_tb
  logic [7:0]  line_byte;
  logic        line_control;
  logic        line_rd;
  logic [9:0]  line_code;
  logic        line_rd_next;

  logic [15:0] lfsr;
  role_t       roles [$];
  logic [9:0]  received [$];
  logic        decoded [$];
  logic [9:0]  sent [$];

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  tx_pattern_gen u_pattern (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .mode                  (3'd0),
    .custom                (80'd0),
    .scramble_en           (scramble_en),
    .sub_en                (1'b1),
    .sub_match             (9'h003),
    .sub_value             (9'h023),
    .in_valid              (in_valid),
    .in_slot               (in_slot),
    .out_valid             (pattern_valid),
    .out_slot              (pattern_slot),
    .out_scramble          (pattern_scramble),
    .out_received_slot     (pattern_received_slot),
    .out_received_scramble (pattern_received_scramble),
    .out_forward           (pattern_forward)
  );

  tx_scrambler u_scrambler (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .in_valid             (pattern_valid),
    .in_slot              (pattern_slot),
    .in_scramble          (pattern_scramble),
    .in_received_slot     (pattern_received_slot),
    .in_received_scramble (pattern_received_scramble),
    .in_forward           (pattern_forward),
    .out_valid            (scrambler_valid),
    .out_slot             (scrambler_slot),
    .out_received_slot    (scrambler_received_slot),
    .out_forward          (scrambler_forward)
  );

  tx_encoder u_encoder (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .in_valid           (scrambler_valid),
    .in_slot            (scrambler_slot),
    .in_received_slot   (scrambler_received_slot),
    .in_forward         (scrambler_forward),
    .out_valid          (encoder_valid),
    .out_group          (encoder_group),
    .out_received_group (encoder_received_group),
    .out_received_pm    (encoder_received_pm),
    .out_forward        (encoder_forward)
  );

  fec_parity_update dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .fec_en            (fec_en),
    .in_valid          (encoder_valid),
    .in_group          (encoder_group),
    .in_received_group (encoder_received_group),
    .in_received_pm    (encoder_received_pm),
    .in_forward        (encoder_forward),
    .out_valid         (out_valid),
    .out_group         (out_group)
  );

  encode_8b10b u_line (
    .data    (line_byte),
    .control (line_control),
    .rd      (line_rd),
    .code    (line_code),
    .rd_next (line_rd_next)
  );

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      sent.push_back(out_group);
    end
  end

  // The line's scrambler, one serial step at a time
  function automatic logic [7:0] scramble_step();
    logic [7:0] mask;
    for (int step = 0; step < 8; step++) begin
      mask[step] = lfsr[15];
      lfsr       = {lfsr[14:0], 1'b0} ^ (lfsr[15] ? 16'h0039 : 16'h0000);
    end
    return mask;
  endfunction

  task automatic send_slot(input logic [10:0] slot, input logic [9:0] group, input role_t role);
    while ($urandom_range(4) == 0) begin
      in_valid = 1'b0;
      @(posedge clk);
      #0.1;
    end
    in_valid = 1'b1;
    in_slot  = slot;
    roles.push_back(role);
    received.push_back(group);
    decoded.push_back(!slot[10]);
    @(posedge clk);
    #0.1;
    in_valid = 1'b0;
  endtask

  // A decoded symbol as received: the slot holds the descrambled byte and the
  // line RD before it, the line carries the scrambled byte's group.
  task automatic send_symbol(input logic control, input logic [7:0] value, input role_t role,
                             output logic [9:0] group);
    logic [7:0] mask;
    logic [10:0] slot;
    if (control && value == 8'h1C) begin
      mask = 8'h00;
    end else begin
      mask = scramble_step();
    end
    line_byte    = value ^ ((scramble_en && !control) ? mask : 8'h00);
    line_control = control;
    #0.01;
    group = line_code;
    slot  = {1'b0, line_rd, control, value};
    line_rd = line_rd_next;
    if (control && value == 8'h1C) begin
      lfsr = 16'hFFFF;
    end
    send_slot(slot, group, role);
  endtask

  task automatic send_raw(input logic [9:0] group, input role_t role);
    void'(scramble_step());
    send_slot({1'b1, group}, group, role);
  endtask

  task automatic send_data(output logic [9:0] group);
    int choice;
    choice = $urandom_range(99);
    if (choice < 10) begin
      send_symbol(1'b0, 8'h03, ROLE_DATA, group);
    end else if (choice < 14) begin
      send_symbol(1'b1, 8'hBC, ROLE_DATA, group);
    end else if (choice < 15) begin
      send_symbol(1'b1, 8'h1C, ROLE_DATA, group);
    end else if (choice < 17) begin
      group = 10'($urandom);
      send_raw(group, ROLE_DATA);
    end else begin
      send_symbol(1'b0, 8'($urandom), ROLE_DATA, group);
    end
  endtask

  task automatic send_block();
    symbol_t data [2][DATA_SYMBOLS];
    parity_t parity [2];
    logic [9:0] group;
    for (int index = 0; index < 500; index++) begin
      send_data(group);
      data[index % 2][index / 2] = group;
    end
    encode(data[0], parity[0]);
    encode(data[1], parity[1]);
    send_symbol(1'b1, 8'hDC, ROLE_PM, group);
    for (int index = 0; index < 8; index++) begin
      send_raw(parity[index % 2][3 - index / 2], ROLE_PARITY);
    end
  endtask

  // Syndromes of every whole block after the first marker
  task automatic check_blocks(input int first, input logic expect_clean, input string what);
    int position;
    int blocks;
    int differences;
    int nonzero;
    int transmit_rd;
    position    = first;
    blocks      = 0;
    differences = 0;
    nonzero     = 0;
    transmit_rd = 0;
    while (position < roles.size() && roles[position] != ROLE_PM) begin
      position++;
    end
    position += 9;
    while (position + 509 <= roles.size()) begin
      symbol_t data [2][DATA_SYMBOLS];
      parity_t parity [2];
      for (int index = 0; index < 500; index++) begin
        data[index % 2][index / 2] = sent[position + index];
        differences += int'(sent[position + index] != received[position + index]);
      end
      for (int index = 0; index < 8; index++) begin
        parity[index % 2][3 - index / 2] = sent[position + 501 + index];
      end
      for (int unit = 0; unit < 2; unit++) begin
        for (int power = 0; power < 4; power++) begin
          nonzero += int'(syndrome(data[unit], parity[unit], power) != '0);
        end
      end
      position += 509;
      blocks++;
    end
    if (blocks != BLOCKS || differences < 100) begin
      $display("FAIL %s: %0d blocks, %0d rewritten groups", what, blocks, differences);
      failures++;
    end
    if (expect_clean && nonzero != 0) begin
      $display("FAIL %s: %0d nonzero syndromes in the groups sent", what, nonzero);
      failures++;
    end
    if (!expect_clean && nonzero == 0) begin
      $display("FAIL %s: uncorrected rewrites left every syndrome zero", what);
      failures++;
    end
    $display("%s: %0d blocks, %0d rewritten groups, %0d nonzero syndromes", what, blocks, differences, nonzero);
  endtask

  // Decoded groups sent must follow the transmit RD; raw groups leave it.
  task automatic check_disparity(input int first, input int last);
    logic rd;
    rd = 1'b0;
    for (int index = first; index < last; index++) begin
      int ones;
      if (!decoded[index]) begin
        if (sent[index] != received[index] && roles[index] != ROLE_PARITY) begin
          $display("FAIL raw group %0d changed: %h, received %h", index, sent[index], received[index]);
          failures++;
        end
        continue;
      end
      ones = $countones(sent[index]);
      if (ones == 6 && !rd) begin
        rd = 1'b1;
      end else if (ones == 4 && rd) begin
        rd = 1'b0;
      end else if (ones != 5) begin
        $display("FAIL group %0d %b breaks the transmit RD", index, sent[index]);
        failures++;
        rd = !rd;
      end
    end
  endtask

  initial begin
    logic [9:0] group;
    failures     = 0;
    rst          = 1'b1;
    scramble_en  = 1'b1;
    fec_en       = 1'b1;
    in_valid     = 1'b0;
    in_slot      = '0;
    lfsr         = 16'hFFFF;
    line_byte    = '0;
    line_control = 1'b0;
    // The line starts at RD+, the transmitter at RD-, so every two-form
    // symbol is sent in the other form.
    line_rd      = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    for (int pass = 0; pass < 2; pass++) begin
      int first;
      first  = roles.size();
      fec_en = (pass == 0);
      for (int index = 0; index < 30; index++) begin
        send_data(group);
      end
      send_symbol(1'b1, 8'hDC, ROLE_PM, group);
      for (int index = 0; index < 8; index++) begin
        send_raw(10'($urandom), ROLE_PARITY);
      end
      for (int block = 0; block < BLOCKS; block++) begin
        send_block();
      end
      repeat (8) @(posedge clk);
      #0.1;
      if (sent.size() != roles.size()) begin
        $display("FAIL %0d groups out for %0d in", sent.size(), roles.size());
        failures++;
      end
      check_blocks(first, pass == 0, pass == 0 ? "FEC on" : "FEC off");
      check_disparity(first, roles.size());
    end

    if (failures != 0) begin
      $fatal(1, "parity_update_tb: %0d failures", failures);
    end
    $display("PASS parity_update_tb");
    $finish;
  end

endmodule
