.. ===========================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ===========================================================================

==========================
Caliban-SOVA design review
==========================

1 Scope
=======

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it: normal operation, limits, errors, mode changes
and the budgets. A second reading of the plan against the requirements
added findings R19 to R22. Each finding below gives the failing case, its
severity, the fix that the specification now carries (or the reason for
none), and the test or run that covers it. Where a test or run is not yet
in place, the status column says so.

2 Findings
==========

The findings are listed in the following table. Severity is serious where
data would leave wrong without ``bm_error`` or the design would stop, and
minor otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 30 26

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - A run of exactly 512 samples a track never finishes block 0, because
       window k is traced back only after pass k+1. After a dropped slot the
       previous window's traceback reads stale decisions of pass k-1.
     - Segment ends at a gap, an rx reset, a run stop and a realignment.
       The last pass is traced back from its own best final state, and the
       16 symbols on each side of a gap get reliability 0. A block with a
       gap may leave with ``bm_error``.
     - Bench: a run of exactly one block ends with ``bm_last`` and matches
       the model. A run with one dropped unit a block: every byte that
       differs from the written data is in a block with ``bm_error``.
   * - R2
     - serious
     - ``bm_ready`` low for 50 us drops about 117 slots. A toggle carries no
       count, so the core side cannot tell one lost slot from 117, and
       later blocks join two tape codewords with no byte flagged.
     - Every unit carries a tag (block number and slot) that stays stable
       while the unit is full. Blocks are aligned by ``smp_sync``.
     - Bench: ``bm_ready`` low for 1 cycle, 100 cycles, 50 us and 300 us,
       rx clocks at 250.0, 249.9, 249.8 and 249.7 MHz. Every block is
       checked against the written data.
   * - R3
     - serious
     - A 40 ns ``rx_rst_n`` pulse resets only the rx half of the toggles.
       The core side sees a phantom full slot and the rx side counts five
       free slots on a four-slot ring. ``smp_ready`` stays high for two rx
       edges after a core reset.
     - The crossing is one reset domain. A reset handshake clears both
       halves of every toggle pair, and ``smp_ready`` is cleared
       asynchronously by either reset.
     - Bench: each reset alone, in mid-traffic, with an access in the first
       cycle after it ends (passes). Crossing test: rx reset of 1 cycle and
       40 ns at both toggle parities, and a core reset, each followed by a
       30 us stall, with no phantom unit (passes at four clock ratios).
   * - R4
     - serious
     - With ``rx_clk3`` absent, partitions 0 to 2 fill all 14 block slots in
       28.7 us and the output stops for good.
     - A partition is excused, and its columns erased, while its tracks are
       all disabled, while its rx reset is seen, or when the leader is 4
       blocks ahead. A sticky status bit is set.
     - Bench: ``rx_clk3`` held low all run, stopped mid-run, and partition
       3 disabled. Blocks leave with its columns erased and
       ``STATUS.EXCUSED`` set.
   * - R5
     - serious
     - A row with two erasures and one wrong byte of high reliability
       spends both RS(32,30) syndromes on the erasures, writes two wrong
       values and clears their flags. The block leaves without
       ``bm_error``.
     - After the last pass every row and column syndrome must be zero,
       else ``bm_error``.
     - Bench case r5_reliable_error: one confident wrong byte with two row
       erasures, and one in a clean block. Both give ``bm_error``.
   * - R6
     - serious
     - The 256x128 macros have no write mask. A flag word holds the flags
       of eight windows, so the eighth window's write erases the others'.
     - Flag words are updated by read-modify-write through the buffer
       arbiter.
     - Bench case r6_eight_erasures: one erased byte in each of tracks 0 to
       7 in distinct rows. All are corrected and ``bm_error`` stays 0.
   * - R7
     - serious
     - At E of 2 and 3 (P = 64), pass 2j+2 overwrites the merged first half
       of window j before pass 2j+1 is decoded.
     - Three soft-output banks a track when P is 64, and a per-E memory
       table.
     - Partition simulation at ENGINES 2 and 3 compared with the model,
       with drops, resets and run stops (passes), and the engine test with
       half-lost windows at P = 64 (passes).
   * - R8
     - minor
     - In lockstep, E = 5 detects 4.14 Gsample/s, not 5.25, and E = 2
       detects 2.04, a margin of 2%.
     - The rate formula 8P / (ceil(8/E) (P + 2)) x 1.05 GHz is stated.
     - Partition simulation at ENGINES 2 over 192 slots: no lost beat, 2.000
       Gsample/s, the input rate.
   * - R9
     - minor
     - The plan gave 128 survivor words for every E, while E = 3 uses 96.
     - Per-E memory table.
     - The specification's memory table.
   * - R10
     - serious
     - Blocks counted from a core-domain run start let two asynchronous
       partitions start one or more samples apart, so a row mixes tape
       positions and its correction writes wrong bytes silently.
     - ``smp_sync`` marks the first word of each block, and
       ``smp_block`` gives its number (R19). An off-spacing sync ends the
       segment and realigns.
     - Bench: rx clocks at different phases and about 100 ppm apart, run
       started at a random cycle.
   * - R11
     - serious
     - Engine macros at the south end of a 35 um column cannot face north:
       their pins are on the long edge, and rotated they need 61.6 um.
     - Each macro pair stands upright side by side, one mirrored, pin edges
       facing across a channel of about 14 um that holds their logic.
     - CI floorplan check of orientation and pin side (passes). Placed runs
       c12 and t8 with no global-route overflow.
   * - R12
     - serious
     - An offset of -80 ps at SS made of skipped buffer and gate delay is
       about -45 ps at FF, 35 ps from plan.
     - A planned offset is the midpoint of its SS and FF values (-60 ps,
       about -75 and -45). Macro hold is derived at FF.
     - Scheduled-group table at SS and FF from the routed databases
       (``make clocks-routed``): in the partition engine_ram and
       xing_write are within 12 ps of plan at both corners, and xing_read
       misses by 23.0 ps at SS and 26.1 ps at FF (run c22, listed in
       ``signoff/pending``); the top's ilv_ram is within 14.2 ps (run
       t18). FF hold report at the macro inputs (``make
       report-macro-hold``): +25.1 ps in the partition (c22), +60.1 ps at
       the top (t18).
   * - R13
     - minor
     - The crossing macros' write ports had no offset, so about 576 pins
       miss hold by about 25 ps at FF.
     - Group xing_write on the crossing macros' write clocks.
     - FF hold report on the crossing write pins: +14.9 ps over 272 pins
       (run c22, ``make report-macro-hold``).
   * - R14
     - minor
     - The plan's 58% counts cells over core less macros, while the
       command's ``utilisation_pct`` reads about 64% for the same layout.
     - The definition is stated, and the floorplan check reports both.
     - CI floorplan check, which reports both (59.5% and 64.4% in run
       c12).
   * - R15
     - serious
     - Four chained 16:1 selections after a 240 ps derated macro access
       give about 1,190 ps of logic, against 952 ps.
     - Look-ahead traceback: the first selection uses the registered state
       and each new decision drives only the last 2:1 level of the next.
     - Placed timing at SS through the traceback state register with the
       derated macro view: +70.9 ps in run c12.
   * - R16
     - serious
     - A sample budget counted from the mean register arrival hides the rx
       tree, so a sample changing at the pin edge misses hold at about 260
       port flops while the check passes.
     - Sample budgets count from the ``rx_clk`` pin.
     - FF hold report on the ``smp_`` inputs with the pin reference:
       +14.9 ps in the partition (c22) and +30.3 ps at the top's ports
       (t18).
   * - R17
     - not adopted
     - The locked cell ceilings (126,000 and 70,000) let the size check pass
       up to 1.5 times that.
     - None. Each ceiling is twice the level's estimate, because synthesis
       settings alone move the count by half. The planned sizes are tracked
       by the cell count in the run record and by the choice of ENGINES.
     - Cell count at first synthesis in the run record.
   * - R18
     - not adopted
     - The limits carry no goals on clock latency and skew and no partition
       port budgets.
     - None. The command's clock figures count one level's registers, so
       insertion from the top root and skew across levels need the flat
       view, which the project's own clock report gives.
     - Own clock report on the routed databases (``make clocks-routed``)
       and flat timing across the levels (``make report-flat``): the
       partition meets insertion and skew (run c22); the top meets its
       own skew and insertion, and across levels 581.1 ps of insertion
       and 122.3 ps of skew at SS against 650 and 120 (run t18, listed in
       ``signoff/pending``).
   * - R19
     - serious
     - Each partition numbered blocks from its own first sync. After an rx
       reset of one partition at block 100 it tags the next block 0 while
       the others tag it 101, and it is excused for good. A run started
       near a sync leaves one partition a block ahead for the whole run,
       and every row mixes two tape blocks.
     - The front end gives the tape block number on ``smp_block`` with
       every sync. Tags, ``det_block`` and the top's block control use it,
       so partitions rejoin and start by number.
     - Bench: rx reset of one partition in mid-traffic, and a run started
       at a random cycle with the rx clocks apart.
   * - R20
     - serious
     - At E = 4 the ring dropped single 64-word slots. After one dropped
       slot every later pass straddled two windows, and a window could
       leave only after its second bank was overwritten.
     - At E of 4 and 5 the crossing allocates, hands over and drops whole
       windows (a slot pair in one macro), and every unit starts at a unit
       boundary of the block.
     - Bench: one dropped unit a block, and the ``bm_ready`` stalls of R2.
   * - R21
     - serious
     - A run stopped in mid-block left a block that no partition completed
       and none was excused for, so it and every later block waited
       forever.
     - At a run stop each partition reports the rest of the block in
       progress as lost, and the top, once every partition is idle, closes
       every held block with its missing windows erased. A new run starts
       only after that.
     - Partition test: run stop in mid-block, and a late run stop with a
       slow rx clock (pass). Top unit test: closing after a stop (passes).
       A top-level bench run with a stop in mid-block is not yet written.
   * - R22
     - serious
     - An 8-bit block number repeats every 524 us, so a 600 us output stall
       lost 256 blocks with no ``bm_error`` word, and exactly 256 dropped
       blocks looked consecutive.
     - Block numbers are 32 bits in the tags, ``det_block`` and the lag
       compare. Every block number that was skipped leaves as a lost block
       of zeros with ``bm_error``, without decoding, so the backlog clears.
     - Bench: the 300 us stall run checks that every block number leaves
       once and in order.
   * - R23
     - minor
     - The reset target (8, 16, 0, -16, -8) has no DC response, so its
       all-zeros and all-ones bit patterns both expect samples near 0. A
       dropout (samples scaled toward 0) is then decided with full
       reliability and often wrongly, so its bytes are not erased and the
       block leaves with ``bm_error`` instead of being corrected.
     - None yet. Erasing a dropout needs a signal that the detector does
       not have, such as a dropout flag from the front end or an amplitude
       check, which is an architecture change. Noise bursts are erased as
       planned.
     - Found by the case generator, which makes its erasures with noise
       bursts for this reason. Open.
   * - R24
     - major
     - A unit that the crossing completed before a run stop, and that waits
       behind the unit being read, is returned unread by the scheduler after
       the stop. It is reported as a lost window with no ``sts_drop`` pulse,
       where section 4.1 of the design specification has every unit
       completed before the stop detected.
     - Fixed in release 1.1 by ECO run_stop. The scheduler took a unit
       offered after the stop had been taken as a stray from a restarted rx
       clock. A unit is now stray only when no run is on and no stop is
       armed or pending, and a pending stop waits until no unit is offered.
       The RTL of v1.0 stays frozen, and the change is the patch
       ``eco/run_stop/rtl.patch``, placed and routed as a functional ECO on
       the routed v1.0 partition (one gate added, one removed).
     - Found by the partition bench (``+case=long +drops +part=1
       +ready_pct=80 +seed=3``: 46 drops seen, 47 windows not delivered).
       On the patched RTL the run passes and is entry 5 of the partition's
       sign-off bench, beside run-stop phases with one to three completed
       units waiting, back-pressure past the stop, an rx clock silent past
       1,024 core cycles, and stops in the first cycle after an rx reset
       ends. On the frozen RTL the run still fails as recorded, and ``make
       test-misses`` keeps it for v1.0. Closed in 1.1.
   * - R25
     - major
     - After a run that ended at block x, a new run whose first block is
       x - 4 or lower, or 2^31 + 1 to 2^32 - 4 after a reset, leaves its
       first block with ``bm_error`` and with data that is not the tape's,
       although every window of it reached the top (interface specification,
       sections 3.3 and 4.3).
     - Fixed in release 1.3 by ECO restart. At a partition's first claim of
       a run ``ahead[p]`` took for a cycle the difference from the last
       run's position, and a step of 4 or more excused the other
       partitions for the head block. ``ahead[p]`` now stays 0 in the cycle
       after a first claim. The change is ``eco/restart/rtl.patch``, placed
       and routed as a functional ECO on the routed 1.2 top (20 gates in,
       4 out).
     - Top unit test cases ``reset_head``, ``rerun_head`` and the start
       sweep, which fail on the 1.2 RTL (``make test-misses``) and pass on
       the patched RTL (``make test-top``). Closed in 1.3.
   * - R26
     - major
     - After an rx reset the crossing can offer the unit that the rx side
       was writing, with its expected tag, when the cleared full toggle
       crosses before the rx request. Its partly written samples leave as
       ordinary det beats, and a cleared drop count can give spurious
       ``sts_drop`` pulses (design specification, section 4.1).
     - Fixed in release 1.3 by ECO restart. The rx side clears its toggles
       and drop count only while the core side is known to wait, and the
       core side waits until its synchronized copies read 0. The change is
       placed and routed as a functional ECO on the routed 1.2 partition
       (12 gates in, 5 out).
     - Crossing test ``rx-reset`` with ``rx_req`` 100 and 400 ps late over
       20 rx phases, which fails on the 1.2 RTL (``make test-misses``) and
       passes on the patched RTL (``make test-xing``). Closed in 1.3.
