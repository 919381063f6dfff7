.. ===========================================================================
.. integration.rst  Caliban-SOVA notes for chip integration
.. ===========================================================================

==============================
Caliban-SOVA integration notes
==============================

Caliban-SOVA is handed to the chip as one hard block, ``sova_top``, which
holds four hard channel partitions (``sova_chan``, instances ``u_chan0`` to
``u_chan3``) in a row along its north edge and eight interleave RAMs below
them. The kit is ASAP7 and the core clock runs at 1.05 GHz (0.952 ns). The
block routes signals on M2 to M7 and takes its supplies on M7. Sample
interfaces enter at the north edge, the buffer manager port leaves at the
south edge, the register port sits at the west edge and the test port at the
east edge.

Every figure below names the run that made it (run table and records in
``runs/``). Runs c26 and t25 are the routed partition and top, and t25 is
built on the views of c26. Sign-off run s05, ``make signoff`` from a clean
checkout, rebuilt both levels with the same figures and ran the sign-off
command at both levels with the release bars, and it gives the sign-off
figures. Run s03 is the whole sign-off of the earlier layouts c22 and t18,
and its figures are kept, marked with that run, only where no later run
has given them. Figures marked (est.) rest on the typical-only SRAM views
of section 9, or on the SRAM power that those views and the specification's
per-macro figures give, and are estimates. The ports and protocols are
specified in the interface specification, and the floorplan, budgets and
clock plan in the design specification. Neither is repeated here.

Release 1.6 is release 1.5 with a functional ECO, ``reset_entry``, on the
routed 1.3 partition of run e03 and the routed 1.5 top of run e05 (``make
entry``, run e06). The register port takes the register reset, and each
crossing's rx half the rx reset and the core reset, through one register
of its own, so that every register behind such a reset and the ring's
write enables take it at the same edge (section 5), with 6 gates added and
2 removed at each level. Release 1.5 (tag ``v1.5``) was signed off at both
levels with the release bars in run s13, ``make signoff`` from a clean
checkout. Release 1.5 is release 1.4 with a functional ECO,
``reset_edge``, on the routed 1.4 top of run e04 (``make edge``, run e05). The register port
takes the core reset through one register of its own, so that all its
other registers take it at the same ``reg_clk`` edge (interface
specification, section 1.2), with 4 gates added at the top. No other cell
moved, and the partition of 1.5 is the 1.3 partition. Release 1.4 (tag
``v1.4``) was signed off at both levels with the release bars in run s12,
``make signoff`` from a clean checkout. Release 1.4 is release 1.3 with a
functional ECO, ``held_access``, on the routed 1.3 top of run e03 (``make
held``, run e04). The register port keeps track of an access across a
core reset, with 35 gates added and 12 removed at the top, among them a
second reset synchronizer on ``reg_clk``. Release 1.3 (tag ``v1.3``) was
signed off at both levels with the release bars in run s10, ``make
signoff`` from a clean checkout. Release 1.3 is release 1.2 with a
functional ECO,
``restart``, on the routed 1.2 databases of run e02 (``make fix``, run
e03). Inside the partition, the crossing's reset handshake no longer
depends on the order in which its synchronizers resolve (finding R26),
with 12 gates added and 5 removed. At the top, the first block of a run is
no longer excused and erased after a run that ended further on (finding
R25), with 20 gates added and 4 removed in the block control. No other cell moved at
either level. Release 1.2 is release 1.1 with the partition's M6 bus
windows moved onto tracks that keep the kit's M6 spacing table (section
2.4), a metal ECO on the routed 1.1 databases of run e01 (``make bus``,
run e02). Release 1.1 is release 1.0 with an ECO on the routed databases
of runs c26 and t25 (``make eco``, run e01), which fixes finding R24 in
the scheduler and takes the top's M6 supply pieces and one signal wire
off the bus windows in the margins and channels. Outlines, pins, ports,
clock trees, port budgets and scan chains are those of release 1.0, and
so are the timing figures below unless a later figure is given: the 1.6
partition gives setup +37.7 ps at SS and hold +3.5 ps at FF, and the 1.6
top +39.1 ps and +9.0 ps (run e06), against +39.1, +4.3 and +9.0 ps in c26
and t25. The hand-off views of section 10 are written from the 1.6
partition and top.

1 Outline
=========

Both outlines are frozen. The sizes of the two levels are given in the
following table, as the floorplan logs of runs c26 and t25 report them.

=========  ==================  ===========  ========  ===========  ==============
Level      Die (um)            Core margin  Routing   Supply pins  Macros
=========  ==================  ===========  ========  ===========  ==============
sova_chan  152.064 x 146.340   1.08 um      M2 to M6  M6           10 register
                                                                   files
sova_top   650.430 x 260.000   1.08 um      M2 to M7  M7           8 RAMs and 4
                                                                   partitions
=========  ==================  ===========  ========  ===========  ==============

The partition's core is 149.904 x 144.180 um. It is sized from the frozen
synthesis in section 8.1 of the design specification, and the top's width
follows from the row of partitions (section 8.2).

The partitions and RAMs are fixed at the top as listed in the following
table (lower left corners in um, run t25). The partitions stand in R0 and
the RAMs at y 11.664, with the west RAM of each pair mirrored (MY).

