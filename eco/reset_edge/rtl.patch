Release 1.5 ECO reset_edge: every register of the register port sees a
core reset begin and end at the same reg_clk edge.

The core reset's synchronizer on reg_clk clears its flops as soon as
core_rst_n falls, and its output went straight into the port, where it is
a synchronous input of the state, the acknowledge, the read data and the
request. Asserted just before a reg_clk edge, it could reach some of those
registers in time for that edge and others one edge later. The port then
kept a state that did not match the acknowledge that the host saw: it
waited for cfg_req to fall after an acknowledge that never showed, or took
a held request again and gave its acknowledge to the host's next access.

The port now takes the synchronizer's output through one register of its
own on reg_clk, so its other registers take the reset together, at the
second or third reg_clk edge after the assertion. An access counts as
acknowledged when cfg_ack rose before that edge.

--- a/rtl/top/sova_reg_port.v
+++ b/rtl/top/sova_reg_port.v
@@ -6,7 +6,7 @@
   input             clk,
   input             rst,
   input             rst_n_async,
-  input             core_rst,
+  input             core_rst_async,
 
   input             cfg_req,
   input             cfg_we,
@@ -32,16 +32,25 @@
   reg [1:0]  settle;
   reg        ack_q;
   reg [31:0] rdata_q;
+  reg        core_rst;
+
+  // The core reset comes from a synchronizer whose output is asserted as
+  // soon as core_rst_n falls, at any point of the reg_clk period, so one
+  // register takes it first: every other register here then sees a core
+  // reset begin and end at the same edge.
+  always @(posedge clk) begin
+    core_rst <= core_rst_async;
+  end
 
   // An acknowledge of an access abandoned by a reset can still be on its way
   // through the synchronizer, so a new request waits until the acknowledge
   // has been seen low for three cycles.
   //
-  // A core reset (core_rst, on reg_clk) clears the acknowledge and the read
-  // data and takes the request down, but leaves the state: an access whose
-  // acknowledge the host has seen waits in ST_ACK for cfg_req to fall, and
-  // one that it has not seen returns to ST_IDLE, which takes it again with
-  // the lines that the host still holds once the core is out of reset.
+  // A core reset clears the acknowledge and the read data and takes the
+  // request down, but leaves the state: an access whose acknowledge the
+  // host has seen waits in ST_ACK for cfg_req to fall, and one that it has
+  // not seen returns to ST_IDLE, which takes it again with the lines that
+  // the host still holds once the core is out of reset.
   always @(posedge clk) begin
     if (rst) begin
       state <= ST_IDLE;
--- a/rtl/top/sova_top.v
+++ b/rtl/top/sova_top.v
@@ -111,7 +111,7 @@
     .clk         (reg_clk),
     .rst         (reg_rst),
     .rst_n_async (reg_rst_n_sync),
-    .core_rst    (~core_rst_n_reg),
+    .core_rst_async (~core_rst_n_reg),
     .cfg_req     (cfg_req),
     .cfg_we      (cfg_we),
     .cfg_addr    (cfg_addr),
