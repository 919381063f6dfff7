.. ===========================================================================
.. s09_signoff.rst  Run s09, release 1.3 sign-off from a clean checkout
.. ===========================================================================

=======================================================
Run s09: release 1.3 sign-off from a clean checkout
=======================================================

Run s09 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
RUN_NAME=s09`` in a clean clone of commit 78d758c, with an empty build
folder and an empty HOME. The build and own checks passed, the
partition's run failed its record check alone, and the top's run failed
its grid check, after which it was stopped, 219 minutes after the start
(exit 2). The partition's record was renewed and its run repeated in the
same clone at commit 763c14b, which rebuilt nothing. The top's run is
still to be made on the mended top of commit f14658f.

1 Build and own checks
======================

Every stage gave the figures of runs c26, t25, e01, e02 and e03, and the
routed DEFs of 1.1, 1.2 and 1.3 are those of the working build line for
line (partition of 1.1, 1.2 and 1.3, top of 1.3 compared).

=================================  ========  =====================================
Step                               Minutes   Result
=================================  ========  =====================================
v1.0 partition and top,            30        setup +39.1 and +39.1 ps, hold FF
synthesis to GDS and views                   +4.3 and +9.0 ps
1.1 and 1.2 ECOs, both levels      15        as e01 and e02
1.3 ECO, synthesis, partition and  15        12 gates in and 5 out, 20 in and 4
top                                          out, setup +37.6 and +39.1 ps, hold
                                             FF +3.4 and +9.0 ps
Own checks on the 1.3 databases    40        every check passed
=================================  ========  =====================================

The own checks were the floorplan and scan check, the listed misses (R24
on the v1.0 RTL, R25 and R26 on the 1.2 RTL, each failing as recorded),
the equivalence test with a changed gate, the 1.3 ECO's equivalence test
(both 1.2 netlists differ from the RTL patched for 1.3), the report,
loop-report, table and hand-off tests, the rule's failure on the 1.1
databases, and on the 1.3 databases scan shift through every chain of
both final netlists, the four-state reset check of the patched RTL,
routed slack, routed clock reports at SS and FF, every layout report with
the bus tracks on the rule and flat timing, and both 1.3 netlists proved
equal to the RTL patched for 1.3.

2 Sign-off
==========

The runs had the release bars. The partition's first run gave the
following result.

::

   SIGNOFF FAIL sova_chan (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
   fail excepted_endpoints: 710, recorded as 716 (within 0.02)

The crossing's reset logic that the ECO changed reaches six fewer
endpoints under its timing exceptions. ``signoff run --only exceptions
--record`` in the working build renewed that one figure in
``runs/signoff.csv`` (commit 763c14b), and every other figure stays as run
s06 wrote it. The partition's run was then repeated in the clone. It took 56 minutes,
and its record check passed on every figure.

::

   SIGNOFF PASS sova_chan: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The top's run passed size, structure, design, crossings, equivalence,
placement, frozen, bench, coverage, gate-level simulation and the RTL
check, and failed the grid check.

::

   FAIL  grid         6 of 7 items passed, 3340 s
         fail pins: 3497882 supply pins are on no net of their kind (global_connect ties cells that were added late)

The 1.3 top starts from its routed 1.2 DEF, which carries none of the
supply rules that the grid script gives a database, so the ECO stage's
``global_connect`` left every filler it placed again, and the 20 new
gates, without VDD and VSS. The stage now adds the grid script's two rules
when the start has none (commit f14658f). The top's level check would
also have failed in this run, because the partition's run that it reads
had failed its record check. The run was stopped. The mended top rebuilt
with the same setup and hold (+39.1 ps at SS, +9.0 ps at FF), its grid
check passed alone (``signoff run --only grid``, 7 of 7), and every own
check of ``make fix-checks`` passed on it again.

The partition's figures of the repeated run are given in the following
table.

==============================  ==================
Figure                          sova_chan
==============================  ==================
Setup at SS                     +33.7 ps
Hold                            +3.4 ps
Static drop                     0.81%
Mutants, all and control        96.7%, 90.0%
Coverage, lines and branches    100%, 99.5%
DRC and LVS                     pass
Frozen change                   12 cells added, 5 removed, 0 resized or
                                moved, 47 nets routed again
==============================  ==================

The lock check reads ``N/A`` in the clone, because it lies outside the
folder that holds the locked limits; ``signoff lock`` passes in the
working tree.

3 Not done
==========

The whole sign-off run of the 1.3 top with the release bars was not made
on the mended top, so release 1.3 is not signed off. The partition's
repeated run ran beside the stopped top run for its first ten minutes.
