.. ===========================================================================
.. plan.rst  Caliban-SOVA design plan and specification
.. ===========================================================================

==================================
Caliban-SOVA design specification
==================================

1 Design
========

Caliban-SOVA is the read detection subsystem of a 32-track tape controller.
Four identical channel partitions (``sova_chan``, instances ``u_chan0`` to
``u_chan3``) each take eight tracks of equalized 8-bit samples on their own
sample clock and detect them with soft-output Viterbi engines on a 16-state
trellis. They pass decided bits with 3-bit reliabilities to the top level
(``sova_top``), which gathers the 32 tracks into product-code blocks, flags
unreliable bytes as erasures, corrects them and sends 128-bit words to the
buffer manager. The kit is ASAP7 and the core clock is 1.05 GHz (0.952 ns).

The size parameter ``ENGINES`` (E) is the number of detector engines in a
partition. It may be set from 2 to 5, and is 4 in this implementation.
Figures below are for E = 4 unless they are given as a function of E. The
ports, protocols and registers are specified in the interface
specification, which this document does not repeat.

2 Clocks, modes and resets
==========================

The clocks are listed in the following table. The rx and reg clocks are
asynchronous to ``core_clk`` and to each other.

===========  =========  ===========  ==========  ===============================
Clock        Period     Setup unc.   Hold unc.   Reaches
===========  =========  ===========  ==========  ===============================
core_clk     0.952 ns   30 ps        8 ps        top and every partition
rx_clk(p)    4.0 ns     95 ps        8 ps        write side of p's crossing
reg_clk      10.0 ns    300 ps       8 ps        register port handshake
===========  =========  ===========  ==========  ===============================

Two modes are timed. In func the clocks run at the periods above with
``scan_en`` and ``test_mode`` at 0. In shift every clock runs at 10.0 ns
with ``scan_en`` at 1. Setup is signed off at SS 0.63 V 100 C and hold at SS
and FF, with 5% OCV and extracted parasitics.

One core reset synchronizer at the top drives a pipelined reset tree of
three register stages into the four partitions (``core_rst``, active high),
so that every core register leaves reset in the same cycle. Datapath
registers use synchronous reset, because the kit's scan flops have no
asynchronous reset. The reset synchronizers themselves are the only
registers with asynchronous reset. Each sample crossing is one reset domain
(section 4.1).

3 Ports
=======

The top's ports and the partition's ``smp_`` ports are in the interface
specification. The partition's other ports connect it to the top and are
listed in the following table. All are on ``core_clk``.

======================  =====  =================================================
Port                    Dir    Function
======================  =====  =================================================
core_rst                in     synchronous reset from the top's tree
ctl_run                 in     run enable (``CTRL.RUN`` and not closing)
ctl_target[29:0]        in     ``TARGET``
ctl_metric_shift[1:0]   in     ``METRIC_SHIFT``
ctl_rel_shift[1:0]      in     ``REL_SHIFT``
det_valid               out    a beat is offered
det_ready               in     the top takes the beat
det_track[2:0]          out    track within the partition
det_block[31:0]         out    block number
det_window[1:0]         out    window within the block
det_lost                out    the beat's sample times were dropped
det_last                out    eighth beat of the window
det_bits[15:0]          out    decided bits, bit j is symbol 16k+j
det_rel[47:0]           out    reliabilities, bits [3j+2:3j] for symbol 16k+j
sts_rx_rst              out    the crossing is in reset (either side)
sts_drop                out    one-cycle pulse for each dropped unit
sts_idle                out    no unit, pass, traceback or window is pending
scan_en, test_mode      in     test controls
scan_in[9:0]            in     scan chain inputs
scan_out[9:0]           out    scan chain outputs
======================  =====  =================================================

A det beat is transferred at a rising edge with ``det_valid`` and
``det_ready`` both 1, and its fields hold while ``det_valid`` is 1 and
``det_ready`` is 0. A window is eight consecutive beats of one track, beat k
carrying symbols 16k to 16k+15. Windows of one track arrive in order, and
the windows of different tracks interleave freely, but never within a
window. A lost beat has ``det_bits`` and ``det_rel`` at 0.

4 Channel partition
===================

4.1 Sample crossing
-------------------

Two fakeregfile_128x64 macros form a ring of four slots of 64 words, slots 0
and 1 in macro 0 and slots 2 and 3 in macro 1. The rx side writes one word a
cycle on ``rx_clk`` and the core side reads on ``core_clk``. The crossing
unit is a window (a slot pair in one macro) when P is 128 and a slot when P
is 64 (section 4.2), so that a unit always holds whole passes.

The rx side counts sample times as the interface specification states. For
each full unit it loads a tag register with the block number, the unit's
index within the block and a segment-start bit, and then toggles the unit's
full flag. The tag stays stable until the core side returns the unit, so it
crosses as qualified data. The core side reads the unit ceil(8/E) times and
returns it by toggling the unit's free flag. The toggles pass through
two-stage synchronizers.

