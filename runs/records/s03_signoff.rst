.. ===========================================================================
.. s03_signoff.rst  Whole sign-off runs s02 and s03
.. ===========================================================================

=================================
Runs s02 and s03: whole sign-off
=================================

Run s02 repeated the partition's whole run on the layout of c20 once its
IR row stood in ``signoff/pending``, and ended ``SIGNOFF OPEN`` (26
passed, ir open at 1.79% and 1.91%). The top's s02 run on t17 was stopped
during its DRC when the new partition grid (runs c21 and c22) made it
out of date. Up to then it had passed size, structure, design, equiv,
bench, coverage, gatesim, rtl, lvs, crossings and grid, and its mutants
stood at 25 of 30 and 13 of 20.

Run s03 signs off the landed layouts: the partition of run c22 and the
top of run t18, on commit a74bc02, with ``signoff run
signoff/LEVEL.toml -j 8 --record``. A first try of the partition's run
stopped when the disk filled up during its DRC (drc, rtl, routing and
bench ended in errors that named the write failure), and was run again
from the start once space was freed. ``runs/signoff.csv`` holds the
recorded figures.

1 Partition
===========

The partition's run passed every check.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF PASS sova_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its main figures are given in the following table, against run s01 on
the layout of c20.

==========================  ==============  ==============
Figure                      s01 (c20)       s03 (c22)
==========================  ==============  ==============
Setup at SS                 +52.7 ps        +28.6 ps
Hold                        +5.8 ps         +5.2 ps
Static drop, VDD            1.79%           0.66%
Static drop, VSS            1.91%           0.70%
Power                       108.1 mW        108.2 mW
Wire length                 471,735 um      492,153 um
==========================  ==============  ==============

The worst setup path runs from the ``det_ready`` port to the output
arbiter's clock gate, and the worst drop lies at the row ends beside the
macros (4.9 mV at 141.3, 32.9 um). The mutant check passed its bars with
the partition bench beside the top bench. With the design's own bench
alone it catches 73.3% of all mutants and 70.0% of those in control
logic, which is what binds at a release.

2 Top
=====

The top's run passed its timing in every mode and corner, clocks, sdc,
power, drc, lvs, rtl, equiv, gatesim, bench and coverage, and failed two
checks that were not listed in ``signoff/pending`` when it started, and
its static drop. The recorded figures are setup +60.3 ps, hold +8.2 ps,
power 518.6 mW and 747,860 um of wire.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 10 ports meet logic with no buffer or pad between: cfg_wdata[10], cfg_wdata[18], cfg_wdata[19], cfg_wdata[23], cfg_wdata[24] and 5 more
   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row sova_top:slack: remove the row
           note: timed by the project's Liberty views as given, not flat: sova_chan
   OPEN  mutants      0 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          25 of 25 items passed
   PASS  power        8 of 8 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.5006 % (at most 1.5), 17.5 mV at u_chan3 (568.368, 179.812)
           fail drop/VSS: 2.7504 % (at most 1.5), 19.3 mV at u_chan3 (568.368, 179.428)
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL sova_top (not signed off): 25 passed; failed: ir, slack, electrical; open: mutants

The slack check times the top on the partition's Liberty views and met
every path, so the row that carried the flat miss at ``bm_valid`` was
stale; the flat miss stays listed under ``flat_func_ss``, which the
project's own flat timing judges. The row is gone.

Placement repair took the buffers off ten ``cfg_wdata`` inputs, which
now drive register-unit logic straight from the port. A trial (run t19)
held the port buffers with ``set_dont_touch`` right after
``buffer_ports``: it routed clean at +30.1 ps and +9.5 ps, but six ports
still met logic (``cfg_wdata[22]`` and five more), so another step takes
or bypasses the buffers, and the fix was not landed. The miss is listed
in ``signoff/pending``, so the next run of this layout ends OPEN.

The top's static drop misses its 1.5% share by a wide margin, deepest
over the east partition, with each partition drawing the 108.2 mW of its
own run through its M6 pins and the top feeding them from M7 straps at a
10.8 um pitch between ideal supplies on the 61 M7 pin shapes of each
net. No grid change was tried at the top in this pass. The miss is listed
in ``signoff/pending``, and the levels check passed on the partition's
own SIGNOFF PASS.
