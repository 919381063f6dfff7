.. ===========================================================================
.. t01_top_bounds.rst  Top runs t1 and t2, port and reset bounds
.. ===========================================================================

=================================================
Runs t1 and t2: scan enable and core reset bounds
=================================================

The first top placement (t1) reported a worst slack of -1,143 ps and a
TNS of -5,930 ps. The worst endpoints were the partitions' scan enable and
core reset pins, as the partition's timing view gave them:

- ``scan_en`` was timed into the partition views at the 952 ps core period
  and against ``rx_clk``, although it changes only between shift and
  functional mode. The flow's own SDC now gives ``scan_en`` one shift
  cycle (10 ns) for setup and leaves it free for hold repair; the sign-off
  modes hold it by case analysis.
- In t2 (-218 ps) the remaining misses were ``core_rst`` into the
  partition views' rx_clk recovery checks. The core reset reaches the rx
  side of each crossing only through reset synchronizers, so the path got
  the same one-core-period bound as the other crossings, with a written
  reason.

Run t3 then placed at +54.1 ps with TNS 0.

=====  =========  ========  ====================================
Run    WNS (ps)   TNS (ps)  Worst endpoint
=====  =========  ========  ====================================
t1     -1,143     -5,930    partition ``scan_en`` pins
t2     -218       -863      partition ``core_rst``, rx_clk checks
t3     +54.1      0         interleave RAM inputs
=====  =========  ========  ====================================
