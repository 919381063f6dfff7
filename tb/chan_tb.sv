// ============================================================================
// chan_tb.sv  Self-checking partition testbench of sova_chan
// ============================================================================

`timescale 1ns / 1fs

module chan_tb;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int BLOCK_WORDS  = 512;
  localparam int BLOCK_BEATS  = 256;
  localparam int WINDOW_WORDS = 128;
  localparam int CASE_MAX     = 24;
  localparam int PREAMBLE     = 40;
  localparam int PLAN_MAX     = 2 * (CASE_MAX * BLOCK_WORDS + PREAMBLE);
  localparam int QUEUE_MAX    = 2 * CASE_MAX * 32;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES  = 400;
  localparam int RX_RST_BOUND = 18;
  localparam int QUIET_CYCLES = 300;
  localparam int READY_GRACE  = 64;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk         = 1'b0;
  logic         core_rst         = 1'b1;
  logic         rx_clk           = 1'b0;
  logic         rx_rst_n         = 1'b0;
  logic [63:0]  smp_data         = 64'h0;
  logic         smp_valid        = 1'b0;
  logic         smp_sync         = 1'b0;
  logic [31:0]  smp_block        = 32'h0;
  wire          smp_ready;
  logic         ctl_run          = 1'b0;
  logic [29:0]  ctl_target       = 30'h0;
  logic [1:0]   ctl_metric_shift = 2'd0;
  logic [1:0]   ctl_rel_shift    = 2'd0;
  wire          det_valid;
  logic         det_ready        = 1'b0;
  wire  [2:0]   det_track;
  wire  [31:0]  det_block;
  wire  [1:0]   det_window;
  wire          det_lost;
  wire          det_last;
  wire  [15:0]  det_bits;
  wire  [47:0]  det_rel;
  wire          sts_rx_rst;
  wire          sts_drop;
  wire          sts_idle;
  logic         scan_en          = 1'b0;
  logic         test_mode        = 1'b0;
  logic [9:0]   scan_in          = 10'h0;
  wire  [9:0]   scan_out;

  sova_chan dut (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .smp_data         (smp_data),
    .smp_valid        (smp_valid),
    .smp_sync         (smp_sync),
    .smp_block        (smp_block),
    .smp_ready        (smp_ready),
    .ctl_run          (ctl_run),
    .ctl_target       (ctl_target),
    .ctl_metric_shift (ctl_metric_shift),
    .ctl_rel_shift    (ctl_rel_shift),
    .det_valid        (det_valid),
    .det_ready        (det_ready),
    .det_track        (det_track),
    .det_block        (det_block),
    .det_window       (det_window),
    .det_lost         (det_lost),
    .det_last         (det_last),
    .det_bits         (det_bits),
    .det_rel          (det_rel),
    .sts_rx_rst       (sts_rx_rst),
    .sts_drop         (sts_drop),
    .sts_idle         (sts_idle),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  // det_p<n>.hex holds {det_rel, det_bits} for one uninterrupted run of all
  // blocks, ordered by block, window, track and beat.
  int           part;
  logic [31:0]  meta    [0:6];
  logic [63:0]  smp_mem [0:CASE_MAX*BLOCK_WORDS-1];
  logic [63:0]  det_mem [0:CASE_MAX*BLOCK_BEATS-1];
  int           case_blocks;
  logic [31:0]  case_first;

  // ==========================================================================
  // Options
  // ==========================================================================

  int           opt_rx_reset;
  int           opt_stop;
  int           opt_core_reset;
  real          rx_period_ns = 4.0;

  `include "tb_common.svh"

  // ==========================================================================
  // Rx clock
  // ==========================================================================

  initial begin : rx_clock
    wait (clocks_go);
    #0.73;
    forever begin
      #(rx_period_ns / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  // ==========================================================================
  // Expected beats
  // ==========================================================================

  // One queue a track, because the windows of different tracks interleave.
  typedef struct packed {
    logic [31:0] block;
    logic [1:0]  window;
    logic [2:0]  beat;
    logic        lost;
    logic [63:0] word;
  } beat_t;

  beat_t        queue_mem  [8][QUEUE_MAX];
  int           queue_head [8];
  int           queue_tail [8];

  function automatic void queue_clear();
    for (int t = 0; t < 8; t++) begin
      queue_head[t] = 0;
      queue_tail[t] = 0;
    end
  endfunction

  function automatic int queue_left();
    int left;
    left = 0;
    for (int t = 0; t < 8; t++)
      left += queue_tail[t] - queue_head[t];
    return left;
  endfunction

  // Blocks 0 to blocks-1 of the case leave as block numbers base onward.
  // The segment ends at sample time seg_end (a window boundary), and the
  // sample times from seg_end to lost_to leave as lost beats. A segment that
  // ends before the case does traces its last pass back from that pass's
  // own end, and the model gives then the case's bits with the last 16
  // symbols at reliability 0 (checked with model/detect.py --drop and --stop
  // for the clean case at the ends used by the runs).
  function automatic void expect_blocks(int blocks, logic [31:0] base, int seg_end, int lost_to);
    beat_t beat;
    int    start;
    for (int b = 0; b < blocks; b++)
      for (int w = 0; w < 4; w++)
        for (int t = 0; t < 8; t++)
          for (int k = 0; k < 8; k++) begin
            start        = b * BLOCK_WORDS + w * WINDOW_WORDS;
            beat.block   = base + b;
            beat.window  = w[1:0];
            beat.beat    = k[2:0];
            if (start + WINDOW_WORDS <= seg_end) begin
              beat.lost = 1'b0;
              beat.word = det_mem[((b * 4 + w) * 8 + t) * 8 + k];
              if (start + WINDOW_WORDS == seg_end && seg_end < case_blocks * BLOCK_WORDS && k == 7)
                beat.word[63:16] = 48'h0;
            end else if (start < lost_to) begin
              beat.lost = 1'b1;
              beat.word = 64'h0;
            end else begin
              continue;
            end
            queue_mem[t][queue_tail[t]] = beat;
            queue_tail[t]++;
          end
  endfunction

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  // Entry k sends case word plan_index[k] with block base plan_base[k], or a
  // word with random data and no sync where plan_index[k] is -1.
  int           plan_index [PLAN_MAX];
  logic [31:0]  plan_base  [PLAN_MAX];
  int           plan_count = 0;
  int           feed_next  = 0;
  int           feed_end   = 0;
  int           data_fed   = 0;
  int           words_offered = 0;
  int           words_taken   = 0;
  int           rx_reset_at   = -1;
  int           rx_reset_left = 0;
  bit           rx_reset_done = 1'b0;
  bit           rx_release_edge = 1'b0;
  bit           rx_hold       = 1'b0;
  int           rx_edges      = 0;
  realtime      ready_grace_until = 0;

  function automatic void plan_preamble();
    for (int n = 0; n < PREAMBLE; n++) begin
      plan_index[plan_count] = -1;
      plan_base[plan_count]  = 32'h0;
      plan_count++;
    end
  endfunction

  function automatic void plan_words(int words, logic [31:0] base);
    for (int n = 0; n < words; n++) begin
      plan_index[plan_count] = n;
      plan_base[plan_count]  = base;
      plan_count++;
    end
  endfunction

  always @(posedge rx_clk) begin : feeder
    int index;

    // transfer at this edge
    if (smp_valid) begin
      words_offered++;
      if (smp_ready)
        words_taken++;
    end

    // ready rule, judged once the resets have acted
    if (rx_edges < 4)
      rx_edges++;
    if (rx_edges < 4) begin
      rx_release_edge = 1'b0;
    end else if (rx_release_edge) begin
      check(smp_ready == 1'b0, "smp_ready is 1 at the first rx edge after rx reset release");
      rx_release_edge = 1'b0;
    end
    if (rx_edges < 4)
      ;
    else if (!rx_rst_n || core_rst)
      check(smp_ready == 1'b0, "smp_ready is 1 at an rx edge in reset");
    else if ($realtime > ready_grace_until)
      check(smp_ready == 1'b1, "smp_ready is 0 out of reset");

    // rx reset pulse of 12 cycles while the front end goes on
    if (rx_reset_left > 0) begin
      rx_reset_left--;
      if (rx_reset_left == 0) begin
        rx_rst_n          <= 1'b1;
        rx_release_edge    = 1'b1;
        ready_grace_until  = $realtime + READY_GRACE * rx_period_ns;
      end
    end else if (!rx_reset_done && rx_reset_at >= 0 && data_fed == rx_reset_at) begin
      rx_reset_done = 1'b1;
      rx_reset_left = rx_hold ? 0 : 12;
      rx_rst_n     <= 1'b0;
      $display("rx reset after %0d words at %0.3f ns", data_fed, $realtime);
    end

    // next word
    if (feed_next < feed_end) begin
      index = plan_index[feed_next];
      smp_valid <= 1'b1;
      if (index < 0) begin
        smp_sync  <= 1'b0;
        smp_data  <= {$urandom, $urandom};
        smp_block <= $urandom;
      end else begin
        smp_sync  <= (index % BLOCK_WORDS) == 0;
        smp_data  <= smp_mem[index];
        smp_block <= (index % BLOCK_WORDS) == 0 ? plan_base[feed_next] + index / BLOCK_WORDS : $urandom;
        data_fed++;
      end
      feed_next++;
    end else begin
      smp_valid <= 1'b0;
      smp_sync  <= 1'b0;
    end
  end

  task automatic feed(int from, int to);
    @(posedge rx_clk);
    feed_next = from;
    feed_end  = to;
    wait (feed_next >= feed_end);
    @(posedge rx_clk);
  endtask

  // ==========================================================================
  // Output port
  // ==========================================================================

  always @(posedge core_clk) begin : ready_driver
    det_ready <= (opt_ready_pct == 0) || (($urandom % 100) >= opt_ready_pct);
  end

  // Beats are judged from a few cycles after each core reset release, and
  // only against the expected queues of the run segment in progress.
  bit           judging   = 1'b0;
  bit           stalled   = 1'b0;
  logic [89:0]  held_fields;
  bit           window_open  = 1'b0;
  logic [2:0]   window_track;
  int           beats_seen = 0;
  int           lost_seen  = 0;
  int           extra      = 0;
  int           mismatches = 0;
  int           drops_seen = 0;
  bit           drops_allowed = 1'b0;

  function automatic logic [89:0] det_fields();
    return {det_track, det_block, det_window, det_lost, det_last, det_bits, det_rel};
  endfunction

  function automatic void take_beat();
    beat_t want;
    int    track;
    track = det_track;
    beats_seen++;
    if (det_lost)
      lost_seen++;

    // whole windows, one track at a time
    if (window_open)
      check(det_track == window_track, $sformatf("track %0d beat inside a window of track %0d", track, window_track));
    window_open  = !det_last;
    window_track = det_track;

    if (queue_head[track] == queue_tail[track]) begin
      extra++;
      fail($sformatf("extra beat: track %0d block 0x%08h window %0d lost %0d", track, det_block, det_window, det_lost));
      return;
    end
    want = queue_mem[track][queue_head[track]];
    queue_head[track]++;
    checks++;
    if (det_block != want.block || det_window != want.window || det_lost != want.lost ||
        det_last != (want.beat == 3'd7) || {det_rel, det_bits} != want.word) begin
      mismatches++;
      fail($sformatf("track %0d: got block 0x%08h window %0d lost %0d last %0d word %016h, want block 0x%08h window %0d beat %0d lost %0d word %016h",
                     track, det_block, det_window, det_lost, det_last, {det_rel, det_bits},
                     want.block, want.window, want.beat, want.lost, want.word));
    end
  endfunction

  always @(posedge core_clk) begin : det_monitor
    if (!judging) begin
      stalled     = 1'b0;
      window_open = 1'b0;
    end else begin
      // fields hold under stall
      if (stalled)
        check(det_valid && det_fields() == held_fields, "det beat changed or withdrawn while det_ready was 0");
      stalled     = det_valid && !det_ready;
      held_fields = det_fields();

      // status with a beat pending
      if (det_valid)
        check(!sts_idle, "sts_idle is 1 while a beat is offered");
      if (sts_drop) begin
        drops_seen++;
        check(drops_allowed, "sts_drop pulsed where no unit is dropped");
      end

      if (det_valid && det_ready)
        take_beat();
    end
  end

  // ==========================================================================
  // Reset status
  // ==========================================================================

  // sts_rx_rst must rise within RX_RST_BOUND core cycles of an rx reset
  // (one rx and three core cycles to cross, then two registers) and be 0
  // once both sides have been out of reset for QUIET_CYCLES.
  int           rx_low_cycles  = 0;
  bit           rx_rst_seen    = 1'b0;
  int           quiet_cycles   = 0;
  int           rx_resets_seen = 0;

  always @(posedge core_clk) begin : status_monitor
    if (!rx_rst_n) begin
      rx_low_cycles++;
      if (sts_rx_rst && !rx_rst_seen) begin
        rx_rst_seen = 1'b1;
        if (judging) begin
          rx_resets_seen++;
          check(rx_low_cycles <= RX_RST_BOUND,
                $sformatf("sts_rx_rst rose %0d core cycles after the rx reset", rx_low_cycles));
        end
      end
      if (judging && rx_low_cycles == RX_RST_BOUND + 1)
        check(rx_rst_seen, "sts_rx_rst did not follow the rx reset");
    end else begin
      rx_low_cycles = 0;
      rx_rst_seen   = 1'b0;
    end
    quiet_cycles = (!rx_rst_n || core_rst) ? 0 : quiet_cycles + 1;
    if (judging && quiet_cycles > QUIET_CYCLES)
      check(!sts_rx_rst, "sts_rx_rst is 1 out of reset");
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // beats are judged from 4 cycles after the release
  task automatic release_core_reset();
    core_rst <= 1'b0;
    ready_grace_until = $realtime + READY_GRACE * rx_period_ns;
    cycles(4);
    judging  <= 1'b1;
    cycles(40);
  endtask

  // core reset with the run cleared, then the run set again
  task automatic core_reset_pulse();
    @(posedge core_clk);
    judging  <= 1'b0;
    core_rst <= 1'b1;
    ctl_run  <= 1'b0;
    cycles(RESET_CYCLES);
    release_core_reset();
    ctl_run  <= 1'b1;
  endtask

  // the front end starts once the crossing has been ready a while
  task automatic wait_ready();
    int count;
    count = 0;
    while (count < 16) begin
      @(posedge rx_clk);
      count = smp_ready ? count + 1 : 0;
    end
  endtask

  task automatic check_at_rest(string where);
    check(sts_idle && !det_valid, $sformatf("partition not idle %s", where));
  endtask

  // Every expected beat arrives, then sts_idle holds for IDLE_CYCLES.
  task automatic drain(string where);
    int waited;
    int idle;
    waited = 0;
    while (queue_left() > 0 && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    idle = 0;
    while (idle < IDLE_CYCLES && waited < 200000) begin
      @(posedge core_clk);
      waited++;
      idle = sts_idle ? idle + 1 : 0;
    end
    check(queue_left() == 0, $sformatf("%0d expected beats missing %s", queue_left(), where));
    check(idle >= IDLE_CYCLES, $sformatf("sts_idle did not hold %s", where));
  endtask

  // The case is sent again whole once the crossing is ready, with block
  // numbers that go on from the first pass.
  task automatic send_case_again(string rest_where, string drain_where);
    int from;
    wait_ready();
    check_at_rest(rest_where);
    from = plan_count;
    expect_blocks(case_blocks, case_first + case_blocks, case_blocks * BLOCK_WORDS, 0);
    plan_preamble();
    plan_words(case_blocks * BLOCK_WORDS, case_first + case_blocks);
    feed(from, plan_count);
    ctl_run <= 1'b0;
    drain(drain_where);
  endtask

  function automatic int window_floor(int words);
    return (words / WINDOW_WORDS) * WINDOW_WORDS;
  endfunction

  function automatic int block_ceil(int words);
    return ((words + BLOCK_WORDS - 1) / BLOCK_WORDS) * BLOCK_WORDS;
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    int all_words;
    int seg_end;

    // options
    read_common_options();
    if (!$value$plusargs("part=%d", part))
      part = 0;
    if (!$value$plusargs("rx_reset=%d", opt_rx_reset))
      opt_rx_reset = -1;
    if ($value$plusargs("rx_hold=%d", opt_rx_reset))
      rx_hold = 1'b1;
    if (!$value$plusargs("stop=%d", opt_stop))
      opt_stop = -1;
    if (!$value$plusargs("core_reset=%d", opt_core_reset))
      opt_core_reset = -1;

    // case files
    meta[0] = 0;
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    case_blocks = int'(meta[0]);
    case_first  = meta[1];
    if (case_blocks < 1 || case_blocks > CASE_MAX || part < 0 || part > 3) begin
      abort_run($sformatf("case %s partition %0d: bad or missing meta.hex (%0d blocks)", case_name, part, case_blocks));
    end
    all_words = case_blocks * BLOCK_WORDS;
    $readmemh({"tests/cases/", case_name, $sformatf("/smp_p%0d.hex", part)}, smp_mem, 0, all_words - 1);
    $readmemh({"tests/cases/", case_name, $sformatf("/det_p%0d.hex", part)}, det_mem, 0,
              case_blocks * BLOCK_BEATS - 1);
    ctl_target       = meta[2][29:0];
    ctl_metric_shift = meta[3][1:0];
    ctl_rel_shift    = meta[4][1:0];
    queue_clear();
    $display("case %s partition %0d: %0d blocks from 0x%08h, core %0.4f ns, rx %0.3f ns, ready %0d%%",
             case_name, part, case_blocks, case_first, core_period_ns, rx_period_ns, 100 - opt_ready_pct);
    clocks_go = 1'b1;

    // reset, first with the synchronizers bypassed, then rx side first
    test_mode = 1'b1;
    cycles(RESET_CYCLES);
    check(!smp_ready && !det_valid && !sts_drop, "outputs not at rest in reset with test_mode");
    test_mode = 1'b0;
    cycles(RESET_CYCLES);
    rx_rst_n <= 1'b1;
    cycles(RESET_CYCLES);
    release_core_reset();
    check_at_rest("after reset");
    ctl_run <= 1'b1;
    wait_ready();

    if (opt_rx_reset >= 0 && rx_hold) begin
      // The rx reset is held and the front end stops with it. The partition
      // does not wait for a side in reset, so the segment must end and the
      // rest of the block leave lost while the reset is still held. After
      // the release the case is sent again from block 4 on.
      seg_end = window_floor(opt_rx_reset);
      rx_reset_at = opt_rx_reset;
      expect_blocks(case_blocks, case_first, seg_end, block_ceil(seg_end + 1));
      plan_preamble();
      plan_words(opt_rx_reset + 24, case_first);
      drops_allowed = 1'b1;
      feed(0, plan_count);
      drain("with the rx reset held");
      drops_allowed = 1'b0;
      check(!rx_rst_n && rx_resets_seen == 1, "rx reset not held or not seen");
      rx_reset_left = 1;
      wait (rx_rst_n);
      send_case_again("after the rx reset", "after the run");
    end else if (opt_rx_reset >= 0) begin
      // The unit being written at the rx reset is dropped and the rest of
      // its block leaves lost. The tape goes on, and from the next block on
      // the case is sent again as a new segment.
      seg_end = window_floor(opt_rx_reset);
      rx_reset_at = opt_rx_reset;
      expect_blocks(case_blocks, case_first, seg_end, block_ceil(seg_end + 1));
      expect_blocks(case_blocks, case_first + case_blocks, all_words, 0);
      plan_preamble();
      plan_words(all_words, case_first);
      plan_words(all_words, case_first + case_blocks);
      drops_allowed = 1'b1;
      feed(0, plan_count);
      drops_allowed = 1'b0;
      check(words_taken < words_offered, "no word refused during the rx reset");
      check(drops_seen <= 1, $sformatf("%0d drops for one partial unit", drops_seen));
      check(rx_resets_seen == 1, "sts_rx_rst not seen for the rx reset");
      ctl_run <= 1'b0;
      drain("after the run");
    end else if (opt_stop >= 0) begin
      // The run stops inside a block, which ends the segment at the last
      // whole unit, and the rest of the block leaves lost. After a core
      // reset the case is sent again whole.
      seg_end = window_floor(opt_stop);
      expect_blocks(case_blocks, case_first, seg_end, block_ceil(seg_end + 1));
      plan_preamble();
      plan_words(opt_stop, case_first);
      feed(0, plan_count);
      // the partial unit is dropped, which sts_drop reports once
      @(posedge core_clk);
      drops_allowed = 1'b1;
      ctl_run <= 1'b0;
      drain("after the run stop");
      drops_allowed = 1'b0;
      check(drops_seen == 1, $sformatf("%0d drops for one partial unit at the run stop", drops_seen));
      core_reset_pulse();
      send_case_again("after the core reset", "after the second run");
    end else if (opt_core_reset >= 0) begin
      // A core reset in mid-run ends everything in flight: what left before
      // it must match the case, and the case sent again afterwards whole.
      expect_blocks(case_blocks, case_first, all_words, 0);
      plan_preamble();
      plan_words(opt_core_reset, case_first);
      feed(0, plan_count);
      core_reset_pulse();
      $display("core reset after %0d words, %0d beats taken", opt_core_reset, beats_seen);
      check(beats_seen > 0, "no beat left before the core reset");
      queue_clear();
      send_case_again("after the core reset", "after the second run");
    end else begin
      // one uninterrupted run of the whole case
      expect_blocks(case_blocks, case_first, all_words, 0);
      plan_preamble();
      plan_words(all_words, case_first);
      feed(0, plan_count);
      check(words_taken == words_offered, $sformatf("%0d of %0d words taken", words_taken, words_offered));
      ctl_run <= 1'b0;
      drain("after the run");
    end

    finish_run();
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    $display("checks %0d, failures %0d, beats %0d, lost %0d, mismatches %0d, extra %0d, drops %0d, words %0d of %0d",
             checks, failures, beats_seen, lost_seen, mismatches, extra, drops_seen, words_taken, words_offered);
    close_run(beats_seen > 0);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    #400000;
    abort_run("watchdog expired");
  end

endmodule
