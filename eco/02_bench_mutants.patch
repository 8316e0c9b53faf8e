Bench change of release 1.1, mutant checks

test=reset_lane ends with a short rx_rst_n on each lane a few words after
one wrong TPS1 symbol, with the checker locked, and expects that symbol
to be counted once. A writer of the elastic buffer that restarts without
clearing its pointer replays the words before the reset and counts it
again.

--- a/tb/lttpr_tb.sv
+++ b/tb/lttpr_tb.sv
@@ -1262,6 +1262,39 @@
     end
   endtask
 
+  // A wrong symbol shortly before a short rx_rst_n is counted once. The
+  // elastic buffer's writer must clear its pointer in every restart, or
+  // the reader replays the words it has already passed on. The reset comes
+  // 10 to 16 clk_rx edges after the symbol is set: at 6 or more it has been
+  // read before the reset, and a short wait keeps the writer's pointer from
+  // wrapping past the symbol's word, which would hide the replay.
+  task automatic short_rx_reset_count();
+    logic [15:0] counts [4];
+    step("short rx_rst_n after a wrong symbol, with the checker locked on TPS1");
+    disrupt_all();
+    for (int lane = 0; lane < LANES; lane++) begin
+      monitor_mode[lane] = 3;
+      source_mode[lane] = 1;
+      source_pattern[lane] = MODE_TPS1;
+    end
+    u_axi.write(REG_CONTROL, CONTROL_OVERRIDE | 32'h0000_000F | (32'(MODE_TPS1) << 16));
+    wait_status(32'h0000_3C00, 32'h0000_3C00, 5000.0, "checker lock on TPS1");
+    u_axi.write(REG_COUNTER_CLEAR, 32'h0000_000F);
+    for (int lane = 0; lane < LANES; lane++) begin
+      source_pattern_err[lane] = 1;
+      rx_clock_edges(lane, 10 + 2 * lane);
+      #0.5;
+      rx_rst_n[lane] = 1'b0;
+      #0.6;
+      rx_rst_n[lane] = 1'b1;
+      core_wait(300);
+      read_lane(lane, counts[0], counts[1], counts[2], counts[3]);
+      if (counts[0] != 16'd1) begin
+        fail($sformatf("lane %0d counts %0d symbol errors for one wrong symbol before a short rx_rst_n", lane, counts[0]));
+      end
+    end
+  endtask
+
   task automatic run_reset_lane();
     int cycles;
     source_rx_phase_ps = '{0, 800, 1600, 400};
@@ -1293,6 +1326,7 @@
     pulse_tx_reset(200, "after a long tx_rst_n");
     core_wait(1500);
     u_axi.expect_read(REG_STATUS, 32'h0000_03FF, 32'h0000_03FF);
+    short_rx_reset_count();
   endtask
 
   // --------------------------------------------------------------------------
