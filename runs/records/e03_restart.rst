.. ===========================================================================
.. e03_restart.rst  Run e03, functional ECO restart of release 1.3
.. ===========================================================================

============================================
Run e03: functional ECO restart (release 1.3)
============================================

Run e03 is ``make fix`` on the routed 1.2 databases of run e02. It fixes
review findings R25 at the top and R26 in the partition, without a new
implementation of either level.

1 Cause
=======

R25. When a partition's first beat of a run is claimed, the block control
writes ``last_block[p]`` and ``last_valid[p]`` in the same cycle, and
``last_diff[p]`` follows one cycle later. In that cycle ``ahead[p]`` was
taken from the difference between the last run's position (0 after a
reset) and the new head. A step of 4 or more reached ``lead``,
``leader_far`` excused the other partitions for the head block, and the
block completed without their windows. The top unit test reproduces it on
the 1.2 RTL for starts 4, 5, 32 and 0x300 below the last run's end and for
0x80000001 and 0xFFFFFFFC after a reset, each with a first block of 105
words with ``bm_error`` and 1,655 to 1,661 of its 1,680 bytes not as
written. A start 3 below, 0x7FFFFFF0, 0x80000000 (a stale difference of
exactly 2^31 reads as negative) and 0xFFFFFFFD pass.

R26. The rx side cleared its full toggles and its drop count on
``rx_hold``, at the rx edge at which the handshake raised ``rx_req``, and
the core side offered no unit only if ``rx_req`` crossed first. The
crossing test, with ``rx_req`` into its synchronizer made late by a force
standing for a longer routed path, and the rx phase swept over 20 points
of a core period, offers the partly written unit (block 101, slot 6,
first 0) after the reset in 2 of 20 phases at 100 ps and 8 of 20 at
400 ps, and gives a spurious drop pulse in 2 and 9 of 20. With no delay
no phase fails.

2 Fix and ECO stages
====================

``eco/restart/rtl.patch`` is applied on top of ``eco/run_stop/rtl.patch``
(``eco/restart/base``). At the top, ``ahead[p]`` stays 0 in the cycle after
a claim when it was 0, which a partition's first claim of a run always
finds; after any other claim it takes ``last_diff[p]`` as before. In the
partition, the rx side clears its toggles and drop count only in a core
reset or once the core side has echoed the rx request, and the core side
keeps the echo and its own reset request until its synchronized toggles
and Gray drop count read 0. No register is added or changes its kind.

Three forms of the top's change were placed before this one, each on the
routed 1.2 top:

===================================  ===========================================
Form                                 Result of the ECO stage
===================================  ===========================================
bit 31 of ``last_diff[p]`` set at a  an AO32 on the end of the head_block
first claim                          subtractor, setup -13.5 ps at SS
``ahead[p]`` held after a claim      synthesis gave the ahead registers an
                                     enable, and the compare placed 20 new
                                     flops beside the routed ones, off scan
                                     and the tree
``ahead[p]`` kept at 0 after a       20 gates, but the compare gave up on two
first claim, no scope                nets of the column syndrome's adders and
                                     rebuilt them with four full adders,
                                     setup +14.6 ps
the same, ``ECO_SCOPE=u_blkctl``     20 gates, setup +39.1 ps
===================================  ===========================================

``flow/eco_patch.tcl`` takes the patch from the router's netlist compare
of each level's synthesis of the patched RTL. With ``ECO_SCOPE`` set
(``u_xing`` for the partition, ``u_blkctl`` for the top) a new gate or a
moved pin whose logic reaches no register of those instances is left out.
Where a new gate drives a net that the start holds under the same name,
the old driver lets go of it and is removed. The first 1.3 netlists,
written before that, had two drivers on three partition nets and four top
nets, and both equivalence jobs refused them (``candidate-multi-driver``).
The top is read from its routed 1.2 DEF onto the 1.3 partition views, as
for 1.2. A DEF carries no supply rules, so the first 1.3 top left every
filler that the stage placed again, and its new gates, without VDD and
VSS; the top's grid check of run s09 found it, and the stage now adds the
grid script's two rules when the start has none. The figures below are
those of the mended top, whose grid check passes. New gates are placed with every other cell locked, and only the
touched nets are routed again. Setup and hold were met after the patch at
both levels, so no repair ran, and no scheduled group moved by more than
1 ps, so no tap was retuned.

