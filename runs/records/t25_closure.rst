.. ===========================================================================
.. t25_closure.rst  Runs c25 to c26 and t22 to t25, closure
.. ===========================================================================

==========================================
Runs c25, c26 and t22 to t25: closure runs
==========================================

Sign-off run s03 passed the partition and failed the top on its static
drop and its port buffers, and the clock taps, flat timing, the bus
windows and the global-route overflow were listed. These runs fix each at
its cause on the frozen outline (partition die 152.064 x 146.340 um, top
650.430 x 260 um). Experiments x1 to x11 were run on copies of the
checkout in scratch folders and are not in the run table, but their
figures are given here. All runs used eight threads, or five for the
experiments.

1 Static drop at the top
========================

In run t18 the top dropped 2.50% (VDD) and 2.75% (VSS). The drop map put
16 of the 17.5 mV in the partitions' M6 pins, between the nearest M7 pair
and the middle of the pin, where the analysis feeds each partition's
current, and little in M7 or the V6 cuts. M7 went from a 10.8 um to a
5.4 um pitch, and the grid script sets the M7 offset from the partitions'
middles. Run t22 had the offset from a residue that wrapped round the
pitch (pairs up to 2.6 um from a middle), t23 a pair offset half a strap
off (0.13 to 0.42 um), and t24 onwards the intended 0 to 0.144 um.

::

   s05, release run:  Total power : 5.22e-01 W
                      Percentage drop : 0.65 %   (VDD)
                      Percentage drop : 0.65 %   (VSS)

The ``--only ir`` runs on t23 and t25 read 0.61% and 0.58% (VDD) with a
total power of 85 mW: they ran in a build folder that held no partition
sign-off run, so the partitions drew no current, and they are not
sign-off figures. Sign-off run s05, with each partition at its own run's
109.3 mW, gives the figures above.

2 Port buffers
==============

Setup repair removed port buffers at every stage, dont_touch or not. Each
repair is now followed by a pass that puts a buffer back on every data
port that lost its own, and the ECO repair keeps buffers
(``-skip_buffer_removal``). Run c25 put one back after placement and one
after legalization, none later. The floorplan and scan check now fails a
data port without a buffer of its own: on the stitched netlist before
``buffer_ports`` it failed with 263 ports, and it passes on c25, c26, t24
and t25.

3 Clock taps on extracted wires
===============================

The ECO stage now retunes every scheduled tap that misses its plan by
more than 10 ps on extracted wires. The worst miss of each group from plan
is given in the following table, in ps.

======================  =============  =============  =============  =============
Group                   SS before      SS after       FF before      FF after
======================  =============  =============  =============  =============
xing_write (c25)        10.7           9.1            2.8            4.7
xing_read (c25)         6.4            5.2            10.4           4.3
engine_ram (c25)        9.1            9.1            5.9            5.9
ilv_ram (t24)           9.1            9.1            10.2           10.2
partition pins (t24)    56.2           7.5            29.6           6.2
======================  =============  =============  =============  =============

Setup and hold did not move by more than 0.1 ps. On c26 and t25 every
group and pin is within 12.9 ps at both corners (worst engine_ram at FF).

4 Flat timing and skew across levels
====================================

Skew across levels is now defined once, over every register of both
levels outside the scheduled groups, and judged by flat timing. With the
partition pins on plan, flat timing of t25 on c26 gives the following.

======  ======  ========  ========  ==========  ============
Mode    Corner  Setup     Hold      Insertion   Skew across
======  ======  ========  ========  ==========  ============
func    SS      +39.1     +15.6     554.6       61.9
func    FF      +210.0    +4.5      345.1       51.4
shift   SS      +5009.1   +15.6     554.6       61.9
shift   FF      +5363.9   +4.5      345.1       51.4
======  ======  ========  ========  ==========  ============

In t18 the pins ran up to 42 ps early, which gave 122.3 ps of skew and
-10.8 ps at ``bm_valid``, whose output budget counts from the mean of all
registers.

5 Bus windows
=============

The window nearest the partition's south or north edge was taken by the
top's wires to the edge pins. No window now lies within 2.7 um of either
edge, and the top's global route takes all of M6 over the partitions.
Runs t22 to t25 keep 763 of 763 windows free over every partition.

6 Global-route overflow
=======================

Overflow here is the global route's count of tracks over the adjusted
capacity (a quarter held back on every layer), all of which have free
tracks. The hot spots were the partition's pair channels and the rows over
the engine pairs, where the macros leave M6 as the only horizontal layer
and a third of it was bus windows, and at the top the RAM channels under
the two middle partitions. The attempts are listed in the following
table.

=====  =====  ==============================================  ========  ========  ==============
Run    Level  Change                                          Before    After     Setup
=====  =====  ==============================================  ========  ========  ==============
c25    chan   baseline (channels 70%)                         621       556       +45.7 GR
x1     chan   45% blockage over the south gap                 618       752       -92.9 GR
x2     chan   windows off rows over more than 25% macro       682       467       +46.2 GR
x3     chan   x2 and channels 50%                             108       102       +41.4 GR
x4     chan   windows off rows over more than 10% macro,      96        43        +37.7 GR
              channels 50%
x5     chan   x2 and channels 40%                             91        65        +70.6 GR
x8     chan   x4 with channels 40%                            83        54        +40.8 GR
x11    chan   x4 and a full global route after repair         96        83        +42.6 final
t24    top    baseline (RAM channels 70%)                     201       689       +41.2 final
x6     top    RAM channels 50%                                94        865       +29.0 GR
x7     top    x6 without limit repair on global routes        94        580       -15.6 GR
x9     top    x7 with setup repair on failing paths only      94        409       +19.5 GR
x10    top    x6 and a full global route after repair         94        121       +35.2 final
=====  =====  ==============================================  ========  ========  ==============

The partition takes x4, the top x10. At the top the repair on global
routes puts about 4,400 buffers on nets into and over the partitions and
RAMs, which the incremental route leaves in the crowded channels; a full
global route after repair clears most of it at a cost of 6 ps of setup.
Without that repair (x7, x9) the overflow stays and edges of up to 380 ps
remain. Runs c26 and t25 carry the chosen settings.

======================  ========  ========  ========  ========
Figure                  c25       c26       t24       t25
======================  ========  ========  ========  ========
Overflow before repair  621       96        201       39
Overflow after repair   556       43        689       115
Setup SS, routed        +51.7     +39.1     +41.2     +39.1
Hold FF, routed         +7.5      +4.3      +5.8      +9.0
Hold buffers            1.91%     1.84%     -         2.71%
Router violations       0         0         0         0
======================  ========  ========  ========  ========

Detailed routing clears the remaining overflow at both levels, but it does
not start from none. Three different attempts at each level (blockage over
the gap, window placement, channel density and a full route at the
partition; channel density, limit repair, failing-path repair and a full
route at the top) have missed zero, so the item stays open with 43 and 115
tracks: at the partition along the bottom rows over the soft-output macros
beside the south gap, at the top in the RAM channel mouths under u_chan1
and u_chan2.

7 Not checked
=============

The experiments ran on copies of the checkout with a scratch build
folder, and x6 to x10 on the partition views of c25, not c26.
