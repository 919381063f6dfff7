.. ===========================================================================
.. e01_run_stop.rst  Run e01, functional ECO run_stop of release 1.1
.. ===========================================================================

==============================================
Run e01: functional ECO run_stop (release 1.1)
==============================================

Run e01 is ``make eco`` on the routed v1.0 databases of runs c26 and t25.
It fixes review finding R24 inside the partition and clears the
partitions' M6 bus windows at the top, without a new implementation of
either level.

1 Cause
=======

The partition bench found R24 after the RTL freeze: with the output
stalled, a unit that the crossing had completed before a run stop, and
that waited behind the unit being read, was returned unread once the stop
was taken (``+case=long +drops +part=1 +ready_pct=80 +seed=3``: 46 drops
seen, 47 windows not delivered). The scheduler took every unit offered
after the stop as a stray from a restarted rx clock (``stray`` was
``!run_to_rx && !stop_armed``). A pending stop is taken only once no unit
is offered, so the units completed before it arrive while it is pending.
The patch ``eco/run_stop/rtl.patch`` adds ``!stop_pending`` to ``stray``.
What the partition shows at its ports is what the design specification
(section 4.1) already asked for, so the interface specification and the
model stay as they are.

The top's bus-track report, extended to the whole run of each window,
found the second problem: the top's M6 supply pieces under the M7 straps in
the margins and channels cut 59 windows, and a wire of net43 one more, so
703 of 763 windows ran from edge to edge.

2 ECO stages
============

``flow/eco_patch.tcl`` reads the routed partition and its SPEF, takes the
logic patch from the router's netlist compare of the patched synthesis
(``tools/hooks/eco_netlist.tcl``), and applies it with database commands.
The compare proved the rest of the netlist equal and asked for one AND3 of
the three stop flops' outputs, with three gate pins moved onto it or onto
an equal net. The AOI21 left without a load was removed. The new gate was
placed with every other cell locked and the eight touched nets routed
again. Setup and hold were met, so no repair ran, and no scheduled group
moved (0.00 ps), so no tap was retuned.

``flow/eco_windows.tcl`` reads the routed top, takes the 75 M6 supply
pieces that meet a window in the margins and channels off with their 150
V5 and V6 via arrays, blocks the windows there and routes net43 again. The
router also rewired a clock net beside it (``clknet_5_2__f_core_clk``), with
no cell moved.

The results are given in the following table (logs of ``make eco``).

==============================  ==================  ===================
Figure                          sova_chan           sova_top
==============================  ==================  ===================
Cells added, removed            1, 1                0, 0
Cells resized, moved            0, 0                0, 0
Nets routed again               8                   net43 and one clock
                                                    net
Router violations               0                   0
Setup at SS (final.tcl)         +39.1 ps            +39.1 ps
Hold at FF (final.tcl)          +4.3 ps             +9.0 ps
Windows edge to edge            -                   763 of 763 (v1.0:
                                                    703)
==============================  ==================  ===================

3 Checks
========

The ECO's partition netlist is proved equal to the patched RTL
(``make equiv-eco-chan``), and the v1.0 netlist against the patched RTL
ends in a difference, as it must. Sign-off's frozen check passes on both
levels against the v1.0 routed DEFs: the partition keeps its ports, pins,
pin order, outline, clock tree and every placement but the removed AOI21,
and the top keeps everything but the wires of M1 to M7. On the ECO's
databases the own checks pass: scan shift through all 10 chains of the
partition's and 48 of the top's final netlists, the four-state reset
check of the patched RTL, routed slack, routed clock reports at SS and FF
with every scheduled group in its limit, hold buffers, SLVT, utilization,
channels, bus tracks, macro hold and flat timing in both modes at SS and
FF. The hand-off of both levels passes ``check-handoff``.

The partition's bench of release 1.1 (``eco/run_stop/bench.patch``) runs
R24 as entry 5 and adds run-stop phases to entries 6, 8 and 11. On the
patched RTL all twelve runs pass, with 29 of 30 and 18 of 20 mutants
caught and coverage of 100% of lines and 99.5% of branches. On the
frozen RTL the R24 run and the phases with three units waiting, with the
output stalled and with the rx clock silent fail, while the phases with
one or two units waiting and the stops after an rx reset pass there too.

4 Not met or not checked
========================

At four engines the crossing's ring holds two units, so at most one
completed unit waits in the crossing behind the unit being read. The
phases with two and three units waiting count units held in the engines
and the crossing together, as the ports show them. The 72 nm spacing of
the kit next to wide metal is not applied to the windows (integration
notes, section 2.4).