The core side keeps the next expected tag. A unit whose tag is not the
expected one, or has its segment-start bit set, ends the segment of every
track and starts a new one. The sample times between the expected tag and
the received one are reported as lost beats when they fall in the block of
the last unit received or in the block of the new one. An rx reset and a
run stop end the segment too, and the rest of the block in progress is then
reported as lost. A unit that the core side is reading when an rx reset
arrives is read to its end first: the crossing keeps its read mapping and
holds its half of the reset handshake until the unit is returned, so that
the engines never see words of another unit. The run stop is handed to the
rx side through a four-phase handshake, and the rx side echoes it at the
edge at which it stops counting and drops its partial unit. The scheduler
ends the segment once the echo has arrived, so that every unit completed
before the stop is still detected. An rx side that shows no edge for 1,024
core cycles, or is in reset, is not waited for, and a unit that arrives from
it later is returned unread.

A reset on either side clears both halves of every toggle pair and their
synchronizer stages through a reset handshake. The rx side holds its half in
reset until the core side has acknowledged its own reset through a
synchronizer, and the core side does likewise, so that no phantom full or
free slot survives a reset on one side. The rx side clears its full toggles
and its Gray drop count only while the core side is known to wait (in a
core reset, or once the core side has echoed the rx request), and the core
side keeps waiting until its synchronized copies of them read 0. The reset
therefore does not depend on the order in which the synchronizers resolve. ``smp_ready`` is the output of an rx
register that is cleared asynchronously by either reset, so it falls before
the first rx edge after assertion. A window of 128 sample times lasts 512
ns at 250 MHz, which is 537 core cycles.

4.2 Pass scheduling
-------------------

Track t is served by engine t mod E for its whole life, so that its
survivor history never moves. A pass covers P sample times of one track,
where P is 128 for E of 4 or 5 and 64 for E of 2 or 3. The core side reads
a unit one word a cycle and broadcasts each word to every engine, and each
engine takes the byte of its current track. Passes run in rounds: in round
r of a unit, engine e runs track rE + e when that track exists. Engines run
in lockstep, so one read port feeds them all, and a unit is read ceil(8/E)
times.

Between passes an engine rotates its active context (16 path metrics and
the reliability window) with the stored contexts of its other tracks in at
most 2 cycles. A round therefore takes P + 2 cycles, and the partition's
capacity is 8P / (ceil(8/E) (P + 2)) samples a core cycle. The following
table gives it for each E at 1.05 GHz, against the eight tracks' 2.0
Gsample/s.

===  ===  ======  =========================  =================
E    P    Rounds  Busy cycles of 537 a unit  Capacity (GS/s)
===  ===  ======  =========================  =================
2    64   4       528 (per 128 samples)      2.04
3    64   3       396                        2.72
4    128  2       260                        4.14
5    128  2       260                        4.14
===  ===  ======  =========================  =================

E = 5 adds no rate over E = 4 in lockstep, and E = 2 keeps a margin of 2%.
A round starts only when every engine that takes part has its soft-output
bank free (section 4.4). When the top stops taking det beats the engines
stall at round boundaries, and the crossing then drops units.

4.3 Detection
-------------

This section defines the detector's output bit for bit. The reference model
implements it, and the RTL must match it on every symbol.

**Trellis.** The recorded bits b(n) of a track map to x(n) = 2 b(n) - 1. The
expected sample for sample time n is e(n) = h0 x(n) + h1 x(n-1) + h2 x(n-2)
+ h3 x(n-3) + h4 x(n-4), saturated to [-128, 127], with the taps from
``TARGET``. The state after sample n is the 4-bit value S(n) = {b(n),
b(n-1), b(n-2), b(n-3)}, b(n) in the most significant bit. A branch into
state s from predecessor p = {s[2:0], d}, d in {0, 1}, has the 5-bit index
i = {s[3], p}, that is {b(n), b(n-1), b(n-2), b(n-3), b(n-4)}, and its
expected sample E[i] uses tap hj on bit i[4-j]. The 32 values E[i] form a
table that is rebuilt whenever ``TARGET`` changes.

