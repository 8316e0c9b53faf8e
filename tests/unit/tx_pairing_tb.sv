// ----------------------------------------------------------------------------
// tx_pairing_tb.sv : encoder disparity across discarded even groups
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module tx_pairing_tb;
  import code_8b10b_tb_pkg::*;

  localparam int GROUPS       = 40000;
  localparam int PARTNER_WAIT = 32;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [10:0] in_slot = '0;
  logic        in_first = 1'b0;
  logic        out_valid;
  logic [9:0]  out_group;
  int          failures = 0;

  always #0.5 clk = ~clk;

  tx_encoder dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .in_valid           (in_valid),
    .in_slot            (in_slot),
    .in_received_slot   (11'h000),
    .in_forward         (1'b1),
    .in_first           (in_first),
    .pair_hold          (1'b0),
    .out_valid          (out_valid),
    .out_group          (out_group),
    .out_received_group (),
    .out_received_pm    (),
    .out_forward        ()
  );

  // ==========================================================================
  // Slots sent, in order, and the TX FIFO's pairing of the encoder output
  // ==========================================================================
  // The FIFO's rules (specification, section 4.3) are applied to the
  // encoder output, which reaches the FIFO in the same order and spacing.
  // Every group that the FIFO stores must be encoded at the running
  // disparity of the groups stored before it.
  logic [10:0] sent_slots [$];
  logic        sent_first [$];
  logic        pair_open = 1'b0;
  int          wait_count = 0;
  logic [10:0] even_slot;
  logic [9:0]  even_group;
  logic        reference_rd = 1'b0;
  int          stored = 0;
  int          late_drops = 0;
  int          first_drops = 0;

  function automatic void store(input logic [10:0] slot, input logic [9:0] group);
    logic [10:0] want;
    stored++;
    if (slot[10]) begin
      if (group !== slot[9:0]) begin
        $display("FAIL raw group %03h sent as %03h", slot[9:0], group);
        failures++;
      end
      return;
    end
    want = encode(slot[7:0], slot[8], reference_rd);
    if (group !== want[9:0]) begin
      if (failures < 10) begin
        $display("FAIL group %0d: %s%02h sent as %03h, %03h due at RD%s", stored, slot[8] ? "K" : "D", slot[7:0], group,
                 want[9:0], reference_rd ? "+" : "-");
      end
      failures++;
    end
    reference_rd = rd_after(group, reference_rd);
  endfunction

  always @(posedge clk) begin
    logic [10:0] slot;
    logic        first;
    if (rst) begin
      pair_open  <= 1'b0;
      wait_count <= 0;
    end else if (out_valid) begin
      slot  = sent_slots.pop_front();
      first = sent_first.pop_front();
      wait_count <= 0;
      if (!pair_open || first) begin
        if (pair_open) first_drops++;
        even_slot  = slot;
        even_group = out_group;
        pair_open <= 1'b1;
      end else begin
        store(even_slot, even_group);
        store(slot, out_group);
        pair_open <= 1'b0;
      end
    end else if (pair_open) begin
      if (wait_count == PARTNER_WAIT - 1) begin
        late_drops++;
        pair_open  <= 1'b0;
        wait_count <= 0;
      end else begin
        wait_count <= wait_count + 1;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Data and K28.5 or K28.0 groups, a few raw ones, gaps mostly short and
  // now and then around the partner wait, and now and then an alignment's
  // first group.
  function automatic logic [10:0] random_slot();
    int pick;
    pick = $urandom_range(99);
    if (pick < 4) return {1'b1, 10'($urandom)};
    if (pick < 12) return {3'b001, 8'hBC};
    if (pick < 15) return {3'b001, 8'h1C};
    return {3'b000, 8'($urandom)};
  endfunction

  function automatic int random_gap();
    int pick;
    pick = $urandom_range(99);
    if (pick < 70) return 0;
    if (pick < 90) return $urandom_range(3, 1);
    return $urandom_range(PARTNER_WAIT + 8, PARTNER_WAIT - 4);
  endfunction

  initial begin
    void'($urandom(11));
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < GROUPS; index++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_slot  = random_slot();
      in_first = $urandom_range(99) < 3;
      sent_slots.push_back(in_slot);
      sent_first.push_back(in_first);
      repeat (random_gap()) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (PARTNER_WAIT + 4) @(negedge clk);

    $display("%0d groups stored, %0d even groups dropped after the partner wait, %0d at a first group", stored,
             late_drops, first_drops);
    if (late_drops == 0 || first_drops == 0) begin
      $display("FAIL the run dropped no even group of one kind");
      failures++;
    end
    if (failures == 0) $display("PASS tx_pairing_tb");
    else $display("FAIL tx_pairing_tb: %0d groups out of their disparity", failures);
    $finish;
  end

endmodule
