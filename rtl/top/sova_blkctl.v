// ============================================================================
// sova_blkctl.v  Block slot ring, completion and run stop
// ============================================================================

module sova_blkctl (
  input              clk,
  input              rst,

  input              run_en,
  input      [31:0]  track_en,
  input      [3:0]   rx_reset,
  input      [3:0]   chan_idle,
  input      [3:0]   rx_idle,

  input      [3:0]   claim_req,
  input      [127:0] claim_block,
  output reg [3:0]   claim_ack,
  output reg         claim_take,
  output reg [3:0]   claim_slot,
  input      [3:0]   claim_done,

  output reg [7:0]   init_req,
  output reg [7:0]   init_addr,
  input      [7:0]   init_gnt,

  output reg         dec_start,
  output reg [3:0]   dec_slot,
  input              dec_done,
  input              dec_error,

  output reg         out_start,
  output reg [3:0]   out_slot,
  output reg         out_lost,
  output reg         out_error,
  input              out_idle,
  input              out_free,

  output reg         ctl_run,
  output reg         closing,
  output reg         active,
  output reg [3:0]   excuse_set,
  output reg         lost_pulse
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam SLOTS        = 14;

  localparam RUN_IDLE     = 2'd0;
  localparam RUN_ON       = 2'd1;
  localparam RUN_WAIT     = 2'd2;
  localparam RUN_DRAIN    = 2'd3;

  localparam CLAIM_IDLE   = 2'd0;
  localparam CLAIM_DIFF   = 2'd1;
  localparam CLAIM_DECIDE = 2'd2;
  localparam CLAIM_SLOT   = 2'd3;

  localparam ALLOC_IDLE   = 2'd0;
  localparam ALLOC_LOW    = 2'd1;
  localparam ALLOC_HIGH   = 2'd2;

  // Partitions must stay idle this long after ctl_run falls, because a
  // partition needs a few cycles to see the stop and report the rest of its
  // block as lost.
  localparam IDLE_CYCLES  = 7'd64;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  reg [1:0]   run_state;
  reg         started;
  reg [6:0]   idle_count;

  reg [31:0]  head_block;
  reg [3:0]   head_slot;
  reg [3:0]   tail_slot;
  reg [3:0]   alloc_count;
  reg [3:0]   dec_count;
  reg [3:0]   dec_ptr;

  reg [3:0]   offset [0:SLOTS-1];
  reg [13:0]  complete;
  reg [13:0]  forced;
  reg [13:0]  seen;
  reg [13:0]  lost_block;
  reg [13:0]  error_block;
  reg [3:0]   delivered [0:SLOTS-1];
  reg [3:0]   excused [0:SLOTS-1];
  reg [5:0]   windows [0:SLOTS*4-1];

  reg [3:0]   claim_busy;
  reg [13:0]  claim_owner [0:3];

  reg [31:0]  last_block [0:3];
  reg [3:0]   last_valid;
  reg [31:0]  last_diff [0:3];
  reg [4:0]   ahead [0:3];
  reg [4:0]   lead;
  reg [2:0]   fresh_wait;

  reg [3:0]   rx_reset_q;
  reg [3:0]   chan_idle_q;
  reg [3:0]   track_off;

  reg [1:0]   claim_state;
  reg [1:0]   claim_part;
  reg [1:0]   claim_last;
  reg [31:0]  claim_value;
  reg [31:0]  claim_diff;
  reg [3:0]   claim_target;

  reg [1:0]   alloc_state;
  reg         alloc_go;

  reg         dec_busy;
  reg         out_active;
  reg         free_pending;

  integer s;
  integer p;
  integer cs;
  integer cp;
  integer pp;
  integer rp;
  integer kp;
  integer ls;
  integer es;
  integer ep;
  integer lp;

  // --------------------------------------------------------------------------
  // Slot address table
  // --------------------------------------------------------------------------

  function automatic [7:0] slot_base;
    input [3:0] slot;
    begin
      slot_base = {slot, 4'd0} + {3'd0, slot, 1'b0};
    end
  endfunction

  function automatic [3:0] ring_add;
    input [3:0] base;
    input [3:0] step;
    reg   [4:0] sum;
    reg   [4:0] wrapped;
    begin
      sum = {1'b0, base} + {1'b0, step};
      wrapped = sum - 5'd14;
      if (sum >= 5'd14)
        ring_add = wrapped[3:0];
      else
        ring_add = sum[3:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Per-slot conditions
  // --------------------------------------------------------------------------

  reg [13:0] allocated;
  reg [13:0] claimed;
  reg [13:0] ready_to_complete;
  // The partition positions trail head_block by two register stages, so
  // compares against them pause for four cycles after the head moves.
  wire       fresh = (fresh_wait == 3'd0);

  // A slot never completes in the cycle that grants a claim on it.
  wire       may_complete = (claim_state != CLAIM_SLOT);

  always @(*) begin
    for (cs = 0; cs < SLOTS; cs = cs + 1) begin
      allocated[cs] = (offset[cs] < alloc_count);
      claimed[cs] = 1'b0;
      for (cp = 0; cp < 4; cp = cp + 1)
        if (claim_busy[cp] && claim_owner[cp][cs])
          claimed[cs] = 1'b1;
      ready_to_complete[cs] = allocated[cs] && !complete[cs] && !claimed[cs] &&
                             ((&(delivered[cs] | excused[cs])) || forced[cs]);
    end
  end

  // --------------------------------------------------------------------------
  // Partition positions
  // --------------------------------------------------------------------------

  reg [4:0] lead_next;

  always @(*) begin
    lead_next = ahead[0];
    for (rp = 1; rp < 4; rp = rp + 1)
      if (ahead[rp] > lead_next)
        lead_next = ahead[rp];
  end

  always @(posedge clk) begin
    if (rst) begin
      rx_reset_q <= 4'd0;
      chan_idle_q <= 4'd0;
      track_off <= 4'd0;
      lead <= 5'd0;
      for (pp = 0; pp < 4; pp = pp + 1) begin
        last_diff[pp] <= 32'd0;
        ahead[pp] <= 5'd0;
      end
    end else begin
      rx_reset_q <= rx_reset;
      chan_idle_q <= chan_idle;
      for (pp = 0; pp < 4; pp = pp + 1)
        track_off[pp] <= ~|track_en[8*pp +: 8];

      for (pp = 0; pp < 4; pp = pp + 1) begin
        last_diff[pp] <= last_block[pp] - head_block;
        if (!last_valid[pp] || last_diff[pp][31])
          ahead[pp] <= 5'd0;
        else if (|last_diff[pp][30:5])
          ahead[pp] <= 5'd31;
        else
          ahead[pp] <= last_diff[pp][4:0];
      end

      lead <= lead_next;
    end
  end

  // Slot against partition positions, registered. Both sides of each compare
  // come from one cycle, and the result applies to the slot, not its offset,
  // so it stays valid across a head step.
  reg [3:0]  later_seen [0:SLOTS-1];
  reg [13:0] leader_far;

  always @(posedge clk) begin
    if (rst) begin
      leader_far <= 14'd0;
      for (ls = 0; ls < SLOTS; ls = ls + 1)
        later_seen[ls] <= 4'd0;
    end else begin
      for (ls = 0; ls < SLOTS; ls = ls + 1) begin
        leader_far[ls] <= fresh && lead >= {1'b0, offset[ls]} + 5'd4;
        for (lp = 0; lp < 4; lp = lp + 1)
          later_seen[ls][lp] <= fresh && last_valid[lp] && ahead[lp] >= {1'b0, offset[ls]} + 5'd2;
      end
    end
  end

  // A partition that has delivered a block is never excused for it.
  reg [3:0] deliver_now [0:SLOTS-1];
  reg [3:0] excuse_now [0:SLOTS-1];

  always @(*) begin
    for (es = 0; es < SLOTS; es = es + 1) begin
      for (ep = 0; ep < 4; ep = ep + 1) begin
        deliver_now[es][ep] = (windows[es * 4 + ep] == 6'd32) || later_seen[es][ep];
        excuse_now[es][ep] = (track_off[ep] || rx_reset_q[ep] || leader_far[es]) &&
                             !deliver_now[es][ep] && !delivered[es][ep];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Main sequencing
  // --------------------------------------------------------------------------

  reg       claim_any;
  reg [1:0] claim_pick;
  reg [1:0] candidate;

  // A receive unit drops its request the cycle after the acknowledge, so that
  // partition sits out one pick.
  always @(*) begin
    claim_any = 1'b0;
    claim_pick = claim_last;
    for (kp = 4; kp >= 1; kp = kp - 1) begin
      candidate = claim_last + kp[1:0];
      if (claim_req[candidate] && !claim_busy[candidate] && !claim_ack[candidate]) begin
        claim_any = 1'b1;
        claim_pick = candidate;
      end
    end
  end

  // A beat 14 or more blocks past the head waits, but the slots up to it are
  // still allocated, so that blocks no partition delivered can leave as lost
  // and the head can move up to it.
  wire       claim_far = (|claim_diff[30:4]) || claim_diff[3:0] >= SLOTS;

  wire       dec_launch = !dec_busy && dec_count < alloc_count && complete[dec_ptr];
  wire       lost_step  = dec_launch && !seen[dec_ptr];
  wire       dec_step   = dec_busy && dec_done;
  wire       head_step  = claim_state == CLAIM_IDLE && free_pending && alloc_state == ALLOC_IDLE;

  always @(posedge clk) begin
    if (rst) begin
      run_state <= RUN_IDLE;
      started <= 1'b0;
      idle_count <= 7'd0;
      head_block <= 32'd0;
      head_slot <= 4'd0;
      tail_slot <= 4'd0;
      alloc_count <= 4'd0;
      dec_count <= 4'd0;
      dec_ptr <= 4'd0;
      complete <= 14'd0;
      forced <= 14'd0;
      seen <= 14'd0;
      lost_block <= 14'd0;
      error_block <= 14'd0;
      for (s = 0; s < SLOTS; s = s + 1) begin
        offset[s] <= s[3:0];
        delivered[s] <= 4'd0;
        excused[s] <= 4'd0;
      end
      for (s = 0; s < SLOTS * 4; s = s + 1)
        windows[s] <= 6'd0;
      claim_busy <= 4'd0;
      for (p = 0; p < 4; p = p + 1) begin
        claim_owner[p] <= 14'd0;
        last_block[p] <= 32'd0;
      end
      last_valid <= 4'd0;
      fresh_wait <= 3'd0;
      claim_state <= CLAIM_IDLE;
      claim_part <= 2'd0;
      claim_last <= 2'd0;
      claim_value <= 32'd0;
      claim_diff <= 32'd0;
      claim_target <= 4'd0;
      claim_ack <= 4'd0;
      claim_take <= 1'b0;
      claim_slot <= 4'd0;
      alloc_state <= ALLOC_IDLE;
      alloc_go <= 1'b0;
      init_req <= 8'd0;
      init_addr <= 8'd0;
      dec_busy <= 1'b0;
      dec_start <= 1'b0;
      dec_slot <= 4'd0;
      out_active <= 1'b0;
      out_start <= 1'b0;
      out_slot <= 4'd0;
      out_lost <= 1'b0;
      out_error <= 1'b0;
      free_pending <= 1'b0;
      ctl_run <= 1'b0;
      closing <= 1'b0;
      active <= 1'b0;
      excuse_set <= 4'd0;
      lost_pulse <= 1'b0;
    end else begin
      claim_ack <= 4'd0;
      alloc_go <= 1'b0;
      dec_start <= 1'b0;
      out_start <= 1'b0;
      excuse_set <= 4'd0;
      lost_pulse <= 1'b0;

      if (fresh_wait != 3'd0)
        fresh_wait <= fresh_wait - 3'd1;

      // Run state
      case (run_state)
        RUN_IDLE: begin
          if (run_en) begin
            run_state <= RUN_ON;
            started <= 1'b0;
            last_valid <= 4'd0;
          end
        end
        RUN_ON: begin
          if (!run_en) begin
            run_state <= RUN_WAIT;
            idle_count <= 7'd0;
          end
        end
        RUN_WAIT: begin
          if ((&chan_idle_q) && (&rx_idle) && claim_state == CLAIM_IDLE && !claim_any)
            idle_count <= idle_count + 7'd1;
          else
            idle_count <= 7'd0;
          if (idle_count == IDLE_CYCLES)
            run_state <= RUN_DRAIN;
        end
        default: begin
          if (alloc_count == 4'd0 && alloc_state == ALLOC_IDLE && !free_pending)
            run_state <= RUN_IDLE;
        end
      endcase
      ctl_run <= (run_state == RUN_ON) && run_en;
      closing <= (run_state == RUN_WAIT) || (run_state == RUN_DRAIN) ||
                 (run_state == RUN_ON && !run_en);
      active <= (run_state != RUN_IDLE);

      // Window count per slot and partition
      for (p = 0; p < 4; p = p + 1)
        if (claim_done[p])
          claim_busy[p] <= 1'b0;
      for (s = 0; s < SLOTS; s = s + 1)
        for (p = 0; p < 4; p = p + 1)
          if (claim_done[p] && claim_busy[p] && claim_owner[p][s] && windows[s * 4 + p] != 6'd32)
            windows[s * 4 + p] <= windows[s * 4 + p] + 6'd1;

      // Delivery, excuse and completion
      for (s = 0; s < SLOTS; s = s + 1) begin
        if (allocated[s] && !complete[s]) begin
          for (p = 0; p < 4; p = p + 1) begin
            if (deliver_now[s][p])
              delivered[s][p] <= 1'b1;
            if (excuse_now[s][p]) begin
              excused[s][p] <= 1'b1;
              if (!excused[s][p])
                excuse_set[p] <= 1'b1;
            end
          end
          if (run_state == RUN_DRAIN)
            forced[s] <= 1'b1;
        end
        if (ready_to_complete[s] && may_complete)
          complete[s] <= 1'b1;
      end

      // Claims from the receive units
      case (claim_state)
        CLAIM_IDLE: begin
          if (head_step) begin
            free_pending <= 1'b0;
            out_active <= 1'b0;
            head_block <= head_block + 32'd1;
            head_slot <= ring_add(head_slot, 4'd1);
            alloc_count <= alloc_count - 4'd1;
            fresh_wait <= 3'd4;
            complete[head_slot] <= 1'b0;
            forced[head_slot] <= 1'b0;
            seen[head_slot] <= 1'b0;
            lost_block[head_slot] <= 1'b0;
            error_block[head_slot] <= 1'b0;
            delivered[head_slot] <= 4'd0;
            excused[head_slot] <= 4'd0;
            // head_slot never passes the last slot; the guard keeps such a
            // write dropped for every reader of the RTL
            if (head_slot < SLOTS)
              for (p = 0; p < 4; p = p + 1)
                windows[head_slot * 4 + p] <= 6'd0;
            for (s = 0; s < SLOTS; s = s + 1) begin
              if (offset[s] == 4'd0)
                offset[s] <= SLOTS - 1;
              else
                offset[s] <= offset[s] - 4'd1;
            end
          end else if (claim_any && alloc_state == ALLOC_IDLE && !alloc_go) begin
            claim_part <= claim_pick;
            claim_last <= claim_pick;
            claim_value <= claim_block[32 * claim_pick +: 32];
            claim_state <= CLAIM_DIFF;
          end
        end
        CLAIM_DIFF: begin
          if (run_state != RUN_IDLE && run_state != RUN_DRAIN) begin
            last_block[claim_part] <= claim_value;
            last_valid[claim_part] <= 1'b1;
          end
          if (!started && (run_state == RUN_ON || run_state == RUN_WAIT)) begin
            started <= 1'b1;
            head_block <= claim_value;
            fresh_wait <= 3'd4;
            claim_diff <= 32'd0;
          end else begin
            claim_diff <= claim_value - head_block;
          end
          claim_state <= CLAIM_DECIDE;
        end
        CLAIM_DECIDE: begin
          if (run_state == RUN_IDLE || !started || claim_diff[31]) begin
            claim_ack[claim_part] <= 1'b1;
            claim_take <= 1'b0;
            claim_state <= CLAIM_IDLE;
          end else if (claim_far || claim_diff[3:0] >= alloc_count) begin
            if (run_state == RUN_DRAIN) begin
              claim_ack[claim_part] <= 1'b1;
              claim_take <= 1'b0;
            end else if (alloc_count != SLOTS) begin
              alloc_go <= 1'b1;
            end
            claim_state <= CLAIM_IDLE;
          end else begin
            claim_target <= ring_add(head_slot, claim_diff[3:0]);
            claim_state <= CLAIM_SLOT;
          end
        end
        default: begin
          seen[claim_target] <= 1'b1;
          claim_ack[claim_part] <= 1'b1;
          claim_slot <= claim_target;
          if (complete[claim_target] || forced[claim_target] || excused[claim_target][claim_part]) begin
            claim_take <= 1'b0;
          end else begin
            claim_take <= 1'b1;
            claim_busy[claim_part] <= 1'b1;
            claim_owner[claim_part] <= 14'd1 << claim_target;
          end
          claim_state <= CLAIM_IDLE;
        end
      endcase

      // Slot allocation and flag initialisation
      case (alloc_state)
        ALLOC_IDLE: begin
          if (alloc_go && alloc_count < SLOTS) begin
            init_addr <= slot_base(tail_slot) + 8'd16;
            init_req <= 8'hFF;
            alloc_state <= ALLOC_LOW;
          end
        end
        ALLOC_LOW: begin
          if ((init_req & ~init_gnt) == 8'd0) begin
            init_addr <= init_addr + 8'd1;
            init_req <= 8'hFF;
            alloc_state <= ALLOC_HIGH;
          end else begin
            init_req <= init_req & ~init_gnt;
          end
        end
        default: begin
          if ((init_req & ~init_gnt) == 8'd0) begin
            init_req <= 8'd0;
            alloc_state <= ALLOC_IDLE;
            tail_slot <= ring_add(tail_slot, 4'd1);
            alloc_count <= alloc_count + 4'd1;
          end else begin
            init_req <= init_req & ~init_gnt;
          end
        end
      endcase

      // Decoder launch
      if (dec_launch) begin
        if (lost_step) begin
          lost_block[dec_ptr] <= 1'b1;
          error_block[dec_ptr] <= 1'b1;
          lost_pulse <= 1'b1;
          dec_ptr <= ring_add(dec_ptr, 4'd1);
        end else begin
          dec_busy <= 1'b1;
          dec_start <= 1'b1;
          dec_slot <= dec_ptr;
        end
      end
      if (dec_busy && dec_done) begin
        dec_busy <= 1'b0;
        error_block[dec_ptr] <= dec_error;
        dec_ptr <= ring_add(dec_ptr, 4'd1);
      end

      // Output launch
      if (!out_active && out_idle && dec_count != 4'd0 && !out_start) begin
        out_active <= 1'b1;
        out_start <= 1'b1;
        out_slot <= head_slot;
        out_lost <= lost_block[head_slot];
        out_error <= error_block[head_slot];
      end
      if (out_free)
        free_pending <= 1'b1;

      // Decoded count, less the block that leaves
      if (head_step)
        dec_count <= dec_count + {3'd0, dec_step} + {3'd0, lost_step} - 4'd1;
      else
        dec_count <= dec_count + {3'd0, dec_step} + {3'd0, lost_step};
    end
  end

endmodule
