.. ===========================================================================
.. e04_held_access.rst  Run e04, functional ECO held_access of release 1.4
.. ===========================================================================

=================================================
Run e04: functional ECO held_access (release 1.4)
=================================================

Run e04 is ``make held`` on the routed 1.3 top of run e03, first at
commit e41ccf9 and again at 7a9d496, whose database is the release's. It mends the register port across a short core reset. The
partition of release 1.4 is that of release 1.3.

1 Cause
=======

The register port's synchronizer took ``reg_rst_n & core_rst_n``, so a
core reset returned the handshake to idle, with ``settle`` at 3, and the
port forgot that the access in progress had been acknowledged. With
``cfg_req`` still held after the reset, ``ST_IDLE`` took it as a new
access about five reg cycles after the release, latched the lines as they
then stood, and raised ``cfg_ack`` about four cycles later whether or not
``cfg_req`` was still 1. A host that had dropped ``cfg_req`` and raised
its next access took that acknowledge, and the next access never reached
the core. With ``cfg_req`` held 6 or more edges past the release, the
first write was served again.

The new ``held_reset`` run of the top unit test reproduces it on the 1.3
RTL: a write of 3 to ``METRIC_SHIFT`` acknowledged just before a core
reset of 3 to 15 core cycles, ``cfg_req`` held 1 to 12 reg edges past the
release and a write of 4 to ``ERASE_THRESH`` raised one or two edges
after the drop, 312 cases.

::

   FAIL held_reset reset 3 core cycles, H 1, gap 1: METRIC_SHIFT after the reset: read 00000003, expected 00000001
   FAIL held_reset reset 3 core cycles, H 8, gap 2: cfg_ack rose with cfg_req 0, reg edge 2 after cfg_req fell (6545000 ps)
   held_reset: 2431 passed, 378 failed

2 Fix
=====

``eco/held_access/rtl.patch`` applies on top of ``eco/restart``. The port's
own synchronizer now takes ``reg_rst_n`` alone, and a second one on
``reg_clk`` (``u_reg_core_sync``) brings the core reset in. In a core reset
the port clears ``ack_q``, ``rdata_q`` and ``req_level`` at the next edge
and keeps its state: ``ST_ACK`` waits for ``cfg_req`` to fall, ``ST_WAIT``
returns to ``ST_IDLE``, and ``ST_IDLE`` takes no request until the core
reset has ended. Because ``cfg_ack`` is now a register output for the core
reset, an acknowledge that rose is held for at least one reg edge, so the
port knows which accesses the host has seen. The core may leave reset up
to about four core cycles before the port takes the request down, so the
register file's ``ack`` now leaves reset at 1 and serves nothing until it
has seen the request low.

Keeping only the handshake state would leave the request up through the
reset, so the core would serve the acknowledged write again, and the next
access would wait for that acknowledge's round trip and three settle
cycles, past the bound of the integration notes, section 7. Here the
request falls in the reset, the round trip ends before the host drops
``cfg_req``, and every ``held_reset`` case met that bound.

3 ECO stage
===========

The top is patched straight from the 1.3 database, which holds the 1.3
partition abstract, with ``ECO_SCOPE`` set to the port, the register file
and the two synchronizers. The ECO stage now gives a new register the
netlist's name, because the crossing and equivalence checks know it by
that name. The netlist compare put the two new flops on
``clknet_leaf_2_reg_clk``, the leaf net of the register reset's
synchronizer. It left the old reset AND gate in place with one input tied
high, rather than removing it.

Three new inverters (cell14, cell17 and cell20) connect only other new
gates. The stage started each new gate at the middle of the placed cells
it connects, which for them was the origin, so the first database put
them in the die's corner. Their 45 um nets broke the 320 ps slew limit on
10 pins at SS, which the own checks do not judge and sign-off run s11
found (worst 489 ps). Since commit 7a9d496 such a gate waits until its new
neighbours are placed, and the rerun gave the same counts and slacks with
no slew or capacitance violator.

==============================  ============  ============
Figure                          1.3 (e03)     1.4 (e04)
==============================  ============  ============
Cells added, removed            20, 4         35, 12
Cells moved or resized          0             0
Nets routed again               63            69
Routed setup at SS              +39.1 ps      +39.1 ps
Routed hold at FF               +9.0 ps       +9.0 ps
Flat setup, hold (func)         +39.1, +3.6   +39.1, +3.6
held_reset (top unit test)      378 failed    2809 passed
held_unseen                     288 passed    288 passed
==============================  ============  ============

``make held-checks`` passed every own check on the 1.4 top with the 1.3
partition in 8 minutes: scan shift through both final netlists, the
four-state reset check of the 1.4 RTL, routed slack, routed clocks at SS
and FF, every layout report and flat timing in both modes and corners,
and both netlists proved equal to the 1.4 RTL.

4 Sign-off items
================

The first ``signoff run --only frozen,structure,crossings`` failed two
checks. Frozen named the two new flops (clock_tree) and the 12 removed
cells (placement), which now stand under ``except``. Crossings found 33
unlisted paths from ``reg_rst_n`` to ``u_reg_port.ack_q`` and
``rdata_q``. They pass through the synchronizer's test-mode bypass, an
OA222 (``_42723_``) whose third term keeps the reset port in the gate's
structure, although with ``test_mode`` at 0 its output is the synchronized
reset alone. Before the ECO that gate drove only the output masks of
``cfg_ack`` and ``cfg_rdata``, and the patch's new logic now uses it, so
the path has a crossing entry with that reason. Both checks then passed,
as did bench, coverage and mutants on the 1.4 configuration.

Not tested: a core reset asserted within a register's setup window of a
``reg_clk`` edge can leave the port's flops split for one cycle. The port
treats the core reset's assertion as synchronous, as it treated the
register reset before the ECO, and no bench drives that edge.
