.. ===========================================================================
.. s13_signoff.rst  Run s13, release 1.5 sign-off from a clean checkout
.. ===========================================================================

===================================================
Run s13: release 1.5 sign-off from a clean checkout
===================================================

Run s13 is a sign-off of release 1.5 in a clean clone of commit aa3480e,
with an empty build folder and an empty HOME. It ran the steps of ``make
signoff`` with the sign-off runs beside the rest, so that it fitted the
time left: ``make THREADS=8 all eco bus fix-chan fix-chan-views`` (05:22
to 05:58), then ``signoff run signoff/sova_chan_restart.toml -j 4
--release`` beside ``make THREADS=8 fix held edge`` (to 06:10), then
``make -k STRICT=1 THREADS=4 signoff-checks RUN_NAME=s13`` (to 06:34), and
once the partition's run had ended (06:31) ``signoff run
signoff/sova_top_reset_edge.toml -j 4 --release`` (06:31 to 07:57). The
landing check of run ci35 and a timing run on the working build ran
beside it.

1 First run of the top
======================

The top's first run passed every check but one:

::

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 1302, recorded as 1300 (within 0.02)
   SIGNOFF FAIL sova_top (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

The new register of the register port lies behind the core reset port,
whose exceptions now reach it, so two more endpoints are excepted. The
exceptions (21) and the multicycles (26) did not change. ``signoff run
--only exceptions --record`` on the clone's 1.5 top renewed that figure
(commit 0a176af), the clone was brought to that commit, and the top's run
was made again on the same build from 09:23 to 10:58. That
commit changes ``runs/signoff.csv`` alone.

2 Own checks
============

Every own check passed under ``STRICT=1``, in the list that ``make
signoff`` runs: the floorplan and scan check, the listed misses (R24 on
the v1.0 RTL, R25 and R26 on the 1.2 RTL, ``held_reset`` on the 1.3 RTL
and ``held_split`` on the 1.4 RTL, each failing as recorded), the
equivalence test with a changed gate, the 1.3, 1.4 and 1.5 ECOs'
equivalence tests (each earlier netlist differs from the RTL patched for
the next release), the report, loop-report and hand-off tests, the rule's
failure on the 1.1 databases, and ``edge-checks``: scan shift through both
final netlists, the four-state check of the 1.5 RTL, routed slack, routed
clocks at SS and FF, every layout report with flat timing, and the 1.3
partition and the 1.5 top proved equal to the 1.5 RTL.

3 Sign-off
==========

::

   SIGNOFF PASS sova_chan: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

The partition's run took 33 minutes, the top's first run 86 and its second 95. The lock
check reads ``N/A`` in the clone, which lies outside the folder of the
locked limits, and ``signoff lock`` passes in the working tree. The main
figures are given in the following table.

==============================  ==================  ==================
Figure                          sova_chan (1.3)     sova_top (1.5)
==============================  ==================  ==================
Setup at SS                     +33.7 ps            +46.0 ps
Hold                            +3.4 ps             +5.7 ps
Static drop                     0.81%               0.96%
Mutants, all and control        96.7%, 90.0%        90.0%, 70.0%
Coverage, lines and branches    100%, 99.5%         98.0%, 96.1%
Power at TT, workload (est.)    109.3 mW            522.4 mW
DRC and LVS                     pass                pass
Cells added, removed            12, 5               4, 0
Nets routed again               47                  12
Excepted endpoints              710                 1,302
==============================  ==================  ==================

4 Landing checks
================

``.ci/run`` passed all 33 steps in run ci35, a clean clone of commit
08d3e3b with an empty HOME and ``THREADS=6``, in 44 minutes beside the
sign-off runs of s13. A first landing check on aa3480e (ci34) was stopped
after 10 minutes, once the fold was made. Commit 08d3e3b folds two pieces of the listed misses
and the top unit test on top of aa3480e, and the later commits change the
record and documents only.

5 Not done
==========

No ``make signoff`` ran as one command from an empty build at a single
commit, because the sequential run takes about four hours. The own checks
ran at aa3480e, before the fold of commit 08d3e3b, which the landing check
ran.