**Branch metrics.** For a received sample y (8-bit two's complement),
BM[i] = min(63, abs(y - E[i]) >> METRIC_SHIFT).

**Add-compare-select.** Path metrics PM[s] are 10-bit numbers taken modulo
1024. The word length is ceil(log2(2 x 4 x 63)) + 1 = 10 by the formula of
"Performance Analysis and High-Speed Design of PSS-type Viterbi Algorithm",
section 4.1.3, with memory 4 and a largest branch metric of 63. For each
state s at sample n:

- p0 = {s[2:0], 0} and p1 = {s[2:0], 1};
- m0 = PM[p0] + BM[{s[3], p0}] and m1 = PM[p1] + BM[{s[3], p1}], modulo 1024;
- D = m0 - m1 modulo 1024, read as a 10-bit two's complement number;
- the decision is d[s] = 1 when D > 0 and 0 otherwise (a tie keeps p0);
- the metric difference is delta[s] = abs(D), and the new PM[s] is m0 or
  m1 by the decision.

**Best state.** The best state is found by a fixed tree of 2-way modulo
comparisons over the 16 new metrics: level 1 compares states (0,1), (2,3)
up to (14,15), and each later level compares the winners of neighbouring
pairs in order. Of a pair (a, b), a wins when PM[a] - PM[b] modulo 1024,
read as a signed number, is at most 0.

**Reliability window.** Each state holds a window of U = 16 positions, each
a bit and a 3-bit reliability, position 0 the newest. At sample n, with
survivor predecessor ps = p_d[s] and competitor pc = p_(1-d[s]), and
q[s] = min(7, delta[s] >> REL_SHIFT):

- position 0 of the new window of s is (s[3], 7);
- position j from 1 to 15 takes the bit and reliability of position j-1 of
  ps, and where that bit differs from position j-1 of pc the reliability
  becomes min(reliability, q[s]).

After sample n the window of the best state at its position 15 gives the
soft estimate (bit, reliability) of sample n - 15.

**Segments.** At the first sample of a segment every PM and every window
position (bit and reliability) is 0. The soft estimates of the first 15
samples of a segment have no output, and those of the last 15 are never
produced; both are covered by the rule below.

**Traceback.** The decisions d[s] of every step are kept. For each pass k
of P samples the decided bits come from the state that is best after the
last sample of pass k+1: from that state S, for n from the last sample of
pass k+1 down to the first of pass k, the decided bit of sample n is S[3]
and S becomes {S[2:0], d_n[S]}. The last pass of a segment is instead
traced back from the best state after its own last sample.

**Soft output.** The output bit of sample n is the traced-back bit. Its
reliability is the soft estimate's reliability when the two bits agree,
and 0 when they differ. The first 16 and the last 16 samples of a segment,
and every dropped sample time, get reliability 0 (dropped sample times go
out as lost beats, bits 0).

**Settings.** ``TARGET``, ``METRIC_SHIFT`` and ``REL_SHIFT`` are sampled at
the start of each pass and held for the pass.

4.4 Detector engine
-------------------

An engine takes one sample a cycle while a pass runs. Its units follow the
decoder organization of "Design of a Convolutional Encoder and Viterbi
Decoder ASIC for Continuous and Burst Mode Communications" (branch metric,
add-compare-select, path metric storage, survivor storage, timing and
control). They are listed in pipeline order in the following table.

=============  ==============================================================
Unit           Function
=============  ==============================================================
BMU            the 32 branch metrics of the sample, from the engine's copy
               of the expected-sample table, in two registered stages (the
               difference, then its magnitude, shift and saturation)
ACSU           16 add-compare-select cells on 10-bit modulo metrics, with
               registered decisions and differences (the magnitude of the
               difference is taken in the next stage)
RLU            the register-exchange reliability window of 16 states by 16
               positions, and a pipelined best-state tree that carries its
               winners' oldest positions along with their indices
SMU            survivor decisions in the engine's fakeregfile_128x64, four
               steps of 16 decisions a word, two banks a track, and a
               look-ahead traceback of four steps a cycle
SOU            soft estimates in the engine's fakeregfile_64x64, sixteen
               symbols a word, merged with the traceback bits and read out
               as det beats
Context store  path metrics and windows of the engine's other tracks in
               flops, rotated between passes. Positions 0 to 3 of a window
               always equal the state's bits with reliability 7, so they are
               not stored, and a track takes 931 bits rather than 1,184
=============  ==============================================================

Three one-cycle recursions cannot be pipelined. The ACS loop runs from the
path metric registers through the modulo add, the difference-sign compare
and the select back to the same registers, with the butterfly wires inside
it. The traceback loop runs from the survivor macro's clock through its
access time and four chained state selections into the state register. The
read address steps down one word a cycle and does not depend on the state.
Each step shifts its decision into the state's least significant bit, so
the selections are built with look-ahead: the first uses the registered
state, each later one selects among the candidates that the known state
bits leave, and each new decision drives only the last 2:1 level of the
next selection. The RLU update is the third, fed by the registered
decisions and differences.

After pass k+1 of a track the traceback starts at the pass's best final
state, reads pass k+1 (P steps of merge) and decodes pass k, four steps a
cycle, so it takes P/2 cycles while the engine runs its next pass. The
decoded bits are merged into the soft-output bank of pass k, which is then
read out as a window (P = 128) or as the second half of one (P = 64). The
soft-output memory holds two banks of P symbols a track when P is 128 and
three when P is 64, so that the first half of a window is not overwritten
before its second half is decoded. The following table gives the memory use
for every E.

===  ===  ============  ==================  ==================  ==========
E    P    Tracks an     Survivor words      Soft-output words   Busy of
          engine        (2 banks a track)                       537
===  ===  ============  ==================  ==================  ==========
2    64   4             128 of 128          48 of 64 (3 banks)  528
3    64   3             96 of 128           36 of 64 (3 banks)  396
4    128  2             128 of 128          32 of 64 (2 banks)  260
5    128  2             128 of 128          32 of 64 (2 banks)  260
===  ===  ============  ==================  ==================  ==========

4.5 Output arbiter
------------------

The arbiter sends whole windows from the engines in round-robin order. Lost
windows and lost half windows from the core side of the crossing take their
turn like an engine. A partition produces 2.0 Gsample/s, which is 0.12
beats a core cycle.

4.6 Partition internals
-----------------------

The partition is built from the units in the following table.

================  ===========================================================
Module            Function
================  ===========================================================
sova_xing         the crossing: rx-side counting, tags, drops and
                  ``smp_ready``; the ring of two macros; toggle handshakes
                  and the reset handshake; the core-side read port
sova_sched        core side: expected tag, segment ends, lost windows,
                  rounds and the sample broadcast, run stop
sova_engine       one detector engine (E copies)
sova_outarb       round-robin window arbiter and the det port registers
================  ===========================================================

