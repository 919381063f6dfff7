.. ===========================================================================
.. s14_signoff.rst  Run s14, release 1.6 sign-off from a clean checkout
.. ===========================================================================

===================================================
Run s14: release 1.6 sign-off from a clean checkout
===================================================

Run s14 is a sign-off of release 1.6 in a clean clone, with an empty build
folder and an empty HOME. It ran the steps of ``make signoff`` one after
another but for the own checks, which ran beside the partition's first
sign-off run: ``make THREADS=8 all eco bus fix held edge entry`` at commit
5885621 (23:20 to 00:01), then ``make -k STRICT=1 THREADS=4
signoff-checks RUN_NAME=s14`` at commit 33b3574 (00:01 to 00:26), and
``signoff run ... --release`` of the partition's configuration, then the
top's. The commits between 5885621 and 33b3574 change only tests, the
listed misses and the equivalence job's variables, none of them an input
of the flow, so the build is that of 33b3574. The sign-off runs read the
record of commits b8bfade and 121f8b8 and the partition's goals of commit
2a584e3, which change only ``runs/signoff.csv`` and the configuration.

1 First run of the partition
============================

The partition's first run (00:05 to 00:35) passed every check but one:

::

   FAIL  goals        4 of 6 items passed, 0 s
           fail cells_added: 8 (at most 6)
           fail cells_removed: 4 (at most 2)
   SIGNOFF FAIL sova_chan (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

Sign-off compares cells by name, so ``rx_ack`` and ``skid_valid``, which
keep their cells and places under the names of the new synthesis, count
once as added and once as removed. The ECO stage follows the names through
the rename and counts 6 and 2. Commit 2a584e3 sets the goals to 8 and 4,
and the top's run, which had started, was stopped. The partition's second
run (00:40 to 01:07) and the top's run followed on the same build.

2 Own checks
============

Every own check passed under ``STRICT=1``, in the list that ``make
signoff`` runs: the floorplan and scan check, the listed misses (R24 on
the v1.0 RTL, R25 and R26 on the 1.2 RTL, ``held_reset`` on the 1.3 RTL,
``held_split`` and ``reg_split`` on the 1.4 RTL, and ``reg_split`` and
``rx-split`` on the 1.5 RTL, each failing as recorded), the equivalence
test with a changed gate, the 1.3 to 1.6 ECOs' equivalence tests (each
earlier netlist differs from the RTL patched for the next release), the
report, loop-report and hand-off tests, the rule's failure on the 1.1
databases, the reset fan-out check's failure on the 1.5 databases
(``test-resets``), and ``entry-checks``: scan shift through both final
netlists, the four-state check of the 1.6 RTL, routed slack, routed clocks
at SS and FF, every layout report with flat timing, the fan-out check of
both final netlists, and both proved equal to the 1.6 RTL.

3 Sign-off
==========

::

   SIGNOFF PASS sova_chan: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS sova_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

The partition's second run took 27 minutes and the top's 85 (01:07 to
02:32). The lock check reads ``N/A`` in the clone, which lies outside the folder of
the locked limits, and ``signoff lock`` passes in the working tree. The
main figures are given in the following table.

==============================  ==================  ==================
Figure                          sova_chan (1.6)     sova_top (1.6)
==============================  ==================  ==================
Setup at SS                     +33.9 ps            +46.0 ps
Hold                            +3.5 ps             +5.7 ps
Static drop                     0.81%               0.96%
Mutants, all and control        93.3%, 90.0%        90.0%, 70.0%
Coverage, lines and branches    100%, 99.5%         98.0%, 96.1%
Power at TT, workload (est.)    109.3 mW            522.4 mW
DRC and LVS                     pass                pass
Cells added, removed (names)    8, 4                6, 2
Nets routed again               18                  17
Excepted endpoints              276                 1,080
==============================  ==================  ==================

The partition's bench left four mutants alive. Survivor 9 ties
``take_q`` to 1, so that the rx half takes the word on the lines at the
edge at which it leaves reset, while ``smp_ready`` is still 0. Survivor 16
leaves the first stage of the rx reset synchronizer unreset. Survivors 103
and 109 (control) lie in the engine's close pick and table load. The top's
survivors (three of 30, and six of 20 in control) lie in the decoder, the
interleave banks, the receive units and the partitions' output arbiter
and engines, none in the register port, and the top's main figures equal
those of run s13. The engine's and the top's survivors got no new test
here.

4 Landing checks
================

``.ci/run`` passed all 35 steps in run ci36, a clean clone of commit
33b3574 with an empty HOME and ``THREADS=6``, in 39 minutes beside the
build of s14. Commit 7a080ff then added the crossing unit test's
``stray-sync`` run for the partition's survivor 9. It fails in all 8 runs
on the RTL with that mutant and passes on 1.5 and 1.6, and the crossing's
library test already fails on survivor 16 (``reset released after one
edge``). Run ci37, a clean clone of 7a080ff, passed all 35 steps in 44
minutes beside the top's sign-off run. The later commits change only the
documents and records.

5 Not done
==========

No ``make signoff`` ran as one command from an empty build at a single
commit, because the sequential run takes about three hours.
