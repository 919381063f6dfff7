.. ===========================================================================
.. t09_top_route.rst  Top runs t9 to t12, first routes
.. ===========================================================================

===========================
Runs t9 to t12: top routing
===========================

Run t9 built the top's clock tree on views of the routed partition and
started routing. Global routing left 17,158 tracks of overflow, all of it
horizontal and over the partitions at y = 240 to 260 um, on the sample
nets. The top's sample pins had been spread over a region above each
partition, so the nets ran sideways to the partition pins, and the port
buffers found no row in the 2 um strip above the row, so they stood in
the channels. Over a partition only the bus tracks of M6 are free for
horizontal wires. The run was stopped after the first repair (setup
-89 ps by the global-route estimate).

Run t10 placed every sample, rx clock and rx reset pin straight above its
partition pin, on the same layer and track, and moved the row to 6 um
below the die edge on the M6 pitch. The overflow over the partitions was
gone, and detailed routing ended with no violation. Setup missed by
260.1 ps on every path from ``scan_en`` into the register port: the scan
budgets now count from the mean register arrival (about 520 ps at SS),
and the one-period bound of the core to reg_clk crossing then held
``scan_en``. The layout SDC now gives ``scan_en`` one shift cycle into
reg_clk, as it already did into the rx clocks.

Run t11 also carried the decoder fix for the collect word. Its figures,
after detailed routing and two ECO rounds, are given below.

=========================  ==============  ==============
Item                       t10             t11
=========================  ==============  ==============
Router violations          0               0
Setup SS, WNS              -260.1          -188.5
Setup SS, TNS              -20,402.8       -11,318.8
Hold FF                    +11.7           -0.6
Top register insertion SS  about 520       about 575
=========================  ==============  ==============

The worst paths of t11 lie inside the receive units (``g_part[p].u_rx``,
thresholds to erasure flags and beat valid to data words) and from the
decoder's operation register to the interleave RAMs. Each crosses five to
eight nets of 20 to 30 fF, about 100 to 150 um each, because the receive
unit's registers spread over about 60 by 70 um and partition 0's reach
the decoder 200 um away. The ECO rounds changed 7,823 cells and gained
nothing, because sizing cannot shorten a wire. The clock adds to it: the
top's leaves ran at 90 ps of slew at SS, so every launch took 115 to 140 ps
from clock to output.

Run t12 places the top at a density of 0.80 instead of 0.60, so that each
unit packs tighter, and bounds the tree's slew at 40 ps instead of 60.
