Release 1.4 ECO held_access: a register access held across a core reset.

The core reset reached the register port through the register reset's
synchronizer, so it returned the handshake to idle and the port forgot
that the access in progress had been acknowledged. With cfg_req still
held after the reset, the port served it again as a new access, with
whatever lines the host then drove, and could raise cfg_ack for it after
the host had dropped cfg_req, where the host's next access took it.

The handshake now returns to idle in a register reset alone. The port
sees the core reset through a synchronizer of its own on reg_clk, which
clears the acknowledge and read data at the next edge and takes the
request down, but leaves the state. An access whose acknowledge the host
has seen waits for cfg_req to fall, and is not served again; any other
is taken again, with the lines still held, once the core is out of
reset. The core side's acknowledge leaves a reset at 1, so that a request
still up from before the reset is not served again there either.

--- a/rtl/top/sova_reg_port.v
+++ b/rtl/top/sova_reg_port.v
@@ -6,6 +6,7 @@
   input             clk,
   input             rst,
   input             rst_n_async,
+  input             core_rst,
 
   input             cfg_req,
   input             cfg_we,
@@ -35,6 +36,12 @@
   // An acknowledge of an access abandoned by a reset can still be on its way
   // through the synchronizer, so a new request waits until the acknowledge
   // has been seen low for three cycles.
+  //
+  // A core reset (core_rst, on reg_clk) clears the acknowledge and the read
+  // data and takes the request down, but leaves the state: an access whose
+  // acknowledge the host has seen waits in ST_ACK for cfg_req to fall, and
+  // one that it has not seen returns to ST_IDLE, which takes it again with
+  // the lines that the host still holds once the core is out of reset.
   always @(posedge clk) begin
     if (rst) begin
       state <= ST_IDLE;
@@ -53,7 +60,7 @@
 
       case (state)
         ST_IDLE: begin
-          if (cfg_req && !ack_sync && settle == 2'd0) begin
+          if (cfg_req && !ack_sync && settle == 2'd0 && !core_rst) begin
             hold_we <= cfg_we;
             hold_addr <= cfg_addr;
             hold_wdata <= cfg_wdata;
@@ -62,7 +69,9 @@
           end
         end
         ST_WAIT: begin
-          if (ack_sync) begin
+          if (core_rst) begin
+            state <= ST_IDLE;
+          end else if (ack_sync) begin
             ack_q <= 1'b1;
             rdata_q <= core_rdata;
             state <= ST_ACK;
@@ -82,10 +91,17 @@
           end
         end
       endcase
+
+      if (core_rst) begin
+        ack_q <= 1'b0;
+        rdata_q <= 32'd0;
+        req_level <= 1'b0;
+      end
     end
   end
 
-  // The port clears at once when either reset is asserted.
+  // The port clears at once when the register reset is asserted, and at
+  // the next edge for a core reset.
   assign cfg_ack = ack_q && rst_n_async;
   assign cfg_rdata = rdata_q & {32{rst_n_async}};
 
--- a/rtl/top/sova_regfile.v
+++ b/rtl/top/sova_regfile.v
@@ -83,10 +83,13 @@
   // --------------------------------------------------------------------------
   // Handshake and writes
   // --------------------------------------------------------------------------
+  // The acknowledge leaves a reset at 1, so that a request still up from
+  // before the reset is not served again: the register port takes it down
+  // in the reset, and raises it again for an access not yet acknowledged.
 
   always @(posedge clk) begin
     if (rst) begin
-      ack <= 1'b0;
+      ack <= 1'b1;
       rdata <= 32'd0;
       run <= 1'b0;
       track_en <= 32'hFFFFFFFF;
--- a/rtl/top/sova_top.v
+++ b/rtl/top/sova_top.v
@@ -66,6 +66,7 @@
   wire [3:0] rst_top;
   wire       reg_rst_n_sync;
   wire       reg_rst = ~reg_rst_n_sync;
+  wire       core_rst_n_reg;
 
   sova_rst_tree u_rst_tree (
     .clk        (core_clk),
@@ -76,14 +77,23 @@
     .rst_top    (rst_top)
   );
 
-  // The register port also drops its acknowledge during a core reset.
+  // The register port's handshake returns to idle in a register reset
+  // alone. It sees the core reset through a synchronizer of its own, and
+  // keeps track of the access in progress across it.
   sova_rst_sync u_reg_rst_sync (
     .clk       (reg_clk),
-    .rst_n_in  (reg_rst_n & core_rst_n),
+    .rst_n_in  (reg_rst_n),
     .test_mode (test_mode),
     .rst_n_out (reg_rst_n_sync)
   );
 
+  sova_rst_sync u_reg_core_sync (
+    .clk       (reg_clk),
+    .rst_n_in  (core_rst_n),
+    .test_mode (test_mode),
+    .rst_n_out (core_rst_n_reg)
+  );
+
   // --------------------------------------------------------------------------
   // Register port
   // --------------------------------------------------------------------------
@@ -101,6 +111,7 @@
     .clk         (reg_clk),
     .rst         (reg_rst),
     .rst_n_async (reg_rst_n_sync),
+    .core_rst    (~core_rst_n_reg),
     .cfg_req     (cfg_req),
     .cfg_we      (cfg_we),
     .cfg_addr    (cfg_addr),
