.. ===========================================================================
.. s10_signoff.rst  Run s10, release 1.3 sign-off from a clean checkout
.. ===========================================================================

=======================================================
Run s10: release 1.3 sign-off from a clean checkout
=======================================================

Run s10 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release
RUN_NAME=s10`` in a clean clone of commit c0a2dc4, with an empty build
folder and an empty HOME, on a machine that held none of the earlier
builds. It started at 11:53 and ended at 16:47 with exit 0, and
nothing else of the project's ran beside it but a rebuild of the changed
stages of commit afa0ecc on a copy of its build (12:45 to 13:02) and the
report tests on that copy (13:04 to 13:10). The commits after c0a2dc4
fold shared script pieces (afa0ecc, checked byte for byte below), repair
the pin order report that the fold broke (211f379), shorten the landing
check (b0e6cb9) and change documents.

1 Build and own checks
======================

Every stage gave the figures of runs c26, t25, e01, e02 and e03.

=================================  ========  =====================================
Step                               Minutes   Result
=================================  ========  =====================================
v1.0 partition and top,            19        setup +39.1 and +39.1 ps, hold FF
synthesis to GDS and views                   +4.3 and +9.0 ps
1.1 and 1.2 ECOs, both levels,     31        12 gates in and 5 out, 20 in and 4
and the 1.3 ECO                              out, setup +37.6 and +39.1 ps, hold
                                             FF +3.4 and +9.0 ps
Own checks on the 1.3 databases    35        every check passed (106 pass lines)
=================================  ========  =====================================

The own checks were those of run s09: the floorplan and scan check, the
listed misses (R24 on the v1.0 RTL, R25 and R26 on the 1.2 RTL, each
failing as recorded), the equivalence test with a changed gate, the 1.3
ECO's equivalence test (both 1.2 netlists differ from the RTL patched for
1.3), the report, loop-report, table and hand-off tests, the rule's
failure on the 1.1 databases, and on the 1.3 databases scan shift through
every chain of both final netlists, the four-state reset check of the
patched RTL, routed slack, routed clock reports at SS and FF, every layout
report with the bus tracks on the rule and flat timing, and both 1.3
netlists proved equal to the RTL patched for 1.3.

Commit afa0ecc moves script pieces that several stages repeated into one
file each. Its build folder was copied from this run's after the 1.3 ECO,
and ``make all eco bus fix THREADS=8`` reran every stage whose script
changed (floorplan, grid, clock tree, the 1.1 window stage, both 1.2 bus
window stages, the partition's views and the 1.3 top ECO). All 160 DEF,
database, netlist, GDS, LEF and Liberty files of the build came out byte
for byte as in this run, and the report and loop-report tests passed on
it.

2 Sign-off
==========

Both runs had the release bars and compared their figures with
``runs/signoff.csv``.

::

   SIGNOFF PASS sova_chan: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

The top's checks, from its log (times and the lock line, which the last
paragraph of this section explains, left out):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        19 of 19 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   PASS  coverage     5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed

The partition's run took 51 minutes and the top's 159. The record
check passed at both levels (18 and 19 figures within 2% of the record). The frozen check passed at both
levels against the routed 1.2 DEFs. The goals passed: 12 cells added and
5 removed in the partition, 20 added and 4 removed at the top, none
resized or moved, and three completed units waiting at a run stop in the
partition's bench. The main figures are given in the following table.

==============================  ==================  ==================
Figure                          sova_chan           sova_top
==============================  ==================  ==================
Setup at SS                     +33.7 ps            +46.0 ps
Hold                            +3.4 ps             +5.7 ps
Static drop                     0.81%               0.96%
Mutants, all and control        96.7%, 90.0%        90.0%, 70.0%
Coverage, lines and branches    100%, 99.5%         98.1%, 96.1%
Power at TT, workload (est.)    109.3 mW            522.4 mW
DRC and LVS                     pass                pass
Cells added, removed            12, 5               20, 4
Nets routed again               47                  67
==============================  ==================  ==================

The lock check reads ``N/A`` in the clone, because it lies outside the
folder that holds the locked limits; ``signoff lock`` passes in the
working tree (169 locked files, no pending row).

3 Landing checks
================

The landing check on commit 5e3358b failed at its hand-off step. The fold
of commit afa0ecc had moved ``ports_like`` into the floorplan stage, and
the pin order report, which runs the level's pin script outside that
stage, stopped at its first table case with "invalid command name
ports_like". The byte-for-byte rebuild above did not run the table tests,
so it missed this. Commit 211f379 puts the procedure in a file that both
source. The layout outputs do not change, because the floorplan sources
it where the procedure stood.

``.ci/run`` was then run twice on clean clones with an empty HOME, alone on
the 15-core machine. Run ci28 (commit 211f379) passed all 31 steps in 49
minutes. Of that time, 342 s went to the early sign-off runs and 452 s to
the unit tests, both in the foreground, and 540 s to the v1.0, 1.1 and 1.2
GDS, which no landing check reads. Commit b0e6cb9 moves the unit tests and
the early runs beside the flow and streams only the 1.3 GDS in CI. Run
ci29 (commit b0e6cb9) passed all 31 steps in 34 minutes, 19:35 to 20:09.
It is still over the 30-minute aim. The three landing checks compare as
follows.

============  ========  ===========  ===========  =========
Run           Commit    Steps        Wall time    Result
============  ========  ===========  ===========  =========
stop 27       5e3358b   30 of 31     93 min       fail
ci28          211f379   31 of 31     49 min       pass
ci29          b0e6cb9   31 of 31     34 min       pass
============  ========  ===========  ===========  =========

4 Not done
==========

The top's run took 159 minutes against 81 in run s08, with the same
checks and -j 4. The cause was not looked into.