========  ===================  =========================  ==================
Instance  Origin               RAMs below it              RAM x origins
========  ===================  =========================  ==================
u_chan0   (6.048, 107.648)     ``g_bank[0]``, ``[1]``     58.392, 89.112
u_chan1   (168.192, 107.648)   ``g_bank[2]``, ``[3]``     220.456, 251.176
u_chan2   (330.192, 107.648)   ``g_bank[4]``, ``[5]``     382.520, 413.240
u_chan3   (492.336, 107.648)   ``g_bank[6]``, ``[7]``     544.584, 575.304
========  ===================  =========================  ==================

The channels measured in run t25 are 10.08, 9.94 and 10.08 um between
partitions, 4.97 and 4.95 um at the sides and 6.01 um from the row to the
north die edge. The strip between the RAM tops and the partitions is
11.98 um high, and the strip below the RAMs 10.58 um.

2 Pins
======

2.1 Top
-------

The top's signal pins are grouped as in the following table, from the pin
order of run t25. Positions are pin centres along the edge in um.

==================================  =====  =====  ========  ==================
Pins                                Count  Edge   Layers    Span
==================================  =====  =====  ========  ==================
smp(p)_*, rx_clk(p), rx_rst_n(p)    404    north  M3, M5    x 79.1 to 572.7
bm_*, core_clk, core_rst_n          134    south  M5, M7    x 265.2 to 354.2
cfg_*, reg_clk, reg_rst_n           77     west   M4, M6    y 96.8 to 105.2
scan_*, test_mode                   98     east   M4, M6    y 10.0 to 129.9
==================================  =====  =====  ========  ==================

Each sample, rx clock and rx reset pin stands straight above the partition
pin that its net reaches, on the same layer and track. Partition p's 101
north pins therefore span about 7.4 um above its crossing pair. The clock
pins are ``core_clk`` at x 301.264 (M7, south), ``reg_clk`` at y 101.532
(M4, west) and ``rx_clk0`` to ``rx_clk3`` at x 81.693, 243.837, 405.837 and
567.981 (M3, north).

2.2 Partition
-------------

The partition's signal pins are listed in the following table, from its
pin order (run c26). Pins sit on M3 and M5 at two tracks of spacing.

=================================================  =====  =====  ============
Pins                                               Count  Edge   Span
=================================================  =====  =====  ============
smp_*, rx_clk, rx_rst_n                            101    north  x 73.0 to
                                                                 80.4
det_*, ctl_*, sts_*, core_clk, core_rst, scan_*,   167    south  x 63.3 to
test_mode                                                        88.8
=================================================  =====  =====  ============

2.3 M6 bus windows
------------------

The partition's abstract blocks M1 to M5 over its whole area, and M6 but
for 763 horizontal windows across its full width, so that buses can cross
the row of partitions on M6. Each window is centred on an M6 track and
keeps the M6 spacing table from the partition's metal, and the abstract
leaves a band 88 nm either side of it open, with the partition's own
minimum-width wires in the band shown at their real size (section 2.4).
The partition row stands on the 64 nm M6 pitch, which puts each window on
a top track (y = 107.664 + 0.064 k um at the top).

The windows of the grid were spread over the M6 tracks that the
partition's supply straps leave free by the minimum spacing (1,889 of
2,287 in run c26), and release 1.2 moved 8 of them off the straps' 72 nm
reach. The 855 free tracks that lie over the macro rows are left to the
partition, because M6 is its only horizontal layer there, and no window
lies within 2.7 um of the partition's south or north edge, where the
top's wires reach the edge pins (design specification, sections 8.1 and
12).

In the routed top of run e02, all 763 windows over every partition keep
the rule from the top's shapes.

2.4 M6 bus windows at the top
-----------------------------

A third of the partition's M6 tracks, 763 of 2,287, is kept for chip buses
that cross the row of partitions. A window is an M6 track on which a chip
wire of the minimum width (32 nm), centred on the track and running the
whole way across the level, keeps from every M6 shape of the level the
spacing of the technology LEF's M6 spacing table for the wider of the two
and their parallel run, and never less than the minimum. On the kit's
table that is 32 nm from shapes up to 32 nm wide and 72 nm from wider
ones, so a window lies at least 72 nm from every supply strap, via array
and pin of the partition and the top. The bus-track report (``make
report-tracks``) and the hand-off check apply this rule at both levels,
with the values read from the technology.

