// ----------------------------------------------------------------------------
// pattern_tb.sv : pattern generator to pattern checker, every mode
// ----------------------------------------------------------------------------
module pattern_tb;

  logic        clk;
  logic        rst;
  logic [2:0]  generate_mode;
  logic [2:0]  check_mode;
  logic [79:0] custom;
  logic        count_clear;
  logic        in_valid;
  logic [10:0] corrupt;
  int          failures;

  logic        pattern_valid;
  logic [10:0] pattern_slot;
  logic        pattern_scramble;
  logic        line_valid;
  logic [10:0] line_slot;
  logic        clear_valid;
  logic [10:0] clear_slot;
  logic [7:0]  received_byte;
  logic [7:0]  clear_byte;
  logic        locked;
  logic [15:0] errors;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  tx_pattern_gen u_generator (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .mode                  (generate_mode),
    .custom                (custom),
    .scramble_en           (1'b1),
    .sub_en                (1'b0),
    .sub_match             (9'd0),
    .sub_value             (9'd0),
    .in_valid              (in_valid),
    .in_slot               (11'h0AA),
    .out_valid             (pattern_valid),
    .out_slot              (pattern_slot),
    .out_scramble          (pattern_scramble),
    .out_received_slot     (),
    .out_received_scramble (),
    .out_forward           ()
  );

  tx_scrambler u_scrambler (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .in_valid             (pattern_valid),
    .in_slot              (pattern_slot),
    .in_scramble          (pattern_scramble),
    .in_received_slot     (11'd0),
    .in_received_scramble (1'b0),
    .in_forward           (1'b0),
    .out_valid            (line_valid),
    .out_slot             (line_slot),
    .out_received_slot    (),
    .out_forward          ()
  );

  rx_descrambler u_descrambler (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .scramble_en       (1'b1),
    .in_valid          (line_valid),
    .in_slot           (line_slot ^ corrupt),
    .in_sr             (1'b0),
    .out_valid         (clear_valid),
    .out_slot          (clear_slot),
    .out_sr            (),
    .out_received_byte (received_byte),
    .out_clear_byte    (clear_byte)
  );

  pattern_checker dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .mode             (check_mode),
    .custom           (custom),
    .count_clear      (count_clear),
    .in_valid         (clear_valid),
    .in_raw           (clear_slot[10]),
    .in_control       (clear_slot[8]),
    .in_received_byte (received_byte),
    .in_clear_byte    (clear_byte),
    .locked           (locked),
    .errors           (errors)
  );

  task automatic run(input int symbols);
    for (int index = 0; index < symbols; index++) begin
      in_valid = ($urandom_range(5) != 0);
      @(posedge clk);
      #0.1;
    end
    in_valid = 1'b0;
    repeat (6) @(posedge clk);
    #0.1;
  endtask

  // One bit flipped on the line in the next valid symbol
  task automatic inject(input logic [10:0] flip);
    in_valid = 1'b1;
    while (!line_valid) begin
      @(posedge clk);
      #0.1;
    end
    corrupt = flip;
    @(posedge clk);
    #0.1;
    corrupt  = '0;
    in_valid = 1'b0;
  endtask

  task automatic check(input string what, input logic want_lock, input int want_errors);
    $display("%0t %s lock %0d errors %0d", $time, what, locked, errors);
    if (locked !== want_lock || errors !== 16'(want_errors)) begin
      $display("FAIL %s: lock %0d errors %0d, expected %0d and %0d", what, locked, errors, want_lock, want_errors);
      failures++;
    end
  endtask

  task automatic clear_count();
    count_clear = 1'b1;
    @(posedge clk);
    #0.1;
    count_clear = 1'b0;
  endtask

  initial begin
    string names [7];
    names         = '{"", "TPS1", "TPS2", "TPS3", "TPS4", "PRBS7", "CUSTOM80"};
    failures      = 0;
    rst           = 1'b1;
    generate_mode = 3'd0;
    check_mode    = 3'd0;
    count_clear   = 1'b0;
    in_valid      = 1'b0;
    corrupt       = '0;
    // A B C D A Y A B C D: a lock on the first match of byte 0 would hold a false phase.
    custom        = {8'h44, 8'h43, 8'h42, 8'h41, 8'h59, 8'h41, 8'h44, 8'h43, 8'h42, 8'h41};
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    for (int mode = 1; mode <= 6; mode++) begin
      for (int start = 0; start < 3; start++) begin
        generate_mode = 3'(mode);
        check_mode    = 3'd0;
        run(13 * start + 1);
        check_mode = 3'(mode);
        run(mode == 4 ? 1400 : 200);
        check($sformatf("%s lock, offset %0d", names[mode], start), 1'b1, 0);
      end

      // A flipped byte bit counts once; a raw group counts once
      inject(11'h010);
      run(mode == 4 ? 600 : 40);
      check($sformatf("%s byte error", names[mode]), 1'b1, 1);
      inject(11'h400);
      run(40);
      check($sformatf("%s raw group", names[mode]), 1'b1, 2);
      clear_count();
      check($sformatf("%s clear", names[mode]), 1'b1, 0);
      generate_mode = 3'd0;
      check_mode    = 3'd0;
      run(4);
      check($sformatf("%s off", names[mode]), 1'b0, 0);
    end

    // Clear wins over an error in the same cycle
    generate_mode = 3'd1;
    check_mode    = 3'd1;
    run(40);
    inject(11'h001);
    wait (dut.error_q == 1'b1);
    #0.1;
    clear_count();
    run(10);
    check("clear against an error", 1'b1, 0);

    // A wrong pattern never locks TPS2
    generate_mode = 3'd1;
    check_mode    = 3'd2;
    run(200);
    check("TPS2 checker on TPS1", 1'b0, 0);

    // TPS2 and TPS3 checkers started at every phase of the pattern
    for (int mode = 2; mode <= 3; mode++) begin
      for (int start = 0; start < 24; start++) begin
        generate_mode = 3'd0;
        check_mode    = 3'd0;
        run(2);
        generate_mode = 3'(mode);
        run(start + 1);
        check_mode = 3'(mode);
        run(100);
        clear_count();
        run(100);
        check($sformatf("%s started after %0d cycles", names[mode], start + 1), 1'b1, 0);
      end
    end

    // PRBS7 checker started while zero bytes are still arriving
    custom        = '0;
    generate_mode = 3'd6;
    check_mode    = 3'd0;
    run(40);
    check_mode = 3'd5;
    run(20);
    generate_mode = 3'd5;
    run(200);
    check("PRBS7 after zero bytes", 1'b1, 0);

    // PRBS7 checker started while another pattern is still arriving
    custom        = {8'h44, 8'h43, 8'h42, 8'h41, 8'h59, 8'h41, 8'h44, 8'h43, 8'h42, 8'h41};
    generate_mode = 3'd6;
    check_mode    = 3'd0;
    run(40);
    check_mode = 3'd5;
    run(20);
    generate_mode = 3'd5;
    run(200);
    check("PRBS7 after another pattern", 1'b1, 0);

    if (failures != 0) begin
      $fatal(1, "pattern_tb: %0d failures", failures);
    end
    $display("PASS pattern_tb");
    $finish;
  end

endmodule
