.. ===========================================================================
.. s06_signoff.rst  Run s06, record runs of the 1.1 configurations
.. ===========================================================================

==================================================
Run s06: record runs of the release 1.1 sign-off
==================================================

Run s06 is a whole ``signoff run --record`` of each 1.1 configuration on
the build of run e01, the partition first (``-j 6``, 23 minutes), then the
top (``-j 5``, 74 minutes, its levels check reading the partition's run).
The ECO moved the main figures of the record, so ``runs/signoff.csv`` was
renewed by these runs and committed as they wrote it (commit 3cf6d27).

::

   SIGNOFF PASS sova_chan: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sova_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures that moved against release 1.0 (run s05) are given in the
following table.

=============================  =============  =============  ===================
Figure                         s05 (v1.0)     s06 (1.1)      Cause
=============================  =============  =============  ===================
Partition setup at SS          +37.1 ps       +35.2 ps       nets of the patch
Partition hold at FF           +4.5 ps        +4.5 ps        -
Partition synthesis cells      64,950         64,673         patched RTL
Top setup at SS                +46.0 ps       +46.0 ps       -
Top hold at FF                 +4.3 ps        +5.7 ps        net43 and a clock
                                                             net routed again
Top static drop                0.65%          0.96%          M6 supply pieces
                                                             off the windows
Top coverage, branches         96.1%          96.4%          patched RTL
=============================  =============  =============  ===================

The frozen check passed at both levels. The partition changed one cell
in and one out (``_106423_`` excepted with its reason), and 9 nets by the
check's count, against the 8 of the ECO stage, which leaves the removed
gate's output net out. The top changed no cell, and only wires of M1 to
M7 on three nets. The goals passed: the change's cell counts at both
levels, and three completed units waiting at a run stop in the
partition's bench (``bench_max_stop_units_waiting``).
