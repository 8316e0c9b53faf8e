// ----------------------------------------------------------------------------
// counter_tb.sv : saturating counter against a bench count
// ----------------------------------------------------------------------------
module counter_tb;

  logic        clk;
  logic        rst;
  logic        clear;
  logic        increment;
  logic [15:0] count;
  int          expected;
  int          failures;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  saturating_counter dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .clear     (clear),
    .increment (increment),
    .count     (count)
  );

  always @(posedge clk) begin
    if (rst || clear) begin
      expected <= 0;
    end else if (increment && expected < 65535) begin
      expected <= expected + 1;
    end
  end

  always @(negedge clk) begin
    if (!rst && count !== 16'(expected)) begin
      if (failures < 10) begin
        $display("FAIL count %0d, expected %0d", count, expected);
      end
      failures++;
    end
  end

  initial begin
    failures  = 0;
    rst       = 1'b1;
    clear     = 1'b0;
    increment = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Random events and clears, clears now and then with an event
    for (int cycle = 0; cycle < 20000; cycle++) begin
      increment = ($urandom_range(2) != 0);
      clear     = ($urandom_range(999) == 0);
      @(posedge clk);
      #0.1;
    end

    // Up to saturation and past it
    clear = 1'b0;
    increment = 1'b1;
    repeat (70000) @(posedge clk);
    #0.1;
    if (count !== 16'hFFFF) begin
      $display("FAIL not saturated: %h", count);
      failures++;
    end
    clear = 1'b1;
    @(posedge clk);
    #0.1;
    clear = 1'b0;
    repeat (300) @(posedge clk);
    #0.1;
    increment = 1'b0;

    if (failures != 0) begin
      $fatal(1, "counter_tb: %0d failures", failures);
    end
    $display("PASS counter_tb");
    $finish;
  end

endmodule
