// ============================================================================
// tb_segment.sv  Engine testbench for segment ends, drops and stops
// ============================================================================

module tb_segment;

  `include "engine_harness.svh"

  localparam MAXB = 1 << 13;

  // ==========================================================================
  // Files and options
  // ==========================================================================

  reg [23:0]  unit_list [0:1023];
  reg [111:0] expected [0:MAXB];
  string      run_dir;
  integer     burst;
  integer     drain;
  integer     delay;
  integer     jitter;
  integer     seed;
  integer     beats;

  integer     track_count [0:7];
  integer     track_line  [0:7][0:MAXB-1];
  integer     line;
  integer     k;

  function automatic bit readable(input string path);
    integer handle;
    begin
      handle = $fopen(path, "r");
      readable = (handle != 0);
      if (handle != 0) begin
        $fclose(handle);
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/noisy";
    if (!$value$plusargs("run=%s", run_dir))   run_dir = ".";
    if (!$value$plusargs("part=%d", part))     part = 0;
    if (!$value$plusargs("stall=%d", stall))   stall = 0;
    if (!$value$plusargs("burst=%d", burst))   burst = 0;
    if (!$value$plusargs("tight=%d", tight))   tight = 0;
    if (!$value$plusargs("drain=%d", drain))   drain = 0;
    if (!$value$plusargs("delay=%d", delay))   delay = 0;
    if (!$value$plusargs("jitter=%d", jitter)) jitter = 0;
    if (!$value$plusargs("seed=%d", seed))     seed = 1;
    lfsr = seed;
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, $sformatf("/smp_p%0d.hex", part)}, samples);
    $readmemh({run_dir, "/units.hex"}, unit_list);
    $readmemh({run_dir, "/expected.hex"}, expected);
    read_settings();
    units            = unit_list[0];
    beats            = expected[0];
    if (!readable({run_dir, "/units.hex"}) || !readable({run_dir, "/expected.hex"}) ||
        !readable({case_dir, "/meta.hex"})) begin
      $display("missing unit list, expected beats or case for %s", run_dir);
      $display("FAIL");
      $finish;
    end

    // beats of each track in order
    for (k = 0; k < 8; k = k + 1) begin
      track_count[k] = 0;
    end
    for (line = 1; line <= beats; line = line + 1) begin
      k = expected[line][111:108];
      track_line[k][track_count[k]] = line;
      track_count[k] = track_count[k] + 1;
    end
  end

  // ==========================================================================
  // Scheduler
  // ==========================================================================

  // drain 0 waits for eng_idle before a new segment, as the partition's
  // scheduler does, and drain 1 starts it as soon as the engines are ready
  integer extra = 0;
  integer seg_wait = 0;
  integer idle_run = 0;
  integer ends_sent = 0;
  integer ends_due = 0;
  integer launches = 0;
  reg     open = 1'b0;
  reg     takes;
  reg     may_start;
  reg     unit_first;
  reg     unit_end;
  integer start_sample;

  // one generator for every random choice, so a seed repeats a run
  reg [31:0] lfsr;

  function integer random;
    input integer range;
    begin
      lfsr   = lfsr * 32'd1664525 + 32'd1013904223;
      random = lfsr[31:8] % range;
    end
  endfunction

  function integer pick_delay;
    input integer mode;
    begin
      case (mode)
        0:       pick_delay = P + 4;
        1:       pick_delay = 1;
        default: pick_delay = 1 + random(2 * P + 40);
      endcase
    end
  endfunction

  always @(negedge clk) begin
    clear_strobes();
    if (!rst) begin
      drive_samples();

      idle_run = eng_idle ? idle_run + 1 : 0;

      // segment end pulse, one cycle or more after the last round started
      if (seg_wait > 0) begin
        seg_wait = seg_wait - 1;
        if (seg_wait == 0) begin
          seg_end   = 1'b1;
          open      = 1'b0;
          ends_sent = ends_sent + 1;
        end
      end

      if (unit < units && since >= (tight ? P + 1 : P + 2) + extra && !seg_end) begin
        unit_first   = unit_list[unit + 1][20];
        unit_end     = unit_list[unit + 1][16];
        start_sample = unit_list[unit + 1][15:0];
        takes        = (round * ENGINES + INDEX) < 8;
        may_start    = (round != 0) || !unit_first ||
                       (!open && seg_wait == 0 && (drain == 1 || idle_run >= 4));
        if (may_start && (!takes || eng_ready)) begin
          pass_start = 1'b1;
          pass_round = round;
          pass_take  = takes;
          pass_first = unit_first;
          pass_block = first_block + start_sample / 512;
          pass_slot  = (start_sample % 512) / 64;
          base       = start_sample;
          since      = 0;
          launches   = launches + 1;
          open       = 1'b1;
          round      = round + 1;
          extra      = 0;
          if (round == ROUNDS) begin
            round = 0;
            unit  = unit + 1;
            if (jitter > 0) begin
              extra = random(jitter + 1);
            end
            if (unit_end) begin
              seg_wait = pick_delay(delay);
              ends_due = ends_due + 1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Output side
  // ==========================================================================

  integer window_track = -1;
  reg     held = 1'b0;
  reg [111:0] held_beat;
  reg [111:0] want;
  reg [111:0] got;

  initial begin
    for (k = 0; k < 8; k = k + 1) begin
      next_beat[k] = 0;
    end
  end

  always @(negedge clk) begin
    if (burst > 0 && (cycle % 4096) < burst) begin
      win_ready = 1'b0;
    end else begin
      win_ready = (stall == 0) ? 1'b1 : (random(100) >= stall);
    end
  end

  always @(posedge clk) begin
    if (!rst && win_valid) begin
      got = {1'b0, win_track, win_block, 2'b00, win_window, 3'b000, win_lost, 3'b000, win_last,
             win_rel, win_bits};

      // fields hold while the beat waits
      if (held && got !== held_beat) begin
        protocol = protocol + 1;
        $display("beat changed while stalled: %h to %h", held_beat, got);
      end
      held      = !win_ready;
      held_beat = got;

      if (win_ready) begin
        if (win_track % ENGINES != INDEX) begin
          protocol = protocol + 1;
          $display("beat for track %0d, not an engine %0d track", win_track, INDEX);
        end else if (window_track >= 0 && window_track != win_track) begin
          protocol = protocol + 1;
          $display("track %0d beat inside a window of track %0d", win_track, window_track);
        end else if (next_beat[win_track] >= track_count[win_track]) begin
          protocol = protocol + 1;
          $display("extra beat track %0d block %0d window %0d lost %0d", win_track, win_block,
                   win_window, win_lost);
        end else begin
          want     = expected[track_line[win_track][next_beat[win_track]]];
          compared = compared + 1;
          if (got !== want) begin
            mismatched = mismatched + 1;
            if (mismatched <= 20) begin
              $display("mismatch at %0d track %0d beat %0d: got block %0d window %0d lost %0d last %0d bits %h rel %h",
                       cycle, win_track, next_beat[win_track] % 8, win_block, win_window, win_lost,
                       win_last, win_bits, win_rel);
              $display("    model block %0d window %0d lost %0d last %0d bits %h rel %h",
                       want[107:76], want[73:72], want[68], want[64], want[15:0], want[63:16]);
            end
          end
          next_beat[win_track] = next_beat[win_track] + 1;
        end
        window_track = win_last ? -1 : win_track;
      end
    end else begin
      held = 1'b0;
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    release_reset();
    fork
      wait (unit == units && seg_wait == 0 && ends_sent == ends_due);
      begin
        repeat (units * ROUNDS * (P + 2) * 8 + 40000) @(negedge clk);
        protocol = protocol + 1;
        $display("scheduler stuck at unit %0d round %0d, eng_ready %0d eng_idle %0d",
                 unit, round, eng_ready, eng_idle);
      end
    join_any
    repeat (8) @(negedge clk);
    fork
      wait (eng_idle && !win_valid);
      repeat (40000) @(negedge clk);
    join_any
    repeat (20) @(negedge clk);
    missing = 0;
    for (track = INDEX; track < 8; track = track + ENGINES) begin
      if (next_beat[track] != track_count[track]) begin
        missing = missing + 1;
        $display("track %0d ended at beat %0d of %0d", track, next_beat[track], track_count[track]);
      end
    end
    if (!eng_idle || win_valid) begin
      protocol = protocol + 1;
      $display("engine not idle at the end");
    end
    $display("engine %0d of %0d, partition %0d, %0d cycles, %0d units, %0d segments: %0d beats compared, %0d mismatched, %0d tracks short, %0d protocol errors",
             INDEX, ENGINES, part, cycle, units, ends_sent, compared, mismatched, missing, protocol);
    finish_run(compared == beats && beats > 0 && mismatched == 0 && missing == 0 && protocol == 0);
  end

endmodule
