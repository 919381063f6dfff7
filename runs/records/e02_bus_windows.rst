.. ===========================================================================
.. e02_bus_windows.rst  Run e02, metal ECO bus_windows of release 1.2
.. ===========================================================================

================================================
Run e02: metal ECO bus_windows (release 1.2)
================================================

Run e02 is ``make bus`` on the routed 1.1 databases of run e01. It moves
the partition's M6 bus windows onto tracks that keep the kit's M6 spacing
table, without a new implementation of either level.

1 Cause
=======

Releases 1.0 and 1.1 judged a window on the minimum M6 spacing of 32 nm.
The technology LEF's M6 spacing table asks 72 nm next to metal wider than
32 nm, and the partition's M6 supply straps are 288 nm wide. A chip bus on
a window within 72 nm of a strap fails the chip's DRC. The rule applied
from this release is the following: a window is an M6 track on which a
chip wire of the minimum width, centred on the track and running the whole
way across the level, keeps the spacing that the table gives for the wider
of the two shapes and their parallel run, and never less than the minimum,
from every M6 shape of the level (supply straps and their via pads, pins,
routed wires of every width, fill and obstructions). The scripts read the
minimum width, the minimum spacing and the table from the technology by
query (``scripts/window_rule.tcl``).

The bus-track report on the rule (``scripts/report_tracks.tcl``) gives the
following for the 1.1 databases of run e01.

.. code-block:: text

   Tracks  Windows    Kept  Broken  Wanted  Result
     2287      763     755       8     763  FAIL

   Track (um) Gap (nm)   Needed  Shape
       39.184       36       72  strap of VSS and 2 more
       45.392       68       72  strap of VDD and 2 more
       50.768       44       72  strap of VDD and 2 more
       61.584       60       72  strap of VDD and 2 more
       87.760       60       72  strap of VSS and 2 more
       98.576       44       72  strap of VSS and 2 more
      103.952       68       72  strap of VSS and 2 more
      110.160       36       72  strap of VDD and 2 more

Across the 1.1 top, 733 of 763 windows ran from the west to the east die
edge on the rule. The 8 above are broken over every partition, and one of
them (217.808 um at the top) also by the top's own VSS piece in every
margin and channel. The other 22 are broken by the 1.1 partition view
itself: its abstract blocked M6 with slabs that end 32 nm from a window,
and a slab higher than 32 nm is wide metal to a chip router, so those
windows broke the rule in the view although the partition's real metal
beside them is a minimum-width wire.

2 ECO stages
============

``flow/bus_windows_chan.tcl`` reads the routed 1.1 partition and its
SPEF, collects every M6 shape of the partition and finds for each track
the shapes that break the rule on it. A window kept by the rule stays. A
broken one is dropped, and its place is taken by a track that no supply
metal, pin or obstruction breaks, away from the die edges as the grid's
windows are, first those that need the fewest wires moved and cross macro
rows least, then those nearest a dropped window. Enough tracks away from
macro rows carried no metal within the rule's reach, so the 8 new windows
needed no wire moved. The window obstructions move, and nothing else does.

The partition's LEF is written by ``flow/abstract.tcl`` and its M6 is
written again by ``scripts/abstract_windows.tcl``: a band of the table's
largest spacing (88 nm from the track) stays open round each window, the
partition's real shapes inside the band (1,020 minimum-width wire pieces
and via pads on the neighbouring tracks) are written as obstructions of
their own size, and slabs block the rest. The written LEF is read back
and every window checked against its shapes on the rule.

``flow/bus_windows_top.tcl`` reads the routed 1.1 top from its DEF onto
the 1.2 partition view (``flow/bus_windows_start.tcl``), because a
database carries the view it was built with. It would take off any M6
piece of the top's own that breaks the rule on a window in the margins
and channels, and route again any net that does. On the 1.2 windows it
found none, so the 1.2 top's DEF is that of 1.1 byte for byte
(``make bus-top-same``).

The results are given in the following table (logs of ``make bus``).

==============================  =====================  =====================
Figure                          sova_chan              sova_top
==============================  =====================  =====================
Windows kept on the rule        755 of 763             -
Windows dropped, added          8, 8                   -
Windows on the rule             763 of 763 (1.1: 755)  770 of 770 die edge to
                                                       edge (1.1: 733 of 763)
Shapes taken off                none                   none
Nets routed again               0                      0
Cells added, removed            0, 0                   0, 0
Cells resized, moved            0, 0                   0, 0
Router violations               0                      0
Setup at SS (final.tcl)         +39.1 ps (as e01)      +39.1 ps (as e01)
Hold at FF (final.tcl)          +4.3 ps (as e01)       +9.0 ps (as e01)
==============================  =====================  =====================

At the top 770 tracks pass: the 763 windows and 7 tracks between two
windows on which the partition has no metal either.

The partition's new window tracks, in um from its lower edge, are 84.880,
89.040, 89.808, 90.256, 96.656, 97.424, 100.624 and 101.072. The dropped
ones are the 8 listed in section 1. The full list is the generated table
of the integration notes, section 2.4.

3 Checks
========

The 1.2 netlists are those of 1.1 and are proved equal to the patched RTL
(partition) and to the top's RTL (``make equiv-bus-chan equiv-bus-top``,
both EQUIVALENT). On the 1.2 databases the own checks pass: scan shift
through every chain of both final netlists, routed slack, routed clock
reports at SS and FF with every scheduled group in its limit, hold
buffers, SLVT, utilization, channels, bus tracks on the rule at both
levels, macro hold, the routed loop report and flat timing in both modes
at SS and FF. The four-state reset check runs on the patched RTL of 1.1,
which 1.2 keeps. The bus-track report fails the 1.1 databases at both
levels (``make test-bus-rule``). The hand-off check on the rule, run once
on the 1.1 hand-off before it was written again, failed at both levels
with 733 of 763 windows keeping the rule and 30 breaking it, the first at
34.768 um beside a slab of the 1.1 abstract; on the 1.2 hand-off it
passes with 770 of 770 at both levels (``make check-handoff``), and its
bad-input cases run in ``make test-handoff``.

The routed setup slack at SS of the named loops of the partition is given
in the following table (``scripts/report_loops.tcl``, on each release's
routed database and SPEF).

=================  ===============  ===============  ===============
Path               v1.0 (run c26)   1.1 (run e01)    1.2 (run e02)
=================  ===============  ===============  ===============
ACS loop           +60.2 ps         +60.2 ps         +60.2 ps
Traceback loop     +93.2 ps         +93.2 ps         +93.2 ps
=================  ===============  ===============  ===============

4 Not met or not checked
========================

The rule covers the spacing table and the minimum spacing. The M6
end-of-line, corner and end-of-line keep-out rules are not judged; the
keep-out reaches 32.25 nm sideways from a line end, more than the 32 nm
at which a neighbour wire may end beside a window. The database gives no
query for a two-widths spacing table, so none is read (the kit's M6 has
none). Each rectangle is judged by its own smaller side, and touching
shapes are not merged into one polygon's width. Only partitions placed
in R0 are read. The bus-track report and the stages read routed wires
through the database's wire paths, which leave out the router's short
patch rectangles on M6 (35 in the partition, 654 at the top in 1.1);
none lies in a keep band, and the hand-off check, which reads the DEF,
sees them.
