.. ===========================================================================
.. s12_signoff.rst  Run s12, release 1.4 sign-off from a clean checkout
.. ===========================================================================

=======================================================
Run s12: release 1.4 sign-off from a clean checkout
=======================================================

Run s12 is a sign-off of release 1.4 in a clean clone of commit 7a9d496,
with an empty build folder and an empty HOME. It ran the steps of ``make
signoff`` with the sign-off runs beside the rest, so that it fitted the
time left: ``make THREADS=8 all eco bus fix-chan fix-chan-views`` (01:08
to 01:31), then ``signoff run signoff/sova_chan_restart.toml -j 4
--release`` beside ``make THREADS=8 fix held`` (to 01:39), then ``make -k
STRICT=1 THREADS=4 signoff-checks RUN_NAME=s12`` (to 01:57), and once the
partition's run had ended (01:59) ``signoff run
signoff/sova_top_held_access.toml -j 4 --release`` (02:09 to 03:34).
The top's run read ``runs/signoff.csv`` of commit bf1f4a4, which the
clone took at 02:19, ten minutes into that run. That commit changes the
record's excepted endpoints alone (section 1). The DEFs of the 1.3
partition and top and the database and DEF of the 1.4 top came out byte
for byte as in the working build of run e04; the 1.4 GDS files differ
and were not compared further.

1 Run s11
=========

Run s11 was the same sequence on commit 0edf3bd, from 22:59 to 01:31. Its
build, every own check and the partition's run passed (SIGNOFF PASS
sova_chan, 29 passed). The top's run failed two checks:

::

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 10 pins over; worst sova_top_held_access_cell21/B2 0.4895 ns (at most 0.32)
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 1300, recorded as 1226 (within 0.02)
   SIGNOFF FAIL sova_top (not signed off): 28 passed; failed: electrical, record

The slew misses came from three new inverters that the ECO stage had put
in the die's corner, because they connect only new gates (commit
7a9d496). The excepted endpoints rose by 74, because the core and register
reset ports now reach the port's registers through the test-mode bypass
of the new synchronizer, and the constraints' exceptions on those ports
cover them. The exceptions themselves (21) and the multicycles (26) did
not change. ``signoff run --only exceptions --record`` on the rebuilt 1.4
top renewed that figure in ``runs/signoff.csv``.

2 Own checks
============

Every own check passed under ``STRICT=1``, in the list that ``make
signoff`` runs: the floorplan and scan check, the listed misses (R24 on
the v1.0 RTL, R25 and R26 on the 1.2 RTL and ``held_reset`` on the 1.3
RTL, each failing as recorded), the equivalence test with a changed gate,
the 1.3 and 1.4 ECOs' equivalence tests (the 1.2 netlists differ from the
RTL patched for 1.3, and the 1.3 top from the RTL patched for 1.4), the
report, loop-report and hand-off tests, the rule's failure on the 1.1
databases, and ``held-checks``: scan shift through both final netlists,
the four-state check of the 1.4 RTL, routed slack, routed clocks at SS and
FF, every layout report with flat timing, and the 1.3 partition and the
1.4 top proved equal to the 1.4 RTL.

3 Sign-off
==========

::

   SIGNOFF PASS sova_chan: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

The partition's run took 28 minutes and the top's 85, the last 12 of
them in DRC alone. The lock check reads ``N/A`` in the clone, which lies outside
the folder of the locked limits, and ``signoff lock`` passes in the
working tree. The main figures are given in the following table.

==============================  ==================  ==================
Figure                          sova_chan (1.3)     sova_top (1.4)
==============================  ==================  ==================
Setup at SS                     +33.7 ps            +46.0 ps
Hold                            +3.4 ps             +5.7 ps
Static drop                     0.81%               0.96%
Mutants, all and control        96.7%, 90.0%        90.0%, 70.0%
Coverage, lines and branches    100%, 99.5%         98.0%, 96.1%
Power at TT, workload (est.)    109.3 mW            522.4 mW
DRC and LVS                     pass                pass
Cells added, removed            12, 5               35, 12
Nets routed again               47                  89
Excepted endpoints              710                 1,300
==============================  ==================  ==================

The top's hold was +4.3 ps in run s11, whose three stray inverters sat in
the die's corner, and is +5.7 ps again, as in release 1.3.

4 Landing checks
================

``.ci/run`` passed all 32 steps on clean clones with an empty HOME twice:
run ci31 on commit 0edf3bd in 40 minutes with ``THREADS=6`` beside the
build of run s11, and run ci33 on commit 7a9d496 in 33 minutes beside the
top's run of s12. The commits after 7a9d496 change the record and
documents only.

5 Not done
==========

No ``make signoff`` ran as one command from an empty build at a single
commit, because the sequential run takes about four hours. The first
landing check of the final head is the one that the stop runs.
