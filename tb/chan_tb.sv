// ============================================================================
// chan_tb.sv  Self-checking testbench of the channel partition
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
  localparam int KEY_MAX      = 256;
  localparam int STEP_MAX     = KEY_MAX * WINDOW_WORDS;
  localparam int PLAN_MAX     = 40000;
  localparam int KEY_MARGIN   = 4;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES  = 400;
  localparam int RX_RST_BOUND = 18;
  localparam int QUIET_CYCLES = 300;
  localparam int READY_GRACE  = 64;
  localparam int SAFE_WORD    = 110;
  localparam int DRAIN_LIMIT  = 400000;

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

  `include "tb_common.svh"

  // ==========================================================================
  // Options
  // ==========================================================================

  int           part;
  int           opt_rx_reset;
  int           opt_stop;
  int           opt_core_reset;
  int           opt_rx_pause;
  int           opt_blocks;
  bit           opt_workload;
  bit           opt_top_ready;
  bit           opt_settings;
  bit           opt_realign;
  bit           opt_drops;
  bit           opt_noise;
  bit           rx_hold       = 1'b0;
  real          rx_period_ns  = 4.0;

  // ==========================================================================
  // Case data
  // ==========================================================================

  // det_p<n>.hex holds {det_rel, det_bits} of one uninterrupted run of the
  // case, ordered by block, window, track and beat.
  logic [31:0]  meta    [0:6];
  logic [63:0]  smp_mem [0:CASE_MAX*BLOCK_WORDS-1];
  logic [63:0]  det_mem [0:CASE_MAX*BLOCK_BEATS-1];
  int           case_blocks = 0;
  logic [31:0]  case_first;
  logic [29:0]  case_target;
  logic [1:0]   case_metric_shift;
  logic [1:0]   case_rel_shift;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit           rx_paused = 1'b0;

  initial begin : rx_clock
    wait (clocks_go);
    #0.73;
    forever begin
      #(rx_period_ns / 2.0);
      if (!rx_paused || rx_clk)
        rx_clk = ~rx_clk;
    end
  end

  // ==========================================================================
  // Window keys and settings
  // ==========================================================================

  // A key numbers the windows of a run from block key_base on.
  logic [31:0]  key_base;
  logic [29:0]  key_target       [KEY_MAX];
  logic [1:0]   key_metric_shift [KEY_MAX];
  logic [1:0]   key_rel_shift    [KEY_MAX];
  bit           key_split        [KEY_MAX];

  function automatic int block_key(logic [31:0] block, int window);
    logic [31:0] offset;
    offset = block - key_base;
    if (offset >= KEY_MAX / 4)
      return -1;
    return int'(offset) * 4 + window;
  endfunction

  // settings that the bench applies while no pass runs, from key on
  function automatic void settings_from(int key, logic [29:0] target, logic [1:0] metric_shift,
                                        logic [1:0] rel_shift);
    for (int k = key; k < KEY_MAX; k++) begin
      key_target[k]       = target;
      key_metric_shift[k] = metric_shift;
      key_rel_shift[k]    = rel_shift;
    end
  endfunction

  // ==========================================================================
  // Stream plan
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        sync;
    logic [31:0] block;
    logic [63:0] data;
    int          key;
    int          pos;
    int          change;
  } entry_t;

  entry_t       plan [PLAN_MAX];
  int           plan_count = 0;

  logic [29:0]  change_target       [16];
  logic [1:0]   change_metric_shift [16];
  logic [1:0]   change_rel_shift    [16];
  int           change_count = 0;

  function automatic void plan_put(logic valid, logic sync, logic [31:0] block, logic [63:0] data,
                                   int key, int pos);
    if (plan_count >= PLAN_MAX)
      $fatal(1, "stream plan overflow");
    plan[plan_count] = '{valid, sync, block, data, key, pos, -1};
    plan_count++;
  endfunction

  // words that no count takes, some of them not valid
  function automatic void plan_noise(int words);
    for (int n = 0; n < words; n++)
      plan_put(($urandom % 8) != 0, 1'b0, $urandom, {$urandom, $urandom}, -1, 0);
  endfunction

  // Random samples follow the recorded-bit model of the case generator: a
  // random bit stream through the target taps, noise of a random amplitude,
  // and now and then a word of full-scale bytes.
  logic [4:0]   noise_bits [8];

  function automatic logic [63:0] noise_word(logic [29:0] target, int amplitude);
    logic [63:0] word;
    int          sum;
    int          tap;
    for (int t = 0; t < 8; t++) begin
      noise_bits[t] = {noise_bits[t][3:0], 1'($urandom)};
      sum = 0;
      for (int j = 0; j < 5; j++) begin
        tap = int'($signed(target[6*j +: 6]));
        sum += noise_bits[t][4-j] ? tap : -tap;
      end
      sum = sum + int'($urandom % (2 * amplitude + 1)) - amplitude;
      if (($urandom % 64) == 0)
        sum = ($urandom % 2) ? 127 : -128;
      sum = sum > 127 ? 127 : (sum < -128 ? -128 : sum);
      word[8*t +: 8] = sum[7:0];
    end
    return word;
  endfunction

  // One block of the stream: case block source, or random samples where
  // source is -1, cut after words.
  int           noise_amplitude = 20;

  function automatic void plan_block(int source, logic [31:0] number, int words);
    logic [63:0] data;
    int          key;
    for (int n = 0; n < words; n++) begin
      key  = block_key(number, n / WINDOW_WORDS);
      data = source >= 0 ? smp_mem[source * BLOCK_WORDS + n]
                         : noise_word(key_target[key < 0 ? 0 : key], noise_amplitude);
      plan_put(1'b1, n == 0, n == 0 ? number : $urandom, data, key, n % WINDOW_WORDS);
    end
  endfunction

  // the case from its first block on, numbered from number
  function automatic void plan_case(logic [31:0] number, int blocks);
    for (int b = 0; b < blocks; b++)
      plan_block(b % case_blocks, number + b, BLOCK_WORDS);
  endfunction

  // new settings at word SAFE_WORD of window key, where no pass runs
  function automatic void plan_change(int key, logic [29:0] target, logic [1:0] metric_shift,
                                      logic [1:0] rel_shift);
    for (int n = 0; n < plan_count; n++)
      if (plan[n].key == key && plan[n].pos == SAFE_WORD) begin
        change_target[change_count]       = target;
        change_metric_shift[change_count] = metric_shift;
        change_rel_shift[change_count]    = rel_shift;
        plan[n].change = change_count;
        change_count++;
        settings_from(key, target, metric_shift, rel_shift);
        return;
      end
    $fatal(1, "no word %0d in window %0d for a settings change", SAFE_WORD, key);
  endfunction

  // ==========================================================================
  // Sample feeder
  // ==========================================================================

  // Samples taken by the crossing, by key and position. Only the first
  // copy counts, because a unit sent again is returned unread.
  logic [63:0]  taken_word  [STEP_MAX];
  bit           taken_flag  [STEP_MAX];
  int           taken_count [KEY_MAX];

  int           feed_next     = 0;
  int           feed_end      = 0;
  int           data_fed      = 0;
  int           words_offered = 0;
  int           words_taken   = 0;
  int           rx_reset_at   = -1;
  int           rx_reset_left = 0;
  bit           rx_reset_done = 1'b0;
  bit           rx_release_edge = 1'b0;
  int           rx_edges      = 0;
  realtime      ready_grace_until = 0;
  realtime      first_word_at = 0;
  realtime      last_word_at  = 0;
  int           change_due    = -1;
  entry_t       offered;

  always @(posedge rx_clk) begin : feeder
    entry_t next;
    int     slot;

    // transfer at this edge
    if (smp_valid) begin
      words_offered++;
      if (smp_ready) begin
        words_taken++;
        if (offered.key >= 0) begin
          slot = offered.key * WINDOW_WORDS + offered.pos;
          if (!taken_flag[slot]) begin
            taken_flag[slot] = 1'b1;
            taken_word[slot] = offered.data;
            taken_count[offered.key]++;
          end
        end
      end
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
      next = plan[feed_next];
      smp_valid <= next.valid;
      smp_sync  <= next.sync;
      smp_data  <= next.data;
      smp_block <= next.block;
      offered    = next;
      if (next.key >= 0 || next.sync) begin
        if (data_fed == 0)
          first_word_at = $realtime;
        last_word_at = $realtime;
        data_fed++;
      end
      if (next.change >= 0)
        change_due = next.change;
      feed_next++;
    end else begin
      smp_valid <= 1'b0;
      smp_sync  <= 1'b0;
      offered.key = -1;
    end
  end

  // settings reach the core side from its own clock
  always @(posedge core_clk) begin : settings_driver
    if (change_due >= 0) begin
      ctl_target       <= change_target[change_due];
      ctl_metric_shift <= change_metric_shift[change_due];
      ctl_rel_shift    <= change_rel_shift[change_due];
      change_due        = -1;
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

  // The top's receive unit takes beats into a two-entry buffer whose ready
  // is registered, pops a window only after claiming its block slot, and
  // writes the window back before it looks at the next one.
  localparam int CLAIM_CYCLES = 3;
  localparam int WRITE_CYCLES = 7;

  int           top_count   = 0;
  int           top_wait    = 0;
  int           top_popped  = 0;
  bit           top_beats   = 1'b0;
  int           stall_left  = 0;

  always @(posedge core_clk) begin : ready_driver
    int  count_next;
    bit  pop;
    if (core_rst) begin
      top_count  = 0;
      top_wait   = 0;
      top_popped = 0;
      top_beats  = 1'b0;
      det_ready <= 1'b0;
    end else if (opt_top_ready) begin
      pop = top_beats && top_count != 0;
      count_next = top_count + (det_valid && det_ready) - pop;
      if (pop) begin
        top_popped++;
        if (top_popped == 8) begin
          top_beats  = 1'b0;
          top_popped = 0;
          top_wait   = WRITE_CYCLES;
        end
      end else if (!top_beats && top_wait > 0) begin
        top_wait--;
      end else if (!top_beats && top_wait == 0 && top_count != 0) begin
        top_wait = -CLAIM_CYCLES;
      end
      if (top_wait < 0) begin
        top_wait++;
        if (top_wait == 0)
          top_beats = 1'b1;
      end
      top_count  = count_next;
      det_ready <= count_next != 2;
    end else if (stall_left > 0) begin
      stall_left--;
      det_ready <= 1'b0;
    end else begin
      det_ready <= (opt_ready_pct == 0) || (($urandom % 100) >= opt_ready_pct);
    end
  end

  // ==========================================================================
  // Window recorder
  // ==========================================================================

  localparam int ST_NONE = 0;
  localparam int ST_DATA = 1;
  localparam int ST_LOST = 2;
  localparam int ST_FREE = 3;

  int           win_count  [8];
  int           win_key    [8][KEY_MAX];
  bit           win_lost   [8][KEY_MAX];
  logic [63:0]  win_word   [8][KEY_MAX][8];
  int           open_beats [8];
  int           open_key   [8];
  bit           open_lost  [8];
  logic [63:0]  open_word  [8][8];

  bit           judging    = 1'b0;
  bit           stalled    = 1'b0;
  logic [89:0]  held_fields;
  bit           window_open  = 1'b0;
  logic [2:0]   window_track;
  int           beats_seen = 0;
  int           lost_seen  = 0;
  int           drops_seen = 0;
  bit           drops_allowed = 1'b0;

  function automatic void recorder_clear();
    for (int t = 0; t < 8; t++) begin
      win_count[t]  = 0;
      open_beats[t] = 0;
    end
  endfunction

  function automatic logic [89:0] det_fields();
    return {det_track, det_block, det_window, det_lost, det_last, det_bits, det_rel};
  endfunction

  function automatic void take_beat();
    int track;
    int key;
    int beat;
    track = det_track;
    key   = block_key(det_block, det_window);
    beat  = open_beats[track];
    beats_seen++;
    if (det_lost) begin
      lost_seen++;
      check({det_rel, det_bits} == 64'h0, $sformatf("track %0d: lost beat with bits or reliabilities", track));
    end

    // whole windows, one track at a time
    if (window_open)
      check(det_track == window_track, $sformatf("track %0d beat inside a window of track %0d", track, window_track));
    window_open  = !det_last;
    window_track = det_track;

    if (key < 0) begin
      fail($sformatf("track %0d: block 0x%08h out of the run", track, det_block));
      return;
    end
    if (beat == 0) begin
      open_key[track]  = key;
      open_lost[track] = det_lost;
    end else begin
      check(key == open_key[track] && det_lost == open_lost[track],
            $sformatf("track %0d: block, window or lost flag changed in a window", track));
    end
    open_word[track][beat] = {det_rel, det_bits};
    check(det_last == (beat == 7), $sformatf("track %0d: det_last %0d on beat %0d", track, det_last, beat));
    if (det_last || beat == 7) begin
      if (win_count[track] > 0)
        check(open_key[track] > win_key[track][win_count[track] - 1],
              $sformatf("track %0d: block 0x%08h window %0d out of order", track, det_block, det_window));
      if (win_count[track] < KEY_MAX) begin
        win_key[track][win_count[track]]  = open_key[track];
        win_lost[track][win_count[track]] = open_lost[track];
        for (int k = 0; k < 8; k++)
          win_word[track][win_count[track]][k] = open_word[track][k];
        win_count[track]++;
      end
      open_beats[track] = 0;
    end else begin
      open_beats[track] = beat + 1;
    end
  endfunction

  always @(posedge core_clk) begin : det_monitor
    if (!judging) begin
      stalled     = 1'b0;
      window_open = 1'b0;
      for (int t = 0; t < 8; t++)
        open_beats[t] = 0;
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
  // Reference detector
  // ==========================================================================

  // The detector of the specification, run over one segment of one track.
  logic [15:0]  ref_decision [STEP_MAX];
  logic [3:0]   ref_best     [STEP_MAX];
  bit           ref_est_bit  [STEP_MAX];
  logic [2:0]   ref_est_rel  [STEP_MAX];
  bit           ref_bit      [STEP_MAX];
  logic [2:0]   ref_rel      [STEP_MAX];

  function automatic int modulo_signed(int value);
    value = value & 1023;
    return value >= 512 ? value - 1024 : value;
  endfunction

  function automatic void reference_segment(int track, int first_key, int windows);
    int          metric     [16];
    int          new_metric [16];
    logic [15:0] wbit       [16];
    logic [47:0] wrel       [16];
    logic [15:0] new_wbit   [16];
    logic [47:0] new_wrel   [16];
    int          expected   [32];
    int          candidate  [16];
    int          steps;
    int          sample;
    int          tap;
    int          sum;
    int          p0;
    int          p1;
    int          m0;
    int          m1;
    int          difference;
    int          q;
    int          survivor;
    int          rival;
    int          rel;
    int          width;
    int          state;
    int          last;
    int          key;
    logic [29:0] target;
    logic [1:0]  metric_shift;
    logic [1:0]  rel_shift;
    logic [15:0] differ;

    steps = windows * WINDOW_WORDS;
    for (int s = 0; s < 16; s++) begin
      metric[s] = 0;
      wbit[s]   = 16'h0;
      wrel[s]   = 48'h0;
    end
    target = ~key_target[first_key];

    for (int n = 0; n < steps; n++) begin
      // settings of the pass
      key = first_key + n / WINDOW_WORDS;
      if (key_target[key] != target) begin
        target = key_target[key];
        for (int i = 0; i < 32; i++) begin
          sum = 0;
          for (int j = 0; j < 5; j++) begin
            tap = int'($signed(target[6*j +: 6]));
            sum += i[4-j] ? tap : -tap;
          end
          expected[i] = sum > 127 ? 127 : (sum < -128 ? -128 : sum);
        end
      end
      metric_shift = key_metric_shift[key];
      rel_shift    = key_rel_shift[key];
      sample = int'($signed(taken_word[key * WINDOW_WORDS + n % WINDOW_WORDS][8*track +: 8]));

      // add, compare, select and the window
      for (int s = 0; s < 16; s++) begin
        p0 = (s % 8) * 2;
        p1 = p0 + 1;
        m0 = sample - expected[(s / 8) * 16 + p0];
        m1 = sample - expected[(s / 8) * 16 + p1];
        m0 = (m0 < 0 ? -m0 : m0) >> metric_shift;
        m1 = (m1 < 0 ? -m1 : m1) >> metric_shift;
        m0 = (metric[p0] + (m0 > 63 ? 63 : m0)) & 1023;
        m1 = (metric[p1] + (m1 > 63 ? 63 : m1)) & 1023;
        difference = modulo_signed(m0 - m1);
        ref_decision[n][s] = difference > 0;
        new_metric[s] = difference > 0 ? m1 : m0;
        survivor = difference > 0 ? p1 : p0;
        rival    = difference > 0 ? p0 : p1;
        q = (difference < 0 ? -difference : difference) >> rel_shift;
        q = q > 7 ? 7 : q;
        differ = wbit[survivor] ^ wbit[rival];
        new_wbit[s] = {wbit[survivor][14:0], 1'(s / 8)};
        new_wrel[s] = {wrel[survivor][44:0], 3'd7};
        for (int j = 1; j < 16; j++)
          if (differ[j-1] && int'(new_wrel[s][3*j +: 3]) > q)
            new_wrel[s][3*j +: 3] = 3'(q);
      end
      for (int s = 0; s < 16; s++) begin
        metric[s] = new_metric[s];
        wbit[s]   = new_wbit[s];
        wrel[s]   = new_wrel[s];
        candidate[s] = s;
      end

      // best state by the fixed tree
      width = 16;
      while (width > 1) begin
        for (int i = 0; i < width / 2; i++)
          candidate[i] = modulo_signed(metric[candidate[2*i]] - metric[candidate[2*i+1]]) <= 0
                         ? candidate[2*i] : candidate[2*i+1];
        width = width / 2;
      end
      ref_best[n] = 4'(candidate[0]);
      if (n >= 15) begin
        ref_est_bit[n - 15] = wbit[candidate[0]][15];
        ref_est_rel[n - 15] = wrel[candidate[0]][45 +: 3];
      end
    end

    // traceback from the end of the next pass
    for (int k = 0; k < windows; k++) begin
      last  = (k + 1 < windows) ? (k + 2) * WINDOW_WORDS - 1 : (k + 1) * WINDOW_WORDS - 1;
      state = ref_best[last];
      for (int n = last; n >= k * WINDOW_WORDS; n--) begin
        if (n < (k + 1) * WINDOW_WORDS)
          ref_bit[n] = state[3];
        state = ((state % 8) * 2) + ref_decision[n][state];
      end
    end

    // soft output
    for (int n = 0; n < steps; n++) begin
      rel = (n < 16 || n >= steps - 16 || ref_bit[n] != ref_est_bit[n]) ? 0 : int'(ref_est_rel[n]);
      ref_rel[n] = 3'(rel);
    end
  endfunction

  function automatic logic [63:0] reference_beat(int window, int beat);
    logic [63:0] word;
    int          n;
    for (int j = 0; j < 16; j++) begin
      n = window * WINDOW_WORDS + beat * 16 + j;
      word[j]            = ref_bit[n];
      word[16 + 3*j +: 3] = ref_rel[n];
    end
    return word;
  endfunction

  // ==========================================================================
  // Run judgement
  // ==========================================================================

  // Each window of the run has an expected status. ST_FREE leaves it to the
  // partition whether the unit was dropped, and then the block rule holds:
  // a block of which a unit was received reports every other window as
  // lost, and a block of which none was received is not reported.
  int           expect_status [KEY_MAX];
  int           status        [8][KEY_MAX];
  int           status_index  [8][KEY_MAX];
  int           mismatches    = 0;
  int           windows_judged = 0;
  int           windows_data  = 0;
  int           windows_lost  = 0;

  function automatic void expect_range(int from, int to, int value);
    for (int k = from; k < to; k++)
      if (k >= 0 && k < KEY_MAX)
        expect_status[k] = value;
  endfunction

  function automatic void expect_clear();
    for (int k = 0; k < KEY_MAX; k++) begin
      expect_status[k] = ST_NONE;
      key_split[k]     = 1'b0;
    end
  endfunction

  // Judges the recorded windows of keys from to to - 1. With open_tail the
  // run was cut by a core reset, so a track may stop early and its windows
  // are judged as one segment running on through every window taken whole.
  // With exact, data windows must also equal the case file.
  function automatic int judge(int from, int to, bit open_tail, bit exact);
    int dropped;
    int start;
    int length;
    int index;
    bit data;
    bit any_data;
    logic [63:0] want;
    dropped = 0;

    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < KEY_MAX; k++)
        status[t][k] = ST_NONE;
      for (int i = 0; i < win_count[t]; i++) begin
        if (win_key[t][i] >= from && win_key[t][i] < to) begin
          status[t][win_key[t][i]] = win_lost[t][i] ? ST_LOST : ST_DATA;
          status_index[t][win_key[t][i]] = i;
          windows_judged++;
        end
      end
    end

    // status of every window; a core reset may cut the tracks at different
    // windows, but each keeps a prefix of the run
    for (int k = from; k < to; k++) begin
      for (int t = 0; t < 8; t++) begin
        if (open_tail) begin
          check(status[t][k] != ST_LOST, $sformatf("key %0d track %0d: lost window before the core reset", k, t));
          if (k > from)
            check(status[t][k] == ST_NONE || status[t][k - 1] == ST_DATA,
                  $sformatf("key %0d track %0d: windows before the core reset not a prefix", k, t));
        end else begin
          check(status[t][k] == status[0][k],
                $sformatf("key %0d: track %0d status %0d, track 0 status %0d", k, t, status[t][k], status[0][k]));
        end
        if (status[t][k] == ST_DATA)
          check(taken_count[k] == WINDOW_WORDS,
                $sformatf("key %0d track %0d: a window of %0d taken words delivered", k, t, taken_count[k]));
      end
      if (!open_tail && expect_status[k] == ST_FREE) begin
        any_data = 1'b0;
        for (int w = k - k % 4; w < k - k % 4 + 4; w++)
          if (status[0][w] == ST_DATA)
            any_data = 1'b1;
        check(any_data ? status[0][k] != ST_NONE : status[0][k] == ST_NONE,
              $sformatf("key %0d: status %0d breaks the block rule", k, status[0][k]));
        if (status[0][k] != ST_DATA)
          dropped++;
      end else if (!open_tail) begin
        check(status[0][k] == expect_status[k],
              $sformatf("block 0x%08h window %0d: status %0d, want %0d", key_base + k / 4, k % 4,
                        status[0][k], expect_status[k]));
      end
    end

    // segments of data windows against the reference
    for (int t = 0; t < 8; t++) begin
      start = from;
      while (start < to) begin
        if (status[t][start] != ST_DATA) begin
          start++;
          continue;
        end
        length = 1;
        while (start + length < to && status[t][start + length] == ST_DATA && !key_split[start + length])
          length++;
        if (open_tail)
          while (start + length < to && taken_count[start + length] == WINDOW_WORDS && !key_split[start + length])
            length++;
        reference_segment(t, start, length);
        for (int w = 0; w < length; w++) begin
          if (status[t][start + w] != ST_DATA)
            continue;
          index = status_index[t][start + w];
          windows_data++;
          for (int k = 0; k < 8; k++) begin
            want = reference_beat(w, k);
            checks++;
            if (win_word[t][index][k] != want) begin
              mismatches++;
              fail($sformatf("track %0d block 0x%08h window %0d beat %0d: got %016h, want %016h",
                             t, key_base + (start + w) / 4, (start + w) % 4, k, win_word[t][index][k], want));
            end
            if (exact) begin
              want = det_mem[((start + w - from) * 8 + t) * 8 + k];
              check(win_word[t][index][k] == want,
                    $sformatf("track %0d key %0d beat %0d: got %016h, case file %016h",
                              t, start + w, k, win_word[t][index][k], want));
            end
          end
        end
        start += length;
      end
      for (int k = from; k < to; k++)
        if (status[t][k] == ST_LOST)
          windows_lost++;
    end
    return dropped;
  endfunction

  // Ranges are judged once the run is over, from one call, because a
  // simulator that inlines functions copies the reference detector into
  // every call.
  typedef struct {
    int from;
    int to;
    bit open_tail;
    bit exact;
  } verdict_t;

  verdict_t     verdicts [$];

  function automatic void judge_later(int from, int to, bit open_tail, bit exact);
    verdict_t verdict;
    verdict.from      = from;
    verdict.to        = to;
    verdict.open_tail = open_tail;
    verdict.exact     = exact;
    verdicts.push_back(verdict);
  endfunction

  // every recorded window must have been judged
  function automatic void judge_all_seen();
    int recorded;
    recorded = 0;
    for (int t = 0; t < 8; t++)
      recorded += win_count[t];
    check(recorded == windows_judged, $sformatf("%0d windows recorded, %0d judged", recorded, windows_judged));
  endfunction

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

  // no beat is pending and sts_idle has held for IDLE_CYCLES
  task automatic drain(string where);
    int waited;
    int idle;
    waited = 0;
    idle   = 0;
    while (idle < IDLE_CYCLES && waited < DRAIN_LIMIT) begin
      @(posedge core_clk);
      waited++;
      idle = (sts_idle && !det_valid) ? idle + 1 : 0;
    end
    check(idle >= IDLE_CYCLES, $sformatf("sts_idle did not hold %s", where));
  endtask

  // After a core reset the case is sent again whole, numbered on from the
  // blocks before it, and must come out exact.
  task automatic send_case_again(int number, string where);
    int from;
    from = block_key(number, 0);
    wait_ready();
    check_at_rest("after the core reset");
    expect_range(from, from + case_blocks * 4, ST_DATA);
    from = plan_count;
    plan_noise(40);
    plan_case(number, case_blocks);
    feed(from, plan_count);
    ctl_run <= 1'b0;
    drain(where);
    judge_later(block_key(number, 0), block_key(number, 0) + case_blocks * 4, 1'b0, 1'b1);
  endtask

  function automatic int window_floor(int words);
    return (words / WINDOW_WORDS) * WINDOW_WORDS;
  endfunction

  function automatic int block_ceil(int words);
    return ((words + BLOCK_WORDS - 1) / BLOCK_WORDS) * BLOCK_WORDS;
  endfunction

  // settings drawn from every shift and from targets of the case family
  function automatic logic [29:0] random_target();
    logic [29:0] target;
    for (int j = 0; j < 5; j++)
      target[6*j +: 6] = 6'($urandom % 33) - 6'd16;
    return target;
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  int           first_key;
  int           end_key;
  int           seg_key;
  int           dropped;
  logic [31:0]  next_number;
  logic [29:0]  noise_target;
  int           noise_metric;
  int           noise_rel;

  initial begin : main
    int all_words;
    int from;
    int blocks;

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
    if (!$value$plusargs("rx_pause=%d", opt_rx_pause))
      opt_rx_pause = -1;
    if (!$value$plusargs("blocks=%d", opt_blocks))
      opt_blocks = 0;
    if (!$value$plusargs("rx_ns=%f", rx_period_ns))
      rx_period_ns = 4.0;
    opt_workload  = $test$plusargs("workload");
    opt_top_ready = $test$plusargs("top_ready") || opt_workload;
    opt_settings  = $test$plusargs("settings");
    opt_realign   = $test$plusargs("realign");
    opt_drops     = $test$plusargs("drops");
    opt_noise     = $test$plusargs("noise");

    // case files
    meta[0] = 0;
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    case_blocks = int'(meta[0]);
    case_first  = meta[1];
    if (case_blocks < 1 || case_blocks > CASE_MAX || part < 0 || part > 3)
      abort_run($sformatf("case %s partition %0d: bad or missing meta.hex (%0d blocks)", case_name, part, case_blocks));
    all_words = case_blocks * BLOCK_WORDS;
    $readmemh({"tests/cases/", case_name, $sformatf("/smp_p%0d.hex", part)}, smp_mem, 0, all_words - 1);
    $readmemh({"tests/cases/", case_name, $sformatf("/det_p%0d.hex", part)}, det_mem, 0,
              case_blocks * BLOCK_BEATS - 1);
    case_target       = meta[2][29:0];
    case_metric_shift = meta[3][1:0];
    case_rel_shift    = meta[4][1:0];
    ctl_target        = case_target;
    ctl_metric_shift  = case_metric_shift;
    ctl_rel_shift     = case_rel_shift;
    key_base = case_first - KEY_MARGIN;
    settings_from(0, case_target, case_metric_shift, case_rel_shift);
    expect_clear();
    recorder_clear();
    for (int k = 0; k < KEY_MAX; k++)
      taken_count[k] = 0;
    for (int t = 0; t < 8; t++)
      noise_bits[t] = 5'($urandom);
    first_key = KEY_MARGIN * 4;
    $display("case %s partition %0d: %0d blocks from 0x%08h, core %0.4f ns, rx %0.3f ns, ready %0d%%%s",
             case_name, part, case_blocks, case_first, core_period_ns, rx_period_ns, 100 - opt_ready_pct,
             opt_top_ready ? " (top's receive unit)" : "");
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
      // rest of the block leave lost while the reset is still held.
      seg_key = first_key + window_floor(opt_rx_reset) / WINDOW_WORDS;
      end_key = first_key + block_ceil(window_floor(opt_rx_reset) + 1) / WINDOW_WORDS;
      rx_reset_at = opt_rx_reset;
      expect_range(first_key, seg_key, ST_DATA);
      expect_range(seg_key, end_key, ST_LOST);
      plan_noise(40);
      plan_case(case_first, case_blocks);
      plan_count = 40 + opt_rx_reset + 24;
      drops_allowed = 1'b1;
      feed(0, plan_count);
      drain("with the rx reset held");
      drops_allowed = 1'b0;
      check(!rx_rst_n && rx_resets_seen == 1, "rx reset not held or not seen");
      judge_later(first_key, end_key, 1'b0, 1'b0);

      // after the release the case again, numbered on
      rx_reset_left = 1;
      wait (rx_rst_n);
      wait_ready();
      check_at_rest("after the rx reset");
      from = plan_count;
      plan_noise(40);
      plan_case(case_first + case_blocks, case_blocks);
      expect_range(first_key + case_blocks * 4, first_key + case_blocks * 8, ST_DATA);
      feed(from, plan_count);
      ctl_run <= 1'b0;
      drain("after the run");
      judge_later(first_key + case_blocks * 4, first_key + case_blocks * 8, 1'b0, 1'b1);

    end else if (opt_rx_reset >= 0) begin
      // The unit being written at the rx reset is dropped and the rest of
      // its block leaves lost. The tape goes on, and the next blocks form a
      // new segment.
      seg_key = first_key + window_floor(opt_rx_reset) / WINDOW_WORDS;
      end_key = first_key + block_ceil(window_floor(opt_rx_reset) + 1) / WINDOW_WORDS;
      rx_reset_at = opt_rx_reset;
      expect_range(first_key, seg_key, ST_DATA);
      expect_range(seg_key, end_key, ST_LOST);
      expect_range(first_key + case_blocks * 4, first_key + case_blocks * 8, ST_DATA);
      plan_noise(40);
      plan_case(case_first, 2 * case_blocks);
      drops_allowed = 1'b1;
      feed(0, plan_count);
      drops_allowed = 1'b0;
      check(words_taken < words_offered, "no word refused during the rx reset");
      check(drops_seen <= 1, $sformatf("%0d drops for one partial unit", drops_seen));
      check(rx_resets_seen == 1, "sts_rx_rst not seen for the rx reset");
      ctl_run <= 1'b0;
      drain("after the run");
      judge_later(first_key, first_key + case_blocks * 8, 1'b0, 1'b0);

    end else if (opt_stop >= 0) begin
      // The run stops inside a block, which ends the segment at the last
      // whole unit, and the rest of the block leaves lost. The run is then
      // set again with other settings, which must reach every engine.
      seg_key = first_key + window_floor(opt_stop) / WINDOW_WORDS;
      end_key = first_key + block_ceil(window_floor(opt_stop) + 1) / WINDOW_WORDS;
      expect_range(first_key, seg_key, ST_DATA);
      expect_range(seg_key, end_key, ST_LOST);
      plan_noise(40);
      plan_case(case_first, case_blocks);
      plan_count = 40 + opt_stop;
      feed(0, plan_count);
      @(posedge core_clk);
      drops_allowed = 1'b1;
      ctl_run <= 1'b0;
      drain("after the run stop");
      drops_allowed = 1'b0;
      check(drops_seen == 1, $sformatf("%0d drops for one partial unit at the run stop", drops_seen));
      judge_later(first_key, end_key, 1'b0, 1'b0);

      // second run without a core reset, from the next block on
      next_number = case_first + case_blocks;
      from = block_key(next_number, 0);
      settings_from(from, random_target(), 2'($urandom), 2'($urandom));
      ctl_target       <= key_target[from];
      ctl_metric_shift <= key_metric_shift[from];
      ctl_rel_shift    <= key_rel_shift[from];
      cycles(20);
      ctl_run <= 1'b1;
      expect_range(from, from + case_blocks * 4, ST_DATA);
      from = plan_count;
      plan_noise(40);
      plan_case(next_number, case_blocks);
      feed(from, plan_count);
      ctl_run <= 1'b0;
      drain("after the second run");
      judge_later(block_key(next_number, 0), block_key(next_number, 0) + case_blocks * 4, 1'b0, 1'b0);

      // and a core reset, after which the case settings come back
      core_reset_pulse();
      ctl_target       <= case_target;
      ctl_metric_shift <= case_metric_shift;
      ctl_rel_shift    <= case_rel_shift;
      next_number = next_number + case_blocks;
      from = block_key(next_number, 0);
      settings_from(from, case_target, case_metric_shift, case_rel_shift);
      send_case_again(next_number, "after the third run");

    end else if (opt_core_reset >= 0) begin
      // A core reset in mid-run ends everything in flight: what left before
      // it must match the case, and the case sent again afterwards whole.
      plan_noise(40);
      plan_case(case_first, case_blocks);
      plan_count = 40 + opt_core_reset;
      feed(0, plan_count);
      core_reset_pulse();
      $display("core reset after %0d words, %0d beats taken", opt_core_reset, beats_seen);
      check(beats_seen > 0, "no beat left before the core reset");
      judge_later(first_key, first_key + case_blocks * 4, 1'b1, 1'b1);
      next_number = case_first + case_blocks;
      send_case_again(next_number, "after the second run");

    end else if (opt_rx_pause >= 0) begin
      // The rx clock stops inside a unit for longer than the partition
      // waits for it, and comes back. Nothing is lost. It stops again, the
      // run is cleared while it is stopped, and the segment must end without
      // it. The partial unit it holds is dropped when it runs again, and the
      // next run starts at the next block.
      blocks = opt_blocks > 0 ? opt_blocks : case_blocks;
      seg_key = first_key + window_floor(opt_rx_pause) / WINDOW_WORDS;
      end_key = first_key + block_ceil(window_floor(opt_rx_pause) + 1) / WINDOW_WORDS;
      expect_range(first_key, seg_key, ST_DATA);
      expect_range(seg_key, end_key, ST_LOST);
      plan_noise(40);
      plan_case(case_first, blocks);
      feed(0, 40 + opt_rx_pause / 2);
      rx_paused = 1'b1;
      #1500;
      rx_paused = 1'b0;
      feed(40 + opt_rx_pause / 2, 40 + opt_rx_pause);
      rx_paused = 1'b1;
      #1500;
      drops_allowed = 1'b1;
      ctl_run <= 1'b0;
      drain("with the rx clock stopped");
      judge_later(first_key, end_key, 1'b0, 1'b0);
      rx_paused = 1'b0;
      feed(40 + opt_rx_pause, 40 + opt_rx_pause + 200);
      drain("after the rx clock came back");
      drops_allowed = 1'b0;
      check(drops_seen <= 1, $sformatf("%0d drops for one partial unit", drops_seen));
      next_number = case_first + blocks;
      ctl_run <= 1'b1;
      from = plan_count;
      plan_noise(300);
      plan_case(next_number, case_blocks);
      expect_range(block_key(next_number, 0), block_key(next_number, 0) + case_blocks * 4, ST_DATA);
      feed(from, plan_count);
      ctl_run <= 1'b0;
      drain("after the second run");
      judge_later(block_key(next_number, 0), block_key(next_number, 0) + case_blocks * 4, 1'b0, 1'b1);

    end else if (opt_realign) begin
      // Realignment plan: block 1 cut after 300 words, the first window of
      // block 2 sent again, block 4 started twice, block 6 left out, a block
      // number that goes back, and the run set late, after words that no
      // count takes.
      blocks = opt_blocks > 0 ? opt_blocks : 10;
      next_number = case_first;
      ctl_run <= 1'b0;
      plan_noise(100);
      plan_put(1'b1, 1'b1, case_first - 2, {$urandom, $urandom}, -1, 0);
      plan_noise(200);
      for (int b = 0; b < blocks; b++) begin
        first_key = block_key(case_first + b, 0);
        case (b)
          1: begin
            plan_block(b % case_blocks, case_first + b, 300);
            expect_range(first_key, first_key + 2, ST_DATA);
            expect_range(first_key + 2, first_key + 4, ST_LOST);
          end
          2: begin
            plan_block(b % case_blocks, case_first + b, WINDOW_WORDS);
            plan_block(b % case_blocks, case_first + b, BLOCK_WORDS);
            expect_range(first_key, first_key + 4, ST_DATA);
            key_split[first_key + 1] = 1'b1;
          end
          4: begin
            plan_block(b % case_blocks, case_first + b, 2 * WINDOW_WORDS + 40);
            plan_block(b % case_blocks, case_first + b, BLOCK_WORDS);
            expect_range(first_key, first_key + 4, ST_DATA);
            key_split[first_key + 2] = 1'b1;
          end
          6: begin
            expect_range(first_key, first_key + 4, ST_NONE);
          end
          8: begin
            plan_block(b % case_blocks, case_first + b, BLOCK_WORDS);
            plan_block(3, case_first + 3, BLOCK_WORDS);
            expect_range(first_key, first_key + 4, ST_DATA);
          end
          default: begin
            plan_block(b % case_blocks, case_first + b, BLOCK_WORDS);
            expect_range(first_key, first_key + 4, ST_DATA);
          end
        endcase
      end
      key_split[block_key(case_first + 9, 0)] = 1'b1;
      drops_allowed = 1'b1;
      fork
        feed(0, plan_count);
        begin
          // RUN set between the stray sync and the first block
          wait (feed_next >= 200);
          @(posedge core_clk);
          ctl_run <= 1'b1;
        end
      join
      ctl_run <= 1'b0;
      drain("after the realigned run");
      check(drops_seen == 2, $sformatf("%0d drops for the two partial units", drops_seen));
      judge_later(block_key(case_first, 0), block_key(case_first + blocks, 0), 1'b0, 1'b0);

    end else begin
      // one run of the case, or of random samples, with settings changed
      // between passes and drops where the output stalls
      blocks = opt_blocks > 0 ? opt_blocks : case_blocks;
      end_key = first_key + blocks * 4;
      if (opt_noise) begin
        noise_amplitude = 8 + $urandom % 40;
        noise_target    = random_target();
        noise_metric    = 2'($urandom);
        noise_rel       = 2'($urandom);
        void'($value$plusargs("amplitude=%d", noise_amplitude));
        void'($value$plusargs("target=%h", noise_target));
        void'($value$plusargs("metric_shift=%d", noise_metric));
        void'($value$plusargs("rel_shift=%d", noise_rel));
        settings_from(first_key, noise_target, 2'(noise_metric), 2'(noise_rel));
      end
      plan_noise(40);
      for (int b = 0; b < blocks; b++)
        plan_block(opt_noise ? -1 : b % case_blocks, case_first + b, BLOCK_WORDS);
      // each shift value in turn, so that every value meets the noise
      if (opt_settings)
        for (int k = first_key + 2; k < end_key - 1; k += 3 + $urandom % 3)
          plan_change(k, random_target(), 2'(3 - change_count), 2'(change_count));
      ctl_target       = key_target[first_key];
      ctl_metric_shift = key_metric_shift[first_key];
      ctl_rel_shift    = key_rel_shift[first_key];
      expect_range(first_key, end_key, opt_drops ? ST_FREE : ST_DATA);
      drops_allowed = opt_drops;
      fork
        feed(0, plan_count);
        if (opt_drops) begin
          // output stalls from a fraction of a unit to several blocks
          for (int s = 0; s < 8; s++) begin
            cycles(1500 + $urandom % 4000);
            stall_left = (s % 4 == 1) ? 3000 + $urandom % 3000 : 200 + $urandom % 1400;
            wait (stall_left == 0);
          end
        end
      join
      if (!opt_drops)
        check(words_taken == words_offered, $sformatf("%0d of %0d words taken", words_taken, words_offered));
      ctl_run <= 1'b0;
      drain("after the run");
      judge_later(first_key, end_key, 1'b0, !opt_noise && !opt_settings && !opt_drops && blocks == case_blocks);
    end

    // judgement of the recorded windows
    dropped = 0;
    foreach (verdicts[i])
      dropped += judge(verdicts[i].from, verdicts[i].to, verdicts[i].open_tail, verdicts[i].exact);
    if (opt_drops) begin
      check(drops_seen == dropped, $sformatf("%0d drops seen, %0d windows not delivered", drops_seen, dropped));
      check(dropped > 0, "no unit dropped by the stalls");
    end
    if (opt_workload)
      report_workload(blocks);
    judge_all_seen();
    finish_run();
  end

  // ==========================================================================
  // Workload figure
  // ==========================================================================

  task automatic report_workload(int blocks);
    real span;
    span = (last_word_at - first_word_at) * (blocks * BLOCK_WORDS) / (blocks * BLOCK_WORDS - 1.0);
    $display("%0d windows detected over %0.1f ns", windows_data, span);
    $display("FIGURE detect_gsps %0.4f", windows_data * WINDOW_WORDS / span);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    $display("checks %0d, failures %0d, beats %0d, lost %0d, windows %0d data %0d lost, mismatches %0d, drops %0d, words %0d of %0d",
             checks, failures, beats_seen, lost_seen, windows_data, windows_lost, mismatches, drops_seen,
             words_taken, words_offered);
    close_run(beats_seen > 0 && windows_data > 0);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    #400000;
    abort_run("watchdog expired");
  end

endmodule
