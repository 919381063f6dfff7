.. ===========================================================================
.. s08_signoff.rst  Run s08, release 1.2 sign-off from a clean checkout
.. ===========================================================================

=======================================================
Run s08: release 1.2 sign-off from a clean checkout
=======================================================

Run s08 is one ``make signoff SIGNOFF_FLAGS=--release THREADS=8
SIGNOFF_JOBS=6`` in a clean clone of commit 72e304a, with an empty build
folder and an empty HOME, and nothing else of the project's running on
the machine for most of it (a whole sign-off run of the 1.2 top in the
working build ran beside it until 06:52). It took 144 minutes and ended
with exit 0. The commits after 72e304a change documents only.

1 Build and own checks
======================

Every stage gave the figures of runs c26, t25, e01 and e02, and the
routed DEFs of v1.0 and 1.1 are those of the working build line for line.

=================================  ========  =====================================
Step                               Minutes   Result
=================================  ========  =====================================
v1.0 partition and top,            10        setup +39.1 and +39.1 ps, hold FF
synthesis to GDS and views                   +4.3 and +9.0 ps
1.1 ECO, partition and top         6         1 cell added and 1 removed, no cell
                                             moved
1.2 ECO, partition and top         5         8 windows moved, 763 of 763 on the
                                             rule, no cell, net or wire changed
Own checks on the 1.2 databases    19        every check passed
=================================  ========  =====================================

The own checks were the floorplan and scan check, the listed misses (R24
fails on the v1.0 RTL and passes on the patched one), the equivalence test
with a changed gate, the 1.1 ECO's equivalence test (the v1.0 partition
differs from the patched RTL), the report, loop-report and hand-off tests,
the rule's failure on the 1.1 databases, and on the 1.2 databases scan
shift through every chain of both final netlists, the four-state reset
check of the patched RTL, routed slack, routed clock reports at SS and FF,
every layout report with the bus tracks on the rule and flat timing,
``bus-top-same``, and both 1.2 netlists proved equal to their RTL.

2 Sign-off
==========

Both runs had the release bars and compared their figures with the record
of run s06.

::

   SIGNOFF PASS sova_chan: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

The partition's run took 23 minutes and the top's 81. The record check
passed at both levels (18 and 19 figures within 2% of run s06). The
frozen check passed: the partition against the routed 1.1 DEF with every
layer M1 to M7 and V1 to V6 unchanged, and the top against the routed
v1.0 DEF with M8, M9, V7 and V8 unchanged. The goals passed: no cell
added, removed, resized or moved at either level, no net routed again in
the partition, and three completed units waiting at a run stop in the
partition's bench. The main figures are given in the following table.

==============================  ==================  ==================
Figure                          sova_chan           sova_top
==============================  ==================  ==================
Setup at SS                     +35.2 ps            +46.0 ps
Hold                            +4.5 ps             +5.7 ps
Static drop, VDD and VSS        0.81%, 0.74%        0.96%, 0.65%
Mutants, all and control        96.7%, 90.0%        90.0%, 70.0%
Coverage, lines and branches    100%, 99.5%         98.1%, 96.1%
DRC and LVS                     pass                pass
==============================  ==================  ==================

The lock check reads ``N/A`` in the clone, because it lies outside the
folder that holds the locked limits. The whole runs of the same
configurations in the working build passed it (SIGNOFF PASS, 30 and 31
checks).

Landing checks
--------------

``.ci/run`` on a clean clone of commit d7b170e, alone on a 15-core
machine with an empty home folder, passed all 30 steps in 4,550 s
(76 minutes). The steps that take longest are the top's route to GDS
(511 s), the hand-off views and their tests (502 s), the 1.1 ECO with
its GDS at both levels (436 s), the partition's route to GDS (423 s),
the 1.2 ECO with its GDS at both levels (413 s), the own reports
(408 s), the early sign-off runs (338 s and 218 s, in the foreground),
the engine bench (329 s) and the scan flush (281 s). None of the CI's
checks reads the v1.0 or 1.1 GDS, and the early sign-off runs and the
corners of the views run one after the other, so streaming only the 1.2
GDS in CI, running the early sign-off runs in the background beside the
route, and building the view corners with parallel jobs would shorten
the run without dropping a check. That is not done yet, and the run
stays over 30 minutes.