The crossing offers the oldest full unit to the scheduler with its tag
(``unit_valid``, ``unit_block[31:0]``, ``unit_slot[2:0]``, the index of the
unit's first slot within its block, and ``unit_first``, set on the first
unit after a reset, a run start or a realignment). The scheduler reads word
w of that unit with ``rd_en`` and ``rd_word``, gets ``rd_data`` one cycle
later, and returns the unit with a one-cycle ``unit_done``. The crossing
also gives ``rx_in_reset`` (level, core domain, rising once the unit being
read is returned), ``rx_reset_status`` (which drives ``sts_rx_rst`` at once),
``rx_running`` (the echo of the run handshake), ``rx_clock_idle`` and
``drop_pulse`` (one core cycle for each dropped unit). The crossing's ``run``
input comes from the scheduler.

For each round the scheduler waits until a unit is offered and every
engine that takes part shows ``eng_ready``. It then pulses ``pass_start``
to every engine, with ``pass_take`` for each engine that has a track in the
round, ``pass_first`` where the pass begins a segment of that track, and
the unit's block and slot. The P words follow on P consecutive cycles
starting two cycles after ``pass_start``, with ``smp_valid`` set. When a
segment ends the scheduler pulses ``seg_end`` once, after the last round
of the segment has started, and every engine then traces back the last
pass of each of its tracks from its stored best state, emits the remaining
windows, and starts each track's next pass afresh. An engine shows
``eng_idle`` when it holds no pass, traceback or window. Lost windows are
emitted by the scheduler through the arbiter, and lost halves of a window
(P = 64) by the engine within that window.

Each engine emits whole windows of eight beats on a valid and ready port
(``win_valid``, ``win_ready``, ``win_track``, ``win_block``,
``win_window``, ``win_lost``, ``win_last``, ``win_bits``, ``win_rel``) with
the same meaning as the det port. The arbiter grants a whole window at a
time, round-robin over the engines and the scheduler's lost windows.

5 Top level
===========

5.1 Product code
----------------

The field is GF(2^8) with the polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
and alpha = 0x02. A Reed-Solomon codeword of length n with n - k parity
bytes has its bytes c_0 to c_(n-1) in order (track order for rows, row
order for columns), byte c_i at the locator alpha^(n-1-i), so that
c(x) = c_0 x^(n-1) + ... + c_(n-1). Every codeword has the roots alpha^0
to alpha^(n-k-1), and the syndromes are S_j = c(alpha^j) for j from 0 to
n-k-1. Encoding is systematic: the data bytes come first and the parity
bytes are the remainder of the data polynomial times x^(n-k) divided by the
generator (x - alpha^0) ... (x - alpha^(n-k-1)). The test data are encoded
rows first, then columns, so that rows 56 to 63 are also row codewords.

A byte is an erasure when the least reliability of its eight bits is below
``ERASE_THRESH``, when any of its sample times was lost, when its track is
disabled in ``TRACK_EN``, or when its window never arrived. A window that
arrives after its partition was excused for the block is discarded, so its
bytes stay erased. Decoding is erasure-only, in three passes: rows, columns,
rows. In a pass each codeword with at least one and at most n - k erasures
is corrected and the flags of its erased bytes are cleared. The values
come from the Forney algorithm over
all n - k syndromes of the codeword as it stands: with the erased locators
X_l, the erasure locator L(x) = (1 + X_1 x) ... (1 + X_e x), the syndrome
polynomial S(x) = S_0 + S_1 x + ... + S_(n-k-1) x^(n-k-1) and the
evaluator W(x) = S(x) L(x) modulo x^(n-k), the value
X_l W(1/X_l) / L'(1/X_l) is added to the erased byte. The form matters
where an unflagged wrong byte is present, because other forms then write
other values into a block that leaves with ``bm_error``. A codeword with
more erasures than n - k is left as it is. After the third pass the block is
uncorrected (``bm_error``) when any flag is still set or any row or column
syndrome is not zero, so that a wrong byte that was not flagged is caught by
the spare syndromes.

5.2 Block management
--------------------

The top holds up to 14 blocks in the interleave buffer, in a ring of block
slots. The oldest block held is the head. A window of block B from
partition p is written to the slot of B when B is from the head to the head
plus 13. Beats of a block before the head are discarded, and a partition
whose next block is 14 or more after the head waits. When a slot is given
to a new block, its flag words are set to all erased, so that a window that
never arrives stays erased. Each slot counts the beats that each partition
has delivered. The completion, excuse, lost block and run stop rules are in
the interface specification, section 4.

5.3 Units
---------

The top's units are listed in the following table.

==================  ==========================================================
Unit                Function
==================  ==========================================================
Receive (4)         Below each partition. Flags erasures by byte, gathers a
                    window into one 128-bit word and its 16 flags, and writes
                    them to the partition's buffer pair. The macros have no
                    write mask, so each flag word (the flags of eight windows)
                    is updated by read-modify-write through the arbiter.
Interleave buffer   Eight fakeram_256x128. Macros 2p and 2p+1 hold partition
                    p's tracks. A block slot holds 32 data words and 4 flag
                    words a partition, so the buffer holds 14 blocks. An
                    arbiter orders receive writes, decoder reads and
                    corrections, and output reads.
Erasure decoder     Syndromes, erasure locator and Forney evaluation over
                    GF(2^8), one engine shared by the row and column passes,
                    with read-modify-write corrections. A block arrives
                    every 2,150 core cycles.
