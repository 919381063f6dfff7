.. ===========================================================================
.. e05_reset_edge.rst  Run e05, functional ECO reset_edge of release 1.5
.. ===========================================================================

================================================
Run e05: functional ECO reset_edge (release 1.5)
================================================

Run e05 is ``make edge`` on the routed 1.4 top of run e04, at commit
aa3480e. It mends the register port's view of the core reset. The
partition of release 1.5 is that of releases 1.3 and 1.4.

1 Cause
=======

In release 1.4 the port read ``core_rst`` as the inverted output of
``u_reg_core_sync``, whose flops clear as soon as ``core_rst_n`` falls. The
state, ``ack_q``, ``rdata_q``, ``req_level`` and the hold registers all used
it as a synchronous input, through logic cones of their own, so only its
release was synchronized. A reset asserted within a few tens of ps of a
``reg_clk`` edge could reach one group of registers at that edge and the
other one edge later. A register that the reset clears in full is cleared
again at the next edge, but the port keeps its state through a core reset,
so a split state stays.

The new ``held_split`` run of the top unit test builds the port from
``tests/top/split_port.py``, which makes the acknowledge registers and the
other registers read ``core_rst`` through delays of their own. It asserts
a reset of 3 or 9 core cycles 5 to 95 ps before the edge at which
``cfg_ack`` rises, or the edge before or after it, holds ``cfg_req`` 1 to 12
edges past the release and raises the next write as soon as ``cfg_ack`` is
0, 2,520 cases. On the 1.4 RTL it fails in 216 cases and in none with
equal delays.

::

   FAIL held_split reset 3 core cycles, state 20 ps, ack 0 ps, 5 ps before edge -1, H 1: the first write never ended, cfg_ack 0 for 100 reg cycles
   FAIL held_split reset 3 core cycles, state 0 ps, ack 50 ps, 5 ps before edge -1, H 12: cfg_ack rose 3 times for two writes
   FAIL held_split reset 3 core cycles, state 0 ps, ack 20 ps, 5 ps before edge -1, H 7: ERASE_THRESH after the next write: read 00000002, expected 00000004
   held_split: 24617 passed, 588 failed

The failing cases by pair of delays are given in the following table.

========================  ==========  =============================================
Slower group, delay       Cases       Symptom
========================  ==========  =============================================
none                      0 of 504    none
acknowledge, 20 ps        24 of 504   write served again, next write lost
acknowledge, 50 ps        48 of 504   write served again, next write lost
state, 20 ps              48 of 504   first write never ends (port in ``ST_ACK``)
state, 50 ps              96 of 504   first write never ends (port in ``ST_ACK``)
========================  ==========  =============================================

2 Fix
=====

``eco/reset_edge/rtl.patch`` applies on top of ``eco/held_access``. The
port takes the synchronizer's output through one register of its own,
``u_reg_port.core_rst``, and every other register reads that register. All
of them take the reset at the second ``reg_clk`` edge after the assertion,
or at the third where the new register misses the first. That register
and the port's registers are a two-stage synchronizer of the assertion,
with a whole reg period for the first stage to settle. A pulse of three
core cycles still reaches the port, because the synchronizer's flops clear
at once and hold the reset for two more edges.

The port now takes the reset one edge later, so an acknowledge on its way
can still rise at the first edge after the assertion. Such an access has
been acknowledged, its write was made before the reset and is undone by
it, and it is not served again. The ``core_rst_n`` row of the interface
specification, section 1.2, says so. The held runs take the same rule,
and ``held_unseen`` now expects such a write to read back 1. ``cfg_ack``
still falls within 3 reg cycles of the assertion, and the acknowledge
after the reset still meets the bound of the integration notes, section 7,
in every case of the three held runs.

The RTL was read for other places where a reset synchronizer's output,
asserted at once, feeds registers that the reset does not clear in full.
The core reset tree's first stage is the only register that reads its
synchronizer. The register reset clears every register of the port to a
constant and is held for at least two edges, so a split there heals at
the next edge. In each partition's crossing, the rx half's reset and the
core reset seen on ``rx_clk`` stop the unit tags, the toggles and the drop
count (in an own rx reset) and the ring's writes rather than clearing
them. Each of these can take only its normal step at the edge of a split,
which is what the same reset one edge later would give, and the core side
reads them only through synchronizers of their own, which move each by an
rx cycle in any case. The masks of ``smp_ready``, ``bm_valid`` and
``cfg_ack`` at the ports are gates with no register behind them. None of
these places was changed. That finding rests on reading the RTL, and no
bench splits those registers.

3 ECO stage
===========

The top is patched straight from the 1.4 database with ``ECO_SCOPE`` set
to the port and its core reset synchronizer. The netlist compare brought
in 4 gates and moved 10 gate pins: the new register (a DFFHQNx1 on
``clknet_leaf_3_reg_clk``), an inverter of its output, and an AO21 with a
tie cell, which take one term out of an AND4 that the 1.4 ECO had added.
``equiv-edge-top`` proves the result equal to the patched RTL.

==============================  ============  ============
Figure                          1.4 (e04)     1.5 (e05)
==============================  ============  ============
Cells added, removed            35, 12        4, 0
Cells moved or resized          0             0
Nets routed again               69            10
Router violations after repair  0             0
Routed setup at SS              +39.1 ps      +39.1 ps
Routed hold at FF               +9.0 ps       +9.0 ps
Standard cells and taps (um2)   7,804.6       7,805.1
held_split (top unit test)      216 failed    2,520 passed
held_reset, held_unseen         passed        passed
==============================  ============  ============

``make edge-checks`` passed every own check on the 1.5 top with the 1.3
partition: scan shift through both final netlists (49 checks, 8,288 scan
flops at the top, the new register off the chains like the other ECO
registers), the four-state reset check of the 1.5 RTL, routed slack,
routed clocks at SS and FF, every layout report and flat timing in both
modes and corners, and both netlists proved equal to their RTL.
``test-equiv-edge`` finds the routed 1.4 top different from the 1.5 RTL,
and ``make test-misses`` lists ``held_split`` failing on the 1.4 RTL.

4 Sign-off items
================

``signoff run --only lock,design,structure,crossings,frozen`` on the 1.5
configuration passed at once. Frozen allowed the one new register in the
clock tree, and the crossings check found no path beyond the listed
entries. The core reset's crossing entry now states how the assertion
reaches the port. The crossings check judges structure only, so the split
itself is tested by ``held_split``.

Not tested: the new register's settling from a metastable value within
its reg period, which no simulation shows, and a split in the partition's
crossing (section 2).
