// ----------------------------------------------------------------------------
// scan_flush.sv : pattern flush and check of every scan chain
// ----------------------------------------------------------------------------
module scan_flush
  import scan_chains_pkg::*;
(
  input  logic              clk_test,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Each chain gets 0011 at its own phase, long enough to fill the longest
  // chain, then a single one at its own cycle. A length off by any count
  // moves the one, and an inversion turns the whole stream.
  localparam int FILL   = 4 * ((LONGEST + 3) / 4);
  localparam int STREAM = FILL + 16 + CHAINS;

  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < FILL) begin
      return ((cycle + chain) % 4) >= 2;
    end
    return cycle == FILL + 8 + chain;
  endfunction

  int checked [CHAINS];
  int errors  [CHAINS];

  initial begin
    int failed;
    int total;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, 0);
    end

    // Shift and compare
    // The bit driven before rising edge k leaves a chain of length L after
    // edge k + L, and is sampled at the falling edge that follows.
    for (int cycle = 1; cycle <= STREAM + LONGEST; cycle++) begin
      @(negedge clk_test);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;

        sent = cycle - LENGTH[chain];
        if (sent >= 0 && sent < STREAM) begin
          expected = stream_bit(chain, sent) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan shift: %s, shift %0d: scan_out[%0d] = %b, expected %b",
                       LABEL[chain], cycle, chain, scan_out[chain], expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < STREAM ? stream_bit(chain, cycle) : 1'b0;
      end
    end

    // Summary
    failed = 0;
    total  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: %s, %0d flops, %s: %0d bits checked, %0d wrong",
               LABEL[chain], LENGTH[chain], INVERTED[chain] ? "inverted" : "true",
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != STREAM) begin
        failed++;
      end
      total += checked[chain];
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains, %0d bits", CHAINS, total);
      $finish;
    end
    $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
