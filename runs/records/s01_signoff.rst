.. ===========================================================================
.. s01_signoff.rst  First whole sign-off runs at both levels
.. ===========================================================================

==========================================
Run s01: first whole sign-off, both levels
==========================================

The first whole ``signoff run`` of each level was made on the routed
databases of runs c20 and t13, built by ``make`` from commit 1d7453a's
flow, the partition first (``signoff run signoff/sova_chan.toml -j 6
--record``), then the top. ``runs/signoff.csv`` holds the recorded
figures. Earlier partial runs on the same layout had failed three checks
that were then mended: ``rtl`` (writes past the end of arrays, commit
31f21df), ``crossings`` (the core reset's entry named no synchronizer)
and ``sdc`` (scan budgets counted from the ideal edge). The gate-level
simulation had failed at first on a real decoder fault (commit 6c1501e).

The partition's run ended as follows.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.7871 % (at most 1), 12.5 mV at g_engine[0].u_engine.u_sou.u_ram.u_macro (27.716, 15.024)
           fail drop/VSS: 1.9111 % (at most 1), 13.4 mV at g_engine[3].u_engine.u_sou.u_ram.u_macro (124.348, 15.024)
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL sova_chan (not signed off): 26 passed; failed: ir

Every other check passed (placement, size, structure, design, grid, lvs,
equiv, electrical, parasitics, corners, bench, coverage, macros, power
at 108.1 mW, routing, exceptions, constrained). The static drop misses
the partition's 1.0% share at the soft-output macros of the south row,
each taken at 3 mW: the M5 straps over a macro are 0.12 um wide at a
5.4 um pitch and carry its current from the M6 pins to its M4 bars. The
miss is listed in ``signoff/pending``, so the next run ends OPEN. No
change to the grid was tried in this pass.

The top's whole run started on the routed database of run t13 with the
partition's views and GDS of run c20. It had not ended when this record
was written: the timing of both modes was still running. The checks that had ended are listed below.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  crossings    1 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      0 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

The crossing entries of the top were written during this run, and a run
of that check alone afterwards passed (11 of 11 items). Setup at the top
misses by 156.5 ps by the project's own extraction (run t13), and the
partition's run above ended FAIL, which fails the top's levels check;
both are listed in ``signoff/pending``. The slack, clock, electrical and
IR results of the top are not yet known from a whole run.
