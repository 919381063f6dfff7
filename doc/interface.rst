.. ===========================================================================
.. interface.rst  Caliban-SOVA ports, protocols and registers
.. ===========================================================================

==========================================
Caliban-SOVA interface specification
==========================================

Caliban-SOVA takes equalized samples of 32 tape tracks on four forwarded
sample clocks, detects them in four channel partitions and sends corrected
product-code blocks to the buffer manager. This document states what is seen
at the ports of the top level (``sova_top``) and of the channel partition
(``sova_chan``), and the register map. Every rule that a testbench needs is
given here once. Numbers are decimal unless written as ``0x``.

1 Clocks and resets
===================

1.1 Clocks
----------

The design has six clocks. The rx and reg clocks are asynchronous to
``core_clk`` and to each other.

=============  ==============  =========  ======================================
Clock          Port            Period     Domain
=============  ==============  =========  ======================================
core_clk       core_clk        0.952 ns   everything not listed below
rx_clk(p)      rx_clk0..3      >= 4.0 ns  write side of partition p's crossing
reg_clk        reg_clk         10.0 ns    register port handshake
=============  ==============  =========  ======================================

An rx clock may run slower than 250 MHz, drift, or stop. In scan shift mode
every clock runs at 10.0 ns.

1.2 Resets
----------

Each clock domain has its own active-low reset port. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. While ``test_mode`` is 1 the synchronizers are bypassed and the
reset ports act directly. The effect of each reset held alone is given in
the following table. No port accepts a transfer while the logic behind it
is in reset.

===============  ==============================================================
Reset held       Effect
===============  ==============================================================
rx_rst_n(p)      ``smp(p)_ready`` falls before the first rx edge after
                 assertion. The rx half takes the reset at that edge, or at
                 the next one if assertion falls within its setup time,
                 and still takes the word on the lines at each edge before,
                 so a unit whose last word it takes then is whole and can
                 be offered. Both halves of partition p's crossing are
                 reset.
                 A unit that the core side is already reading is read to its
                 end first, and the rx half stays in reset until then; other
                 samples not yet detected are discarded. The core side
                 ends the segment of every track of the partition (section
                 3.3) and reports the rest of the current block as lost. The
                 top excuses partition p (section 4.3) until the partition
                 delivers a block again. Nothing else changes.
core_rst_n       ``core_rst_n`` must be held for at least three
                 ``core_clk`` cycles. Every core-domain register returns to
                 its reset value, including the register file (table 6.1).
                 ``smp_ready`` falls before the first rx edge after
                 assertion. The core reset reaches the rest through its
                 synchronizer and a three-stage reset tree, so ``bm_valid``
                 falls within 8 core cycles and ``cfg_ack`` within 3 reg
                 cycles of assertion, and both stay 0 while it is held.
                 The register port takes the reset at the second or
                 third ``reg_clk`` edge after assertion. An access whose
                 ``cfg_ack`` rose before that edge is acknowledged, and is
                 not served again, so a write that it made is undone. Any
                 other access whose ``cfg_req`` is still 1 when the core
                 reset ends is served after it. Both halves of every
                 crossing are reset. Blocks held in the interleave buffer
                 are discarded without output.
reg_rst_n        The reg-side handshake returns to idle and ``cfg_ack`` is 0.
                 Register contents are kept. An access in flight is
                 abandoned: a write whose request had already reached the
                 core side completes there, and the core side drops its
                 acknowledge when it sees the request fall. The register
                 port takes the reset at the first or second ``reg_clk``
                 edge after assertion, and an access that it takes before
                 that edge is sent to the core side whole, so such a write
                 completes with the address and data that the host drove.
===============  ==============================================================

After a reset is released the port behind it accepts a transfer in the first
cycle in which its ready or acknowledge rule allows it. Once every asserted
reset is released and any unit that the core side was reading at an rx reset
has been read to its end, ``smp(p)_ready`` rises within 12 ``rx_clk(p)``
cycles plus 10 ``core_clk`` cycles. An access in the first cycle after a
reset ends must behave like any other.

