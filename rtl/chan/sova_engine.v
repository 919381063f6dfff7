// ============================================================================
// sova_engine.v  Soft-output Viterbi detector engine
// ============================================================================

module sova_engine #(
  parameter ENGINES = 4,
  parameter INDEX   = 0
) (
  input         clk,
  input         rst,
  input         scan_en,
  input  [29:0] cfg_target,
  input  [1:0]  cfg_metric_shift,
  input  [1:0]  cfg_rel_shift,
  output        eng_ready,
  output        eng_idle,
  input         pass_start,
  input  [2:0]  pass_round,
  input         pass_take,
  input         pass_first,
  input  [31:0] pass_block,
  input  [2:0]  pass_slot,
  input         smp_valid,
  input  [63:0] smp_word,
  input         seg_end,
  output        win_valid,
  input         win_ready,
  output [2:0]  win_track,
  output [31:0] win_block,
  output [1:0]  win_window,
  output        win_lost,
  output        win_last,
  output [15:0] win_bits,
  output [47:0] win_rel
);

  localparam P      = (ENGINES >= 4) ? 128 : 64;
  localparam TRACKS = (8 - INDEX + ENGINES - 1) / ENGINES;
  localparam NBANK  = (P == 128) ? 2 : 3;
  localparam BW     = (P == 128) ? 1 : 2;

  function automatic [1:0] bank_after;
    input [1:0] bank;
    begin
      if (NBANK == 2) begin
        bank_after = {1'b0, !bank[0]};
      end else begin
        bank_after = (bank == 2'd2) ? 2'd0 : bank + 2'd1;
      end
    end
  endfunction

  // With two banks of each kind a pass has the same number in both, so the
  // survivor bank follows the soft-output bank and needs no register.
  function automatic survivor_bank;
    input [1:0] bank;
    input       own;
    begin
      survivor_bank = (P == 128) ? bank[0] : own;
    end
  endfunction

  function automatic [1:0] track_after;
    input [1:0] track;
    begin
      if (track == TRACKS - 1) begin
        track_after = 2'd0;
      end else begin
        track_after = track + 2'd1;
      end
    end
  endfunction

  wire       take;
  wire [1:0] round;

  assign take  = pass_start & pass_take;
  assign round = pass_round[1:0];

  // ==========================================================================
  // Bank allocation
  // ==========================================================================

  reg  [BW-1:0]           alloc_sou [0:TRACKS-1];
  reg                     alloc_smu [0:TRACKS-1];
  reg  [1:0]              last_track;
  reg  [NBANK*TRACKS-1:0] busy;
  wire [BW-1:0]           new_sou;
  wire                    new_smu;
  wire                    release_valid;
  wire [1:0]              release_track;
  wire [1:0]              release_first_bank;
  wire [1:0]              release_second_bank;
  wire                    release_first_lost;
  wire                    release_second_lost;

  assign new_sou = bank_after(alloc_sou[round]);
  assign new_smu = survivor_bank(new_sou, !alloc_smu[round]);

  integer t;

  always @(posedge clk) begin
    if (rst) begin
      for (t = 0; t < TRACKS; t = t + 1) begin
        alloc_sou[t] <= 2'd0;
        alloc_smu[t] <= 1'b0;
      end
      last_track <= TRACKS - 1;
    end else if (take) begin
      // Indices past the last track never occur. The guards keep such a
      // write dropped for every reader of the RTL, as synthesis drops it.
      if (round < TRACKS) begin
        alloc_sou[round] <= new_sou;
        alloc_smu[round] <= new_smu;
      end
      last_track <= round;
    end
  end

  // a bank stays busy from its pass start until its window has left
  always @(posedge clk) begin
    if (rst) begin
      busy <= 0;
    end else begin
      if (release_valid && !release_first_lost) begin
        busy[NBANK*release_track + release_first_bank[BW-1:0]] <= 1'b0;
      end
      if (release_valid && P == 64 && !release_second_lost) begin
        busy[NBANK*release_track + release_second_bank[BW-1:0]] <= 1'b0;
      end
      if (take) begin
        busy[NBANK*round + new_sou] <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Pass descriptors
  // ==========================================================================

  reg [1:0]    front_track;
  reg          front_first;
  reg          front_odd;
  reg [BW-1:0] front_sou;
  reg [BW-1:0] front_prev_sou;
  reg          front_smu;
  reg [29:0]   target;
  reg [1:0]    metric_shift;
  reg [1:0]    front_rel_shift;
  reg          table_load;

  always @(posedge clk) begin
    if (take) begin
      front_track     <= round;
      front_first     <= pass_first;
      front_odd       <= pass_slot[0];
      front_sou       <= new_sou;
      front_prev_sou  <= alloc_sou[round];
      front_smu       <= new_smu;
      target          <= cfg_target;
      metric_shift    <= cfg_metric_shift;
      front_rel_shift <= cfg_rel_shift;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      table_load <= 1'b0;
    end else begin
      table_load <= take;
    end
  end

  // ==========================================================================
  // Step tokens
  // ==========================================================================

  reg        armed;
  reg  [6:0] count;
  reg  [8:1] valid;
  reg  [6:0] index [1:8];
  wire       word_valid;

  assign word_valid = smp_valid & armed;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (take) begin
      armed <= 1'b1;
    end else if (word_valid && count == P - 1) begin
      armed <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      count <= 7'd0;
    end else if (word_valid) begin
      count <= count + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      valid <= 8'd0;
    end else begin
      valid <= {valid[7:1], word_valid};
    end
  end

  always @(posedge clk) begin
    index[1] <= count;
    index[2] <= index[1];
    index[3] <= index[2];
    index[4] <= index[3];
    index[5] <= index[4];
    index[6] <= index[5];
    index[7] <= index[6];
    index[8] <= index[7];
  end

  wire step0_bmu;
  wire step0_acs;
  wire step0_back;
  wire step0_est;
  wire last_est;

  assign step0_bmu  = valid[2] & (index[2] == 7'd0);
  assign step0_acs  = valid[3] & (index[3] == 7'd0);
  assign step0_back = valid[6] & (index[6] == 7'd0);
  assign step0_est  = valid[7] & (index[7] == 7'd0);
  assign last_est   = valid[7] & (index[7] == P - 1);

  // ==========================================================================
  // Sample byte and branch metrics
  // ==========================================================================

  reg  [7:0]   sample;
  wire [191:0] bm;

  wire [2:0] front_byte;

  assign front_byte = front_track * ENGINES + INDEX;

  always @(posedge clk) begin
    sample <= smp_word[8*front_byte +: 8];
  end

  sova_bmu u_bmu (
    .clk          (clk),
    .table_load   (table_load),
    .target       (target),
    .metric_shift (metric_shift),
    .sample       (sample),
    .bm           (bm)
  );

  // ==========================================================================
  // Add-compare-select and reliability window
  // ==========================================================================

  wire [159:0] pm;
  wire [159:0] pm_stored;
  wire [15:0]  dec;
  wire [127:0] delta;
  wire [770:0] window;
  wire [770:0] window_stored;
  wire [63:0]  oldest;

  sova_acsu u_acsu (
    .clk        (clk),
    .scan_en    (scan_en),
    .step       (valid[3]),
    .bm         (bm),
    .load       (step0_bmu),
    .load_zero  (front_first),
    .pm_restore (pm_stored),
    .pm         (pm),
    .dec        (dec),
    .delta      (delta)
  );

  reg [1:0]    mid_track;
  reg          mid_first;
  reg          mid_odd;
  reg [BW-1:0] mid_sou;
  reg [BW-1:0] mid_prev_sou;
  reg          mid_smu;
  reg [1:0]    rel_shift;

  always @(posedge clk) begin
    if (step0_acs) begin
      mid_track    <= front_track;
      mid_first    <= front_first;
      mid_odd      <= front_odd;
      mid_sou      <= front_sou;
      mid_prev_sou <= front_prev_sou;
      mid_smu      <= front_smu;
      rel_shift    <= front_rel_shift;
    end
  end

  sova_rlu u_rlu (
    .clk       (clk),
    .scan_en   (scan_en),
    .step      (valid[4]),
    .dec       (dec),
    .delta     (delta),
    .rel_shift (rel_shift),
    .load      (step0_acs),
    .load_zero (front_first),
    .restore   (window_stored),
    .window    (window),
    .oldest    (oldest)
  );

  sova_ctx #(
    .TRACKS (TRACKS)
  ) u_ctx (
    .clk        (clk),
    .scan_en    (scan_en),
    .pm_swap    (step0_bmu),
    .pm_active  (pm),
    .pm_stored  (pm_stored),
    .win_swap   (step0_acs),
    .win_active (window),
    .win_stored (window_stored)
  );

  // ==========================================================================
  // Best state and soft estimate
  // ==========================================================================

  wire [3:0] best;
  wire       est_bit;
  wire [2:0] est_rel;

  sova_best u_best (
    .clk     (clk),
    .pm      (pm),
    .oldest  (oldest),
    .best    (best),
    .est_bit (est_bit),
    .est_rel (est_rel)
  );

  reg [1:0]    back_track;
  reg          back_first;
  reg          back_odd;
  reg [BW-1:0] back_sou;
  reg [BW-1:0] back_prev_sou;
  reg          back_smu;

  always @(posedge clk) begin
    if (step0_back) begin
      back_track    <= mid_track;
      back_first    <= mid_first;
      back_odd      <= mid_odd;
      back_sou      <= mid_sou;
      back_prev_sou <= mid_prev_sou;
      back_smu      <= mid_smu;
    end
  end

  // ==========================================================================
  // Pass records and traceback jobs
  // ==========================================================================

  reg [1:0]        in_flight;
  reg [BW-1:0]     record_sou      [0:TRACKS-1];
  reg [BW-1:0]     record_prev_sou [0:TRACKS-1];
  reg              record_smu      [0:TRACKS-1];
  reg              record_first    [0:TRACKS-1];
  reg              record_odd      [0:TRACKS-1];
  reg [3:0]        record_best     [0:TRACKS-1];
  reg [TRACKS-1:0] untraced;
  reg              closing;

  always @(posedge clk) begin
    if (rst) begin
      in_flight <= 2'd0;
    end else begin
      in_flight <= in_flight + {1'b0, take} - {1'b0, last_est};
    end
  end

  always @(posedge clk) begin
    if (last_est && back_track < TRACKS) begin
      record_sou[back_track]      <= back_sou;
      record_prev_sou[back_track] <= back_prev_sou;
      record_smu[back_track]      <= back_smu;
      record_first[back_track]    <= back_first;
      record_odd[back_track]      <= back_odd;
      record_best[back_track]     <= best;
    end
  end

  // segment close picks the lowest track whose last pass is untraced
  reg       close_found;
  reg [1:0] close_track;
  wire      close_pick;

  always @(*) begin
    close_found = 1'b0;
    close_track = 2'd0;
    for (t = TRACKS - 1; t >= 0; t = t - 1) begin
      if (untraced[t]) begin
        close_found = 1'b1;
        close_track = t;
      end
    end
  end

  reg          pending_valid;
  reg [1:0]    pending_track;
  reg          pending_final;
  reg [3:0]    pending_state;
  reg          pending_bank_merge;
  reg          pending_bank_decode;
  reg [BW-1:0] pending_sou;
  reg [BW-1:0] pending_prev_sou;
  reg          pending_first;
  reg          pending_odd;
  wire         regular_job;
  wire         job_start;
  wire         smu_busy;

  assign regular_job = last_est & !back_first;
  assign close_pick  = closing & (in_flight == 2'd0) & !take & !pending_valid & close_found;

  always @(posedge clk) begin
    if (rst) begin
      untraced <= 0;
    end else begin
      if (close_pick) begin
        untraced[close_track] <= 1'b0;
      end
      if (last_est) begin
        untraced[back_track] <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      closing <= 1'b0;
    end else if (seg_end) begin
      closing <= 1'b1;
    end else if (closing && in_flight == 2'd0 && !take && !close_found) begin
      closing <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (regular_job || close_pick) begin
      pending_valid <= 1'b1;
    end else if (job_start) begin
      pending_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (regular_job) begin
      pending_track       <= back_track;
      pending_final       <= 1'b0;
      pending_state       <= best;
      pending_bank_merge  <= survivor_bank(back_sou, back_smu);
      pending_bank_decode <= record_smu[back_track];
      pending_sou         <= record_sou[back_track];
      pending_prev_sou    <= record_prev_sou[back_track];
      pending_first       <= record_first[back_track];
      pending_odd         <= record_odd[back_track];
    end else if (close_pick) begin
      pending_track       <= close_track;
      pending_final       <= 1'b1;
      pending_state       <= record_best[close_track];
      pending_bank_merge  <= survivor_bank(record_sou[close_track], record_smu[close_track]);
      pending_bank_decode <= record_smu[close_track];
      pending_sou         <= record_sou[close_track];
      pending_prev_sou    <= record_prev_sou[close_track];
      pending_first       <= record_first[close_track];
      pending_odd         <= record_odd[close_track];
    end
  end

  // ==========================================================================
  // Active traceback job
  // ==========================================================================

  reg          job_valid;
  reg [1:0]    job_track;
  reg          job_final;
  reg [BW-1:0] job_sou;
  reg [BW-1:0] job_prev_sou;
  reg          job_first;
  reg          job_odd;
  wire         merge_done;
  wire         push_valid;

  assign job_start = pending_valid & !job_valid & !smu_busy;

  always @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
    end else if (job_start) begin
      job_valid <= 1'b1;
    end else if (merge_done) begin
      job_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (job_start) begin
      job_track    <= pending_track;
      job_final    <= pending_final;
      job_sou      <= pending_sou;
      job_prev_sou <= pending_prev_sou;
      job_first    <= pending_first;
      job_odd      <= pending_odd;
    end
  end

  // a slot pass of P = 64 closes its window at the odd half or at a segment end
  assign push_valid = merge_done & ((P == 128) | job_odd | job_final);

  wire       group_valid;
  wire [15:0] group_bits;
  wire [2:0] group_word;
  wire       group_last;

  sova_smu #(
    .P (P)
  ) u_smu (
    .clk             (clk),
    .rst             (rst),
    .wr_step         (valid[4]),
    .wr_index        (index[4]),
    .wr_track        (mid_track),
    .wr_bank         (survivor_bank(mid_sou, mid_smu)),
    .dec             (dec),
    .job_start       (job_start),
    .job_final       (pending_final),
    .job_track       (pending_track),
    .job_state       (pending_state),
    .job_bank_merge  (pending_bank_merge),
    .job_bank_decode (survivor_bank(pending_sou, pending_bank_decode)),
    .busy            (smu_busy),
    .group_valid     (group_valid),
    .group_bits      (group_bits),
    .group_word      (group_word),
    .group_last      (group_last)
  );

  // ==========================================================================
  // Soft output
  // ==========================================================================

  wire readout_idle;

  sova_sou #(
    .P       (P),
    .TRACKS  (TRACKS),
    .ENGINES (ENGINES),
    .INDEX   (INDEX)
  ) u_sou (
    .clk                 (clk),
    .rst                 (rst),
    .est_valid           (valid[8]),
    .est_index           (index[8]),
    .est_bit             (est_bit),
    .est_rel             (est_rel),
    .est_track           (back_track),
    .est_bank            (back_sou),
    .est_prev_bank       (back_prev_sou),
    .est_first           (back_first),
    .part_swap           (step0_est),
    .group_valid         (group_valid),
    .group_bits          (group_bits),
    .group_word          (group_word),
    .group_last          (group_last),
    .job_track           (job_track),
    .job_bank            (job_sou),
    .job_force_first     (job_first),
    .job_force_last      (job_final),
    .merge_done          (merge_done),
    .tag_write           (take),
    .tag_track           (round),
    .tag_bank            (new_sou),
    .tag_block           (pass_block),
    .tag_window          (pass_slot[2:1]),
    .push_valid          (push_valid),
    .push_track          (job_track),
    .push_first_bank     ((P == 64 && job_odd) ? job_prev_sou : job_sou),
    .push_second_bank    (job_sou),
    .push_first_lost     ((P == 64) & job_odd & job_first),
    .push_second_lost    ((P == 64) & !job_odd),
    .release_valid       (release_valid),
    .release_track       (release_track),
    .release_first_bank  (release_first_bank),
    .release_second_bank (release_second_bank),
    .release_first_lost  (release_first_lost),
    .release_second_lost (release_second_lost),
    .readout_idle        (readout_idle),
    .win_valid           (win_valid),
    .win_ready           (win_ready),
    .win_track           (win_track),
    .win_block           (win_block),
    .win_window          (win_window),
    .win_lost            (win_lost),
    .win_last            (win_last),
    .win_bits            (win_bits),
    .win_rel             (win_rel)
  );

  // ==========================================================================
  // Ready and idle
  // ==========================================================================

  // The next pass may start P + 1 cycles after this one, which leaves the
  // one empty word cycle that every stage needs for its context swap.

  reg  [6:0]    spacing;
  reg           ready;
  wire [1:0]    next_track;
  wire [BW-1:0] next_bank;
  wire          next_clear;

  assign next_track = track_after(last_track);
  assign next_bank  = bank_after(alloc_sou[next_track]);
  assign next_clear = !busy[NBANK*next_track + next_bank] &
                      !(job_valid & job_track == next_track) &
                      !pending_valid;

  always @(posedge clk) begin
    if (rst) begin
      spacing <= 7'd0;
    end else if (take) begin
      spacing <= P - 1;
    end else if (spacing != 7'd0) begin
      spacing <= spacing - 7'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= !take & !seg_end & !closing & (spacing == 7'd0) & next_clear;
    end
  end

  assign eng_ready = ready;
  assign eng_idle  = (in_flight == 2'd0) & !armed & !closing & (untraced == 0) &
                     !pending_valid & !job_valid & (busy == 0) & readout_idle;

endmodule