Output              Reads the data in track order, packs 56-byte track
                    columns into 128-bit words, and drives bm through the
                    port flops and a two-entry skid buffer.
Registers           Request and acknowledge handshake on reg_clk, register
                    file on core_clk.
Block control       Head, slot ring, beat counts, excuses, lost blocks and
                    the run stop closing.
==================  ==========================================================

6 Memories
==========

The 48 macros are the kit's fake SRAMs, listed in the following table. Their
views are typical-only, so their timing carries a 10% derate and figures
that rest on them are estimates.

==================  ===================  ============  ==========  ======
Use                 Kit macro            Size (um)     Clocks      Count
==================  ===================  ============  ==========  ======
Sample crossing     fakeregfile_128x64   8.36 x 33.6   rx, core    8
Survivor decisions  fakeregfile_128x64   8.36 x 33.6   core        16
Soft output         fakeregfile_64x64    8.36 x 28.0   core        16
Interleave buffer   fakeram_256x128      16.72 x 84.0  core        8
==================  ===================  ============  ==========  ======

Every macro sits behind a wrapper module, and the project's own behavioural
models (``rtl/mem/``) stand for the kit's views, because the shipped models
do not match the LEF pins. A read returns the word at the address that was
registered at the rising edge, at the next edge. A two-port macro read and
written at one address in one cycle returns the old word.

7 Port budgets
==============

Port budgets are given as the time taken outside the level, in ps, and
count from the mean clock arrival at the port registers, except the sample
interface, which counts from the ``rx_clk(p)`` pin because the front end
forwards that clock with the samples. Every port has a BUFx4_ASAP7_75t_R
driver and a 10 fF load. The top's budgets are listed in the following
table.

=========================  =========  ======  ======  ===========================
Ports                      Clock      Input   Output  Counted from
=========================  =========  ======  ======  ===========================
smp(p)_data, _valid,       rx_clk(p)  1400            rx_clk(p) pin
_sync, _block
smp(p)_ready               rx_clk(p)          1400    rx_clk(p) pin
bm_ready                   core_clk   480             mean arrival
bm_data, _valid, _last,    core_clk           480     mean arrival
_error
cfg_req, _we, _addr,       reg_clk    4000            mean arrival
_wdata
cfg_ack, cfg_rdata         reg_clk            4000    mean arrival
=========================  =========  ======  ======  ===========================

The partition's budgets follow from the top's. The sample pins pass through
the top to the partition's north pins with one port buffer on the data and
about 2 um of wire, so the partition takes the top's 1400 ps plus 50 ps for
that buffer. The core_clk ports face the top's receive units, register file
and reset tree, whose wires to a partition pin run up to about 150 um, so
the top keeps 60% of the period on each side and the partition 40%. Because
every ``det_`` output and every ``ctl_`` input is registered at the
partition pin, the partition's 381 ps holds a clock-to-output, a port
buffer and the wire to the pin with room to spare. The partition's budgets
are listed in the following table.

=========================  =========  ======  ======  ===========================
Ports                      Clock      Input   Output  Counted from
=========================  =========  ======  ======  ===========================
smp_data, _valid, _sync,   rx_clk     1450            rx_clk pin
_block
smp_ready                  rx_clk             1450    rx_clk pin
core_rst, ctl_*,           core_clk   571             mean arrival
det_ready
det_*, sts_*               core_clk           571     mean arrival
=========================  =========  ======  ======  ===========================

Scan ports take 30% of their chain clock's period outside the level in
both modes, which is 3000 ps in shift mode. Because scan data moves only
at the 10 ns shift clock, the scan port paths are multicycle paths in
functional mode, with as many cycles of their clock as one shift cycle
lasts (11 of core_clk, 3 of rx_clk). These multicycle paths are safe. A
scan input reaches only the scan inputs of flops, which no flop captures
in functional mode because ``scan_en`` is held at 0 there (case analysis),
and a scan output is read by the tester only in shift mode, which times
both at the 10 ns shift clock. The minimum delay of every budget is 0.

The other exceptions are few. Crossings between ``rx_clk`` and
``core_clk`` in a partition, and between ``reg_clk`` and ``core_clk`` at
the top, pass through two-stage synchronizers or as qualified data, and
are bounded to one core period (952 ps) with no hold check. At the top the
core reset tree also reaches the partitions' rx side, which gets the same
bound. The reset ports are asserted asynchronously and bounded likewise.
Reset assertion clears ``cfg_ack``, ``cfg_rdata``, ``bm_valid`` and
``smp(p)_ready`` through gates, and those port-to-port paths get their
output budget on top of the 952 ps bound.

The layout runs read a third file for each level. It holds ``test_mode``
at 0 and leaves ``scan_en`` free, so that the shift paths get hold repair,
and gives ``scan_en`` one shift cycle (10 ns) for setup. The sign-off modes
hold both by case analysis and do not read it.

8 Floorplan
===========

8.1 Partition
-------------

The partition outline is frozen. It was sized from the frozen synthesis,
so that the placement utilization (standard cells and taps over the core
less the macros) is 58% once every flop has its scan twin, and the
floorplan script holds it as numbers. A later netlist changes the
utilization that the floorplan reports, not the outline. The derivation
is given in the following table for ENGINES = 4.