2 Top-level ports
=================

The ports of ``sova_top`` are listed by interface in the following table.
Port delays are in section 7 of the plan.

=====================  =====  ==========  ====================================
Port                   Dir    Clock       Function
=====================  =====  ==========  ====================================
core_clk               in                 core clock
core_rst_n             in                 core reset, active low
rx_clk0..3             in                 sample clock of partition p
rx_rst_n0..3           in                 rx reset of partition p, active low
smp(p)_data[63:0]      in     rx_clk(p)   byte t is the sample of track 8p+t
smp(p)_valid           in     rx_clk(p)   the word is a sample time
smp(p)_sync            in     rx_clk(p)   first word of a code block
smp(p)_block[31:0]     in     rx_clk(p)   tape block number, with sync
smp(p)_ready           out    rx_clk(p)   the partition takes a word
bm_data[127:0]         out    core_clk    16 decoded bytes
bm_valid               out    core_clk    bm_data holds a word
bm_last                out    core_clk    last word of a block
bm_error               out    core_clk    the block is not corrected
bm_ready               in     core_clk    the buffer manager takes a word
reg_clk                in                 register port clock
reg_rst_n              in                 register port reset, active low
cfg_req                in     reg_clk     access request (four-phase)
cfg_we                 in     reg_clk     1 for a write
cfg_addr[7:0]          in     reg_clk     register address (table 6.1)
cfg_wdata[31:0]        in     reg_clk     write data
cfg_ack                out    reg_clk     acknowledge (four-phase)
cfg_rdata[31:0]        out    reg_clk     read data, valid with cfg_ack
scan_en                in                 scan shift enable
test_mode              in                 reset bypass and clock gate test
scan_in[47:0]          in                 scan chain inputs
scan_out[47:0]         out                scan chain outputs
=====================  =====  ==========  ====================================

In the table, (p) stands for 0 to 3, so that ``smp2_data`` is partition 2's
sample word. ``scan_in`` and ``scan_out`` bits ``10p`` to ``10p+9`` are
partition p's chains and bits 40 to 47 are the top's own. The chains are
stitched by the flow, and the RTL ties ``scan_out`` of each level to 0.

3 Sample interface
==================

3.1 Transfer
------------

A word is transferred on a rising edge of ``rx_clk(p)`` at which
``smp(p)_valid`` and ``smp(p)_ready`` are both 1. Each transferred word is
one sample time of the partition's eight tracks. ``smp(p)_ready`` is 0 while
``rx_rst_n(p)`` or ``core_rst_n`` is asserted and until both have been
released and seen by the crossing. Otherwise it is 1. A word offered while
ready is 0 is not taken, and the front end is expected to drop it, because
the tape does not stop. The partition never stalls the front end: when no
buffer space is free it takes the words and drops them whole (section 3.3).

``smp(p)_sync`` marks the first word of a code block, and
``smp(p)_block`` gives that block's number from the tape format. Both are
read only with a transferred word. Block numbers increase by one from block
to block within a run. A block is 512 sample times.

3.2 Run control
---------------

The partition counts sample times only while ``CTRL.RUN`` is 1 (as seen in
its rx domain). Counting starts at the first ``smp_sync`` after reset or
after ``RUN`` was set; words before it are taken and ignored. A
``smp_sync`` that arrives at a count other than 0, 512, 1024 and so on
(off its 512-word spacing) ends the segment, and counting restarts at it.
A sync whose block number is not the expected next number also ends the
segment and realigns to the number given.

3.3 Slots, drops and segments
-----------------------------

The crossing stores sample times in units of 128 words (a window) when
ENGINES is 4 or 5, and 64 words (a slot) when ENGINES is 2 or 3. A block is
four windows or eight slots. A unit always begins at sample time 0, 128,
256 or 384 (or every 64) of a block. When the unit that the rx side must
start is not free, all sample times of that unit are dropped. A unit that is
only partly written when the segment ends at an off-spacing sync or a run
stop is dropped too. The units that an rx reset discards (section 1.2),
partly written or complete, are not counted as dropped.

