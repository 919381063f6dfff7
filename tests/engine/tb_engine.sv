// ============================================================================
// tb_engine.sv  Detector engine testbench against the model's beats
// ============================================================================

module tb_engine;

  `include "engine_harness.svh"

  // ==========================================================================
  // Case files
  // ==========================================================================

  reg [63:0] expected [0:MAXW-1];
  integer    blocks;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/clean";
    end
    if (!$value$plusargs("part=%d", part)) begin
      part = 0;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("tight=%d", tight)) begin
      tight = 0;
    end
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, $sformatf("/smp_p%0d.hex", part)}, samples);
    if (P == 128) begin
      $readmemh({case_dir, $sformatf("/det_p%0d.hex", part)}, expected);
    end else begin
      $readmemh({case_dir, $sformatf("/det64_p%0d.hex", part)}, expected);
    end
    blocks           = meta[0];
    read_settings();
    units            = blocks * 512 / P;
  end

  // ==========================================================================
  // Scheduler, one segment over the whole case
  // ==========================================================================

  integer issued_all = 0;
  integer seg_sent = 0;
  integer gap;
  reg     takes;

  always @(negedge clk) begin
    clear_strobes();
    gap = tight ? P + 1 : P + 2;
    if (!rst) begin
      drive_samples();
      if (!issued_all && since >= gap) begin
        takes = (round * ENGINES + INDEX) < 8;
        if (!takes || eng_ready) begin
          pass_start = 1'b1;
          pass_round = round;
          pass_take  = takes;
          pass_first = (unit == 0);
          pass_block = first_block + (unit * P) / 512;
          pass_slot  = ((unit * P) % 512) / 64;
          base       = unit * P;
          since      = 0;
          round      = round + 1;
          if (round == ROUNDS) begin
            round = 0;
            unit  = unit + 1;
            if (unit == units) begin
              issued_all = 1;
            end
          end
        end
      end
      if (issued_all && !seg_sent && since == 1) begin
        seg_end  = 1'b1;
        seg_sent = 1;
      end
    end
  end

  // ==========================================================================
  // Beat checker
  // ==========================================================================

  integer next_window [0:7];
  integer line;
  integer k;
  integer seed = 1;
  reg [63:0] got;

  initial begin
    for (k = 0; k < 8; k = k + 1) begin
      next_beat[k]   = 0;
      next_window[k] = 0;
    end
  end

  always @(negedge clk) begin
    win_ready = (stall == 0) ? 1'b1 : (($urandom(seed) % 100) >= stall);
    seed = seed + 1;
    if (!rst && win_valid && win_ready) begin
      line = ((win_block - first_block) * 4 + win_window) * 64 + win_track * 8 + next_beat[win_track];
      got  = {win_rel, win_bits};
      if (win_track % ENGINES != INDEX) begin
        protocol = protocol + 1;
        $display("beat for track %0d, not an engine %0d track", win_track, INDEX);
      end
      if ((win_block - first_block) * 4 + win_window != next_window[win_track]) begin
        protocol = protocol + 1;
        $display("track %0d window %0d out of order, expected %0d", win_track,
                 (win_block - first_block) * 4 + win_window, next_window[win_track]);
      end
      if (win_last != (next_beat[win_track] == 7) || win_lost) begin
        protocol = protocol + 1;
        $display("track %0d beat %0d: last %0d lost %0d", win_track, next_beat[win_track], win_last, win_lost);
      end
      compared = compared + 1;
      if (got !== expected[line]) begin
        mismatched = mismatched + 1;
        if (mismatched <= 20) begin
          $display("mismatch block %0d window %0d track %0d beat %0d: got bits %h rel %h, model bits %h rel %h",
                   win_block, win_window, win_track, next_beat[win_track],
                   win_bits, win_rel, expected[line][15:0], expected[line][63:16]);
        end
      end
      if (next_beat[win_track] == 7) begin
        next_beat[win_track]   = 0;
        next_window[win_track] = next_window[win_track] + 1;
      end else begin
        next_beat[win_track] = next_beat[win_track] + 1;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    release_reset();
    fork
      wait (issued_all && seg_sent);
      begin
        repeat (units * ROUNDS * (P + 2) * 4 + 1000) @(negedge clk);
        protocol = protocol + 1;
        $display("scheduler stuck at unit %0d round %0d, eng_ready %0d", unit, round, eng_ready);
      end
    join_any
    repeat (8) @(negedge clk);
    fork
      wait (eng_idle);
      repeat (20000) @(negedge clk);
    join_any
    repeat (4) @(negedge clk);
    missing = 0;
    for (track = INDEX; track < 8; track = track + ENGINES) begin
      if (next_window[track] != blocks * 4 || next_beat[track] != 0) begin
        missing = missing + 1;
        $display("track %0d ended at window %0d beat %0d of %0d windows", track,
                 next_window[track], next_beat[track], blocks * 4);
      end
    end
    if (!eng_idle) begin
      protocol = protocol + 1;
      $display("engine not idle at the end");
    end
    $display("engine %0d of %0d, partition %0d, %0d cycles: %0d beats compared, %0d mismatched, %0d tracks short, %0d protocol errors",
             INDEX, ENGINES, part, cycle, compared, mismatched, missing, protocol);
    finish_run(compared > 0 && mismatched == 0 && missing == 0 && protocol == 0);
  end

endmodule