Each level's abstract blocks M6 but for a band 88 nm either side of each
window (the table's largest spacing and half the wire). Inside the bands
it shows the level's own M6 shapes at their real size, which are
minimum-width wires and via pads on the neighbouring tracks, 32 nm from a
chip wire on the window. The slabs that block the rest begin 72 nm from
it. A chip router that reads the abstract therefore sees the spacing that
the real metal needs. The top's abstract also blocks M1 to M5 and M7 over
its whole die. A chip bus reaches a window only on M6 at the west or east
die edge, on the window's track, and stays on that track across the top.
The top's M6 tracks lie at y = 0.016 + 0.064 k um, so the top must be
placed on the chip's M6 pitch. The windows of release 1.2 are given in the
following table, from the bus-track reports of run e02.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Windows over every partition           763 of 2,287 tracks, the same tracks
                                       over every partition, y 142.416 to
                                       219.216 um at the top
Open from the west to the east edge    770, x 0 to 650.430 um (the 763 and 7
                                       tracks between two windows on which
                                       the partition has no metal either)
Cut                                    none
=====================================  ==========================================

Release 1.1 judged the windows on the minimum spacing alone. On the rule,
8 of its windows lay 36 to 68 nm from the partition's own M6 straps, and
its abstract blocked M6 with slabs 32 nm from every window, which a chip
router takes as wide metal, so 733 of its 763 windows crossed the top on
the rule. Release 1.2 moves those 8 windows onto tracks that carry no
metal within the rule's reach, and the abstracts show the real metal in
the bands. The top's own M6 in the margins and channels (short VDD and
VSS pieces under the M7 straps, on the top's own 5.4 um grid) already
keeps the rule on the 1.2 windows, after release 1.1 took 75 pieces and
their 150 V5 and V6 via arrays off.

The window tracks of release 1.2 are listed in the following table,
generated by ``scripts/window_table.py`` (``make table-windows``) from
the routed databases of run e02.

.. include:: tables/windows_sova_chan.rst

3 Clocks
========

3.1 Clock ports
---------------

The clocks are listed in the following table. The rx and reg clocks are
asynchronous to ``core_clk`` and to each other, and in shift mode all
clocks run at 10.0 ns.

==========  ===============  ==========  ==========  =========  ========
Clock       Top port         Func        Shift       Setup unc  Hold unc
==========  ===============  ==========  ==========  =========  ========
core_clk    core_clk         0.952 ns    10.0 ns     30 ps      8 ps
rx_clk(p)   rx_clk0..3       4.0 ns      10.0 ns     95 ps      8 ps
reg_clk     reg_clk          10.0 ns     10.0 ns     300 ps     8 ps
==========  ===============  ==========  ==========  =========  ========

An rx clock may run slower than 4.0 ns, drift or stop (interface
specification, section 1.1). ``rx_clk(p)`` reaches partition p's ``rx_clk``
pin on its port net with no buffer between (11.6 to 11.8 ps at SS, 5.7 to
5.8 ps at FF, run t25). The top feeds each partition's ``core_clk`` pin from
a tap near its root through a line of repeaters (section 9 of the design
specification).

3.2 Insertion
-------------

The insertion at each clock port of the top is given in the following
table from the flat timing of run t25, which links the routed partitions
of run c26 into the routed top. Mean is the mean register arrival, and
insertion the latest late arrival, both in ps with derates included.
Macro clock pins are left out. TT has not been measured.

=============================  =======  ========  =========  ========  =========
Clock port, registers          Pins     SS mean   SS insert  FF mean   FF insert
=============================  =======  ========  =========  ========  =========
core_clk, top                  8,211    492.6     554.6      290.1     345.1
core_clk, u_chan0              16,261   473.6     521.3      285.7     316.7
core_clk, u_chan1              16,261   474.3     522.1      283.6     314.4
core_clk, u_chan2              16,261   480.8     528.9      286.9     317.9
core_clk, u_chan3              16,261   471.6     519.0      284.3     315.2
rx_clk(p), u_chan(p)           224      149.5 to  161.8 to   87.5 to   94.6 to
                                        149.9     162.2      87.6      94.8
reg_clk, top                   83       98.9      108.2      60.4      66.2
=============================  =======  ========  =========  ========  =========

The skew of ``core_clk`` over all five levels is 61.9 ps at SS and 51.4 ps
at FF, in both modes, against the 120 ps limit on skew across levels. The
top's registers alone have 41.2 ps of skew at SS and 43.5 ps at FF.

The partition alone gives the figures of the following table at its
pins (clock reports of run c26).

==========  =======  ========  =========  ========  =========  ========
Clock pin   Pins     SS mean   SS insert  FF mean   FF insert  SS skew
==========  =======  ========  =========  ========  =========  ========
core_clk    16,261   261.4     296.4      152.3     175.4      26.7
rx_clk      224      146.4     158.5      85.8      92.9       2.3
==========  =======  ========  =========  ========  =========  ========

The partition's Liberty views of run c26 give its latest clock-tree path at
a 40 ps input slew as 259.6 ps at SS and 160.6 ps at FF, as the top's clock
reports of run t25 read them. The top plans each partition pin at minus
that value from the mean of the top's registers.

3.3 Scheduled offsets
---------------------

The macro clock pins and the partitions' ``core_clk`` pins are tapped
early by plan. Their offsets are given in the following table in ps, each
as the pin's arrival less the mean arrival of its clock's registers at the
same level. A plan is the midpoint of SS and FF, so SS expects it times
1.25 and FF times 0.75, and each pin must land within 20 ps of that. The
partition pins are planned from the partition's view at each corner.

==========  =========  ====  ====  ========  ==============  ====  ========  ==============  ====
Group       Level      Pins  Plan  SS plan   SS measured     Miss  FF plan   FF measured     Miss
==========  =========  ====  ====  ========  ==============  ====  ========  ==============  ====
xing_write  sova_chan  2     -60   -75.0     -74.5 to -67.1  7.9   -45.0     -47.6 to -44.2  2.6
xing_read   sova_chan  2     -60   -75.0     -67.0 to -63.8  11.2  -45.0     -41.1 to -37.1  7.9
engine_ram  sova_chan  16    -60   -75.0     -85.2 to -64.7  10.3  -45.0     -49.3 to -32.1  12.9
ilv_ram     sova_top   8     -60   -75.0     -82.3 to -71.0  7.3   -45.0     -45.2 to -37.5  7.5
chan_clock  sova_top   4     view  -259.6    -265.6 to       6.0   -160.6    -154.3 to       9.4
                                             -256.2                          -151.2
==========  =========  ====  ====  ========  ==============  ====  ========  ==============  ====

The partition groups are from run c26 and the top groups from run t25. The
ECO stage retuned the taps on extracted wires (design specification,
section 12), and every member lands within 20 ps of its plan at both
corners. The members are listed one by one in section 2 of the documents
sova_chan scheduled clock groups and sova_top scheduled clock groups.

4 Port budgets
==============

4.1 Top
-------

A budget is the time taken outside the block in ps. It counts from the
mean clock arrival at the block's registers, except the functional sample
budget, which counts from the ``rx_clk(p)`` pin because the front end
forwards that clock with the samples. Each port has a
BUFx4_ASAP7_75t_R driver and a 10 fF load, and the minimum delays are 0.
The top's budgets for each mode are given in the following table.

===============================  =========  ===============  ===============
Ports                            Clock      Func             Shift
===============================  =========  ===============  ===============
smp(p)_data, _valid, _sync,      rx_clk(p)  1400 in, from    3000 in
_block                                      the pin
smp(p)_ready                     rx_clk(p)  1400 out, from   3000 out
                                            the pin
bm_ready                         core_clk   480 in           3000 in
bm_data, _valid, _last, _error   core_clk   480 out          3000 out
cfg_req, _we, _addr, _wdata      reg_clk    4000 in          4000 in
cfg_ack, cfg_rdata               reg_clk    4000 out         4000 out
scan_en, test_mode, scan bits    core_clk   286, 11 cycles   3000
of core chains
scan bits 10p+9                  rx_clk(p)  1200, 3 cycles   3000
scan bit 47                      reg_clk    3000             3000
core_rst_n, reg_rst_n,           none       952 max delay    10000 max delay
rx_rst_n(p)
===============================  =========  ===============  ===============

In functional mode the scan port paths are multicycle paths of as many
cycles of their clock as one 10 ns shift cycle lasts, because ``scan_en``
is held at 0 there. The reset ports are asserted asynchronously and bounded
to one core period with no hold check. Reset assertion also clears
``cfg_ack``, ``cfg_rdata``, ``bm_valid`` and ``smp(p)_ready`` through
gates, and those port-to-port paths get their output budget on top of the
bound. The reasons for each exception are in section 7 of the design
specification.

The budgets that count from the mean arrival are set through the
``at_mean_arrival`` procedure of the sign-off command's SDC support, which
the constraint files source. The procedure counts from the register clock
pin nearest the mean arrival only when ``::clock_tree_built`` is set to 1
before the SDC is read, and from the clock edge at the port otherwise, as
the hand-off manifests state. A chip timer that lacks the procedure must
count these budgets from the mean arrivals of section 3.2 instead.

4.2 Partition
-------------

The partition's budgets follow from the top's and are given in the
following table. They matter to the chip only where a partition view is
used alone.

===============================  =========  ===============  ===============
Ports                            Clock      Func             Shift
===============================  =========  ===============  ===============
smp_data, _valid, _sync,         rx_clk     1450 in, from    1450 in, from
_block                                      the pin          the pin
smp_ready                        rx_clk     1450 out         1450 out
core_rst, ctl_*, det_ready       core_clk   571 in           6000 in
det_*, sts_*                     core_clk   571 out          6000 out
scan_en, test_mode,              core_clk   286, 11 cycles   3000
scan_in/out[8:0]
scan_in/out[9]                   rx_clk     1200, 3 cycles   3000
rx_rst_n                         none       952 max delay    10000 max delay
===============================  =========  ===============  ===============

4.3 Timing at sign-off
----------------------

The worst slacks of the sign-off runs on c26 and t25 are given in the
following table in ps. The top is timed on the partition's Liberty
views. All figures are estimates (est.) because macro paths rest on the
typical-only SRAM views.

=========  =====  ========  ========  ========  ======  ======  ======  =====
Level      Mode   Setup SS  Setup FF  Setup TT  Hold    Hold    Hold    Run
                                                SS      FF      TT
=========  =====  ========  ========  ========  ======  ======  ======  =====
sova_chan  func   +37.1     +179.2    +128.8    +25.0   +4.5    +16.8   c26
sova_chan  shift  +3,663.4  +3,814.9  +3,765.2  +25.0   +4.5    +16.8   c26
sova_top   func   +46.0     +247.3    +195.4    +24.0   +4.3    +13.1   t25
sova_top   shift  +5,023.8  +5,370.4  +5,245.2  +24.0   +4.3    +13.1   t25
=========  =====  ========  ========  ========  ======  ======  ======  =====

The partition's setup figure at SS is the recovery check at its core reset
synchronizer. Its worst setup path, from the ``det_ready`` port to the
output arbiter's clock gate, has +44.4 ps.

Flat timing of run t25 on the netlists and parasitics of both levels meets
every check in both modes, as listed in the following table in ps. All
figures are (est.), because macro paths rest on the typical-only SRAM
views. The worst setup endpoint at SS is a write-data input of
``g_bank[0]``.

======  ========  ========  ========  ========
Mode    Setup SS  Setup FF  Hold SS   Hold FF
======  ========  ========  ========  ========
func    +39.1     +210.0    +15.6     +4.5
shift   +5,009.1  +5,363.9  +15.6     +4.5
======  ========  ========  ========  ========

The output budget of ``bm_valid`` counts from the mean arrival of all
registers, the partitions' included. With the partition pins on plan the
partitions' means lie within 21 ps of the top's at SS (section 3.2), and
``bm_valid`` is no longer among the five worst ``core_clk`` endpoints at
SS, the fifth of which has +51.4 ps.

Hold at the macro inputs is met at FF in both modes, by at least 26.2 ps in
the partition (the crossing's write side and the sample inputs, run c26)
and 41.0 ps at the top (the sample inputs, run t25) (est.).

5 Resets
========

Each reset port is active low, asserted asynchronously and released
through a two-stage synchronizer in its own clock domain. While
``test_mode`` is 1 the synchronizers are bypassed and the ports act
directly. The resets are listed in the following table. Their effects at
the ports are given in section 1.2 of the interface specification.

==============  =========  =======================================  ==============================
Reset           Clock      Release path                             Clears
==============  =========  =======================================  ==============================
core_rst_n      core_clk   synchronizer, then three register        every core register,
                           stages to the top and every partition    both halves of every crossing
                           (``core_rst``, active high)
                reg_clk    synchronizer, then one register in the   ``cfg_ack``, ``cfg_rdata`` and
                           register port                            the request to the core side
                rx_clk(p)  ``core_rst`` through the crossing's      the rx half of every crossing,
                           synchronizer, then one register          ``smp(p)_ready`` at once
reg_rst_n       reg_clk    synchronizer, then one register in the   the reg-side handshake,
                           register port                            ``cfg_ack`` and ``cfg_rdata``
                                                                    at once
rx_rst_n(p)     rx_clk(p)  partition p's synchronizer, then one     partition p's crossing,
                           register, then the crossing's reset      ``smp(p)_ready`` at once
                           handshake
==============  =========  =======================================  ==============================

The core registers use synchronous reset, so ``core_clk`` must run while
``core_rst_n`` is held. Each synchronizer output whose assertion is
asynchronous reaches one register alone, which every other register of
its domain reads, so a reset asserted in the setup window of an edge
reaches all of them at the same edge (``make entry-resets``). ``bm_valid`` falls within 8 core cycles and
``cfg_ack`` within 3 reg cycles of assertion. ``smp(p)_ready`` falls before
the first rx edge after either its rx reset or the core reset is asserted,
and it rises again only after both are released and the crossing's reset
handshake has seen edges of both ``rx_clk(p)`` and ``core_clk``.

The specification sets no order between the resets. Each may be asserted
and released alone, in mid-traffic, and the benches test each case alone.
A port accepts a transfer in the first cycle that its ready or acknowledge
rule allows after all resets behind it have been released. A register
access made while the core is in reset therefore waits for the core.

6 Scan and test mode
====================

Scan is full. The chains are stitched by location after placement, one
clock root a chain. SDFH has only a QN output, so a chain inverts once for
each flop. The chains are listed in the following table. The flop counts
are from the floorplan and scan check of runs c26 and t25, and the
inversion from the scan trace of the placed netlists of runs c22 and t18,
whose chains had the same lengths. Inverted means that ``scan_out`` gives
back the inverse of the bit that entered ``scan_in``.

=====================  ==========  ===================  ======  ========
Top bits               Clock       Level                Flops   Inverted
=====================  ==========  ===================  ======  ========
10p to 10p+7           core_clk    partition p          1,806   no
10p+8                  core_clk    partition p          1,802   no
10p+9                  rx_clk(p)   partition p          211     yes
40 to 45               core_clk    top                  1,173   yes
46                     core_clk    top                  1,170   no
47                     reg_clk     top                  80      no
=====================  ==========  ===================  ======  ========

The top has 48 chains, 40 of them through the partitions. The partition
holds 16,461 scan flops and the top 8,288 more. The first stages of
the two-stage synchronizers, the reset synchronizers and the register of
``smp_ready`` stay off the chains, and so do the registers that the ECOs
of releases 1.5 and 1.6 added behind the reset synchronizers and for the
rx half's copy of ``smp_ready``. ``scan_en`` is buffered as a tree (14
levels in the partition, 19 at the top, at most 25 pins a net, runs c26 and
t25).

Shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs all clock
ports at 10 ns. ``scan_en`` also opens the clock gates. ``test_mode``
bypasses the reset synchronizers, so that the reset ports act directly on
the registers, and keeps the core reset off the partitions' rx side, which
then answers to its rx reset alone. Capture with ``test_mode`` at 1 and
``scan_en`` at 0 is not a signed-off mode.

7 Register port
===============

The register port is a four-phase request and acknowledge handshake on
``reg_clk`` at the west edge (interface specification, section 5). The
request and acknowledge levels cross between ``reg_clk`` and ``core_clk``
through two-stage synchronizers, and the address, write data and read data
cross as qualified data held by the handshake. These crossings are bounded
to one core period. The port's budgets are 4000 ps each way (section 4.1).
``cfg_ack`` rises by the later of 8 ``reg_clk`` cycles after the rise of
``cfg_req`` and 12 cycles after the release of ``reg_rst_n`` or
``core_rst_n``, and falls within 8 cycles of the fall of ``cfg_req``. The
register map is in section 6 of the interface specification.

Every data port of the top, the register port's included, drives a port
buffer of its own in run t25 (floorplan and scan check), so each input
presents the load of its buffer, which the top's Liberty views state.

8 Supplies
==========

8.1 Supply pins
---------------

The block has one supply domain, VDD and VSS. The supply pins and the grid
behind them are given in the following table (dimensions in um), from the
abstracts of runs c26 and t25.

=========  =====  ==========  =====  =====  =====  ============================
Level      Layer  Direction   Width  Pitch  Count  Extent
=========  =====  ==========  =====  =====  =====  ============================
sova_top   M7     vertical    0.544  5.4    121    full core height, but for
                                                   three shorter straps (y
                                                   104.0 to 255.9) at the
                                                   west and east edges
sova_chan  M6     horizontal  0.288  5.4    27     x 1.08 to 150.984
=========  =====  ==========  =====  =====  =====  ============================

The count is per net. At the top, 119 VDD straps are centred at
x = 6.944 + 5.4 k (k from 0 to 118) and 120 VSS straps at x = 6.304 + 5.4 k
(k from 0 to 119), and the shorter straps are VDD at x 2.704 and 647.440
and VSS at x 3.344. One VDD and VSS pair stands within 0.144 um of the
middle of every partition (run t25). The top's M7 straps cross the
partitions and land on their M6 pins through V6 cuts at a 0.078 um pitch.
The grid below is listed in section 10 of the design specification.

8.2 Power and IR drop
---------------------

The power and static IR drop are given in the following table. Power is at
TT with the activity of the bench workload, taken without cell delays, so
glitch power is left out. Each register file counts its typical view's
power plus the specification's 3 mW and each RAM its typical view's power
plus 6 mW. The figures are therefore estimates. The currents follow from
the power at the analysis voltage of 0.7 V.

=========================  ==========  =======  ===============  ===============  =====  ========
Part                       Power (mW)  Current  Drop VDD         Drop VSS         Limit  Run
=========================  ==========  =======  ===============  ===============  =====  ========
sova_chan, each            109.3       156 mA   0.81%, 5.67 mV   0.74%, 5.21 mV   1.0%   s05
sova_top, with partitions  522.4       746 mA   0.65%, 4.57 mV   0.65%, 4.57 mV   1.5%   s05
=========================  ==========  =======  ===============  ===============  =====  ========

All figures in the table are (est.), and all are from the sign-off runs of
s05 (the partition's figures equal those of the sign-off run on c26). The
partition's worst drop lies at (41.6, 32.7) um. The top's power counts each
partition at its own run's 109.3 mW, and the top's own logic and RAMs take
the other 85.0 mW. An earlier drop analysis of the top without the
partitions' current (t23 and t25, 85 mW in all) read 0.61% and 0.58%, and
is not a sign-off figure. The two levels' drops add. The partition's worst
0.81% and the top's worst 0.65% come to 1.46% against the total of 2.5%.

The analyses feed each net with ideal supplies on all of its pin shapes (the
121 M7 shapes of each net at the top, and the 27 M6 shapes of each net in the
partition). The top's sign-off configuration names no supply sources in its
committed form. The chip must therefore deliver the supply along every M7
strap of both nets, from its own mesh, and the top figures hold only where
it does (design specification, section 10). The chip's own drop to the M7
straps is counted separately.

9 SRAM views
============

9.1 Models and wrappers
-----------------------

The block holds 48 of the kit's fake SRAM macros. Each sits behind a
wrapper in ``rtl/lib``, and the project's behavioural models in ``rtl/mem``
stand for the kit's Verilog, whose register file models have the
single-port RAM's ports and do not match the LEF pins. The macros check of
the sign-off run on c26 found no difference between the register files'
models, Liberty views and LEFs, and that of run s03 none for the RAMs. The
memories are listed in the following table.

==================  ==================================  ==============================  =====
Kit macro           Model                               Wrapper                         Count
==================  ==================================  ==============================  =====
fakeram_256x128     ``rtl/mem/fakeram_256x128.v``       ``rtl/lib/sova_ram256x128.v``   8
fakeregfile_128x64  ``rtl/mem/fakeregfile_128x64.v``    ``rtl/lib/sova_rf128x64.v``     24
                    and ``rtl/mem/regfile_model.v``
fakeregfile_64x64   ``rtl/mem/fakeregfile_64x64.v``     ``rtl/lib/sova_rf64x64.v``      16
                    and ``rtl/mem/regfile_model.v``
==================  ==================================  ==============================  =====

The instances are ``g_bank[0]`` to ``g_bank[7]`` (``.u_bank.u_ram.u_macro``)
at the top, and in each partition ``u_xing.u_ring0.u_macro`` and
``u_xing.u_ring1.u_macro`` (the sample crossing, written on ``rx_clk`` and
read on ``core_clk``) and, for each engine e, ``g_engine[e].u_engine``
``.u_smu.u_ram.u_macro`` (fakeregfile_128x64) and ``.u_sou.u_ram.u_macro``
(fakeregfile_64x64). The models behave as follows.

- A read returns the word at the address registered at the rising edge,
  after that edge. A register file's output holds while ``ren_in`` is 0.
- A read and a write of one address in one cycle return the old word. The
  RAM reads on every enabled cycle, a write cycle included.
- A register file writes the bits whose ``wmask_in`` bit is 1. The
  wrappers tie the mask to all ones, because the design writes whole words.

9.2 Kit views by corner
-----------------------

The flow reads the views of the ASAP7 platform that ``PLATFORM_DIR`` names,
as listed in the following table. The kit gives each memory a typical
Liberty view only (``tt_1.0_25.0``, 0.7 V, 25 C), and the same file is read
at all corners.

==================  ===========================  ================================  ==================
Kit macro           LEF (size in um)             Liberty at SS, FF and TT          Derate, all corners
==================  ===========================  ================================  ==================
fakeram_256x128     ``lef/fakeram_256x128.lef``  ``lib/NLDM/fakeram_256x128.lib``  late x1.10,
                    (16.72 x 84.0)                                                 early x0.90
fakeregfile_128x64  ``lef/fakeregfile_128x64``   ``lib/NLDM/fakeregfile_128x64``   late x1.10,
                    ``.lef`` (8.36 x 33.6)       ``.lib``                          early x0.90
fakeregfile_64x64   ``lef/fakeregfile_64x64``    ``lib/NLDM/fakeregfile_64x64``    late x1.10,
                    ``.lef`` (8.36 x 28.0)       ``.lib``                          early x0.90
==================  ===========================  ================================  ==================

The kit gives no layout of these macros. The GDS merge therefore writes
each as an empty cell of its name. The DRC and LVS of the sign-off run on
c26 took the register files as black boxes with their LEF pins, as those
of run s03 took every macro. The chip must place the macro layouts itself.

9.3 Derate
----------

The constraints of each level derate the macros' lib cells in all modes and
corners, in place of the 5% OCV of the standard cells. Late cell delays and
timing checks are multiplied by 1.10 and early cell delays by 0.90
(``set_timing_derate`` on ``fakeram_256x128`` in
``constraints/sova_top.sdc`` and on both register files in
``constraints/sova_chan.sdc``). No early derate is set on the macros' timing
checks. All slacks and the Liberty arcs that pass a macro are estimates
(est.) for that reason. The power and IR figures are estimates because the
macros' power comes from the same typical views (section 8.2).

The top's constraints derate only the RAMs. Flat timing of the top with
the partitions' netlists (section 4.3) reads ``constraints/sova_top.flat.sdc``
as well, which gives the partitions' register files the same derate.

10 Hand-off views
=================

The hand-off target ``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``, where LEVEL is ``sova_chan`` or ``sova_top``, and
each file takes the level's name. A manifest in each folder names the run
of the routed databases (e06 for release 1.6) and the checksum of every
file. The
views are listed in the following table with the data each rests on.

============  ======================  ============================================
View          Files                   Rests on
============  ======================  ============================================
GDS           ``LEVEL.gds``           the routed DEF merged with the kit's cell
                                      layouts, with each SRAM an empty cell (9.2).
                                      The top's GDS includes the partition's
                                      layout
LEF abstract  ``LEVEL.lef``           the routed database. The partition's blocks
                                      M1 to M5 and M6 but for the bus windows'
                                      bands (2.3), and the top's blocks M1 to M7
                                      but for the same bands across the die
                                      (2.4)
Liberty       ``LEVEL_ss.lib``,       the routed database and its extraction,
              ``_ff.lib``,            timed with the level's constraints without
              ``_tt.lib``             ``set_driving_cell``, one corner a session.
                                      Arcs through a macro are (est.) (9.3)
Netlist       ``LEVEL.v``             the routed database after the ECO stage,
                                      with scan chains, clock trees, port buffers
                                      and hold buffers. Macros and partitions are
                                      instances to be bound to the models of 9.1
                                      and the partition's netlist
SPEF          ``LEVEL.spef``          the routed database. The kit gives one set
                                      of extraction rules, and one extraction
                                      serves SS, FF and TT
SDC           ``LEVEL.func.sdc``,     the mode files of ``constraints/`` with the
              ``LEVEL.shift.sdc``     project files they source written in line
                                      (section 4)
============  ======================  ============================================

The netlists hold the standard cells listed in the following table (hold
buffer, threshold and utilization reports of runs c26 and t25). Areas
leave out fill, decap and tap cells, and utilization is that of the
standard cells and taps over the core less the macros.

=========  ==============  ==========  ===============  ===============  ===========
Level      Standard cells  Area (um2)  Hold buffers     SLVT cells       Utilization
=========  ==============  ==========  ===============  ===============  ===========
sova_chan  72,731          11,501.3    2,758, 1.84% of  1.41%, 0.77% of  61.1%
                                       the area         the area
sova_top   52,683          7,360.6     2,535, 2.71% of  5.30%, 3.41% of  11.7%
                                       the area         the area
=========  ==============  ==========  ===============  ===============  ===========

The top's views are written the same way as the partition's (design
specification, section 12), and the top's Liberty views are timed on the
partition's views rather than flat. The Liberty corners are SS 0.63 V
100 C, FF 0.77 V 0 C and TT 0.70 V 25 C, as the manifests of runs c26 and
t25 state. The SDC files still source the sign-off command's SDC support
for ``at_mean_arrival`` (section 4.1).

11 Known misses
===============

The partition's sign-off run of s05, with the release bars, gave SIGNOFF
PASS with 28 checks passed, among them slack, clocks, electrical, power,
IR, DRC, LVS, bench, coverage and mutants. The top's run gave SIGNOFF
PASS with 29 checks passed, the partition's run among its inputs (check
levels). Release 1.0 is made from these layouts.

Runs c26 and t25 close the misses of runs s03, c22 and t18 as listed in
the following table (closure record of runs c25, c26 and t22 to t25).

======================  ==============================  ====  ==============================  ========
Item                    Figure before                   Run   Figure now                      Run
======================  ==============================  ====  ==============================  ========
Top IR drop             2.50% VDD, 2.75% VSS (est.)     s03   0.65% VDD, 0.65% VSS (est.)     s05
Top port buffers        10 ``cfg_wdata`` inputs with    t18   every data port buffered        c26, t25
                        no buffer
Partition pins at top   21.0 to 42.0 ps early at SS     t18   9.4 ps from plan at most        t25
Crossing read taps      23.0 ps (SS), 26.1 ps (FF)      c22   11.2 ps (SS), 7.9 ps (FF)       c26
                        from plan                             from plan
Flat setup              -10.8 ps at ``bm_valid`` at     t18   +39.1 ps at SS (est.)           t25
                        SS (est.)
Skew across levels      122.3 ps at SS                  t18   61.9 ps at SS, 51.4 ps at FF    t25
Top mutants             25 of 30, 13 of 20 in control   s03   27 of 30, 14 of 20, top bench   s05
                        logic (bars 26 and 14)                alone
M6 bus windows          762 of 763 free over each       t18   763 of 763 free over each       t22 to
                        partition                             partition                       t25
======================  ==============================  ====  ==============================  ========

The limits are those of the design specification: 1.5% for the top's drop,
20 ps for a scheduled tap, 0 for slack and 120 ps for skew across levels.
Every data port has kept its buffer since runs c25 and t24, and every
window has been free since run t22. Those window counts are on the
minimum M6 spacing; on the spacing table, section 2.4 gives the counts of
releases 1.1 and 1.2.

The items that stay open are listed in the following table.

======================  ===================================  ========  ======  ===========================
Item                    Figure                               Limit     Run     Effect at the chip
======================  ===================================  ========  ======  ===========================
Global-route overflow   43 tracks (partition), 115           0         c26,    none. Detailed routing
                        (top) over the adjusted capacity               t25     clears it with 0 router
                        after repair                                           violations
Dropout erasure (R23)   a dropout is decided with full       none      -       its block leaves with
                        reliability and is not erased                          ``bm_error`` uncorrected
Unit lost at run stop   a unit completed before a run stop   none      -       one window of the stopped
(R24)                   and queued behind the unit being                       block leaves as lost with
                        read is returned unread                                no ``sts_drop`` pulse
======================  ===================================  ========  ======  ===========================

The overflow counts tracks over the global route's adjusted capacity, which
holds a quarter of every layer in reserve, and every such spot still has
free tracks. It lies at the partition along the bottom rows over the
soft-output macros beside the south gap, and at the top in the mouths of
the RAM channels under ``u_chan1`` and ``u_chan2``. The mutant checks of both levels passed in run s05 on each level's own
bench: the partition's bench caught 29 of 30 mutants and 18 of 20 in
control logic, and the top's 27 of 30 and 14 of 20. Finding R23 of the design review (section 2) needs a dropout signal that
the detector does not have, and has no fix in this design. Finding R24,
found by the partition's bench after the RTL was frozen, is fixed in
release 1.1, whose partition bench runs it. ``make test-misses`` still
shows it on the frozen RTL of release 1.0. Findings R25 (the first block
of a run erased after a run that ended further on) and R26 (a unit offered
after an rx reset when the cleared full toggle crosses before the rx
request) are fixed in release 1.3. A register access acknowledged just
before a short core reset, and held past it, was served again and could
take the host's next access, which is fixed in release 1.4. A core reset
asserted just before a ``reg_clk`` edge could reach the register port's
registers at different edges, which then hung the port or lost the host's
next write, and this is fixed in release 1.5. A register reset asserted
just before a ``reg_clk`` edge could let the port send the core a write
with an address or data that the host never drove, and an rx reset just
before an rx edge could let the crossing offer a unit whose last word the
ring never took, which is fixed in release 1.6. The top and crossing unit
tests run their cases on the RTL of 1.6, and ``make test-misses`` shows
R25 and R26 failing on the RTL of 1.2, the held access on the RTL of 1.3,
the split port on the RTL of 1.4 and the split register reset and rx
reset on the RTL of 1.5.

Some checks passed on part of the layout only, as listed in the following
table. The chip's own checks must cover the rest.

=========  =========  =====  ==================================================
Check      Level      Run    Reach
=========  =========  =====  ==================================================
DRC        sova_chan  c26    48 of the die's 240 windows. 26,143 markers in 13
                             rules that stock blocks also break were not judged
DRC        sova_top   s03    344 of 1,716 windows. 182,530 markers in 15 such
                             rules were not judged
LVS        sova_chan  c26    the GDS's metal and vias traced to the cells' pins,
                             with no device extracted, because the kit has no
                             LVS deck
LVS        sova_top   s03    as for the partition, and the partitions traced
                             only to their pins
=========  =========  =====  ==================================================
