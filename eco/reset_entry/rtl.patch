Release 1.6 ECO reset_entry: the register port and each crossing's rx
half see a reset begin at a single edge.

The register reset's synchronizer on reg_clk, and the rx reset's and the
core reset's synchronizers on each rx_clk, clear their flops as soon as
their ports fall, and their outputs were synchronous inputs of many
registers: every register of the port's handshake, and in the crossing the
rx half's registers, the ring's write enables (through rx_hold and the
asynchronously cleared smp_ready) and the rx request. Asserted just before
an edge, such a reset could reach some of them in time for that edge and
the rest one edge later. The port then sent the core a one-cycle request
with an address or data that the host never drove, and the crossing could
mark a unit full whose last word the ring never took.

The register port now takes the register reset through one register of
its own on reg_clk, as it takes the core reset. The crossing takes the rx
reset's and the core reset's synchronizer outputs through one rx_clk
register each, and the rx half takes words on a copy of smp_ready without
the asynchronous clear, so the write enables and every register of the rx
half decide each take alike. cfg_ack, cfg_rdata and smp_ready still fall
as soon as their resets are asserted.

--- a/rtl/chan/sova_xing.v
+++ b/rtl/chan/sova_xing.v
@@ -34,6 +34,7 @@
 
   wire         rx_hold;
   wire         rx_clear;
+  wire         take_ready;
   wire         core_hold;
   wire         core_wait;
   wire [3:0]   full_toggle;
@@ -72,6 +73,7 @@
     .rx_hold   (rx_hold),
     .rx_clear  (rx_clear),
     .smp_ready (smp_ready),
+    .take_ready (take_ready),
     .core_hold (core_hold),
     .core_wait (core_wait)
   );
@@ -91,7 +93,7 @@
     .smp_valid   (smp_valid),
     .smp_sync    (smp_sync),
     .smp_block   (smp_block),
-    .smp_ready   (smp_ready),
+    .take_ready  (take_ready),
     .free_toggle (free_toggle),
     .full_toggle (full_toggle),
     .tag_block   (tag_block),
--- a/rtl/chan/sova_xing_rst.v
+++ b/rtl/chan/sova_xing_rst.v
@@ -13,6 +13,7 @@
   output rx_hold,
   output rx_clear,
   output smp_ready,
+  output take_ready,
   output core_hold,
   output core_wait
 );
@@ -62,11 +63,24 @@
 
   assign core_seen_rst_n = core_rst_seen_n & core_req_seen_n;
 
-  wire rx_rst = ~rx_own_rst_n | ~core_seen_rst_n;
+  // Both synchronizer outputs fall as soon as their resets are asserted, at
+  // any point of the rx_clk period, so one register takes each first. The
+  // rx half, the ring's write port and the reset handshake read only these
+  // registers, so they all see a reset begin at the same rx edge, and a
+  // unit is marked full only with every one of its words written.
+  reg own_rst_n;
+  reg core_seen_n;
+
+  always @(posedge rx_clk) begin
+    own_rst_n <= rx_own_rst_n;
+    core_seen_n <= core_seen_rst_n;
+  end
+
+  wire rx_rst = ~own_rst_n | ~core_seen_n;
 
   // own reset request, held until the core side echoes it
   always @(posedge rx_clk) begin
-    if (~rx_own_rst_n) begin
+    if (~own_rst_n) begin
       rx_req <= 1'b1;
     end else if (core_ack_rx) begin
       rx_req <= 1'b0;
@@ -75,7 +89,7 @@
 
   // acknowledge of the core request, raised only after an rx edge in reset
   always @(posedge rx_clk) begin
-    rx_ack <= ~core_seen_rst_n;
+    rx_ack <= ~core_seen_n;
   end
 
   sova_sync2 u_core_ack_sync (
@@ -90,7 +104,7 @@
   // the core side is known to wait: in a core reset, or once the core has
   // echoed the rx request. A clear that reached the core before the request
   // would offer a unit that was never completed.
-  assign rx_clear = ~core_seen_rst_n | core_ack_rx;
+  assign rx_clear = ~core_seen_n | core_ack_rx;
 
   // sample ready, cleared by either reset without waiting for an rx edge
   wire ready_clear_n = rx_rst_n & core_seen_rst_n;
@@ -105,6 +119,18 @@
 
   assign smp_ready = ready;
 
+  // The rx half takes words on a copy of ready without the asynchronous
+  // clear, so it takes a word exactly when the front end sees it taken,
+  // but for the words on the lines from the assertion of a reset to the
+  // edge at which own_rst_n or core_seen_n takes it.
+  reg take_q;
+
+  always @(posedge rx_clk) begin
+    take_q <= ~rx_hold;
+  end
+
+  assign take_ready = take_q;
+
   // ==========================================================================
   // core side
   // ==========================================================================
--- a/rtl/chan/sova_xing_rx.v
+++ b/rtl/chan/sova_xing_rx.v
@@ -13,7 +13,7 @@
   input              smp_valid,
   input              smp_sync,
   input      [31:0]  smp_block,
-  input              smp_ready,
+  input              take_ready,
   input      [3:0]   free_toggle,
   output reg [3:0]   full_toggle,
   output reg [127:0] tag_block,
@@ -68,7 +68,9 @@
   reg        first_pending;
   reg [2:0]  drop_count;
 
-  wire take = smp_valid & smp_ready & ~rx_hold;
+  // take_ready and rx_hold come from registers alone, so the ring's write
+  // enables and every register here decide each take alike.
+  wire take = smp_valid & take_ready & ~rx_hold;
 
   // sync decisions
   wire on_spacing = (count == 9'd0);
--- a/rtl/top/sova_reg_port.v
+++ b/rtl/top/sova_reg_port.v
@@ -4,7 +4,7 @@
 
 module sova_reg_port (
   input             clk,
-  input             rst,
+  input             rst_async,
   input             rst_n_async,
   input             core_rst_async,
 
@@ -32,13 +32,16 @@
   reg [1:0]  settle;
   reg        ack_q;
   reg [31:0] rdata_q;
+  reg        rst;
   reg        core_rst;
 
-  // The core reset comes from a synchronizer whose output is asserted as
-  // soon as core_rst_n falls, at any point of the reg_clk period, so one
-  // register takes it first: every other register here then sees a core
-  // reset begin and end at the same edge.
+  // Both resets come from synchronizers whose outputs are asserted as soon
+  // as their ports fall, at any point of the reg_clk period, so one
+  // register takes each first: every other register here then sees a
+  // reset begin and end at the same edge, and an access is taken whole or
+  // not at all.
   always @(posedge clk) begin
+    rst <= rst_async;
     core_rst <= core_rst_async;
   end
 
@@ -109,8 +112,8 @@
     end
   end
 
-  // The port clears at once when the register reset is asserted, and at
-  // the next edge for a core reset.
+  // The acknowledge and the read data clear at once when the register
+  // reset is asserted, and at the next edge for a core reset.
   assign cfg_ack = ack_q && rst_n_async;
   assign cfg_rdata = rdata_q & {32{rst_n_async}};
 
--- a/rtl/top/sova_top.v
+++ b/rtl/top/sova_top.v
@@ -109,7 +109,7 @@
 
   sova_reg_port u_reg_port (
     .clk         (reg_clk),
-    .rst         (reg_rst),
+    .rst_async   (reg_rst),
     .rst_n_async (reg_rst_n_sync),
     .core_rst_async (~core_rst_n_reg),
     .cfg_req     (cfg_req),
