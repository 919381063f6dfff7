.. ===========================================================================
.. c13_clock_tree.rst  Partition run c13, first clock tree
.. ===========================================================================

=============================
Run c13: partition clock tree
=============================

The first clock tree of the partition was built on the placed database of
the flow (``make cts-chan``), with the scheduled groups tapped by their own
buffers and repaired for setup and hold with SS and FF loaded together. The
macro clock pins are taken off the nets before the register trees are
built with a skew bound of 40 ps, and each macro is then hung from a tap
buffer whose input sits on the tree net that lands nearest the planned
offset at SS and FF. A second pass measures again, because the taps' wires
delay the registers by about 20 ps. All figures rest on placement
estimates of the wires, not on extraction.

The clock report (``scripts/clock_report.tcl``) gave the following
figures, in ps.

==================  ==============  ==============  =================
Item                SS              FF              Limit
==================  ==============  ==============  =================
core_clk insertion  294.1           168.7           380
core_clk skew       21.9            15.6            60
rx_clk insertion    162.2           99.5            -
xing_write offset   -71.4           -48.1           -75 and -45, +-20
xing_read offset    -78.8 to -70.5  -39.3 to -29.9  -75 and -45, +-20
engine_ram offset   -82.1 to -75.2  -49.8 to -40.1  -75 and -45, +-20
Setup WNS, TNS      +33.9, 0        -               0
Worst hold          +19.7           +5.8            0
Hold buffers        0.83% of area   1,216 cells     7% of area
==================  ==============  ==============  =================

The report failed, as it should, on a scratch copy of the settings with
the engine_ram plan at -30 ps (``engine_ram ... 27.3 MISS``).

Open after this run: the skew figure is the spread of the midpoints of
early and late arrivals; the raw spread with the 5% derates is 63.2 ps at
SS. The xing_read offset at FF drifted by 10 ps in legalization, to 15 ps
from its expectation. The clock gates are reached 145 ps ahead of the last
register. The scan port budgets count from the ideal edge, so some hold
buffers sit on scan paths. The top's tree needs partition views written
from this database, because views written from the placed database carry
the whole unbuffered clock pin load and no latency.
