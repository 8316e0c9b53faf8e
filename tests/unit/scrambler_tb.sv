// ----------------------------------------------------------------------------
// scrambler_tb.sv : transmit scrambler to receive descrambler round trip
// ----------------------------------------------------------------------------
module scrambler_tb;

  logic        clk;
  logic        rst;
  logic        scramble_en;
  logic        in_valid;
  logic [10:0] in_slot;
  logic        line_valid;
  logic [10:0] line_slot;
  logic [10:0] line_received_slot;
  logic        out_valid;
  logic [10:0] out_slot;
  logic        out_sr;
  logic [7:0]  out_received_byte;
  logic [7:0]  out_clear_byte;
  int          failures;
  int          checked;

  logic [10:0] sent_queue [$];
  logic [10:0] line_queue [$];

  // First eight zero bytes after SR, as the DisplayPort scrambler sends them
  localparam logic [7:0] SEED_BYTES [8] = '{8'hFF, 8'h17, 8'hC0, 8'h14, 8'hB2, 8'hE7, 8'h02, 8'h82};

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  tx_scrambler u_scrambler (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .in_valid             (in_valid),
    .in_slot              (in_slot),
    .in_scramble          (scramble_en),
    .in_received_slot     (in_slot),
    .in_received_scramble (scramble_en),
    .in_forward           (1'b1),
    .out_valid            (line_valid),
    .out_slot             (line_slot),
    .out_received_slot    (line_received_slot),
    .out_forward          ()
  );

  rx_descrambler u_descrambler (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .scramble_en       (scramble_en),
    .in_valid          (line_valid),
    .in_slot           (line_slot),
    .in_sr             (line_slot == {3'b001, 8'h1C}),
    .out_valid         (out_valid),
    .out_slot          (out_slot),
    .out_sr            (out_sr),
    .out_received_byte (out_received_byte),
    .out_clear_byte    (out_clear_byte)
  );

  function automatic logic [10:0] random_slot();
    int choice;
    choice = $urandom_range(99);
    if (choice < 5) begin
      return {3'b001, 8'h1C};
    end else if (choice < 15) begin
      return {2'b00, 1'b1, 8'(($urandom_range(1) != 0) ? 8'hBC : 8'hDC)};
    end else if (choice < 25) begin
      return {1'b1, 10'($urandom)};
    end
    return {1'b0, 1'($urandom), 1'b0, 8'($urandom)};
  endfunction

  // Scoreboards on both sides of the line
  always @(posedge clk) begin
    if (!rst && line_valid) begin
      logic [10:0] expected;
      expected = line_queue.pop_front();
      if (line_received_slot !== line_slot) begin
        $display("FAIL received byte scrambled apart from the sent one: %h %h", line_received_slot, line_slot);
        failures++;
      end
      if (line_slot[10] || line_slot[8] || !scramble_en) begin
        if (line_slot !== expected) begin
          $display("FAIL slot changed on the line: %h, sent %h", line_slot, expected);
          failures++;
        end
      end
    end
    if (!rst && out_valid) begin
      logic [10:0] expected;
      expected = sent_queue.pop_front();
      checked++;
      if (out_slot !== expected) begin
        $display("FAIL round trip: %h, sent %h", out_slot, expected);
        failures++;
      end
      if (out_sr !== (expected == {3'b001, 8'h1C})) begin
        $display("FAIL SR flag %0d for %h", out_sr, expected);
        failures++;
      end
    end
  end

  task automatic send(input logic [10:0] slot);
    in_valid = 1'b1;
    in_slot  = slot;
    sent_queue.push_back(slot);
    line_queue.push_back(slot);
    @(posedge clk);
    #0.1;
    in_valid = 1'b0;
    in_slot  = '0;
  endtask

  initial begin
    failures    = 0;
    checked     = 0;
    rst         = 1'b1;
    scramble_en = 1'b1;
    in_valid    = 1'b0;
    in_slot     = '0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Seed sequence after SR
    send({3'b001, 8'h1C});
    for (int index = 0; index < 8; index++) begin
      in_valid = 1'b1;
      in_slot  = 11'h000;
      sent_queue.push_back(in_slot);
      @(posedge clk);
      #0.1;
      if (line_slot[7:0] !== SEED_BYTES[index]) begin
        $display("FAIL seed byte %0d: %h, expected %h", index, line_slot[7:0], SEED_BYTES[index]);
        failures++;
      end
    end
    in_valid = 1'b0;
    line_queue.delete();
    repeat (4) @(posedge clk);

    // Random slots with gaps, scrambling on then off
    for (int pass = 0; pass < 2; pass++) begin
      #0.1;
      scramble_en = (pass == 0);
      for (int count = 0; count < 4000; count++) begin
        if ($urandom_range(4) == 0) begin
          @(posedge clk);
          #0.1;
        end else begin
          send(random_slot());
        end
      end
      repeat (4) @(posedge clk);
    end

    if (sent_queue.size() != 0 || checked < 6000) begin
      $display("FAIL %0d slots not returned, %0d checked", sent_queue.size(), checked);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "scrambler_tb: %0d failures", failures);
    end
    $display("PASS scrambler_tb: %0d slots", checked);
    $finish;
  end

endmodule
