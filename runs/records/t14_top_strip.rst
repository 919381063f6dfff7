.. ===========================================================================
.. t14_top_strip.rst  Top runs t14 to t17, receive strip
.. ===========================================================================

===============================
Runs t14 to t17: receive strip
===============================

Run t13 missed setup by 156.5 ps after routing and two ECO rounds. A
report of its failing paths by register showed that wire length alone did
not explain the miss. Many of the worst paths carried 13 to 19 buffers
over a few microns (``g_part[1].u_rx.entry[0][19]`` to itself, 632 ps of
buffers over 0.9 um), and skew cost 60 to 260 ps on others. The clock
arrivals of every register, read on the tree's estimated wires and again
on the extracted routed database, gave the cause.

=====================  ==============  ==============
core_clk at SS (ps)    Clock tree      Routed, t13
=====================  ==============  ==============
Earliest register      509.3           490.7
Median                 515.5           502.8
Latest register        560.8           655.2
=====================  ==============  ==============

Every register that came more than 100 ps late hung on the branch whose
buffers and leaves lay in the 6 um strip between the RAM tops and the
partitions' south pins, with the receive units' registers. Their routed
leaf nets came out far more resistive than the estimate, which prices
clock wires as M4 and M5 (``clknet_leaf_178`` alone carries 3.5 kOhm of
extracted wire), so the receive registers were clocked about 110 ps later
than the tree had planned. Hold repair padded those paths, and the pads lay on the
same D pins as the receive units' own setup paths. Global routing ended
with 423 tracks of overflow, most of it horizontal in the two strips
above and below the RAM row.

Runs t14 and t15 kept t13's routed database and replaced the ECO loop by
the router's own repair command (a hook in ``tools/``), with two and six
rounds. Both reached -107.7 ps. In t15 two of the six rounds were
undone, and hold closed only in the fifth, so the wires, not the repair,
were the limit.

Run t16 moved the RAM pairs 6 um down, which makes the strip above them
12 um high and the strip below 10.6 um. Run t17 is the same flow at eight
threads on the landed commit, and gave the same figures as t16.

=============================  ==============  ==============  ==============
Item                           t13             t15             t17
=============================  ==============  ==============  ==============
Strip above the RAMs           6 um            6 um            12 um
Global-route overflow          423             423             347
Global-route wire length       1,001,080 um    -               844,497 um
Setup SS after global route    -223.7          -               +8.7
Setup SS, routed               -156.5          -107.7          +43.7
TNS SS, routed                 -5,996          -25,050         0
Hold FF, routed                +0.3            +0.3            +5.4
Router violations              0               0               0
Hold buffers                   3.82%           -               2.73%
core_clk skew SS               164.5           -               41.8
core_clk insertion SS          701.3           -               563.9
Skew across levels SS          195.3           -               62.9
=============================  ==============  ==============  ==============

Run t17 needs no ECO round. Its routed clock report still misses the plan
of the interleave RAM taps (39.3 ps off at SS and 30.2 ps at FF, against
20) and of three partition pins (up to 31.5 ps early at SS), because the
taps are chosen on estimated wires. Flat timing across both levels misses
setup at ``bm_valid`` by 27.5 ps at SS and hold from ``bm_ready`` by
1.0 ps at FF. Both ports' budgets count from the mean clock arrival of
every register, which in flat timing takes in the partitions' registers
and lies about 80 ps (SS) and 36 ps (FF) earlier than the top's own. These
misses are listed in ``signoff/pending``. Global routing still ends with
overflow at both levels (347 tracks at the top, 528 in partition run
c20), which the detailed router clears.
