Release 1.1 ECO run_stop: units completed before a run stop are read.

The scheduler took every unit offered after a stop had been handled as a
stray from a restarted rx clock. The stop is handled only once no unit is
offered, so units that the crossing completed before the stop arrive while
it is still pending. A unit is now stray only when no run is on, no stop
is armed and none is pending.

--- a/rtl/chan/sova_sched.v
+++ b/rtl/chan/sova_sched.v
@@ -156,12 +156,14 @@
   // A new segment that starts at or before the end of the last unit received
   // would deliver windows twice, so its unit is returned unread. A half
   // window that the engines closed at the segment end counts as delivered.
-  // So is a unit that appears once a stop was taken without its echo, from
-  // an rx clock that runs again.
+  // So is a unit that appears once a stop was taken and handled, from an rx
+  // clock that runs again. Units that the crossing completed before the stop
+  // are offered while the stop is still pending, since a pending stop waits
+  // until no unit is offered, and are read like any other.
   wire [31:0] block_step  = unit_block - last_block;
   wire [3:0]  resume_slot = last_end + {3'd0, last_end[0]};
   wire        behind      = block_step[31] || ((block_step == 32'd0) && ({1'b0, unit_slot} < resume_slot));
-  wire        stray       = !run_to_rx && !stop_armed;
+  wire        stray       = !run_to_rx && !stop_armed && !stop_pending;
   wire        skip        = (new_segment && had_last && behind) || stray;
 
   // ==========================================================================
