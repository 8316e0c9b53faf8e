ECO of release 1.1, review row DR-19

lttpr_lane: the TX port gate opens on both outputs of the clk_tx reset
synchronizer. lttpr: a return of deskew to its search before TX start
restarts the four TX FIFOs.

--- a/rtl/lttpr.sv
+++ b/rtl/lttpr.sv
@@ -367,6 +367,7 @@
   logic [LANES-1:0][15:0] disparity_errors;
   logic [LANES-1:0][15:0] fec_errors;
   logic                   deskew_aligned;
+  logic                   band_tx_release;
   logic                   deskew_error;
   logic                   deskew_error_held;
   logic                   tx_underflow_toggle;
@@ -455,7 +456,7 @@
       .clk_core             (clk_core_root),
       .core_rst             (core_rst),
       .tx_core_rst          (tx_core_rst),
-      .tx_release           (tx_release),
+      .tx_release           (band_tx_release),
       .cfg_hold             (cfg_hold),
       .band_phase           (band_phase),
       .lane_enable          (lane_enable[lane]),
@@ -610,6 +611,36 @@
     .aligned        (deskew_aligned)
   );
 
+  // ==========================================================================
+  // TX FIFO restart on a return to the search before TX start
+  // ==========================================================================
+  // Words that an alignment leaves in the TX FIFOs before TX start would
+  // open the stream of the next alignment. A return of deskew to its search
+  // while TX start is not seen in clk_core drops the writers' release for
+  // one core cycle, so that the four TX FIFOs restart through their reset
+  // protocol and the stream opens with the alignment that TX start serves.
+  logic tx_started_core;
+  logic aligned_q;
+  logic tx_flush_q;
+
+  sync_bit u_tx_started_sync (
+    .clk (clk_core_root),
+    .d   (tx_start),
+    .q   (tx_started_core)
+  );
+
+  always_ff @(posedge clk_core_root) begin
+    if (core_rst) begin
+      aligned_q  <= 1'b0;
+      tx_flush_q <= 1'b0;
+    end else begin
+      aligned_q  <= deskew_aligned;
+      tx_flush_q <= aligned_q & ~deskew_aligned & ~tx_started_core;
+    end
+  end
+
+  assign band_tx_release = tx_release & ~tx_flush_q;
+
   event_hold u_deskew_error_hold (
     .clk_core    (clk_core_root),
     .core_rst    (core_rst),
--- a/rtl/tx_fifo.sv
+++ b/rtl/tx_fifo.sv
@@ -201,8 +201,13 @@
   assign fill       = fill_q;
   assign underflow  = underflow_q;
 
-  // TX port register, forced to zero without a clock by the domain reset
+  // TX port register. Its gate opens only once the synchronous reset has
+  // acted: the register loads until then, on the clock edges of a reset
+  // shorter than two clk_tx edges or on the first edges after a stopped
+  // clk_tx, and the clock-free reset output alone would open the gate on
+  // a word from before the reset.
   logic [19:0] tx_q;
+  logic        port_enable;
 
   always_ff @(posedge clk_tx) begin
     if (!reading) begin
@@ -212,11 +217,13 @@
     end
   end
 
+  assign port_enable = read_rst_async_n & read_rst_n;
+
   output_gate #(
     .WIDTH (20)
   ) u_tx_gate (
     .data_in     (tx_q),
-    .rst_async_n (read_rst_async_n),
+    .rst_async_n (port_enable),
     .data_out    (tx_data)
   );
 
