.. ===========================================================================
.. c14_partition_route.rst  Partition runs c14 to c19, first routes
.. ===========================================================================

===================================
Runs c14 to c19: partition routing
===================================

Run c14 took the partition of the clock-tree stage through global routing,
repair, fill and detailed routing for the first time. The router stopped
after eight rounds with 883 violations that no longer fell, every one at
the east edge of the survivor macros of engines 1 and 2 (x = 40.1 and
97.9 um): M4 spacing and end-of-line faults between the access of the pins
and the macros' M4 supply bars. An earlier try, with the macros placed at
exact positions off the tracks, had left 2,092 macro pins without any
access point.

The pins are 24 nm squares on M4 at the macro edge, and the bars end 48 nm
short of the edge. The failing macros had their origin 12 nm past an M3
track (mod 36 nm), so that an M3 track crossed each pin 11 nm from the
edge, while the clean ones sat at 0 or 24 nm. Every macro pair now starts
72 nm past a multiple of 144 nm, and the pair channel is 14.096 um so that
all pairs keep that phase. Run c15 routed with no violation.

The routed database was then extracted and the clock report run on it.
Setup and hold passed, but two clock targets did not, because the clock
wires came out slower and more uneven than the placement estimate that
the tree and the taps had been tuned on. The following table shows the
runs that followed, all at SS with extracted parasitics.

=====  ==============================  ======  ======  =========  ==========  ==========
Run    Change                          Setup   Hold    core_clk   engine_ram  xing_read
                                               FF      skew       worst       worst
=====  ==============================  ======  ======  =========  ==========  ==========
c15    macro phase                     +13.7   +6.9    63.7 MISS  22.6 MISS   14.4
c16    tree skew bound 40 to 20 ps     +20.2   +6.8    37.3       14.2        27.1 MISS
c17    estimates from the extraction   -7.2    +4.5    47.7       14.8        18.5
       rules in routing, then ECO      +6.6    +6.9
c18    c17 in the flow, new scan SDC   +58.2   +6.6    52.2       17.7        5.9
c19    same, resynthesized             -146.0  +8.5    met        met         met
=====  ==============================  ======  ======  =========  ==========  ==========

Limits are 60 ps of skew and 20 ps around each group's plan. Slacks are
in ps. Runs c16 and c17 ran on copies of the flow's settings with six
threads; c18 and c19 are ``make route-chan`` with eight.

Run c17 added the ECO stage. It extracts the routed database and, only
where setup or hold misses, repairs on the extracted parasitics, takes the
wires off the nets of changed or moved cells and routes them again. On
c17 it took setup from -7.2 to +6.6 ps with 1,263 cells changed, in 21 s.

Run c19 lost 200 ps on the traceback loop of engine 2 in the second repair
round on global routes (-79.7 to -293.6 ps by the global-route estimate),
which rerouted the loop's nets around crowded spots. One ECO round brought
it to -146.0 ps only. The routing stage now runs one round, and the ECO
stage up to two. The global-route estimate has read 60 to 100 ps worse
than the extracted routed database in every run so far, so it is a poor
guide for a second round.