A segment is an unbroken run of sample times of a track. A segment ends at
a dropped unit, at an rx reset, at a run stop and at a realignment. Every
segment of every track is detected on its own: the path metrics start from
0 at its first sample, the last pass is traced back from the best state of
the segment's last step, and the first 16 and the last 16 symbols of the
segment get reliability 0.

A unit whose block number is lower than that of the last unit received,
or equal to it with a slot that does not come after that unit, ends the
segment and is returned unread, as is every such unit that follows, so that
no window is delivered twice. Detection resumes as a new segment at the
first unit after the last one received, and only the sample times between
the two are reported as lost. When ENGINES is 2 or 3, a window whose first
half was received counts as received. Block numbers are compared by their
32-bit difference, so that they may wrap through 0. A run stop forgets the
last unit received, so a new run may start at any block number.

Dropped sample times reach the top as det beats with ``det_lost`` set, for
every block of which at least one unit was received. A block of which no
unit was received is not reported by the partition; the top treats it as
lost (section 4.4). When the run stops, the rest of the block in progress
is reported as lost.

4 Output interface
==================

4.1 Transfer
------------

A word is transferred on a rising edge of ``core_clk`` at which
``bm_valid`` and ``bm_ready`` are both 1. While ``bm_valid`` is 1 and
``bm_ready`` is 0, ``bm_data``, ``bm_last`` and ``bm_error`` hold. A block
is exactly 105 words. ``bm_last`` is 1 on the 105th. ``bm_error`` has the
same value on all 105 words of a block.

With ENGINES at 4, ``bm_ready`` at 1 and every partition streaming on into
the next block, the last word of a block is transferred within 128 sample
times plus 2,500 ``core_clk`` cycles (2.9 us at 250 MHz) after the last
partition takes the block's last sample time. The 128 sample times are the
next block's first window, from whose end the block's last window is traced
back.

4.2 Block contents
------------------

A code block is an array of 64 rows by 32 columns of bytes. Column t is
track t. Row r holds the samples 8r to 8r+7 of the block on that track,
decided bits most significant first. Rows are RS(32,30) codewords with
tracks 30 and 31 as parity, and columns are RS(64,56) codewords with rows
56 to 63 as parity. The code is defined in section 5 of the plan.

The 1,680 data bytes (tracks 0 to 29, rows 0 to 55) leave in track order,
and within a track in row order. Byte n of the block is therefore track
n div 56, row n mod 56, and word w holds bytes 16w to 16w+15, byte 16w+i in
``bm_data[8i+7:8i]``.

4.3 Completion and order
------------------------

Blocks leave in order of their block numbers, under any stall of
``bm_ready``. A block is complete when every partition has delivered all of
its windows for it or is excused. A partition has delivered a block when
all 256 of its beats (32 windows of 8 beats, lost ones included) for that
block have arrived, or when a beat of a block at least two numbers later
has arrived from it or is offered by it while the top holds it back. Windows of consecutive blocks can overlap by one
block at the partition's output, which is why one later block is not
enough.
A partition is excused for a block while all its eight tracks are disabled
in ``TRACK_EN``, while its rx reset is seen, or when the leading partition
has delivered a beat of a block at least 4 numbers later. A partition that
has delivered a block is not excused for it, so after a jump of 4 or more
numbers the bits set in ``STATUS.EXCUSED`` depend on the order in which the
partitions' beats arrive. Each excuse sets the partition's bit in
``STATUS.EXCUSED``, which stays set until it is written with 1. An excused
partition's missing windows are erased.

The first block of a run is the block of the first beat that the top
receives after the run starts. Beats of blocks earlier than the oldest
block still held are discarded. When a partition is 14 blocks ahead of the
oldest block held, the top stops taking its beats until a block leaves.

4.4 Errors and lost blocks
--------------------------