===================================  ===============  ========================
Item                                 Value            Source
===================================  ===============  ========================
Standard cells                       64,960           synthesis
Registers (scan twins)               16,485 (16,461)  synthesis, scan swap
Standard cell area                   9,682 um2        synthesis
Scan swap gain                       1,201 um2        SDFHx1 1.350 um against
                                                      DFFHQNx1 1.080 um wide
Taps                                 1.2%             tap pitch 25 um
Placed cell area                     11,014 um2       (9,682 + 1,201) x 1.012
Macro area                           2,622 um2        six 8.36 x 33.6 and four
                                                      8.36 x 28.0
Core area                            21,612 um2       2,622 + 11,014 / 0.58
Core                                 149.904 x        0.54 um rows, 0.054 um
                                     144.180          sites
Die                                  152.064 x        1.08 um core margin,
                                     146.340          22,253 um2
===================================  ===============  ========================

The partition is therefore about 8% wider and taller than the first
outline of 140 x 135 um, because synthesis gives 3% more cells than the
estimate and the scan twins add 12% to the cell area. The 58% target is
judged on the floorplan's figure, because it is the one that sized the
outline. Repair, the clock tree and hold buffers add cells later, and the
utilization report gives the placed and routed figures beside it. The crossing pair stands at the north edge
centre. Each pair places its west macro mirrored (MY), so that both pin
edges face a 14.1 um channel and the pair is 30.816 um wide (section 12
gives the reason for the odd width). The four engine pairs stand at the
south edge, two stacked from the west edge and two from the east edge,
which leaves a 26.6 um gap at the south edge centre for the output arbiter
and the south pins. The survivor macro of every engine stands on the outer
side of its pair, away from the gap, because a traceback loop placed
beside the crowded gap spread over both sides of its macro. Each engine's ACS and
RLU array is placed above its pair. Macros have a 1 um halo, and rows are
cut there. The channel of every pair carries a partial placement blockage
of 50%, so that room stays free for the hold buffers that the macro inputs
will need once the clock tree is built (about five buffers an input). At
70% the channels were filled to their limit and global routing overflowed
at their mouths and along the macro pins.

The pins are placed as in the following table. They sit on M3 and M5
(north and south) at a spacing of two tracks.

==============================================  ======  ====================
Pins                                            Count   Region
==============================================  ======  ====================
smp_*, rx_clk, rx_rst_n                         101     north, the crossing
                                                        pair's channel
det_*, ctl_*, sts_*, core_clk, core_rst,        167     south, the gap
scan_*, test_mode                                       between engine pairs
==============================================  ======  ====================

The partition routes on M2 to M6. One third of the M6 tracks (763 of
2,287 at a 0.064 um pitch) is blocked across the full width, so that the
top can run chip buses across the row of partitions on them. A kept track
must keep the kit's M6 spacing table from every M6 shape of the level for
a chip wire of the minimum width on it (72 nm from metal wider than 32 nm,
so from the supply straps). The abstract leaves those tracks open. The
blocked tracks are spread over the tracks that the M6 supply straps leave
free, except those over the engine
pairs and the crossing pair. Over a row of macros M6 is the only
horizontal layer that the partition has, because the macros block M1 to
M4, so every track there is left to the partition. A track counts as over
the macros where it crosses them for more than 10% of the core width.

8.2 Top
-------

The four partitions stand in a row along the north edge, west to east in
instance order, 6 um below the die edge, with 10 um channels between them
and a 5 um margin at each side. The width follows from the partition, and
is 2 x 5 + 4 x 152.064 + 3 x 10 = 648.256 um, rounded up to the 0.054 um
site, plus 2 x 1.08 um of core margin, which gives 650.430 um against the
first outline of 600 um. The height stays at 260 um, so the die is
169,112 um2. The floorplan script holds the outline as numbers. Below each partition its
two fakeram_256x128 stand upright 12 um under the partition, the west one
mirrored, with a 14 um channel between them, under the same 50% partial
blockage. The receive unit lies in the strip between the RAM tops and the
partition's south pins and in the pair channel. The strip must be 12 um
high, because its wires and clock leaves detoured round each other at
6 um, and the routed top then missed setup by 156 ps. The strip of 10.6 um
below the RAMs and the space between the RAM pairs hold the erasure
decoder, the output unit and the register unit. Each sample, rx clock and rx reset pin stands straight
above the partition pin that its net reaches, on the same layer and track.
The 6 um strip above the row holds their port buffers, because the
partitions leave only the bus tracks of M6 to horizontal wires over them,
and a first route with the pins spread over a region and a 2 um strip
overflowed there. The pin regions are listed in the following table.

==============================================  ============================
Pins                                            Region
==============================================  ============================
smp(p)_*, rx_clk(p), rx_rst_n(p)                north, above partition p's
                                                own sample pins
bm_*, core_clk, core_rst_n                      south, 120 um at the centre
cfg_*, reg_clk, reg_rst_n                       west, lower half
scan_*, test_mode                               east, lower half
==============================================  ============================

The top routes on M2 to M7.

9 Clock structure
=================

The clock trees are built in the next stage. Placement times the clocks
as ideal, with the uncertainties of section 2 and 5% OCV. The macro clock
pins form the scheduled groups, which the tree taps ahead of the last
buffer and clock gate stages of the register tree, so that they run early
by the planned offset. The groups are found by query, as in the following
table.

