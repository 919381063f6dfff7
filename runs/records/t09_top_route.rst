.. ===========================================================================
.. t09_top_route.rst  Top runs t9 to t13, first routes
.. ===========================================================================

===========================
Runs t9 to t13: top routing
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

Run t12 placed the top at a density of 0.80 instead of 0.60, so that each
unit packs tighter, and bounded the tree's slew at 40 ps instead of 60.
It met setup and hold after routing and one ECO round (+6.9 ps at SS,
+0.3 ps at FF). Run t13 is the same flow on the top netlist after the
block control's write guard (commit 31f21df), which changed synthesis
slightly: the receive unit of partition 1 spread again, and setup ends at
-156.5 ps. The table gives the three routed attempts.

=========================  ==============  ==============  ==============
Item                       t11             t12             t13
=========================  ==============  ==============  ==============
Density, tree slew         0.60, 60 ps     0.80, 40 ps     0.80, 40 ps
Setup SS, WNS              -188.5          +6.9            -156.5
Setup SS, TNS              -11,318.8       0               -5,996.0
Hold FF                    -0.6            +0.3            +0.3
Router violations          0               0               0
=========================  ==============  ==============  ==============

The misses of t11 and t13 share their cause: the receive units'
registers and logic spread over tens of microns between the partition's
south pins, the RAM pair and the decoder, and paths cross five to eight
long nets. Setup at the top is therefore listed in ``signoff/pending``
with t13's figure. The fix that follows from this record is a placement
region for each receive unit under its partition, which was not tried in
this pass.

The top's clock tree misses its targets after routing in t12 and t13
(skew 162.7 ps at SS in t12, against 60), because the tree and its taps
were tuned on estimated wires. Its routed figures are in the clock
reports and in ``signoff/pending``.
