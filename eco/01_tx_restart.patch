ECO of release 1.1, review row DR-19

lttpr_lane: the TX port gate opens on both outputs of the clk_tx reset
synchronizer. lttpr: a return of deskew to its search that the clk_tx edge
of the TX start register sees before TX start restarts the four TX FIFOs,
and TX start waits until every lane's fill flag has been seen at 0 from
the eighth clk_tx edge after the restart on.

--- a/rtl/lttpr.sv
+++ b/rtl/lttpr.sv
@@ -503,6 +503,16 @@
   // ==========================================================================
   logic tx_fill_room;
   logic fill_room;
+  logic deskew_aligned_q;
+
+  // Deskew's aligned state, registered for its crossing into clk_tx
+  always_ff @(posedge clk_core_root) begin
+    if (core_rst) begin
+      deskew_aligned_q <= 1'b0;
+    end else begin
+      deskew_aligned_q <= deskew_aligned;
+    end
+  end
 
   tx_start_control u_tx_start (
     .clk_tx           (clk_tx_root),
@@ -510,6 +520,7 @@
     .sts_tx_ready     (sts_tx_ready),
     .sts_tx_fill      (sts_tx_fill),
     .sts_tx_underflow (sts_tx_underflow),
+    .deskew_aligned   (deskew_aligned_q),
     .tx_start         (tx_start),
     .ready_all        (tx_ready_all),
     .underflow_toggle (tx_underflow_toggle),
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
 
--- a/rtl/tx_start_control.sv
+++ b/rtl/tx_start_control.sv
@@ -9,6 +9,7 @@
   input  logic [3:0] sts_tx_ready,
   input  logic [3:0] sts_tx_fill,
   input  logic [3:0] sts_tx_underflow,
+  input  logic       deskew_aligned,
   output logic       tx_start,
 
   // To clk_core and clk_cfg through synchronizers
@@ -37,6 +38,48 @@
   end
 
   // ==========================================================================
+  // Return to the search before TX start
+  // ==========================================================================
+  // Words that an alignment leaves in the TX FIFOs before TX start must not
+  // open the stream of the next one. When deskew leaves its aligned state
+  // and TX start is 0 at that clk_tx edge, the writers' release drops for
+  // one cycle, so that the four FIFOs restart through their reset protocol,
+  // and TX start waits until every lane's fill flag has been seen at 0
+  // since then. The decision and the start register share one edge. Fill
+  // flags are taken only from the eighth edge after the restart on, when
+  // the readers' reset has cleared them: an earlier 0 may come from a FIFO
+  // just below its start level whose old words are still being counted.
+  localparam int BLANK_EDGES = 8;
+
+  logic       aligned_sync;
+  logic       aligned_q;
+  logic       restart;
+  logic [3:0] blank_q;
+  logic [3:0] fill_seen_q;
+
+  sync_bit u_aligned_sync (
+    .clk (clk_tx),
+    .d   (deskew_aligned),
+    .q   (aligned_sync)
+  );
+
+  always_ff @(posedge clk_tx) begin
+    if (tx_rst) begin
+      aligned_q   <= 1'b0;
+      blank_q     <= '0;
+      fill_seen_q <= '1;
+    end else begin
+      aligned_q   <= aligned_sync;
+      if (restart) begin
+        blank_q <= 4'(BLANK_EDGES);
+      end else if (blank_q != '0) begin
+        blank_q <= blank_q - 1'b1;
+      end
+      fill_seen_q <= restart ? 4'b0000 : fill_seen_q | (~fill_q & {4{blank_q == '0}});
+    end
+  end
+
+  // ==========================================================================
   // Release and start
   // ==========================================================================
   // An underflow stops every lane's reader, and the start re-arms once all
@@ -47,6 +90,7 @@
   logic any_underflow;
 
   assign any_underflow = |underflow_q;
+  assign restart       = aligned_q & ~aligned_sync & ~tx_start_q;
 
   always_ff @(posedge clk_tx) begin
     if (tx_rst) begin
@@ -54,8 +98,8 @@
       tx_start_q         <= 1'b0;
       underflow_toggle_q <= 1'b0;
     end else begin
-      ready_all_q        <= &ready_q;
-      tx_start_q         <= ~any_underflow & (tx_start_q | &fill_q);
+      ready_all_q        <= &ready_q & ~restart;
+      tx_start_q         <= ~any_underflow & (tx_start_q | (&fill_q & &fill_seen_q & ~restart));
       underflow_toggle_q <= underflow_toggle_q ^ (tx_start_q & any_underflow);
     end
   end
