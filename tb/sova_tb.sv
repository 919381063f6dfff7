// ============================================================================
// sova_tb.sv  Self-checking top-level testbench of sova_top
// ============================================================================

`timescale 1ns / 1fs

module sova_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int BLOCK_WORDS  = 512;
  localparam int OUT_WORDS    = 105;
  localparam int CASE_MAX     = 24;
  localparam int STREAM_MAX   = 256;
  localparam int PREAMBLE     = 24;

  localparam bit [7:0] ADDR_CTRL          = 8'h00;
  localparam bit [7:0] ADDR_TRACK_EN      = 8'h01;
  localparam bit [7:0] ADDR_TARGET        = 8'h02;
  localparam bit [7:0] ADDR_METRIC_SHIFT  = 8'h03;
  localparam bit [7:0] ADDR_REL_SHIFT     = 8'h04;
  localparam bit [7:0] ADDR_ERASE_THRESH  = 8'h05;
  localparam bit [7:0] ADDR_STATUS        = 8'h06;
  localparam bit [7:0] ADDR_BLOCKS_OUT    = 8'h07;
  localparam bit [7:0] ADDR_BLOCKS_ERROR  = 8'h08;
  localparam bit [7:0] ADDR_BLOCKS_LOST   = 8'h09;
  localparam bit [7:0] ADDR_SLOTS_DROPPED = 8'h0A;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   rx_clk     = 4'b0;
  logic [3:0]   rx_rst_n   = 4'b0;
  logic [63:0]  smp_data  [4];
  logic [3:0]   smp_valid  = 4'b0;
  logic [3:0]   smp_sync   = 4'b0;
  logic [31:0]  smp_block [4];
  logic         bm_ready   = 1'b0;
  logic         reg_clk    = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         cfg_req    = 1'b0;
  logic         cfg_we     = 1'b0;
  logic [7:0]   cfg_addr   = 8'h00;
  logic [31:0]  cfg_wdata  = 32'h0;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [47:0]  scan_in    = 48'h0;

  `include "sova_top_dut.svh"

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  meta      [0:6];
  logic [63:0]  smp_mem0  [0:CASE_MAX*BLOCK_WORDS-1];
  logic [63:0]  smp_mem1  [0:CASE_MAX*BLOCK_WORDS-1];
  logic [63:0]  smp_mem2  [0:CASE_MAX*BLOCK_WORDS-1];
  logic [63:0]  smp_mem3  [0:CASE_MAX*BLOCK_WORDS-1];
  logic [127:0] model_data [0:CASE_MAX*OUT_WORDS-1];
  logic [3:0]   model_err  [0:CASE_MAX-1];
  logic [3:0]   plan_err   [0:CASE_MAX-1];
  logic [127:0] orig_data  [0:CASE_MAX*OUT_WORDS-1];

  int           case_blocks;
  bit           plan_model = 1'b0;
  logic [31:0]  case_first;
  logic [31:0]  case_target;
  logic [31:0]  case_metric_shift;
  logic [31:0]  case_rel_shift;
  logic [31:0]  case_erase_thresh;
  logic [31:0]  case_track_en;

  function automatic logic [63:0] case_word(int part, int index);
    case (part)
      0:       return smp_mem0[index];
      1:       return smp_mem1[index];
      2:       return smp_mem2[index];
      default: return smp_mem3[index];
    endcase
  endfunction

  // ==========================================================================
  // Scenario options
  // ==========================================================================

  bit           opt_workload;
  bit           opt_resets;
  bit           opt_stalls;
  bit           opt_stall_long;
  bit           opt_verbose;
  bit           opt_drop;
  bit           opt_misaligned;
  bit           opt_regwrites;
  bit           opt_newvalues;
  bit           opt_realign;
  bit           opt_runstop;
  bit           opt_exact_bits;
  int           opt_silent = -1;
  int           opt_stopped;
  int           opt_disabled;
  logic [31:0]  opt_tracks_off;
  int           opt_rx_step_khz;
  int           opt_blocks;
  int           opt_lag;

  `include "tb_common.svh"

  // ==========================================================================
  // Register and rx clocks
  // ==========================================================================

  real          rx_period_ns [4];
  real          rx_phase_ns  [4];
  bit   [3:0]   rx_halt      = 4'b0;

  initial begin : reg_clock
    wait (clocks_go);
    #3.1;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_rx_clock
    initial begin
      wait (clocks_go);
      #(rx_phase_ns[p]);
      forever begin
        if (rx_halt[p]) begin
          rx_clk[p] = 1'b0;
          wait (!rx_halt[p]);
        end
        #(rx_period_ns[p] / 2.0);
        rx_clk[p] = 1'b1;
        #(rx_period_ns[p] / 2.0);
        rx_clk[p] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sample streams
  // ==========================================================================

  // Entry k of the plan carries block number case_first + plan_offset[k]
  // and the case's block plan_offset[k] mod N, so short cases can feed long
  // runs. An entry shorter than a block puts the next sync off its spacing.
  localparam int PLAN_MAX = STREAM_MAX + 8;

  int           stream_blocks = 0;
  int           plan_count = 0;
  int           plan_offset [PLAN_MAX];
  int           plan_words  [PLAN_MAX];
  int           stream_preamble [4];
  bit   [3:0]   stream_go   = 4'b0;
  bit   [3:0]   stream_done = 4'b0;
  int           pre_next  [4];
  int           next_entry [4];
  int           next_word  [4];
  int           cur_entry  [4];
  int           cur_word   [4];
  realtime      block_first_edge [4][STREAM_MAX];
  realtime      block_last_edge  [4][STREAM_MAX];
  bit           block_last_seen  [4][STREAM_MAX];
  int           words_offered    [4];
  int           words_taken      [4];
  realtime      ready_grace_until [4];
  bit   [3:0]   rx_release_edge  = 4'b0;

  for (genvar p = 0; p < 4; p++) begin : g_stream
    initial begin
      smp_data[p]  = 64'h0;
      smp_block[p] = 32'h0;
      pre_next[p]   = 0;
      next_entry[p] = 0;
      next_word[p]  = 0;
      cur_entry[p]  = -1;
      cur_word[p]   = 0;
      words_offered[p] = 0;
      words_taken[p]   = 0;
      ready_grace_until[p] = 0;
    end

    always @(posedge rx_clk[p]) begin : drive
      int block;
      int word;

      // transfer at this edge
      if (smp_valid[p] && cur_entry[p] >= 0) begin
        block = plan_offset[cur_entry[p]];
        word  = cur_word[p];
        words_offered[p]++;
        if (word == 0)
          block_first_edge[p][block] = $realtime;
        if (word == BLOCK_WORDS - 1) begin
          block_last_edge[p][block] = $realtime;
          block_last_seen[p][block] = 1'b1;
        end
        if (smp_ready[p]) begin
          words_taken[p]++;
        end
      end

      // ready rule, with the synchronizer still holding at the first edge after release
      if (rx_release_edge[p]) begin
        check(smp_ready[p] == 1'b0, $sformatf("smp%0d_ready is 1 at the first rx edge after reset release", p));
        rx_release_edge[p] = 1'b0;
      end
      if (!rx_rst_n[p] || !core_rst_n) begin
        check(smp_ready[p] == 1'b0, $sformatf("smp%0d_ready is 1 at an rx edge in reset", p));
      end else if ($realtime > ready_grace_until[p]) begin
        check(smp_ready[p] == 1'b1, $sformatf("smp%0d_ready is 0 out of reset", p));
      end

      // next word
      if (stream_go[p] && !stream_done[p]) begin
        if (pre_next[p] < stream_preamble[p]) begin
          smp_valid[p] <= (pre_next[p] >= stream_preamble[p] - PREAMBLE);
          smp_sync[p]  <= 1'b0;
          smp_data[p]  <= {$urandom, $urandom};
          smp_block[p] <= $urandom;
          pre_next[p]++;
        end else if (next_entry[p] < plan_count) begin
          cur_entry[p] = next_entry[p];
          cur_word[p]  = next_word[p];
          block = plan_offset[cur_entry[p]];
          word  = cur_word[p];
          smp_valid[p] <= 1'b1;
          smp_sync[p]  <= (word == 0);
          smp_data[p]  <= case_word(p, (block % case_blocks) * BLOCK_WORDS + word);
          smp_block[p] <= (word == 0) ? case_first + block : $urandom;
          if (word + 1 == plan_words[cur_entry[p]]) begin
            next_entry[p]++;
            next_word[p] = 0;
          end else begin
            next_word[p]++;
          end
        end else begin
          smp_valid[p] <= 1'b0;
          smp_sync[p]  <= 1'b0;
          cur_entry[p] = -1;
          stream_done[p] = 1'b1;
        end
      end
    end
  end

  function automatic int stream_block_now(int part);
    if (cur_entry[part] < 0)
      return -1;
    return plan_offset[cur_entry[part]];
  endfunction

  function automatic int stream_word_now(int part);
    return cur_word[part];
  endfunction

  // ==========================================================================
  // Buffer manager
  // ==========================================================================

  bit           stall_hold  = 1'b0;
  int           throttle    = 0;

  always @(posedge core_clk) begin : ready_driver
    bit next;
    next = 1'b1;
    if (opt_ready_pct > 0 && ($urandom % 100) < opt_ready_pct)
      next = 1'b0;
    if (throttle > 0 && ($urandom % throttle) != 0)
      next = 1'b0;
    if (stall_hold)
      next = 1'b0;
    bm_ready <= next;
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  // A run segment starts at RUN and ends at a core reset. Its first block is
  // known to lie in [first_low, first_high] and is resolved by the first
  // block that leaves without bm_error.
  logic [31:0]  first_low;
  logic [31:0]  first_high;
  logic [31:0]  first_block;
  bit           first_known = 1'b0;
  bit           exact_ok = 1'b0;
  int           exact_limit = 0;
  bit           lag_check = 1'b0;
  realtime      lag_limit_ns;
  realtime      lag_max = 0.0;
  bit           segment_open = 1'b0;

  logic [127:0] words [0:OUT_WORDS-1];
  int           word_count = 0;
  bit           block_error = 1'b0;
  int           blocks_seen = 0;
  int           blocks_prior = 0;
  int           blocks_error = 0;
  int           blocks_zero = 0;
  int           blocks_before_first = 0;
  bit           out_error   [STREAM_MAX];
  bit           out_seen    [STREAM_MAX];
  bit           must_error  [STREAM_MAX];
  bit           must_clean  [STREAM_MAX];
  bit           must_zero   [STREAM_MAX];
  int           zero_from_row [STREAM_MAX];

  bit           held = 1'b0;
  logic [127:0] held_data;
  logic         held_last;
  logic         held_error;
  int           core_reset_grace = 8;
  longint       core_cycles = 0;

  function automatic int stream_index(logic [31:0] number);
    logic [31:0] offset;
    offset = number - case_first;
    return int'(offset);
  endfunction

  function automatic bit block_equals_orig(int index);
    int base;
    base = (index % case_blocks) * OUT_WORDS;
    for (int w = 0; w < OUT_WORDS; w++)
      if (words[w] !== orig_data[base + w])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit block_is_zero();
    for (int w = 0; w < OUT_WORDS; w++)
      if (words[w] != 128'h0)
        return 1'b0;
    return 1'b1;
  endfunction

  // lost windows of a block that cannot be corrected leave as zero bytes
  function automatic bit rows_zero_from(int row);
    int n;
    logic [7:0] value;
    for (int track = 0; track < 30; track++)
      for (int r = row; r < 56; r++) begin
        n = 56 * track + r;
        value = words[n / 16][8 * (n % 16) +: 8];
        if (value != 8'h0)
          return 1'b0;
      end
    return 1'b1;
  endfunction

  // A partition that received any unit of a block reports every other
  // sample time of it as lost, and lost windows that the code cannot
  // correct leave as zero bytes. Only a partition that was excused may
  // leave a window of such a block with other contents. An excuse seen in
  // STATUS covers the blocks held between the previous STATUS read and 14
  // blocks past the current one. Where the case decides every bit right,
  // no byte of such a window may differ from the written data unless it is
  // zero, because every missing window is erased and no correction then
  // meets an unflagged wrong byte.
  bit           stale_window  [4][STREAM_MAX];
  bit           excused_block [4][STREAM_MAX];
  bit   [3:0]   excused_seen = 4'h0;
  int           status_next_out = 0;

  function automatic int next_out_index();
    if (!first_known || !segment_open)
      return -1;
    return stream_index(first_block + blocks_seen);
  endfunction

  function automatic void note_excused(logic [3:0] bits);
    int now;
    int low;
    int high;
    now = next_out_index();
    low = status_next_out;
    high = now + 14;
    if (now < 0 || low < 0) begin
      low = 0;
      high = STREAM_MAX - 1;
    end
    for (int p = 0; p < 4; p++)
      if (bits[p])
        for (int j = (low < 0 ? 0 : low); j <= high && j < STREAM_MAX; j++)
          excused_block[p][j] = 1'b1;
    excused_seen |= bits;
    status_next_out = now;
  endfunction

  function automatic void check_windows(int index);
    int base;
    int n;
    int tracks;
    int matched;
    int zeros;
    bit written [4];
    bit zeroed  [4];
    bit changed;
    logic [7:0] value;
    base = (index % case_blocks) * OUT_WORDS;
    for (int part = 0; part < 4; part++) begin
      tracks = (part == 3) ? 6 : 8;
      changed = 1'b0;
      for (int window = 0; window < 4; window++) begin
        matched = 0;
        zeros = 0;
        for (int track = 8 * part; track < 8 * part + tracks; track++)
          for (int r = 16 * window; r < 16 * window + 16 && r < 56; r++) begin
            n = 56 * track + r;
            value = words[n / 16][8 * (n % 16) +: 8];
            if (value == orig_data[base + n / 16][8 * (n % 16) +: 8])
              matched++;
            else if (value != 8'h0)
              changed = 1'b1;
            if (value == 8'h0)
              zeros++;
          end
        written[window] = (2 * matched >= tracks * ((window == 3) ? 8 : 16));
        zeroed[window]  = (zeros == tracks * ((window == 3) ? 8 : 16));
      end
      if (written[0] || written[1] || written[2] || written[3]) begin
        for (int window = 0; window < 4; window++)
          if (!written[window] && !zeroed[window])
            stale_window[part][index] = 1'b1;
        if (opt_exact_bits && changed)
          stale_window[part][index] = 1'b1;
      end
    end
  endfunction

  function automatic void check_block(int order);
    logic [31:0] number;
    int          index;
    int          base;
    int          first_bad;
    realtime     last_in;

    number = first_block + order;
    index  = stream_index(number);
    check(index >= 0 && index < stream_blocks,
          $sformatf("block %0d out of the streamed range (number 0x%08h)", order, number));
    if (index < 0 || index >= stream_blocks)
      return;
    check(!out_seen[index], $sformatf("stream block %0d left twice", index));
    out_seen[index]  = 1'b1;
    out_error[index] = block_error;

    // correct blocks equal the data as written
    if (!block_error) begin
      base = (index % case_blocks) * OUT_WORDS;
      first_bad = -1;
      for (int w = 0; w < OUT_WORDS; w++)
        if (words[w] !== orig_data[base + w] && first_bad < 0)
          first_bad = w;
      check(first_bad < 0,
            $sformatf("block 0x%08h left without bm_error but word %0d differs from the written data",
                      number, first_bad));
    end

    // uninterrupted runs match the model word for word
    if (exact_ok && first_block == case_first && index < case_blocks && index < exact_limit) begin
      check(block_error == model_err[index][0],
            $sformatf("block %0d bm_error %0d, model %0d", index, block_error, model_err[index][0]));
      first_bad = -1;
      for (int w = 0; w < OUT_WORDS; w++)
        if (words[w] !== model_data[index * OUT_WORDS + w] && first_bad < 0)
          first_bad = w;
      check(first_bad < 0,
            $sformatf("block %0d word %0d 0x%032h, model 0x%032h", index, first_bad,
                      words[first_bad < 0 ? 0 : first_bad],
                      model_data[index * OUT_WORDS + (first_bad < 0 ? 0 : first_bad)]));
    end

    if (must_error[index])
      check(block_error, $sformatf("stream block %0d must leave with bm_error", index));
    if (must_clean[index])
      check(!block_error, $sformatf("stream block %0d must leave without bm_error", index));
    if (block_error)
      check_windows(index);
    if (zero_from_row[index] < 56)
      check(rows_zero_from(zero_from_row[index]),
            $sformatf("stream block %0d has data in its lost rows from %0d", index, zero_from_row[index]));
    if (must_zero[index])
      check(block_error && block_is_zero(), $sformatf("stream block %0d must leave as a lost block", index));

    // lag after the block's last sample
    if (lag_check) begin
      last_in = 0;
      for (int p = 0; p < 4; p++)
        if (block_last_seen[p][index] && block_last_edge[p][index] > last_in)
          last_in = block_last_edge[p][index];
      if ($realtime - last_in > lag_max)
        lag_max = $realtime - last_in;
      check($realtime - last_in <= lag_limit_ns,
            $sformatf("block %0d left %0.1f ns after its last sample", index, $realtime - last_in));
    end
  endfunction

  function automatic void resolve_first();
    int hits;
    logic [31:0] found;
    hits = 0;
    found = 0;
    for (logic [31:0] candidate = first_low; candidate != first_high + 1; candidate++) begin
      int index;
      index = stream_index(candidate + blocks_before_first);
      if (index >= 0 && index < stream_blocks && block_equals_orig(index)) begin
        hits++;
        found = candidate;
      end
    end
    check(hits == 1,
          $sformatf("first correct block hits %0d candidates in 0x%08h..0x%08h",
                    hits, first_low, first_high));
    first_block = found;
    first_known = 1'b1;
  endfunction

  function automatic void block_done();
    bit zero;
    zero = 1'b1;
    for (int w = 0; w < OUT_WORDS; w++)
      if (words[w] != 128'h0)
        zero = 1'b0;
    if (opt_verbose)
      $display("block out %0d at %0.1f ns: bm_error %0d%s", blocks_seen, $realtime, block_error,
               zero ? ", zero" : "");
    if (block_error)
      blocks_error++;
    if (block_error && zero)
      blocks_zero++;
    if (!first_known && !block_error && segment_open)
      resolve_first();
    if (first_known)
      check_block(blocks_seen);
    else
      blocks_before_first++;
    blocks_seen++;
  endfunction

  always @(posedge core_clk) begin : monitor
    core_cycles++;
    if (!core_rst_n) begin
      if (core_reset_grace > 0)
        core_reset_grace--;
      else
        check(bm_valid == 1'b0, "bm_valid is 1 in core reset");
      word_count = 0;
      held = 1'b0;
    end else begin
      core_reset_grace = 8;

      // protocol
      // Held words are compared with case equality, because a four-state
      // simulator reads the never-written buffer words of an excused
      // partition's windows as unknown bits.
      if (held) begin
        check(bm_valid == 1'b1, "bm_valid fell while stalled");
        check(bm_data === held_data && bm_last === held_last && bm_error === held_error,
              "bm word changed while stalled");
      end
      if (bm_valid && bm_ready) begin
        check(segment_open, "bm word outside a run");
        if (word_count == 0)
          block_error = bm_error;
        check(bm_error == block_error, $sformatf("bm_error changed within a block at word %0d", word_count));
        check(bm_last == (word_count == OUT_WORDS - 1),
              $sformatf("bm_last %0d at word %0d", bm_last, word_count));
        words[word_count] = bm_data;
        word_count++;
        if (word_count == OUT_WORDS) begin
          word_count = 0;
          block_done();
        end
      end
      held       = bm_valid && !bm_ready;
      held_data  = bm_data;
      held_last  = bm_last;
      held_error = bm_error;
    end
  end

  // ==========================================================================
  // Stream plans
  // ==========================================================================

  // The realignment plan cuts block 2 short in its third window, sends the
  // first window of block 3 again, starts block 5 twice and skips block 7.
  // Block 2 loses windows 2 and 3, and block 7 leaves as a lost block. The
  // repeated units are returned unread, so that block 5 is detected as two
  // segments that meet between windows 1 and 2. Every block but 2 and 7 is
  // received whole and must be corrected.
  localparam int UNIT_WORDS = 128;
  localparam int CUT_WORDS = 300;
  localparam int CUT_BLOCK = 2;
  localparam int SKIP_BLOCK = 7;
  localparam int STOP_BLOCK = 9;

  function automatic void add_entry(int offset, int count);
    plan_offset[plan_count] = offset;
    plan_words[plan_count]  = count;
    plan_count++;
  endfunction

  function automatic void build_plan();
    plan_count = 0;
    for (int j = 0; j < stream_blocks; j++) begin
      if (opt_realign && j == 5) begin
        add_entry(3, UNIT_WORDS);
        add_entry(5, 2 * UNIT_WORDS);
      end
      if (opt_realign && j == SKIP_BLOCK)
        continue;
      add_entry(j, (opt_realign && j == CUT_BLOCK) ? CUT_WORDS : BLOCK_WORDS);
    end
    if (opt_realign) begin
      exact_ok = plan_model;
      exact_limit = STOP_BLOCK + 1;
      for (int j = 0; j < stream_blocks; j++)
        must_clean[j] = 1'b1;
      must_clean[CUT_BLOCK]     = 1'b0;
      must_error[CUT_BLOCK]     = 1'b1;
      zero_from_row[CUT_BLOCK]  = 32;
      must_clean[SKIP_BLOCK]    = 1'b0;
      must_error[SKIP_BLOCK]    = 1'b1;
      must_zero[SKIP_BLOCK]     = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic [31:0]  shadow [0:10];
  bit           reg_busy = 1'b0;
  bit           prev_req = 1'b0;
  bit           prev_ack = 1'b0;
  logic [31:0]  prev_rdata = 32'h0;
  int           reg_ack_grace = 3;

  always @(posedge reg_clk) begin : reg_monitor
    if (!reg_rst_n) begin
      if (reg_ack_grace > 0)
        reg_ack_grace--;
      else
        check(cfg_ack == 1'b0 && cfg_rdata == 32'h0, "cfg_ack or cfg_rdata not 0 in reg reset");
    end else if (!core_rst_n) begin
      if (reg_ack_grace > 0)
        reg_ack_grace--;
      else
        check(cfg_ack == 1'b0 && cfg_rdata == 32'h0, "cfg_ack or cfg_rdata not 0 in core reset");
    end else begin
      reg_ack_grace = 3;
      if (!cfg_ack)
        check(cfg_rdata == 32'h0, "cfg_rdata not 0 while cfg_ack is 0");
      if (cfg_ack && !prev_ack)
        check(cfg_req, "cfg_ack rose without a request");
      if (!cfg_ack && prev_ack)
        check(!prev_req, "cfg_ack fell while cfg_req was held");
      if (cfg_ack && prev_ack)
        check(cfg_rdata == prev_rdata, "cfg_rdata changed while cfg_ack was held");
    end
    prev_req   = cfg_req;
    prev_ack   = cfg_ack;
    prev_rdata = cfg_rdata;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    int wait_cycles;
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #1.0;
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = value;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (!cfg_ack && wait_cycles < 200);
    check(cfg_ack, $sformatf("no cfg_ack for address 0x%02h", address));
    result = cfg_rdata;
    if (!write && address == ADDR_STATUS)
      note_excused(cfg_rdata[3:0]);
    #1.0;
    cfg_req = 1'b0;
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles++;
    end while (cfg_ack && wait_cycles < 200);
    check(!cfg_ack, "cfg_ack did not fall");
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    check(value == expected,
          $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  task automatic reg_set(input logic [7:0] address, input logic [31:0] value);
    reg_write(address, value);
    shadow[address] = value;
  endtask

  task automatic reset_shadow();
    shadow[ADDR_CTRL]         = 32'h00000000;
    shadow[ADDR_TRACK_EN]     = 32'hFFFFFFFF;
    shadow[ADDR_TARGET]       = 32'h38C00408;
    shadow[ADDR_METRIC_SHIFT] = 32'h00000001;
    shadow[ADDR_REL_SHIFT]    = 32'h00000002;
    shadow[ADDR_ERASE_THRESH] = 32'h00000002;
  endtask

  task automatic expect_config();
    for (int a = ADDR_CTRL; a <= ADDR_ERASE_THRESH; a++)
      reg_expect(a[7:0], shadow[a]);
  endtask

  task automatic load_case_config();
    reg_set(ADDR_TRACK_EN,     case_track_en);
    reg_set(ADDR_TARGET,       case_target & 32'h3FFFFFFF);
    reg_set(ADDR_METRIC_SHIFT, case_metric_shift & 32'h3);
    reg_set(ADDR_REL_SHIFT,    case_rel_shift & 32'h3);
    reg_set(ADDR_ERASE_THRESH, case_erase_thresh & 32'h7);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  // The first counted sync of a partition is the first one offered after RUN
  // is seen in its rx domain, which the bench can only bracket.
  function automatic logic [31:0] next_sync_block(int part);
    int entry;
    entry = cur_entry[part];
    if (entry < 0)
      return case_first + plan_offset[stream_done[part] ? plan_count - 1 : 0];
    if (cur_word[part] == 0)
      return case_first + plan_offset[entry];
    if (entry + 1 < plan_count)
      return case_first + plan_offset[entry + 1];
    return case_first + plan_offset[entry] + 1;
  endfunction

  function automatic logic [31:0] sync_low();
    logic [31:0] low;
    logic [31:0] candidate;
    bit          any;
    any = 1'b0;
    low = 0;
    for (int p = 0; p < 4; p++) begin
      if (rx_halt[p] || opt_silent == p)
        continue;
      candidate = next_sync_block(p);
      if (!any || int'(candidate - low) < 0)
        low = candidate;
      any = 1'b1;
    end
    return low;
  endfunction

  function automatic logic [31:0] sync_high(logic [31:0] low);
    logic [31:0] high;
    logic [31:0] candidate;
    high = low;
    for (int p = 0; p < 4; p++) begin
      if (rx_halt[p] || opt_silent == p)
        continue;
      candidate = next_sync_block(p);
      if (int'(candidate - high) > 0)
        high = candidate;
    end
    return high;
  endfunction

  function automatic void close_bracket();
    first_high = sync_high(first_low);
    if (first_low == first_high) begin
      first_block = first_low;
      first_known = 1'b1;
    end else begin
      first_known = 1'b0;
    end
  endfunction

  task automatic start_run();
    first_low = sync_low();
    blocks_seen = 0;
    blocks_prior = 0;
    blocks_error = 0;
    blocks_zero = 0;
    blocks_before_first = 0;
    word_count = 0;
    segment_open = 1'b1;
    reg_set(ADDR_CTRL, 32'h1);

    // with the streams not yet started the first sync is known
    if (stream_go != 4'h0)
      #1000;
    close_bracket();
  endtask

  task automatic wait_streams_done();
    bit done;
    do begin
      #100;
      done = 1'b1;
      for (int p = 0; p < 4; p++)
        if (!stream_done[p] && !rx_halt[p] && opt_silent != p)
          done = 1'b0;
    end while (!done);
  endtask

  logic [31:0]  status_last;
  logic [31:0]  lost_last;
  logic [31:0]  dropped_last;

  task automatic stop_run_and_drain();
    int expected;
    int waited;
    logic [31:0] value;

    #200;
    reg_set(ADDR_CTRL, 32'h0);
    check(first_known, "no block left without bm_error, so the run's first block is unknown");
    expected = first_known ? stream_blocks - stream_index(first_block) : stream_blocks;
    waited = 0;
    while (blocks_seen < expected && waited < 400) begin
      #250;
      waited++;
    end
    #500;
    check(blocks_seen == expected,
          $sformatf("%0d blocks left, expected %0d", blocks_seen, expected));
    check(word_count == 0, $sformatf("run ended inside a block at word %0d", word_count));
    check(blocks_seen > 0, "no block left");

    // counters and status after the run
    reg_read(ADDR_STATUS, value);
    check(value[8] == 1'b0, "STATUS.CLOSING still 1 after the run");
    check(value[9] == 1'b0, "STATUS.ACTIVE still 1 after the run");
    check(value[31:10] == 0 && value[7:4] == 0, $sformatf("STATUS unused bits set: 0x%08h", value));
    status_last = value;
    reg_expect(ADDR_BLOCKS_OUT, blocks_prior + blocks_seen);
    reg_expect(ADDR_BLOCKS_ERROR, blocks_error);
    reg_read(ADDR_BLOCKS_LOST, value);
    check(value <= blocks_zero,
          $sformatf("BLOCKS_LOST %0d above the zero error blocks %0d", value, blocks_zero));
    lost_last = value;
    reg_read(ADDR_SLOTS_DROPPED, value);
    dropped_last = value;
    segment_open = 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rx reset of one partition, asserted between edges
  task automatic pulse_rx_reset(int part, real width_ns);
    int block;
    #(rx_period_ns[part] * 0.37);
    block = stream_block_now(part);
    if (block >= 0 && block < stream_blocks)
      must_error[block] = 1'b1;
    if (block - 1 < exact_limit)
      exact_limit = block - 1;
    rx_rst_n[part] = 1'b0;
    #(width_ns);
    rx_rst_n[part] = 1'b1;
    rx_release_edge[part] = 1'b1;
    ready_grace_until[part] = $realtime + 64 * rx_period_ns[part];
    $display("rx reset of partition %0d for %0.1f ns in stream block %0d", part, width_ns, block);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin : main
    logic [31:0] value;
    real         step_mhz;
    int          stop_block;

    // options
    read_common_options();
    if (!$value$plusargs("rx_step_khz=%d", opt_rx_step_khz))
      opt_rx_step_khz = 0;
    if (!$value$plusargs("blocks=%d", opt_blocks))
      opt_blocks = 0;
    if (!$value$plusargs("lag=%d", opt_lag))
      opt_lag = 0;
    if (!$value$plusargs("silent=%d", opt_silent))
      opt_silent = -1;
    if (!$value$plusargs("stopped=%d", opt_stopped))
      opt_stopped = -1;
    if (!$value$plusargs("disabled=%d", opt_disabled))
      opt_disabled = -1;
    if (!$value$plusargs("tracks_off=%h", opt_tracks_off))
      opt_tracks_off = 32'h0;
    opt_workload   = $test$plusargs("workload");
    opt_resets     = $test$plusargs("resets");
    opt_stalls     = $test$plusargs("stalls");
    opt_stall_long = $test$plusargs("stall_long");
    opt_verbose    = $test$plusargs("verbose");
    opt_drop       = $test$plusargs("drop");
    opt_misaligned = $test$plusargs("misaligned");
    opt_regwrites  = $test$plusargs("regwrites");
    opt_newvalues  = $test$plusargs("newvalues");
    opt_realign    = $test$plusargs("realign");
    opt_runstop    = $test$plusargs("runstop");
    opt_exact_bits = $test$plusargs("exact_bits");

    // case files
    meta[0] = 0;
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    case_blocks       = int'(meta[0]);
    case_first        = meta[1];
    case_target       = meta[2];
    case_metric_shift = meta[3];
    case_rel_shift    = meta[4];
    case_erase_thresh = meta[5];
    case_track_en     = meta[6];
    if (case_blocks < 1 || case_blocks > CASE_MAX) begin
      abort_run($sformatf("case %s: bad or missing meta.hex (%0d blocks)", case_name, case_blocks));
    end
    $readmemh({"tests/cases/", case_name, "/smp_p0.hex"}, smp_mem0, 0, case_blocks * BLOCK_WORDS - 1);
    $readmemh({"tests/cases/", case_name, "/smp_p1.hex"}, smp_mem1, 0, case_blocks * BLOCK_WORDS - 1);
    $readmemh({"tests/cases/", case_name, "/smp_p2.hex"}, smp_mem2, 0, case_blocks * BLOCK_WORDS - 1);
    $readmemh({"tests/cases/", case_name, "/smp_p3.hex"}, smp_mem3, 0, case_blocks * BLOCK_WORDS - 1);
    $readmemh({"tests/cases/", case_name, "/bm_data.hex"}, model_data, 0, case_blocks * OUT_WORDS - 1);
    $readmemh({"tests/cases/", case_name, "/bm_err.hex"}, model_err, 0, case_blocks - 1);
    $readmemh({"tests/cases/", case_name, "/orig.hex"}, orig_data, 0, case_blocks * OUT_WORDS - 1);

    // A realignment run with a run stop is compared with the case's plan
    // output where the case holds one. A missing file leaves the marker.
    if (opt_realign && opt_runstop) begin
      plan_err[0] = 4'hF;
      $readmemh({"tests/cases/", case_name, "/plan_err.hex"}, plan_err, 0, case_blocks - 1);
      if (plan_err[0] != 4'hF) begin
        $readmemh({"tests/cases/", case_name, "/plan_data.hex"}, model_data, 0, case_blocks * OUT_WORDS - 1);
        for (int j = 0; j < case_blocks; j++)
          model_err[j] = plan_err[j];
        plan_model = 1'b1;
      end
    end

    stream_blocks = (opt_blocks > 0) ? opt_blocks : case_blocks;
    if (stream_blocks > STREAM_MAX)
      stream_blocks = STREAM_MAX;
    exact_ok    = 1'b1;
    exact_limit = case_blocks;

    // The model's last block ends the segment, so a longer or shorter stream
    // changes the last block that both hold.
    if (stream_blocks > case_blocks)
      exact_limit = case_blocks - 1;
    else if (stream_blocks < case_blocks)
      exact_limit = stream_blocks - 1;
    lag_check   = 1'b0;
    lag_limit_ns = 8000.0;
    for (int j = 0; j < STREAM_MAX; j++) begin
      must_error[j] = 1'b0;
      must_clean[j] = 1'b0;
      must_zero[j]  = 1'b0;
      zero_from_row[j] = 64;
      for (int p = 0; p < 4; p++) begin
        stale_window[p][j]  = 1'b0;
        excused_block[p][j] = 1'b0;
      end
      out_seen[j]   = 1'b0;
      for (int p = 0; p < 4; p++) begin
        block_last_seen[p][j] = 1'b0;
      end
    end
    if (case_name == "r5_reliable_error")
      for (int j = 0; j < STREAM_MAX; j++)
        must_error[j] = 1'b1;
    if (case_name == "r6_eight_erasures")
      for (int j = 0; j < case_blocks; j++)
        must_clean[j] = 1'b1;
    build_plan();

    // clocks
    step_mhz = opt_rx_step_khz / 1000.0;
    for (int p = 0; p < 4; p++) begin
      rx_period_ns[p] = 1000.0 / (250.0 - p * step_mhz);
      rx_phase_ns[p]  = opt_misaligned ? ($urandom % 4000) / 1000.0 : 0.25 * p;
      stream_preamble[p] = PREAMBLE + (opt_misaligned ? $urandom % BLOCK_WORDS : 0) + (p == 3 ? opt_lag : 0);
    end
    if (opt_silent >= 0)
      rx_halt[opt_silent] = 1'b1;
    $display("case %s: %0d blocks from 0x%08h, streaming %0d, core %0.4f ns, rx %0.5f %0.5f %0.5f %0.5f ns",
             case_name, case_blocks, case_first, stream_blocks, core_period_ns,
             rx_period_ns[0], rx_period_ns[1], rx_period_ns[2], rx_period_ns[3]);
    clocks_go = 1'b1;

    // reset, first with the synchronizers bypassed
    test_mode = 1'b1;
    #20;
    check(bm_valid == 1'b0 && cfg_ack == 1'b0 && smp_ready == 4'h0, "outputs not at rest in reset with test_mode");
    test_mode = 1'b0;
    #30;
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    for (int p = 0; p < 4; p++)
      ready_grace_until[p] = $realtime + 64 * rx_period_ns[p];
    reset_shadow();
    #200;

    // reset values and register rules
    expect_config();
    reg_expect(ADDR_STATUS, 32'h0);
    for (int a = ADDR_BLOCKS_OUT; a <= ADDR_SLOTS_DROPPED; a++)
      reg_expect(a[7:0], 32'h0);
    reg_expect(8'h0B, 32'h0);
    reg_expect(8'hFF, 32'h0);
    reg_write(8'h0B, 32'hFFFFFFFF);
    reg_expect(8'h0B, 32'h0);
    reg_write(ADDR_BLOCKS_OUT, 32'h12345678);
    reg_expect(ADDR_BLOCKS_OUT, 32'h0);
    reg_write(ADDR_TARGET, 32'hFFFFFFFF);
    reg_expect(ADDR_TARGET, 32'h3FFFFFFF);
    reg_write(ADDR_METRIC_SHIFT, 32'hFFFFFFFE);
    reg_expect(ADDR_METRIC_SHIFT, 32'h2);
    reg_write(ADDR_REL_SHIFT, 32'hFFFFFFFD);
    reg_expect(ADDR_REL_SHIFT, 32'h1);
    reg_write(ADDR_ERASE_THRESH, 32'hFFFFFFF9);
    reg_expect(ADDR_ERASE_THRESH, 32'h1);
    reg_write(ADDR_CTRL, 32'hFFFFFFFE);
    reg_expect(ADDR_CTRL, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'h0);

    // every writable bit at 0 and at 1
    reg_write(ADDR_TRACK_EN, 32'h00000000);
    reg_expect(ADDR_TRACK_EN, 32'h00000000);
    reg_write(ADDR_TARGET, 32'h00000000);
    reg_expect(ADDR_TARGET, 32'h00000000);
    reg_write(ADDR_METRIC_SHIFT, 32'h00000001);
    reg_expect(ADDR_METRIC_SHIFT, 32'h1);
    reg_write(ADDR_REL_SHIFT, 32'h00000002);
    reg_expect(ADDR_REL_SHIFT, 32'h2);
    reg_write(ADDR_ERASE_THRESH, 32'h00000006);
    reg_expect(ADDR_ERASE_THRESH, 32'h6);
    load_case_config();

    // A few disabled tracks are erased columns that the code still corrects.
    if (opt_tracks_off != 0)
      reg_set(ADDR_TRACK_EN, shadow[ADDR_TRACK_EN] & ~opt_tracks_off);
    if (opt_disabled >= 0) begin
      value = shadow[ADDR_TRACK_EN] & ~(32'hFF << (8 * opt_disabled));
      reg_set(ADDR_TRACK_EN, value);
      exact_ok = 1'b0;
      for (int j = 0; j < STREAM_MAX; j++)
        must_error[j] = 1'b1;
    end
    if (opt_silent >= 0) begin
      exact_ok = 1'b0;
      for (int j = 0; j < STREAM_MAX; j++)
        must_error[j] = 1'b1;
    end
    expect_config();

    // run and streams
    if (opt_misaligned) begin
      exact_ok = 1'b0;
      stream_go = 4'hF;
      #(200.0 + ($urandom % 3000));
      start_run();
    end else begin
      start_run();
      stream_go = 4'hF;
    end
    core_cycles = 0;
    if (opt_workload)
      lag_check = 1'b1;
    reg_read(ADDR_STATUS, value);
    check(value[9] == 1'b1, "STATUS.ACTIVE is 0 during a run");

    // mid-run scenarios
    if (opt_regwrites) begin
      for (int i = 0; i < 4; i++) begin
        #(300.0 + ($urandom % 1500));
        reg_set(ADDR_TARGET,       shadow[ADDR_TARGET]);
        reg_set(ADDR_METRIC_SHIFT, shadow[ADDR_METRIC_SHIFT]);
        reg_set(ADDR_REL_SHIFT,    shadow[ADDR_REL_SHIFT]);
        reg_set(ADDR_ERASE_THRESH, shadow[ADDR_ERASE_THRESH]);
      end
      expect_config();
    end

    if (opt_newvalues) begin
      #3000;
      reg_set(ADDR_TARGET,       32'h38C00408 ^ 32'h00000041);
      reg_set(ADDR_METRIC_SHIFT, 32'h2);
      reg_set(ADDR_REL_SHIFT,    32'h1);
      reg_set(ADDR_ERASE_THRESH, 32'h4);
      expect_config();
      #3000;
      load_case_config();
      expect_config();
    end

    if (opt_stopped >= 0) begin
      #(4000.0 + ($urandom % 1500));
      stop_block = stream_block_now(opt_stopped);
      rx_halt[opt_stopped] = 1'b1;
      if (stop_block - 1 < exact_limit)
        exact_limit = stop_block - 1;
      for (int j = stop_block; j < STREAM_MAX; j++)
        must_error[j] = 1'b1;
      $display("rx clock %0d stopped in stream block %0d", opt_stopped, stop_block);
    end

    if (opt_resets)
      reset_sequence();

    if (opt_runstop)
      runstop_sequence();

    if (opt_stalls)
      stall_sequence();

    if (opt_stall_long)
      stall_long_sequence();

    if (opt_drop)
      drop_sequence();

    wait_streams_done();
    stop_run_and_drain();

    // status after the run
    if (opt_disabled >= 0) begin
      check(status_last[opt_disabled], "STATUS.EXCUSED not set for the disabled partition");
      reg_set(ADDR_TRACK_EN, case_track_en);
    end
    if (opt_silent >= 0)
      check(status_last[opt_silent], "STATUS.EXCUSED not set for the silent partition");
    if (opt_stopped >= 0 && stop_block + 4 < stream_blocks)
      check(status_last[opt_stopped], "STATUS.EXCUSED not set for the stopped partition");
    if (opt_disabled < 0 && opt_silent < 0 && opt_stopped < 0 && !opt_resets && !opt_misaligned && !opt_stalls
        && !opt_stall_long && !opt_drop && !opt_realign)
      check(status_last[3:0] == 4'h0, $sformatf("STATUS.EXCUSED 0x%0h in an undisturbed run", status_last[3:0]));
    reg_write(ADDR_STATUS, 32'hF);
    reg_read(ADDR_STATUS, value);
    if (opt_silent < 0 && opt_stopped < 0)
      check(value[3:0] == 4'h0, $sformatf("STATUS.EXCUSED 0x%0h after clearing", value[3:0]));

    if (opt_realign) begin
      check(lost_last == 1, $sformatf("BLOCKS_LOST %0d, expected the one skipped block", lost_last));
      for (int p = 0; p < 4; p++)
        check(words_taken[p] == words_offered[p],
              $sformatf("partition %0d took %0d of %0d words", p, words_taken[p], words_offered[p]));
    end
    if (!opt_stalls && !opt_stall_long && !opt_drop && !opt_resets && opt_silent < 0 && opt_stopped < 0
        && !opt_misaligned && !opt_realign && !opt_runstop) begin
      check(lost_last == 0, $sformatf("BLOCKS_LOST %0d in an undisturbed run", lost_last));
      check(dropped_last == 0, $sformatf("SLOTS_DROPPED %0d in an undisturbed run", dropped_last));
      for (int p = 0; p < 4; p++)
        if (p != opt_disabled)
          check(words_taken[p] == words_offered[p],
                $sformatf("partition %0d took %0d of %0d words", p, words_taken[p], words_offered[p]));
    end
    if (opt_stalls || opt_stall_long || opt_drop) begin
      check(dropped_last > 0, "SLOTS_DROPPED is 0 after the stalls");
      check(blocks_error > blocks_zero, "no block left with part of its units dropped");
    end
    if (opt_stalls || opt_stall_long) begin
      check(blocks_zero > 0, "no lost block left after a stall longer than the buffer");
      check(lost_last > 0, "BLOCKS_LOST is 0 after a stall longer than the buffer");
    end

    for (int p = 0; p < 4; p++)
      for (int j = 0; j < stream_blocks; j++)
        check(!stale_window[p][j] || excused_block[p][j],
              $sformatf("stream block %0d left a window of partition %0d with bytes neither written nor lost",
                        j, p));

    if (opt_workload)
      report_workload();

    finish_run();
  end

  // ==========================================================================
  // Workload figure
  // ==========================================================================

  task automatic report_workload();
    real lowest;
    real rate;
    real span;
    int  good;
    good = 0;
    for (int j = 0; j < stream_blocks; j++)
      if (out_seen[j] && !out_error[j])
        good++;
    lowest = 1.0e9;
    for (int p = 0; p < 4; p++) begin
      // span of whole sample periods from the first word to the last
      span = (block_last_edge[p][stream_blocks - 1] - block_first_edge[p][0])
             * (stream_blocks * BLOCK_WORDS) / (stream_blocks * BLOCK_WORDS - 1.0);
      rate = 8.0 * BLOCK_WORDS * good / span;
      $display("partition %0d: %0d good blocks, %0.1f ns, %0.4f Gsample/s", p, good, span, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE detect_gsps %0.4f", lowest);
    $display("FIGURE max_lag_ns %0.1f", lag_max);
    $display("FIGURE cycles %0d", core_cycles);
  endtask

  // ==========================================================================
  // Run stop in mid-block
  // ==========================================================================

  // RUN falls in the third window of a block while bm_ready is held low, so
  // the closing lasts until the held blocks can leave. RUN is set again
  // during the closing, and the partitions must not start the new run
  // before the closing ends.
  task automatic runstop_sequence();
    logic [31:0] value;
    logic [31:0] low;
    int          expected;
    int          polls;
    int          dropped_before;

    // hold the output from the block's second window
    while (!(stream_block_now(0) == STOP_BLOCK && stream_word_now(0) >= 128))
      #20;
    @(posedge core_clk);
    stall_hold = 1'b1;
    reg_read(ADDR_SLOTS_DROPPED, value);
    dropped_before = value;
    while (!(stream_block_now(0) == STOP_BLOCK && stream_word_now(0) >= 264))
      #20;
    reg_set(ADDR_CTRL, 32'h0);
    $display("RUN cleared at %0.3f ns in stream block %0d word %0d", $realtime, STOP_BLOCK,
             stream_word_now(0));
    must_clean[STOP_BLOCK]    = 1'b0;
    must_error[STOP_BLOCK]    = 1'b1;
    zero_from_row[STOP_BLOCK] = 32;
    if (!plan_model && STOP_BLOCK - 1 < exact_limit)
      exact_limit = STOP_BLOCK - 1;

    // closing while the output is held, and RUN set again meanwhile
    #1000;
    reg_read(ADDR_STATUS, value);
    check(value[8] == 1'b1, "STATUS.CLOSING is 0 while held blocks wait for the output");
    check(value[9] == 1'b1, "STATUS.ACTIVE is 0 while the run closes");
    reg_set(ADDR_CTRL, 32'h1);
    #1000;
    reg_read(ADDR_STATUS, value);
    check(value[8] == 1'b1, "STATUS.CLOSING fell while held blocks wait for the output");
    reg_expect(ADDR_CTRL, 32'h1);
    @(posedge core_clk);
    stall_hold = 1'b0;

    // the new run starts at the first sync after the closing ends
    polls = 0;
    do begin
      low = sync_low();
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (value[8] && polls < 200);
    check(!value[8], "STATUS.CLOSING did not fall after the run stop");
    check(value[9], "STATUS.ACTIVE is 0 after a closing with RUN set");
    $display("closing ended by %0.3f ns, next sync at block offset %0d", $realtime,
             stream_index(low));

    // every block of the stopped run leaves, the last with its rest lost
    expected = STOP_BLOCK - stream_index(first_block) + 1;
    polls = 0;
    while (blocks_seen < expected && polls < 100) begin
      #100;
      polls++;
    end
    check(blocks_seen == expected,
          $sformatf("%0d blocks of the stopped run left, expected %0d", blocks_seen, expected));
    check(word_count == 0, $sformatf("stopped run ended inside a block at word %0d", word_count));
    reg_read(ADDR_SLOTS_DROPPED, value);
    check(value == dropped_before + 4,
          $sformatf("SLOTS_DROPPED rose by %0d at the run stop, expected 4 partial units",
                    value - dropped_before));

    // second run of the segment list
    blocks_prior += blocks_seen;
    blocks_seen = 0;
    blocks_before_first = 0;
    first_low = low;
    #1000;
    close_bracket();
    for (int j = stream_index(first_low); j <= stream_index(first_high) && j < STREAM_MAX; j++)
      if (j >= 0)
        must_clean[j] = 1'b0;
  endtask

  // ==========================================================================
  // Reset scenario
  // ==========================================================================

  task automatic reset_sequence();
    logic [31:0] value;
    int          block;

    // rx reset, one cycle
    #3600;
    pulse_rx_reset(1, rx_period_ns[1]);
    reg_read(ADDR_STATUS, value);
    check(value[1], "STATUS.EXCUSED[1] not set by an rx reset");
    reg_write(ADDR_STATUS, 32'h2);

    // rx reset, 40 ns
    #2600;
    pulse_rx_reset(0, 40.0);
    reg_read(ADDR_STATUS, value);
    check(value[0], "STATUS.EXCUSED[0] not set by an rx reset");

    // Rx resets of the other two partitions, three cycles and 20 ns. An
    // excuse needs a held block that the partition has not delivered, which
    // a short reset may not meet, so their STATUS bits are not checked.
    #1300;
    pulse_rx_reset(2, 3 * rx_period_ns[2]);
    #1300;
    pulse_rx_reset(3, 20.0);

    // reg reset during a write in flight; ERASE_THRESH keeps its value either way
    #1500;
    @(posedge reg_clk);
    #1.0;
    cfg_req   = 1'b1;
    cfg_we    = 1'b1;
    cfg_addr  = ADDR_ERASE_THRESH;
    cfg_wdata = shadow[ADDR_ERASE_THRESH];
    #12.5;
    reg_rst_n = 1'b0;
    reg_ack_grace = 0;
    cfg_req = 1'b0;
    #25;
    reg_rst_n = 1'b1;
    reg_expect(ADDR_CTRL, 32'h1);
    expect_config();

    // core reset, then an access and bm_ready at once
    #1200;
    wait (!reg_busy);
    block = stream_block_now(0);
    $display("core reset asserted at %0.3f ns in stream block %0d", $realtime, block);
    core_rst_n = 1'b0;
    core_reset_grace = 8;
    reg_ack_grace = 3;
    segment_open = 1'b0;
    #(core_period_ns * 7.3);
    check(smp_ready == 4'h0, "smp_ready is 1 during core reset");
    #30;
    core_rst_n = 1'b1;
    rx_release_edge = 4'hF;
    for (int p = 0; p < 4; p++)
      ready_grace_until[p] = $realtime + 64 * rx_period_ns[p];

    reg_expect(ADDR_CTRL, 32'h0);
    reset_shadow();
    expect_config();
    for (int a = ADDR_STATUS; a <= ADDR_SLOTS_DROPPED; a++)
      reg_expect(a[7:0], 32'h0);
    load_case_config();
    for (int j = 0; j < STREAM_MAX; j++)
      out_seen[j] = 1'b0;
    exact_ok = 1'b0;
    start_run();
  endtask

  // ==========================================================================
  // Excuse watch
  // ==========================================================================

  // In the stall runs every partition is excused somewhere, so STATUS is
  // read and cleared every 2 us to tell which blocks each excuse covers.
  bit           poll_on = 1'b0;

  initial begin : excuse_watch
    logic [31:0] value;
    wait (poll_on);
    forever begin
      #2000;
      if (!segment_open)
        continue;
      reg_read(ADDR_STATUS, value);
      if (value[3:0] != 4'h0)
        reg_write(ADDR_STATUS, {28'h0, value[3:0]});
    end
  end

  // ==========================================================================
  // Stall scenario
  // ==========================================================================

  task automatic stall_hold_for(real duration_ns);
    @(posedge core_clk);
    stall_hold = 1'b1;
    #(duration_ns);
    @(posedge core_clk);
    stall_hold = 1'b0;
  endtask

  // The short stalls leave the data alone, so exact checking ends only at
  // the long one. The long stall outlasts the 14 blocks of the buffer by
  // about two blocks, so whole blocks and parts of blocks are dropped.
  task automatic stall_sequence();
    poll_on = 1'b1;
    #2000;
    stall_hold_for(core_period_ns);
    #1000;
    stall_hold_for(100 * core_period_ns);
    #2000;
    exact_limit = stream_block_now(0) - 1;
    stall_hold_for(34000.0);
    throttle = 26;
    #8000;
    throttle = 0;
  endtask

  task automatic stall_long_sequence();
    poll_on = 1'b1;
    #6000;
    exact_limit = stream_block_now(0) - 1;
    stall_hold_for(300000.0);
  endtask

  // ==========================================================================
  // Dropped units
  // ==========================================================================

  // Fill the interleave buffer, then let blocks out a little slower than the
  // tape brings them, so that the crossings drop about a unit a block.
  task automatic drop_sequence();
    #2000;
    if (stream_block_now(0) - 1 < exact_limit)
      exact_limit = stream_block_now(0) - 1;
    stall_hold_for(26000.0);
    throttle = 26;
    #8000;
    throttle = 0;
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    $display("checks %0d, failures %0d, blocks %0d, with bm_error %0d, zero %0d, dropped units %0d, excused 0x%0h",
             checks, failures, blocks_seen, blocks_error, blocks_zero, dropped_last, excused_seen);
    close_run(blocks_seen > 0);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    #2000000;
    abort_run("watchdog expired");
  end

endmodule