============  =========  ===============================================  ======
Group         Level      Members                                          Offset
============  =========  ===============================================  ======
xing_write    partition  ``wclk`` of the fakeregfile_128x64 whose         -60 ps
                         ``wclk`` and ``rclk`` nets differ
xing_read     partition  ``rclk`` of the same two macros                  -60 ps
engine_ram    partition  both clocks of the other fakeregfile_128x64 and  -60 ps
                         of every fakeregfile_64x64
ilv_ram       top        ``clk`` of every fakeram_256x128                 -60 ps
============  =========  ===============================================  ======

A planned offset is the midpoint of its SS and FF values, so -60 ps is
expected to land near -75 ps at SS and -45 ps at FF. The register trees
aim at 380 ps of insertion in a partition and 650 ps from the top's root.

Skew across levels is the spread of the clock arrivals, midway between
early and late, at every register of both levels outside the scheduled
groups, on extracted wires, in each mode at SS and at FF. It is held to
120 ps and is judged by flat timing, which reads both levels' netlists and
parasitics together. The top's clock report gives only the top's share,
with each partition counted at its pin's arrival plus the latest clock
path of its view, because the partition's own spread is not in the view.

At the top each partition's ``core_clk`` pin is a scheduled member too.
Its plan at each corner is minus the partition's insertion, read from the
partition's timing view as its latest clock-tree path at a 40 ps input
slew, so that the partition's registers land with the top's. The pin is
fed from a tap near the root through a line of BUFx6f repeaters about
70 um apart, and a chain of eight BUFx4 at the top's root delays the top's
own registers by enough for the earliest partition tap. The partitions'
``rx_clk`` pins stay on their port nets, because the top has no rx-clock
register.

10 Power grid
=============

The static IR drop limit of 2.5% is split into 1.0% inside a partition and
1.5% at the top. The grid is listed in the following table.

=====  ===========  =======  ========  =======  ============================
Layer  Direction    Width    Spacing   Pitch    Use
=====  ===========  =======  ========  =======  ============================
M1     horizontal   0.018    rows      0.54     rails, both levels
M2     horizontal   0.018    rows      0.54     rails, both levels
M5     vertical     0.120    0.072     3.6      straps, partition
M5     vertical     0.120    0.072     1.08     over the register files
M5     vertical     0.120    0.072     5.4      straps, top
M6     horizontal   0.288    0.096     5.4      straps, the partition's pins
M7     vertical     0.544    0.096     5.4      top only, the top's pins
=====  ===========  =======  ========  =======  ============================

Widths, spacings and pitches are in um. The register files and RAMs carry
their supplies as M4 bars, which M5 straps join over the macro. Each
register file draws about 3 mW, and with the partition's 5.4 um pitch one
strap of each net crossed it and dropped 1.9% there, so the register files
get M5 straps of their own at 1.08 um, joined to M4 and M6. The partition's
other straps stand at 3.6 um, because the cells at the short row ends
beside the macros dropped 1.07% at 5.4 um. The top's
M7 straps join the partitions' M6 pins. The V6 cuts between M6 and M7 are
placed at a 0.078 um pitch, because the default cut arrays break the
cut spacing rule.

The chip is assumed to deliver the supply to the top's M7 straps along
their whole length, from its own M8 and M9 mesh, so the M7 straps are the
top's supply pins and the drop analysis feeds every one of them. The
figures hold only where the chip's mesh joins every M7 strap of both
nets.

Each partition draws about 155 mA at SS, and the top may drop 10.5 mV
(1.5% of 0.7 V). With M7 at a 10.8 um pitch the top dropped 2.50% on VDD
and 2.75% on VSS (run t18). The drop map showed that 16 of the 17.5 mV lay
in the partitions' M6 pins between the nearest M7 pair and the pin's
middle, where the analysis takes each partition's current in, and little
in M7 or the V6 cuts. The M7 pitch is therefore 5.4 um, so that a pair
crosses every 5.4 um of each M6 pin, and the M7 offset is chosen so that
one VDD and VSS pair stands within 0.15 um of every partition's middle.
With that grid the top drops 0.65% on both nets, with each partition
drawing its own run's 109.3 mW (sign-off run s05).

11 Test and scan
================

Scan is full. After the floorplan every DFFHQNx1 to DFFHQNx3 is replaced
by SDFHx1 to SDFHx3 of the same threshold, whose SE pin joins
``scan_en``. The first stages of the two-stage synchronizers and the
reset synchronizers (asynchronous flops with no scan twin) stay off the
chains, as does ``smp_ready``'s register. After global placement the
chains are stitched by location, one clock root a chain, as a snake over
10 um bands cut into chains of equal length. SDFH has only a QN output, so
every chain inverts at each flop. ``scan_en`` is buffered as a tree by
placement repair, with a fan-out limit of 24. The chains are listed in the
following table.

=========  ==========================  ========  =========================
Level      Bits                        Clock     Flops a chain
=========  ==========================  ========  =========================
sova_chan  scan_in/scan_out[8:0]       core_clk  1,801 to 1,806
sova_chan  scan_in/scan_out[9]         rx_clk    211
sova_top   bits 10p to 10p+9           as above  partition p's chains
sova_top   bits 40 to 46               core_clk  1,170 to 1,173
sova_top   bit 47                      reg_clk   80
=========  ==========================  ========  =========================

