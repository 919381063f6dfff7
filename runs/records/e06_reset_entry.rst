.. ===========================================================================
.. e06_reset_entry.rst  Run e06, functional ECO reset_entry of release 1.6
.. ===========================================================================

==================================================
Run e06: functional ECO reset_entry (release 1.6)
==================================================

Run e06 is ``make entry`` on the routed 1.3 partition of run e03 and the
routed 1.5 top of run e05, with the flow of commit d8aa75f. It mends the register
port's view of the register reset and each crossing's view of the rx
reset and of the core reset on ``rx_clk``.

1 Cause
=======

A reset synchronizer's output falls as soon as its reset port does, at any
point of the clock period. Release 1.5 gave the register port's view of
the core reset a register of its own, and left two places where such an
output was a synchronous input of many registers.

In the register port, the inverted output of ``u_reg_rst_sync`` was the
synchronous reset of every handshake register. Asserted just before the
edge at which ``ST_IDLE`` takes an access, it could clear ``hold_addr`` or
``hold_wdata`` while ``req_level``, ``hold_we`` and the state took the
access, or the reverse. ``req_level`` was then 1 for one ``reg_clk``
cycle, and the register file made a write with an address or data that
the host never drove. The 1.5 record judged a split of the register reset
harmless because every register is cleared at the next edge, and missed
that one-cycle request.

In the crossing, ``take = smp_valid & smp_ready & ~rx_hold`` drove the
ring's write enables and, through ``finish``, the full toggle, the count,
the writing flag and the pointer. ``smp_ready`` is cleared at once by
``rx_rst_n``, and ``rx_hold`` by the output of ``u_rx_rst_sync``. At the
edge that takes a unit's last word, the write enable could see the reset
while the full toggle still flipped, and ``rx_req`` could rise one edge
late, so the core side offered a unit whose last word was never written.
The 1.5 record judged the rx half safe because each register takes only
its normal step at a split, and missed the pair of the write enable and
the full toggle.

The new ``reg_split`` run of the top unit test and ``rx-split`` run of the
crossing unit test split those readers with delays of their own. On the
1.5 RTL they fail as follows, and in no case with equal delays.

::

   FAIL reg_split others 20 ps after hold_addr, RUN 0, cc6c5535 to TRACK_EN, reset 5 ps before the edge: CTRL read 00000001, expected 00000000
   reg_split: 292 passed, 70 failed
   FAIL engines 4 rx split, registers and rx_req 20 ps late: 30 resets, 108 units read, 6 from the reset edge, 6 with a word not sent for them, 0 words written in reset
     1761676 ERROR unit block 100 slot 4 word 127 read 0000c87fa5087aae, sent 0000c97fa580dbd8, rx reset 5 ps before the edge of block 100 slot 4

2 Fix
=====

``eco/reset_entry/rtl.patch`` applies on top of ``eco/reset_edge``. The
register port takes the register reset through one ``reg_clk`` register,
``u_reg_port.rst``, as it takes the core reset, and every handshake
register reads that register. An access taken at the edge at which the
reset begins is sent to the core side whole, and a write completes there
with the host's address and data. ``cfg_ack`` and ``cfg_rdata`` still fall
at once through the gate on the synchronizer's output.

The crossing takes the rx reset's synchronizer output through
``u_xing.u_rst.own_rst_n`` and the core reset's and core request's through
``u_xing.u_rst.core_seen_n``, one ``rx_clk`` register each. ``rx_hold``,
``rx_clear``, ``rx_req`` and ``rx_ack`` read only those registers. The rx
half takes words on ``take_q``, a copy of ``smp_ready`` without the
asynchronous clear, so the write enables and every rx-half register decide
each take alike, and a unit is marked full at the edge of its last word
with every word written. No rx edge after the last word is needed.
``smp_ready`` still falls at once. The words on the lines until the new
register takes the reset, at the first rx edge after the assertion or the
second, are still taken, and the ``rx_rst_n(p)`` and ``reg_rst_n`` rows of
the interface specification, section 1.2, say so.

