Release 1.3 ECO restart: a run's first block and an rx reset start afresh.

Block control. A partition's claim writes last_block and last_valid
together, while last_diff is a register behind them. At the partition's
first claim of a run it still held the difference from the last run's
position (0 after a reset), and ahead[p] took it for a cycle with
last_valid already 1. A step of 4 or more reached lead, and leader_far
excused the other partitions for the head block. ahead[p] now stays 0 in
the cycle after a claim when it was 0, which a first claim always finds,
until last_diff comes from the new position. Each register keeps its
kind, so the ECO needs gates alone.

Crossing. The rx side cleared its full toggles and drop count on rx_hold,
at the same rx edge at which it raised rx_req, and the core side was safe
only if rx_req crossed first. They now clear only while the core side is
known to wait (a core reset, or the echo of the rx request), and the core
side keeps waiting until its synchronized toggles and drop count read 0,
so no order of arrival offers a unit or a drop pulse.

--- a/rtl/top/sova_blkctl.v
+++ b/rtl/top/sova_blkctl.v
@@ -213,9 +213,14 @@
       for (pp = 0; pp < 4; pp = pp + 1)
         track_off[pp] <= ~|track_en[8*pp +: 8];
 
+      // A claim writes last_block and last_valid together, and last_diff
+      // follows a cycle later. At a partition's first claim of a run it
+      // still holds the difference from the last run's position, so ahead
+      // stays 0 for that cycle.
       for (pp = 0; pp < 4; pp = pp + 1) begin
         last_diff[pp] <= last_block[pp] - head_block;
-        if (!last_valid[pp] || last_diff[pp][31])
+        if (!last_valid[pp] || last_diff[pp][31] ||
+            (claim_state == CLAIM_DECIDE && claim_part == pp && ahead[pp] == 5'd0))
           ahead[pp] <= 5'd0;
         else if (|last_diff[pp][30:5])
           ahead[pp] <= 5'd31;
--- a/rtl/chan/sova_xing.v
+++ b/rtl/chan/sova_xing.v
@@ -33,6 +33,7 @@
 );
 
   wire         rx_hold;
+  wire         rx_clear;
   wire         core_hold;
   wire         core_wait;
   wire [3:0]   full_toggle;
@@ -44,6 +45,7 @@
   wire         run_echo;
   wire         rx_beat;
   wire         unit_held;
+  wire         ring_zero;
   wire         mem_we0;
   wire         mem_we1;
   wire [6:0]   mem_waddr;
@@ -66,7 +68,9 @@
     .core_rst  (core_rst),
     .test_mode (test_mode),
     .core_busy (unit_held),
+    .ring_zero (ring_zero),
     .rx_hold   (rx_hold),
+    .rx_clear  (rx_clear),
     .smp_ready (smp_ready),
     .core_hold (core_hold),
     .core_wait (core_wait)
@@ -81,6 +85,7 @@
   ) u_rx (
     .rx_clk      (rx_clk),
     .rx_hold     (rx_hold),
+    .rx_clear    (rx_clear),
     .run         (run),
     .smp_data    (smp_data),
     .smp_valid   (smp_valid),
@@ -156,6 +161,7 @@
     .rd_word       (rd_word),
     .unit_done     (unit_done),
     .drop_pulse    (drop_pulse),
+    .ring_zero     (ring_zero),
     .unit_held     (unit_held),
     .in_reset      (rx_in_reset),
     .hold_status   (rx_reset_status),
--- a/rtl/chan/sova_xing_core.v
+++ b/rtl/chan/sova_xing_core.v
@@ -25,6 +25,7 @@
   input      [6:0]   rd_word,
   input              unit_done,
   output reg         drop_pulse,
+  output             ring_zero,
   output             unit_held,
   output reg         in_reset,
   output reg         hold_status,
@@ -225,6 +226,8 @@
   assign drop_count_core[1] = drop_gray_core[2] ^ drop_gray_core[1];
   assign drop_count_core[0] = drop_gray_core[2] ^ drop_gray_core[1] ^ drop_gray_core[0];
 
+  assign ring_zero = ~|full_core & ~|drop_gray_core;
+
   always @(posedge core_clk) begin
     if (core_hold) begin
       drop_seen <= 3'd0;
--- a/rtl/chan/sova_xing_rst.v
+++ b/rtl/chan/sova_xing_rst.v
@@ -9,7 +9,9 @@
   input  core_rst,
   input  test_mode,
   input  core_busy,
+  input  ring_zero,
   output rx_hold,
+  output rx_clear,
   output smp_ready,
   output core_hold,
   output core_wait
@@ -84,6 +86,12 @@
 
   assign rx_hold = rx_rst | rx_req | core_ack_rx;
 
+  // The toggles and the drop count that cross to the core clear only while
+  // the core side is known to wait: in a core reset, or once the core has
+  // echoed the rx request. A clear that reached the core before the request
+  // would offer a unit that was never completed.
+  assign rx_clear = ~core_seen_rst_n | core_ack_rx;
+
   // sample ready, cleared by either reset without waiting for an rx edge
   wire ready_clear_n = rx_rst_n & core_seen_rst_n;
 
@@ -116,18 +124,20 @@
   always @(posedge core_clk) begin
     if (core_rst) begin
       core_req <= 1'b1;
-    end else if (rx_ack_core) begin
+    end else if (rx_ack_core & ring_zero) begin
       core_req <= 1'b0;
     end
   end
 
   // The rx request is echoed only once the unit offered to the scheduler has
   // been returned, so the rx half cannot write the ring while it is read.
+  // Both waits last until the cleared toggles and drop count have crossed,
+  // so the reset does not depend on which synchronizer resolves first.
   always @(posedge core_clk) begin
-    rx_req_echo <= rx_req_core & (rx_req_echo | ~core_busy);
+    rx_req_echo <= (rx_req_core & (rx_req_echo | ~core_busy)) | (rx_req_echo & ~ring_zero);
   end
 
-  assign core_wait = core_req | rx_ack_core | rx_req_core;
+  assign core_wait = core_req | rx_ack_core | rx_req_core | rx_req_echo;
   assign core_hold = core_rst | core_wait;
 
 endmodule
--- a/rtl/chan/sova_xing_rx.v
+++ b/rtl/chan/sova_xing_rx.v
@@ -7,6 +7,7 @@
 ) (
   input              rx_clk,
   input              rx_hold,
+  input              rx_clear,
   input              run,
   input      [63:0]  smp_data,
   input              smp_valid,
@@ -171,7 +172,7 @@
   end
 
   always @(posedge rx_clk) begin
-    if (rx_hold) begin
+    if (rx_clear) begin
       full_toggle <= 4'd0;
     end else if (finish) begin
       full_toggle[wr_ptr] <= ~full_toggle[wr_ptr];
@@ -199,16 +200,17 @@
   // drops
   // ==========================================================================
 
+  // Units that an rx reset discards are not counted as dropped.
   always @(posedge rx_clk) begin
-    if (rx_hold) begin
+    if (rx_clear) begin
       drop_count <= 3'd0;
-    end else if (refuse | abandon) begin
+    end else if (~rx_hold & (refuse | abandon)) begin
       drop_count <= drop_count + 3'd1;
     end
   end
 
   always @(posedge rx_clk) begin
-    if (rx_hold) begin
+    if (rx_clear) begin
       drop_gray <= 3'd0;
     end else begin
       drop_gray <= drop_count ^ (drop_count >> 1);