A block whose erasures could not all be corrected, or whose row or column
syndromes are not all zero after the last pass, leaves with ``bm_error`` set
on every word and its data as it stands after correction. Bytes of a window
that never arrived are undefined in such a block. A lost block (one of which
no partition delivered a beat, between the first block of the run and a
later one that was delivered) leaves as 105 words of zero with ``bm_error``
set, without decoding. A block for which every partition is excused before
the top takes a beat of it also leaves as a lost block.

When ``CTRL.RUN`` is cleared, the partitions end their segments and report
the rest of the block in progress as lost. Once every partition is idle,
the top marks every window still missing in every block held as erased and
lets those blocks leave. Until the last of them has been handed to the
output, the partitions see the run as stopped even if ``RUN`` is set again,
and ``STATUS.CLOSING`` is 1.

5 Register port
===============

An access is a four-phase handshake on ``reg_clk``. The host raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and
holds them until ``cfg_ack`` rises. The block raises ``cfg_ack``, with
``cfg_rdata`` valid for a read, and holds it until ``cfg_req`` falls. The
host drops ``cfg_req``, and the block drops ``cfg_ack``. The host may raise
``cfg_req`` again only after ``cfg_ack`` has fallen. ``cfg_rdata`` holds
while ``cfg_ack`` is 1 and is 0 otherwise.

A write takes effect in the core domain before ``cfg_ack`` rises. A read
returns the register's value at a core cycle between the rise of
``cfg_req`` and the rise of ``cfg_ack``. A write to an undefined address or
a read-only register is acknowledged and changes nothing, and a read of an
undefined address returns 0.

6 Registers
===========

6.1 Map
-------

The registers are listed in the following table. Unused bits read 0.

=======  =============  ====  ==========  ====================================
Address  Name           Type  Reset       Contents
=======  =============  ====  ==========  ====================================
0x00     CTRL           RW    0x00000000  [0] RUN
0x01     TRACK_EN       RW    0xFFFFFFFF  [31:0] one bit a track
0x02     TARGET         RW    0x38C00408  [29:0] five 6-bit taps (6.3)
0x03     METRIC_SHIFT   RW    0x00000001  [1:0] branch metric shift
0x04     REL_SHIFT      RW    0x00000002  [1:0] reliability shift
0x05     ERASE_THRESH   RW    0x00000002  [2:0] erasure threshold
0x06     STATUS         RW1C  0x00000000  [3:0] EXCUSED, [8] CLOSING (RO),
                                          [9] ACTIVE (RO)
0x07     BLOCKS_OUT     RO    0x00000000  blocks that have left
0x08     BLOCKS_ERROR   RO    0x00000000  blocks that left with bm_error
0x09     BLOCKS_LOST    RO    0x00000000  lost blocks (4.4)
0x0A     SLOTS_DROPPED  RO    0x00000000  units dropped, all partitions
=======  =============  ====  ==========  ====================================

The counters wrap at 2^32 and are cleared only by ``core_rst_n``.
``BLOCKS_OUT`` and ``BLOCKS_ERROR`` count a block when its last word is
taken, and ``BLOCKS_LOST`` when the top finds the block lost, before it
leaves.
``STATUS.ACTIVE`` is 1 while a run is in progress in the top.

6.2 When a write takes effect
-----------------------------

A new ``TARGET``, ``METRIC_SHIFT`` or ``REL_SHIFT`` takes effect at the
start of each track's next pass, so that one pass uses one setting
throughout. The order in which tracks change is free. A new
``ERASE_THRESH`` or ``TRACK_EN`` takes effect at the next window that the
top receives. Setting ``CTRL.RUN`` starts a run (section 3.2), and clearing
it stops one (section 4.4).

6.3 TARGET
----------

``TARGET`` holds the five taps h0 to h4 of the partial-response target as
6-bit two's complement numbers, h0 in bits [5:0] and h4 in bits [29:24]. The
reset value is the target (8, 16, 0, -16, -8). The plan (section 4.3) gives
how the taps make the expected samples.