The other places were searched by a check rather than by reading:
``tests/resets`` follows every asynchronously asserted net of the final
netlists, with ``scan_en`` and ``test_mode`` at 0, to the data pins of
registers and the input pins of macros. On the 1.5 netlists it finds the
five outputs above (the rx reset's, the core reset's and the core
request's synchronizers and ``ready`` in the partition, 209 to 221
endpoints each with 16 macro pins, and ``u_reg_rst_sync`` at the top, 79
endpoints). On the 1.6 netlists each of the 20 such nets reaches one
register at most: the core reset tree's first stage, the port's two
registers, ``own_rst_n`` and ``core_seen_n``, and each synchronizer's
first stage its second. ``ready`` reaches only the ``smp_ready`` port.

3 ECO stage
===========

Both levels are patched from a synthesis of the 1.6 RTL. Synthesis named
``rx_ack`` anew for its new cone (``rx_ack$_DFF_P_``), and the netlist
hook now keeps the old scan flop in place, moves its D pin and gives it the
new name. With the old name the equivalence job found no relation between
the registers and gave no answer after 13 minutes. ``u_outarb.skid_valid``
takes the name that the new synthesis gives it in the same way, with no
pin moved.

At the top the new register took over the 49 loads of the old reset net,
whose two buffers the stage removed, and broke the slew limit at all of
them (594 ps against 320). The stage now splits a new gate's net of more
than 16 loads into groups of at most 16, each behind a BUFx4f placed at
its loads' middle, wherever the patched layout breaks a slew or load
limit. The 1.1 to 1.5 ECOs break none and give the same changes as
before.

==============================  ============  ============  ============  ============
Figure                          chan 1.3      chan 1.6      top 1.5       top 1.6
==============================  ============  ============  ============  ============
Cells added, removed            12, 5         6, 2          4, 0          6, 2
Cells moved or resized          0             0             0             0
Nets routed again               45            15            10            15
Router violations after repair  0             0             0             0
Routed setup at SS              +37.6 ps      +37.7 ps      +39.1 ps      +39.1 ps
Routed hold at FF               +3.4 ps       +3.5 ps       +9.0 ps       +9.0 ps
Slew and load violations        0             0             0             0 (50 before
                                                                          buffering)
reg_split (top unit test)       -             -             70 failed     362 passed
rx-split (crossing unit test)   8 failed      16 passed     -             -
Reset fan-out findings          4             0             1             0
==============================  ============  ============  ============  ============

The partition's six new gates are the three registers (DFFHQNx1 on the
``rx_clk`` leaf nets) and three inverters. The top's are the register
(DFFHQNx1 on ``clknet_leaf_1_reg_clk``), an inverter and four buffers.

The own checks of the 1.6 databases passed on the working build
(``entry-scan``, ``entry-xcheck``, ``entry-slack``, ``entry-clocks``,
``entry-reports``, ``entry-resets`` and ``test-resets``): scan shift
through both final netlists (the partition's 16,461 and the top's 8,288
scan flops on their chains, the new registers off them), the four-state
reset check of the 1.6 RTL, routed slack and router violations, routed
clocks at SS and FF, every layout report with flat timing (hold +3.6 ps
at FF), and the fan-out check. ``equiv-entry-chan`` and ``equiv-entry-top``
prove both netlists equal to the 1.6 RTL, and ``test-equiv-entry`` finds
the 1.3 partition and the 1.5 top different from it. The hand-off tables
were written again from these databases (hold buffers 1.84% and 2.71% of
cell area, standard cells 11,502.8 and 7,365.2 um2).


4 Sign-off items
================

The crossing entries of ``reg_rst_n``, ``rx_rst_n``, ``core_rst`` and the
reset handshake now state the assertion path into the register port and
the rx half. At the top the ``other`` entry from ``reg_rst_n`` to
``ack_q`` and ``rdata_q`` went, because the port's registers no longer
read the synchronizer's gate and the crossings check found it matched
nothing. Frozen allows the new registers in the clock tree and the
removed gates, and at the partition the two registers that keep their
place under new names.

Not tested: a new register's settling from a metastable value within its
clock period, which no simulation shows. The split runs model a late
capture as a delay of up to 90 ps, which misses the edge, not a value
that settles late.