Every chain holds at most 2,000 flops. The floorplan check
(``make check-floorplan``) traces each chain from its ``scan_in`` port
to its ``scan_out`` port through any buffers that repair added.

12 Routing and hand-off
=======================

Both levels are routed after their clock trees. Global routing keeps a
quarter of every layer's tracks in reserve (M2 to M6 in the partition, M2
to M7 at the top). One repair round then sizes and buffers on global-route
parasitics and is routed again incrementally, because nets rerouted around
crowded spots can undo a round's repair. Every data port keeps a buffer of
its own through each repair, because setup repair takes port buffers out,
and the floorplan check fails a data port whose net has no buffer. Filler cells of every
threshold close the rows before detailed routing. At the top, repair on
global routes puts about 4,400 buffers on the nets into and over the
partitions and RAMs, and the incremental route left them overflowing the
RAM channels under the middle partitions, so the top is routed globally
once more in full after repair.

An ECO stage works on the routed database. It first retunes the scheduled
taps on extracted wires, because the tree stage chose them on estimated
wires. A member that lands more than 10 ps from its plan at SS or FF gets
its tap on the tree net whose extracted arrival, plus the tap's measured
delay, lands nearest the plan, or else another drive of its tap buffer.
The moved nets are routed again, and up to three such passes run. The
stage then extracts the database and, only where setup or hold misses,
repairs on the extracted parasitics, takes the wires off the nets of
changed or moved cells and routes them again. The kit gives one set of
extraction rules, so SS and FF share one SPEF.

The register files' pins are 24 nm squares on M4 at the macro edge,
between M4 supply bars that end 48 nm short of it. Where an M3 track
crosses a pin 11 nm from the edge, its access via breaks the end-of-line
spacing to the bars, and a first route left 883 such violations at two
macros. Every macro pair therefore starts 72 nm past a multiple of
144 nm, and the pair channel is 14.096 um, so that the pair width stays a
multiple of 144 nm and all pairs see the tracks alike.

The hand-off views of both levels are written by ``make handoff`` from the
routed databases, as listed in the following table, each level with a
manifest of its files, corners and runs. Each Liberty view is written in
a session with only its corner loaded, from the level's SDC without
``set_driving_cell``, because the driving cell would count into every arc.
The top also reads the partition's views from ``build/sova_chan/abstract/``,
which the flow writes the same way.

=========================  ==============================================
View                       File under ``build/handoff/<level>/``
=========================  ==============================================
LEF abstract               ``<level>.lef``
Liberty, SS, FF and TT     ``<level>_ss.lib`` and the others
GDS                        ``<level>.gds``
Netlist                    ``<level>.v``
Parasitics                 ``<level>.spef`` (one RC set for every corner)
Constraints                ``<level>.func.sdc``, ``<level>.shift.sdc``
=========================  ==============================================

The abstract blocks M1 to M5 over the whole partition and M6 but for a
band round each bus track as wide as the M6 spacing table's largest
spacing on both sides of a minimum-width wire. Inside the band it shows
the partition's own M6 shapes at their real size, so that a chip router
sees thin wires at the minimum spacing and wide metal at the table's.
The partition row stands on the 64 nm M6 pitch at the top, so that the
windows lie on the top's tracks. No window lies within 2.7 um of
the partition's south or north edge, because the top's wires to the
partition's edge pins use M6 there and closed the window nearest the edge
in runs t18 and t20. The top's global routing takes all of M6's capacity
over the partitions, so that none of its own wires runs in a window. The GDS is merged from the DEF
and the kit's cell layouts, with the register files and RAMs as empty
cells, since the kit gives them no layout.

13 Budgets and margins
======================

The budgets of the design are listed in the following table with the
margin that the plan derives and the figure measured so far. Measured
figures are from the routed and extracted databases of runs c26 and t25
of the run table, at SS with 5% OCV unless stated.

==========================  ============================  =====================
Item                        Budget or derivation          Measured
==========================  ============================  =====================
Partition rate              8P / (ceil(8/E) (P + 2))      2.0 Gsample/s taken
                            x 1.05 GHz = 4.14 Gsample/s   with no lost beat
                            at E = 4, against 2.0         (bench workload run)
Partition setup             952 ps less 30 ps and 5% OCV  +39.1 ps slack
Top setup                   952 ps less 30 ps and 5% OCV  +39.1 ps slack
Flat setup, both levels     952 ps less 30 ps and 5% OCV  +39.1 ps slack
Hold at FF                  8 ps of uncertainty           +4.3 and +9.0 ps,
                                                          +4.5 ps flat
Partition clock tree        380 ps insertion, 60 ps skew  296.4 and 26.7 ps
Top clock tree              650 ps from the root, 60 ps   554.6 and 41.2 ps
                            skew, 120 ps across levels    61.9 ps across levels
Scheduled groups            within 20 ps of plan          at most 12.9 ps
Hold buffers                under 7% of cell area         1.84% and 2.71%
Cells                       63,000 a partition,           64,960 and about
                            35,000 top logic              40,000 at synthesis
Partition utilization       58% at the floorplan          58.0% (59.3% placed,
                                                          61.1% routed)
Channels                    at most 12 um                 10.08 um
IR drop                     1.0% partition, 1.5% top      sign-off runs
==========================  ============================  =====================
