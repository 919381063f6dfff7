.. ===========================================================================
.. README.rst  Run table of the flow
.. ===========================================================================

====
Runs
====

1 Run table
===========

Every run that placed a level at full size is listed in the following
table. Setup and hold are at SS 0.63 V 100 C with 5% OCV and the
specification's uncertainties, scan flops and clock gates in. Placement
runs time ideal clocks, clock-tree runs the built tree on estimated wires,
and routed runs the extracted routed database (hold at FF). Partition runs
are sova_chan at ENGINES = 4. Top runs up to t8 use the partition's placed
views, later ones its routed views. Slacks are in ps, areas in um2 of
standard cells (macros, taps and fill excluded). Overflow is that of the
global route, and DRC the router's own count of violations. For a routed
run the overflow is that of the routing stage's global route after its
repair, which detailed routing then clears. Runs c15 to c19 and t10 to t12
did not keep that figure, and the 0 given for them before was not it. The RTL was
still being written during runs c1 to t7, so their cell counts differ.

=====  =====  ==========  ======  ========  ========  ========  ====  =======  =============================
Run    Level  Stage       WNS     TNS       Hold      Overflow  DRC   Area     Note
=====  =====  ==========  ======  ========  ========  ========  ====  =======  =============================
c1     chan   scan swap   -       -         -         -         -     -        stopped, see c01
c2     chan   placement   +8.9    0         -15.4     0         -     10,755   first full placement
c3     chan   placement   +9.0    0         -15.4     0         -     10,750
c4     chan   placement   +1.6    0         -15.4     0         -     10,750
t1     top    placement   -1,143  -5,930    -         0         -     7,560    see t01
c5     chan   placement   +13.5   0         +14.3     0         -     10,750
t2     top    placement   -218    -863      -         0         -     7,222    see t01
t3     top    placement   +54.1   0         +41.2     0         -     6,973
c6     chan   placement   +67.3   0         -20.6     0         -     11,005
t4     top    placement   +51.1   -94       +35.5     0         -     6,871
c7     chan   placement   -277.5  -11,457   +10.4     0         -     11,023   see c07
c8     chan   placement   -294.0  -12,276   -19.1     0         -     10,996   see c07
c9     chan   placement   +65.9   0         +10.3     0         -     11,047   see c07
t5     top    placement   +14.0   -57.7     +38.5     0         -     7,019
t6     top    placement   +84.4   0         +37.7     0         -     6,832
c11    chan   placement   +49.4   0         +10.7     0         -     11,124
t7     top    placement   +22.0   0         +36.5     0         -     6,841
c12    chan   placement   +57.2   0         +10.7     0         -     11,192   clean checkout, d3b2e7f
t8     top    placement   +70.6   0         +40.9     0         -     6,880    clean checkout, d3b2e7f
c13    chan   clock tree  +33.9   0         +5.8 FF   -         -     11,339   see c13, estimated wires
c14    chan   routed      -       -         -         0         883   -        see c14, macro pin phase
c15    chan   routed      +13.7   0         +6.9 FF   -         0     11,560   see c14, clock misses
c16    chan   routed      +20.2   0         +6.8 FF   -         0     -        see c14, skew bound 20
c17    chan   ECO         +6.6    0         +6.9 FF   -         0     -        see c14, first ECO
c18    chan   routed      +58.2   0         +6.6 FF   -         0     -        see c14
c19    chan   ECO         -37.7   -37.7     +8.8 FF   -         0     -        see c14, loop across macro
c20    chan   routed      +56.9   0         +5.6 FF   528       0     11,544   survivor macros outward
t9     top    global rt.  -89 GR  -         -         17,158    -     -        see t09, stopped
t10    top    routed      -260.1  -20,403   +11.7 FF  -         0     -        see t09, scan_en bound
t11    top    routed      -188.5  -11,319   -0.6 FF   -         0     -        see t09
t12    top    routed      +6.9    0         +0.3 FF   -         0     -        see t09, density 0.80
t13    top    routed      -156.5  -5,996    +0.3 FF   423       0     -        see t09, after 31f21df
t14    top    ECO         -107.7  -25,018   -8.1 FF   -         0     -        see t14, t13 with repair hook
t15    top    ECO         -107.7  -25,050   +0.3 FF   -         0     -        see t14, six rounds
t16    top    routed      +43.7   0         +5.4 FF   347       0     -        see t14, 12 um strip
t17    top    routed      +43.7   0         +5.4 FF   347       0     7,371    see t14, 8 threads, cfbf134
c21    chan   routed      +28.5   0         +5.2 FF   -         0     -        see c21, grid, 4 threads
c22    chan   routed      +35.0   0         +5.6 FF   1,635     0     11,658   see c21, grid, fda04d4
t18    top    routed      +54.6   0         +8.5 FF   109       0     7,476    see c21, on c22 views
c25    chan   routed      +51.7   0         +7.5 FF   556       0     -        see t25, outline frozen
t22    top    routed      +43.8   0         +8.2 FF   588       0     -        see t25, M7 at 5.4 um
t23    top    routed      +53.9   0         +7.7 FF   -         0     -        see t25, first M7 offset
t24    top    routed      +41.2   0         +5.8 FF   689       0     -        see t25, M7 offset
c26    chan   routed      +39.1   0         +4.3 FF   43        0     11,501   see t25, channels 50%
t25    top    routed      +39.1   0         +9.0 FF   115       0     7,361    see t25, on c26 views
s05    chan   sign-off    +37.1   0         +4.5 FF   43        0     11,501   see s05, chan, clean clone
s05    top    sign-off    +46.0   0         +4.3 FF   115       0     7,361    see s05, top, SIGNOFF PASS
e01    chan   ECO         +39.1   0         +4.3 FF   -         0     11,501   see e01, run_stop on c26
e01    top    ECO         +39.1   0         +9.0 FF   -         0     7,361    see e01, windows on t25
s06    chan   sign-off    +35.2   0         +4.5 FF   -         0     11,501   see s06, 1.1 record run
s06    top    sign-off    +46.0   0         +5.7 FF   -         0     7,361    see s06, 1.1 record run
s07    chan   sign-off    +35.2   0         +4.5 FF   -         0     11,501   see s07, clean clone, release
s07    top    sign-off    +46.0   0         +5.7 FF   -         0     7,361    see s07, SIGNOFF PASS
e02    chan   ECO         +39.1   0         +4.3 FF   -         0     11,501   see e02, bus_windows on e01
e02    top    ECO         +39.1   0         +9.0 FF   -         0     7,361    see e02, DEF as e01's
s08    chan   sign-off    +35.2   0         +4.5 FF   -         0     11,501   see s08, clean clone, release
s08    top    sign-off    +46.0   0         +5.7 FF   -         0     7,361    see s08, SIGNOFF PASS
e03    chan   ECO         +37.6   0         +3.4 FF   -         0     11,502   see e03, restart on e02
e03    top    ECO         +39.1   0         +9.0 FF   -         0     7,362    see e03, restart on e02
s09    chan   sign-off    +33.7   0         +3.4 FF   -         0     11,502   see s09, clean clone, release
s09    top    sign-off    -       -         -         -         -     7,362    see s09, grid FAIL, stopped
s10    chan   sign-off    +33.7   0         +3.4 FF   -         0     11,502   see s10, clean clone, release
s10    top    sign-off    +46.0   0         +5.7 FF   -         0     7,362    see s10, SIGNOFF PASS
e04    top    ECO         +39.1   0         +9.0 FF   -         0     7,364    see e04, held_access on e03
s11    chan   sign-off    +33.7   0         +3.4 FF   -         0     11,502   see s12, clean clone, release
s11    top    sign-off    +46.1   0         +4.3 FF   -         0     7,364    see s12, electrical FAIL
s12    chan   sign-off    +33.7   0         +3.4 FF   -         0     11,502   see s12, clean clone, release
s12    top    sign-off    +46.0   0         +5.7 FF   -         0     7,364    see s12, SIGNOFF PASS
e05    top    ECO         +39.1   0         +9.0 FF   -         0     7,365    see e05, reset_edge on e04
s13    chan   sign-off    +33.7   0         +3.4 FF   -         0     11,502   see s13, clean clone, release
s13    top    sign-off    +46.0   0         +5.7 FF   -         0     7,365    see s13, record FAIL, then PASS
e06    chan   ECO         +37.7   0         +3.5 FF   -         0     11,503   see e06, reset_entry on e03
e06    top    ECO         +39.1   0         +9.0 FF   -         0     7,365    see e06, reset_entry on e05
s14    chan   sign-off    +33.9   0         +3.5 FF   -         0     11,503   see s14, goals FAIL, then PASS
s14    top    sign-off    +46.0   0         +5.7 FF   -         0     7,365    see s14, clean clone, release
=====  =====  ==========  ======  ========  ========  ========  ====  =======  =============================

2 Latest placement
==================

Runs c12 and t8 were built by ``make`` from a clean checkout of commit
d3b2e7f, in 4 minutes on 6 threads for both levels. Their main figures are
given in the following table.

==============================  ===========  ===========
Figure                          sova_chan    sova_top
==============================  ===========  ===========
Cells at synthesis              64,960       40,364
Estimate                        63,000       35,000
SLVT share of cells             2.1%         1.3%
Placed cells (taps apart)       69,388       46,945
Placement utilization           59.5%        -
Utilization with macros         64.4%        -
Worst core_clk setup slack      +57.2        +70.6
ACS loop                        +70.3        -
Traceback loop                  +70.9        -
RLU update                      +106.3       -
Row and column syndromes        -            +119.4
Interleave RAM inputs           -            +70.6
Worst hold, ideal clocks        +10.7        +40.9
==============================  ===========  ===========

The records in ``records/`` describe the runs that decided something.
