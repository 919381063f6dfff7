.. ===========================================================================
.. s07_signoff.rst  Run s07, release 1.1 sign-off from a clean checkout
.. ===========================================================================

=======================================================
Run s07: release 1.1 sign-off from a clean checkout
=======================================================

Run s07 is ``make signoff`` in a clean clone, with an empty build folder
and an empty HOME. The first invocation (``make signoff-checks`` at commit
f54e235) built v1.0 and the ECO and ran every own check. The clone was then
fast-forwarded to commit 3cf6d27, which adds the record of run s06, a run
name for the hand-off tests and documents, and ``make signoff
SIGNOFF_FLAGS=--release RUN_NAME=s07`` rebuilt nothing, ran every own check
again and then both 1.1 sign-off runs, the partition first.

1 Build and own checks
======================

The build ran beside the landing check and the top's record run of s06 on
the same machine, so its times are longer than alone. Every stage gave the
figures of runs c26, t25 and e01.

=================================  ========  =====================================
Step                               Minutes   Result
=================================  ========  =====================================
v1.0 partition, synthesis to GDS   5         setup +39.1 ps, hold FF +4.3 ps
and views
v1.0 top, synthesis to GDS,        6         setup +39.1 ps, hold FF +9.0 ps
clock reports, pictures
ECO, partition and top, with       5         1 cell added and 1 removed, no cell
extraction, GDS and views                    moved; 763 windows open; setup
                                             +39.1 ps, hold FF +4.3 and +9.0 ps
Own checks on the 1.1 databases    12        every check passed (second
                                             invocation)
=================================  ========  =====================================

The own checks were: the floorplan and scan check, the listed misses (R24
fails on the v1.0 RTL and passes on the patched one), the equivalence
test with a changed gate, the ECO's equivalence test (the v1.0 partition
differs from the patched RTL), the report and hand-off tests, and on the
1.1 databases scan shift through every chain of the final netlists, the
four-state reset check of the patched RTL, routed slack, routed clock
reports at SS and FF, every layout report with flat timing, and the
partition's netlist proved equal to the patched RTL.

2 Sign-off
==========

Both runs had the release bars and compared their figures with the record
of run s06.

::

   SIGNOFF PASS sova_chan: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

The second invocation took 110 minutes: 12 for the own checks, 27 for
the partition's run (``-j 5``) and 71 for the top's. The record check
passed at both levels (18 and 19 figures within 2% of run s06), the
frozen check passed at both levels, and the goals passed: one cell added
and one removed in the partition, none at the top, and three completed
units waiting at a run stop in the partition's bench. The lock check
reads ``N/A`` here, because the clone lies outside the folder that holds
the locked limits; the record runs of s06 passed it.
