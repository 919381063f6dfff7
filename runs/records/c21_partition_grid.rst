.. ===========================================================================
.. c21_partition_grid.rst  Runs c21, c22 and t18, partition grid
.. ===========================================================================

=====================================
Runs c21, c22 and t18: partition grid
=====================================

The partition's whole sign-off runs s01 and s02 failed only on the static
drop, at the soft-output register files of the south row.

::

   fail drop/VDD: 1.7871 % (at most 1), 12.5 mV at g_engine[0].u_engine.u_sou.u_ram.u_macro
   fail drop/VSS: 1.9111 % (at most 1), 13.4 mV at g_engine[3].u_engine.u_sou.u_ram.u_macro

A register file is 8.36 um wide, so at the 5.4 um pitch one M5 strap of
each net crossed it, and its 3 mW went through that strap and its few
cuts to M6. The sign-off's voltage map showed a second spot that the
summary leaves out: the cells at the short row ends beside the macros,
up to 5 um from the nearest strap, dropped 1.04% (VDD) and 1.07% (VSS).
Grid variants were ranked with a drop analysis of their own before
routing (it reads about half the sign-off's drop at the macros, so it
served only to rank them), and the best was routed.

=======================================  ==============  ==============
Variant                                  Worst macro     Row ends
=======================================  ==============  ==============
Before: core M5 at 5.4 um                6.1 mV          6.6 mV
Macro M5 at 1.08 um, core at 5.4 um      0.9 mV          6.6 mV
Macro M5 at 2.16 um, core at 5.4 um      2.1 mV          6.6 mV
Macro M5 at 1.08 um, core at 3.6 um      0.9 mV          4.1 mV
Macro M5 at 1.08 um, core at 2.7 um      0.9 mV          3.0 mV
=======================================  ==============  ==============

A core pitch of 2.7 um without macro straps broke the grid (PDN-0195 and
PDN-0110), and 2.7 um with them takes more M5 everywhere, so run c21
routed macro straps at 1.08 um and the core at 3.6 um. Its sign-off ir
check passed at 0.69% (VDD) and 0.65% (VSS), with drc, lvs and grid
passing alone. Run c22 is the same grid at eight threads on the landed
flow, which also steps the crossing pair down one track where the macro
rows had snapped it 36 nm past the core's top edge. Run t18 is the top on
c22's views.

=============================  ==============  ==============  ==============
Item                           c20             c22             t18 (top)
=============================  ==============  ==============  ==============
Global-route overflow          528             1,635           109
Setup SS after global route    +18.3           -131.3          +32.5
Setup SS, routed               +56.9           +35.0           +54.6
Hold FF, routed                +5.6            +5.6            +8.5
ECO rounds                     none            one             none
Router violations              0               0               0
Hold buffers                   2.07%           2.84%           3.93%
Utilization (plan)             61.3%           61.9%           -
Scheduled groups SS, worst     12.8            23.0            14.2
=============================  ==============  ==============  ==============

The denser M5 costs the partition 22 ps of setup and raises the global
route's overflow, which detailed routing clears. The crossing read taps
now arrive about 20 ps later than the tree placed them on estimated
wires, 23.0 ps from plan at SS and 26.1 ps at FF against 20, and are
listed in ``signoff/pending``.

At the top, the interleave RAM taps are now within plan at both corners
(14.2 ps at SS, 10.2 ps at FF), and the top's skew (52.4 ps), insertion
(581.1 ps) and skew across levels (77.0 ps) meet their limits. The
partition pins still run 21 to 42 ps early of plan at SS, though on plan
at FF. Flat timing across both levels misses setup at ``bm_valid`` by
10.8 ps at SS, whose output budget counts from the mean arrival of every
register, the partitions' included, and its skew across levels is
122.3 ps at SS against 120. Both are listed in ``signoff/pending``.

The top's whole sign-off run s02, on run t17 with the old partition
grid, was stopped during its DRC so that runs c22 and t18 could be
signed off in its place. Up to then it had passed size, structure,
design, equiv, bench, coverage, gatesim, rtl, lvs, crossings and grid,
and its mutants stood at 25 of 30 and 13 of 20, as listed.