The results are given in the following table (logs of ``make fix``, and
the routed slack and clock reports of ``make fix-checks``).

==============================  ==================  ===================
Figure                          sova_chan           sova_top
==============================  ==================  ===================
Cells added, removed            12, 5               20, 4
Cells resized, moved            0, 0                0, 0
Nets routed again               45                  63
Router violations               0                   0
Setup at SS (final.tcl)         +37.6 ps (1.2:      +39.1 ps (1.2:
                                +39.1)              +39.1)
Hold at FF (final.tcl)          +3.4 ps (1.2:       +9.0 ps (1.2:
                                +4.3)               +9.0)
Standard-cell area              11,501.9 um2        7,361.8 um2
Scheduled groups, worst         11.2 ps (SS),       7.3 ps (SS),
                                12.9 ps (FF)        9.4 ps (FF)
==============================  ==================  ===================

3 Checks
========

The 1.3 netlists are proved equal to the RTL patched for 1.3 at both
levels (``make equiv-fix-chan equiv-fix-top``, both EQUIVALENT), and the
1.2 netlists are proved different from it (``make test-equiv-fix``, both
NOT-EQUIVALENT, exit 1). On the 1.3 databases the own checks of ``make
fix-checks`` pass: scan shift through every chain of both final netlists
(16,461 scan flops in the partition, 8,288 at the top, none off a chain),
the four-state reset check of the patched RTL (12 of 12), routed slack,
routed clock reports at SS and FF with every scheduled group in its limit,
hold buffers (1.84% and 2.71% of the cell area), SLVT (1.41% and 5.29% of
cells), utilization, channels, bus tracks on the rule (763 of 763 over
the partition, 770 of 770 across the top), macro hold, the routed loop
report and flat timing. The benches of both 1.3 configurations pass on
the patched RTL, the locked top-level bench among them, and the
partition, crossing and top unit tests pass on it (253, 13 and 2,090
checks). On the 1.2 RTL the new top and crossing cases fail as listed
(``make test-misses``).

The routed setup slack at SS of the partition's named loops is given in
the following table (``scripts/report_loops.tcl``).

=================  ===============  ===============  ===============
Path               v1.0 (run c26)   1.2 (run e02)    1.3 (run e03)
=================  ===============  ===============  ===============
ACS loop           +60.2 ps         +60.2 ps         +60.2 ps
Traceback loop     +93.2 ps         +93.2 ps         +93.2 ps
=================  ===============  ===============  ===============

The whole sign-off of 1.3 is run s09 (``runs/records/s09_signoff.rst``).

4 Not met or not checked
========================

The scope filter rests on the instance names of the registers, so a patch
whose change reaches only an output port, or registers outside the named
instances, would lose that part; the equivalence jobs of both levels are
what shows that nothing was lost. The crossing test models a late
``rx_req`` path and not a first stage that resolves late, which is a
second way to the same order of arrival. That the rest of the block is
reported lost after an rx reset is checked on the patched RTL by the
partition test's rx reset cases (``make test-chan``, which compare every
det and lost beat), not by the crossing test.

The bound on ``smp(p)_ready`` after a reset (interface specification,
section 1.2) was measured on the 1.2 RTL and not measured again on 1.3.
By reasoning, the ECO lengthens the handshake by at most two core cycles,
because the echo and the core request now also wait for the cleared
toggles, which cross beside the falling request, and the bound holds two
rx and two core cycles in reserve for that.
