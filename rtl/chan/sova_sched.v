// ============================================================================
// sova_sched.v  Channel scheduler: tags, segments and rounds
// ============================================================================

module sova_sched #(
  parameter ENGINES = 4
) (
  input                    clk,
  input                    rst,
  input                    scan_en,

  // settings
  input                    run,
  output                   xing_run,

  // crossing
  input                    unit_valid,
  input  [31:0]            unit_block,
  input  [2:0]             unit_slot,
  input                    unit_first,
  output                   rd_en,
  output [6:0]             rd_word,
  input  [63:0]            rd_data,
  output                   unit_done,
  input                    rx_in_reset,
  input                    rx_running,
  input                    rx_clock_idle,

  // engines
  input  [ENGINES-1:0]     eng_ready,
  input  [ENGINES-1:0]     eng_idle,
  output                   pass_start,
  output [2:0]             pass_round,
  output [ENGINES-1:0]     pass_take,
  output                   pass_first,
  output [31:0]            pass_block,
  output [2:0]             pass_slot,
  output                   smp_valid,
  output [63:0]            smp_word,
  output                   seg_end,

  // lost windows
  output                   lost_valid,
  input                    lost_ready,
  output [2:0]             lost_track,
  output [31:0]            lost_block,
  output [1:0]             lost_window,
  output                   lost_last,

  output                   idle
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam PASS       = (ENGINES >= 4) ? 128 : 64;
  localparam ROUNDS     = (8 + ENGINES - 1) / ENGINES;
  localparam UNIT_SLOTS = PASS / 64;
  localparam LAST_WORD  = PASS - 1;
  localparam LAST_ROUND = ROUNDS - 1;
  localparam DRAIN_WAIT = 3;

  localparam [2:0] S_IDLE   = 3'd0;
  localparam [2:0] S_LAUNCH = 3'd1;
  localparam [2:0] S_STREAM = 3'd2;
  localparam [2:0] S_GAP    = 3'd3;
  localparam [2:0] S_RETURN = 3'd4;
  localparam [2:0] S_DRAIN  = 3'd5;

  // ==========================================================================
  // State
  // ==========================================================================

  reg  [2:0]          state;
  reg  [2:0]          round;
  reg  [6:0]          word;
  reg                 gap_count;
  reg  [1:0]          drain_count;
  reg                 drain_for_unit;

  reg  [31:0]         cur_block;
  reg  [2:0]          cur_slot;
  reg                 cur_first;

  reg                 seg_open;
  reg                 had_last;
  reg  [31:0]         last_block;
  reg  [3:0]          last_end;
  reg  [31:0]         expect_block;
  reg  [2:0]          expect_slot;

  reg                 run_seen;
  reg                 run_to_rx;
  reg                 stop_armed;
  reg                 rx_reset_seen;
  reg                 stop_pending;
  reg                 stop_is_run;

  reg                 done_reg;
  reg                 returned;
  reg                 seg_end_reg;
  reg                 read_valid;
  reg                 word_valid;
  reg  [63:0]         word_data;

  // ==========================================================================
  // Next block number
  // ==========================================================================

  // The increment takes two cycles in halves. Its result is needed only at
  // the end of the first round, long after cur_block was loaded.
  reg  [15:0]         plus_low;
  reg                 plus_carry;
  reg  [15:0]         high_held;
  reg  [31:0]         block_plus;

  wire block_wrap = (last_end == 4'd8);

  always @(posedge clk) begin
    {plus_carry, plus_low} <= {1'b0, cur_block[15:0]} + 17'd1;
    high_held              <= cur_block[31:16];
    block_plus             <= {high_held + {15'd0, plus_carry}, plus_low};
  end

  // ==========================================================================
  // Round membership
  // ==========================================================================

  // engine e takes track round * ENGINES + e while that track exists
  reg  [ENGINES-1:0]  take_mask;
  integer             engine;

  always @(*) begin
    for (engine = 0; engine < ENGINES; engine = engine + 1) begin
      take_mask[engine] = (round * ENGINES + engine) < 8;
    end
  end

  wire all_ready = &(eng_ready | ~take_mask);

  // registered, because the drain wait covers one more cycle
  reg  all_idle;

  always @(posedge clk) begin
    all_idle <= &eng_idle;
  end

  // ==========================================================================
  // Tag check
  // ==========================================================================

  wire tag_match   = (unit_block == expect_block) && (unit_slot == expect_slot);
  wire new_segment = unit_first || !had_last || !seg_open || !tag_match;

  // A new segment that starts at or before the end of the last unit received
  // would deliver windows twice, so its unit is returned unread. A half
  // window that the engines closed at the segment end counts as delivered.
  // So is a unit that appears once a stop was taken without its echo, from
  // an rx clock that runs again.
  wire [31:0] block_step  = unit_block - last_block;
  wire [3:0]  resume_slot = last_end + {3'd0, last_end[0]};
  wire        behind      = block_step[31] || ((block_step == 32'd0) && ({1'b0, unit_slot} < resume_slot));
  wire        stray       = !run_to_rx && !stop_armed;
  wire        skip        = (new_segment && had_last && behind) || stray;

  // ==========================================================================
  // Stop events
  // ==========================================================================

  // The stop reaches the rx side through run_to_rx, which rises only while
  // rx_running is 0 and falls only while it is 1. The segment ends once
  // rx_running has fallen, because the crossing lowers it only after every
  // unit filled before the stop is offered, however slow the rx clock. An rx
  // side in reset or with its clock stopped has nothing on the way, so it is
  // not waited for.
  wire rx_absent     = rx_in_reset || rx_clock_idle;
  wire run_fall      = run_seen && !run;
  wire rx_reset_rise = rx_in_reset && !rx_reset_seen;
  wire stop_due      = stop_armed && !run_to_rx && (!rx_running || rx_absent);
  wire event_edge    = stop_due || rx_reset_rise;

  always @(posedge clk) begin
    if (rst) begin
      run_seen      <= 1'b0;
      rx_reset_seen <= 1'b0;
      run_to_rx     <= 1'b0;
      stop_armed    <= 1'b0;
    end else begin
      run_seen      <= run;
      rx_reset_seen <= rx_in_reset;

      if (run_to_rx) begin
        if ((stop_armed || !run) && (rx_running || rx_absent)) begin
          run_to_rx <= 1'b0;
        end
      end else if (run && !stop_armed && !rx_running) begin
        run_to_rx <= 1'b1;
      end

      if (run_fall) begin
        stop_armed <= 1'b1;
      end else if (stop_due) begin
        stop_armed <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Lost ranges
  // ==========================================================================

  // Windows are counted in slot pairs. A half window at either end of a
  // range is left to the engine that holds the other half.
  wire [3:0] cur_slot_wide    = {1'b0, cur_slot};
  wire [2:0] tail_first       = last_end[3:1] + {2'd0, last_end[0]};
  wire [2:0] head_end         = {1'b0, cur_slot[2:1]};
  reg        same_block;
  wire       stopping         = !drain_for_unit;

  wire       tail_enable      = had_last && (stopping || !same_block) && (tail_first < 3'd4);
  wire       gap_enable       = had_last && !stopping && same_block && (cur_slot_wide > last_end);
  wire       head_enable      = !stopping && (!had_last || !same_block) && (head_end != 3'd0);

  wire       range0_enable    = tail_enable || gap_enable;
  wire [31:0] range0_block    = last_block;
  wire [2:0] range0_first     = tail_first;
  wire [2:0] range0_end       = gap_enable ? head_end : 3'd4;

  wire       lost_empty;

  // registered because the drain lasts at least four cycles
  always @(posedge clk) begin
    same_block <= (cur_block == last_block);
  end
  wire       drain_done       = (state == S_DRAIN) && (drain_count == DRAIN_WAIT) && all_idle && lost_empty;

  sova_lostgen u_lostgen (
    .clk          (clk),
    .rst          (rst),
    .load         (drain_done),
    .range0_valid (range0_enable),
    .range0_block (range0_block),
    .range0_first (range0_first),
    .range0_end   (range0_end),
    .range1_valid (head_enable),
    .range1_block (cur_block),
    .range1_first (3'd0),
    .range1_end   (head_end),
    .lost_valid   (lost_valid),
    .lost_ready   (lost_ready),
    .lost_track   (lost_track),
    .lost_block   (lost_block),
    .lost_window  (lost_window),
    .lost_last    (lost_last),
    .empty        (lost_empty)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  wire launch     = (state == S_LAUNCH) && all_ready;
  wire last_word  = (state == S_STREAM) && (word == LAST_WORD[6:0]);
  wire round_last = (round == LAST_ROUND[2:0]);

  always @(posedge clk) begin
    if (rst) begin
      state          <= S_IDLE;
      round          <= 3'd0;
      word           <= 7'd0;
      gap_count      <= 1'b0;
      drain_count    <= 2'd0;
      drain_for_unit <= 1'b0;
      cur_block      <= 32'd0;
      cur_slot       <= 3'd0;
      cur_first      <= 1'b0;
      seg_open       <= 1'b0;
      had_last       <= 1'b0;
      last_block     <= 32'd0;
      last_end       <= 4'd0;
      expect_block   <= 32'd0;
      expect_slot    <= 3'd0;
      stop_pending   <= 1'b0;
      stop_is_run    <= 1'b0;
      done_reg       <= 1'b0;
      seg_end_reg    <= 1'b0;
    end else begin
      done_reg    <= 1'b0;
      seg_end_reg <= 1'b0;

      if (event_edge) begin
        stop_pending <= 1'b1;
      end
      if (stop_due) begin
        stop_is_run <= 1'b1;
      end

      case (state)

        // unit boundary, units first and a pending stop once none is offered
        S_IDLE: begin
          if (unit_valid) begin
            cur_block <= unit_block;
            cur_slot  <= unit_slot;
            round     <= 3'd0;
            if (skip) begin
              seg_end_reg <= seg_open;
              seg_open    <= 1'b0;
              done_reg    <= 1'b1;
              state       <= S_RETURN;
            end else if (!new_segment) begin
              cur_first <= 1'b0;
              state     <= S_LAUNCH;
            end else begin
              seg_end_reg    <= seg_open;
              seg_open       <= 1'b0;
              drain_for_unit <= 1'b1;
              drain_count    <= 2'd0;
              state          <= S_DRAIN;
            end
          end else if (stop_pending && !returned && !event_edge) begin
            if (seg_open || had_last) begin
              seg_end_reg    <= seg_open;
              seg_open       <= 1'b0;
              drain_for_unit <= 1'b0;
              drain_count    <= 2'd0;
              state          <= S_DRAIN;
            end else begin
              stop_pending <= 1'b0;
              stop_is_run  <= 1'b0;
            end
          end
        end

        // engines finish the old segment before lost windows queue
        S_DRAIN: begin
          if (drain_count != DRAIN_WAIT) begin
            drain_count <= drain_count + 2'd1;
          end
          if (drain_done) begin
            if (stopping) begin
              // the block is closed, and only a run stop forgets its place
              last_end     <= 4'd8;
              had_last     <= had_last && !stop_is_run;
              stop_pending <= 1'b0;
              stop_is_run  <= 1'b0;
              state        <= S_IDLE;
            end else begin
              cur_first <= 1'b1;
              state     <= S_LAUNCH;
            end
          end
        end

        // wait for the engines of the round
        S_LAUNCH: begin
          if (all_ready) begin
            word  <= 7'd1;
            state <= S_STREAM;
            if (round == 3'd0) begin
              seg_open   <= 1'b1;
              had_last   <= 1'b1;
              last_block <= cur_block;
              last_end   <= cur_slot_wide + UNIT_SLOTS[3:0];
              expect_slot <= cur_slot + UNIT_SLOTS[2:0];
            end
          end
        end

        // one word a cycle
        S_STREAM: begin
          word <= word + 7'd1;
          if (last_word && (round == 3'd0)) begin
            expect_block <= block_wrap ? block_plus : cur_block;
          end
          // unit_done goes with the last read, so that the crossing offers
          // its next unit in time for a launch P + 2 cycles after this one
          if (round_last && (word == LAST_WORD[6:0] - 7'd1)) begin
            done_reg <= 1'b1;
          end
          if (last_word) begin
            gap_count <= 1'b0;
            if (round_last) begin
              state <= S_RETURN;
            end else begin
              round <= round + 3'd1;
              state <= S_GAP;
            end
          end
        end

        // two idle cycles between rounds for the context rotation
        S_GAP: begin
          gap_count <= 1'b1;
          if (gap_count) begin
            state <= S_LAUNCH;
          end
        end

        // the crossing shows no unit in the cycle after unit_done
        S_RETURN: begin
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end

      endcase
    end
  end

  // The crossing shows its next unit only in the second cycle after
  // unit_done, so a pending stop waits that cycle out.
  always @(posedge clk) begin
    if (rst) begin
      returned <= 1'b0;
    end else begin
      returned <= (state == S_RETURN);
    end
  end

  // ==========================================================================
  // Sample broadcast
  // ==========================================================================

  assign rd_en   = launch || (state == S_STREAM);
  assign rd_word = (state == S_STREAM) ? word : 7'd0;

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= rd_en;
      word_valid <= read_valid;
    end
  end

  wire word_clk;

  sova_clkgate u_word_gate (
    .clk     (clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always @(posedge word_clk) begin
    word_data <= rd_data;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign unit_done  = done_reg;
  assign seg_end    = seg_end_reg;
  assign pass_start = launch;
  assign pass_round = round;
  assign pass_take  = take_mask;
  assign pass_first = cur_first;
  assign pass_block = cur_block;
  assign pass_slot  = cur_slot;
  assign smp_valid  = word_valid;
  assign smp_word   = word_data;

  assign xing_run = run_to_rx;

  assign idle = (state == S_IDLE) && !returned && !stop_pending && !stop_armed && !unit_valid &&
                lost_empty && !event_edge;

endmodule
