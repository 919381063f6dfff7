Release 1.1 ECO run_stop: partition bench runs for the run stop.

The R24 run (drops at 80% output stall, seed 3) takes the place of the
drops run at 70%, because the list holds at most twelve runs. Stop phases
follow three runs: queued units and back-pressure after the run stop run,
a stop just after an rx reset after the rx reset run, and a stop with the
rx clock silent after the rx pause run. Each phase is a run of its own and
checks that every unit completed before the stop and not dropped leaves
as data. The bench's README lists the phases and the conditions they
reach.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -315,17 +315,23 @@
       +seed=3``                                                   passes with every shift value in turn
 3     ``+case=settings +part=2 +ready_pct=86 +seed=5``            non-default settings, exact, output at 14%
 4     ``+case=misaligned +part=3``                                block numbers wrapping through 0, exact
-5     ``+case=long +drops +part=1 +ready_pct=70 +seed=6``         output stalls, dropped units, lost windows
-                                                                  across block boundaries
-6     ``+case=clean +part=1 +rx_reset=1836``                      rx reset pulse inside a unit
+5     ``+case=long +drops +part=1 +ready_pct=80 +seed=3``         output stalls, dropped units, lost windows
+                                                                  across block boundaries, units queued at the
+                                                                  final run stop (review finding R24)
+6     ``+case=clean +part=1 +rx_reset=1836                        rx reset pulse inside a unit, then run stops in
+      +stops=rx_release,rx_reset``                                the first core cycle after ``rx_rst_n`` rises
+                                                                  and after ``sts_rx_rst`` falls
 7     ``+case=clean +part=3 +rx_hold=1836``                       rx reset held, segment ends without the rx side
-8     ``+case=clean +part=2 +stop=1414 +ready_pct=20``            run stop in a block, restart with new settings,
-                                                                  then a core reset
+8     ``+case=clean +part=2 +stop=1414 +ready_pct=20             run stop in a block, restart with new settings,
+      +stops=queue1,queue2,queue3,stall``                         then a core reset, then run stops with 1, 2
+                                                                  and 3 completed units waiting and under
+                                                                  back-pressure
 9     ``+case=capability +part=3 +core_reset=1100``               core reset in mid-run, case sent again
 10    ``+case=clean +realign +part=1``                            cut block, repeated units, missing block,
                                                                   late ``RUN``
-11    ``+case=clean +rx_pause=700``                               rx clock stopped beyond 1,024 core cycles,
-                                                                  run stop while stopped
+11    ``+case=clean +rx_pause=700 +stops=silent``                 rx clock stopped beyond 1,024 core cycles,
+                                                                  run stop while stopped, then again with
+                                                                  completed units queued behind a full ring
 12    ``+case=noisy +noise +part=1 +target=1f7df7df               strong target, ``METRIC_SHIFT`` 0,
       +metric_shift=0 +rel_shift=3 +amplitude=4 +ready_pct=86     ``REL_SHIFT`` 3, output at 14%
       +seed=5``
@@ -335,23 +341,48 @@
 detector, a second copy of the algorithm that agrees with the model's case
 files in the exact runs. The arbiter's round-robin order, the det fields
 while ``det_valid`` is 0 and the delay of ``smp_ready`` after a reset are
-not checked. Mutants 8, 98 and 107 are caught only with the seeds and
-stall patterns of runs 3, 5 and 12. The bench alone catches 29 of 30
-mutants and 18 of 20 in control logic. The survivors are mutant 16 (the
+not checked. In the sign-off of this list, mutants 8 and 98 were caught
+by run 5, mutant 106 by the ``silent`` phase of run 11 and mutant 107 by
+run 3. The bench alone catches 29 of 30 mutants and 18 of 20 in control
+logic. The survivors are mutant 16 (the
 rx reset synchronizer's first stage never reset, which moves the rise of
 ``smp_ready`` by one rx cycle, a delay that the specification leaves
 free), mutant 103 (engine 1 reloads ``pending_sou`` while a job waits,
 which changes nothing at four engines, where both tracks of an engine run
 the same passes) and mutant 109 (``table_load`` of engine 2 not reset,
-which can only load an extra table during reset). The bench and run list
-of release 1.1 (ECO run_stop) leave the same three survivors, with 29 of
-30 and 18 of 20 caught on the patched RTL.
+which can only load an extra table during reset).
 
-One scenario fails and is kept out of the list, because a failing run
-stops the sign-off's mutant check: ``+case=long +drops +part=1
-+ready_pct=80 +seed=3`` ends with "46 drops seen, 47 windows not
-delivered". A unit completed before a run stop waits behind the unit being
-read, and the scheduler returns it unread after the stop, so it is
-reported lost with no ``sts_drop`` pulse, against section 4.1 of the
-design specification (every unit completed before the stop is still
-detected). ``make test-misses`` runs it and passes while the miss stands.
+The list holds at most twelve runs, so the run stops of release 1.1 are
+phases that follow the sequence of runs 6, 8 and 11 (``+stops``). Each
+phase is a run of its own from the next block number, stopped as listed in
+the following table, after which the front end sends one more block. Every
+unit taken whole before the stop and not dropped must leave as data, bit
+for bit against the reference detector, and the rest of the block must
+leave lost. Each ``sts_drop`` pulse is charged to the unit that the front
+end is sending, and every unit dropped, the one cut by the stop included,
+must have exactly one (at most one for a unit cut by an rx reset). A completed unit waits while it is taken whole, not
+dropped and none of its beats has left. A phase fails when its condition
+was not reached at the stop.
+
+==============  ==================================================================
+Phase           Condition at the stop
+==============  ==================================================================
+``queue1``      one completed unit waits, ``det_ready`` free
+``queue2``      two wait, ``det_ready`` held low from unit 2 until the stop
+``queue3``      three wait, the unit in progress dropped for a full ring, so one
+                of them is queued in the crossing behind the unit being read
+``stall``       ``det_ready`` low from unit 2 until 3,000 cycles after a stop in
+                unit 9, a beat held back at the stop, ``sts_idle`` 0 throughout
+``silent``      as ``queue3``, with the rx clock stopped for 1,100 core cycles;
+                the partition must go idle before the clock runs again
+``rx_release``  rx reset pulse in unit 5, stop in the first core cycle after
+                ``rx_rst_n`` rises
+``rx_reset``    as ``rx_release``, stop in the first core cycle after
+                ``sts_rx_rst`` falls
+==============  ==================================================================
+
+The crossing's ring holds two units at four engines, so at most one
+completed unit can be queued behind the unit being read, and the other
+waiting units of ``queue2`` and ``queue3`` are in the engines. The
+``queue3``, ``stall`` and ``silent`` phases and run 5 fail on the v1.0
+scheduler (review finding R24), which returns the queued unit unread.
--- a/tb/chan_tb.sv
+++ b/tb/chan_tb.sv
@@ -112,6 +112,7 @@
   bit           opt_noise;
   bit           rx_hold       = 1'b0;
   real          rx_period_ns  = 4.0;
+  string        stop_kinds [$];
 
   // ==========================================================================
   // Case data
@@ -133,6 +134,7 @@
   // ==========================================================================
 
   bit           rx_paused = 1'b0;
+  int           stop_waiting_most = -1;
 
   initial begin : rx_clock
     wait (clocks_go);
@@ -189,6 +191,7 @@
 
   entry_t       plan [PLAN_MAX];
   int           plan_count = 0;
+  logic [31:0]  plan_last_block;
 
   logic [29:0]  change_target       [16];
   logic [1:0]   change_metric_shift [16];
@@ -241,6 +244,7 @@
   function automatic void plan_block(int source, logic [31:0] number, int words);
     logic [63:0] data;
     int          key;
+    plan_last_block = number;
     for (int n = 0; n < words; n++) begin
       key  = block_key(number, n / WINDOW_WORDS);
       data = source >= 0 ? smp_mem[source * BLOCK_WORDS + n]
@@ -296,16 +300,22 @@
   realtime      last_word_at  = 0;
   int           change_due    = -1;
   entry_t       offered;
+  int           rx_unit_key   = -1;
+  realtime      rx_edge_at    = 0;
 
   always @(posedge rx_clk) begin : feeder
     entry_t next;
     int     slot;
 
+    rx_edge_at = $realtime;
+
     // transfer at this edge
     if (smp_valid) begin
       words_offered++;
       if (smp_ready) begin
         words_taken++;
+        if (offered.key >= 0 && offered.pos == 0)
+          rx_unit_key = offered.key;
         if (offered.key >= 0) begin
           slot = offered.key * WINDOW_WORDS + offered.pos;
           if (!taken_flag[slot]) begin
@@ -405,6 +415,7 @@
   int           top_popped  = 0;
   bit           top_beats   = 1'b0;
   int           stall_left  = 0;
+  bit           hold_ready  = 1'b0;
 
   always @(posedge core_clk) begin : ready_driver
     int  count_next;
@@ -437,6 +448,8 @@
       end
       top_count  = count_next;
       det_ready <= count_next != 2;
+    end else if (hold_ready) begin
+      det_ready <= 1'b0;
     end else if (stall_left > 0) begin
       stall_left--;
       det_ready <= 1'b0;
@@ -472,6 +485,8 @@
   int           lost_seen  = 0;
   int           drops_seen = 0;
   bit           drops_allowed = 1'b0;
+  bit           key_beat   [KEY_MAX];
+  int           key_drops  [KEY_MAX];
 
   function automatic void recorder_clear();
     for (int t = 0; t < 8; t++) begin
@@ -507,6 +522,7 @@
       fail($sformatf("track %0d: block 0x%08h out of the run", track, det_block));
       return;
     end
+    key_beat[key] = 1'b1;
     if (beat == 0) begin
       open_key[track]  = key;
       open_lost[track] = det_lost;
@@ -549,9 +565,13 @@
       // status with a beat pending
       if (det_valid)
         check(!sts_idle, "sts_idle is 1 while a beat is offered");
+      // A drop is charged to the unit that the front end is sending, which
+      // holds as long as the pulse follows within a unit's 128 rx cycles.
       if (sts_drop) begin
         drops_seen++;
         check(drops_allowed, "sts_drop pulsed where no unit is dropped");
+        if (rx_unit_key >= 0)
+          key_drops[rx_unit_key]++;
       end
 
       if (det_valid && det_ready)
@@ -995,6 +1015,211 @@
   endfunction
 
   // ==========================================================================
+  // Run stop phases
+  // ==========================================================================
+
+  localparam int PHASE_BLOCKS  = 4;
+  localparam int PHASE_UNITS   = PHASE_BLOCKS * 4;
+  localparam int MID_WORD      = 64;
+  localparam int HOLD_UNIT     = 2;
+  localparam int RESET_UNIT    = 5;
+  localparam int STALL_UNIT    = 9;
+  localparam int STALL_AFTER   = 3000;
+  localparam int SILENT_CYCLES = 1100;
+  localparam int RX_WATCH      = 1024;
+
+  // units taken whole, not dropped and not yet begun at the output
+  function automatic int units_waiting(int from, int to);
+    int count;
+    count = 0;
+    for (int k = from; k < to; k++)
+      if (taken_count[k] == WINDOW_WORDS && key_drops[k] == 0 && !key_beat[k])
+        count++;
+    return count;
+  endfunction
+
+  // Each phase is a run of its own from the next block number, stopped by
+  // one of the stop kinds below, with the rest of the stream sent on.
+  // Every unit taken whole before the stop and not dropped must come out as
+  // data, and every dropped unit must have had its sts_drop pulse.
+  //
+  //   queue1..3  det_ready held low until 1 to 3 completed units wait, then
+  //              the stop, with det_ready free again
+  //   stall      det_ready held low from unit 2 to STALL_AFTER cycles past
+  //              a stop in unit 9
+  //   silent     completed units waiting behind a full ring, the rx clock
+  //              stopped for SILENT_CYCLES, then the stop
+  //   rx_release the stop in the first core cycle after rx_rst_n rises
+  //   rx_reset   the stop in the first core cycle after sts_rx_rst falls
+  task automatic stop_phase(string kind);
+    logic [31:0] number;
+    int          first;
+    int          from;
+    int          words_at;
+    int          stop_unit;
+    int          waiting;
+    int          want;
+    int          drops_before;
+    int          drops_charged;
+    int          quiet;
+    int          offered_count;
+    bit          ring_full;
+    bit          kept [PHASE_UNITS];
+    bit          any_kept;
+    bit          reset_seen;
+    bit          reset_kind;
+    int          resets_before;
+    string       progress;
+
+    reset_kind = kind == "rx_release" || kind == "rx_reset";
+    want = kind == "queue1" ? 1 : kind == "queue2" ? 2 : kind == "queue3" ? 3 : 0;
+    if (want == 0 && kind != "stall" && kind != "silent" && kind != "rx_release" && kind != "rx_reset")
+      abort_run($sformatf("unknown stop kind %s", kind));
+    number = plan_last_block + 1;
+    first  = block_key(number, 0);
+    if (first < 0 || first + PHASE_UNITS > KEY_MAX)
+      abort_run($sformatf("no windows left for the %s stop", kind));
+
+    // a new run
+    ctl_run <= 1'b1;
+    cycles(20);
+    check_at_rest($sformatf("before the %s stop", kind));
+    from = plan_count;
+    plan_noise(40);
+    plan_case(number, PHASE_BLOCKS);
+    words_at      = from + 40;
+    drops_before  = drops_seen;
+    resets_before = rx_resets_seen;
+    drops_allowed = 1'b1;
+    stop_unit     = -1;
+    ring_full     = 1'b0;
+    waiting       = 0;
+    rx_reset_done = 1'b0;
+    rx_reset_at   = reset_kind ? data_fed + RESET_UNIT * WINDOW_WORDS + MID_WORD : -1;
+
+    fork
+      feed(from, plan_count);
+      begin
+        if (rx_reset_at >= 0) begin
+          // rx reset pulse in the middle of a unit, stop at its end
+          reset_seen = 1'b0;
+          wait (rx_reset_done);
+          wait (rx_rst_n === 1'b0);
+          stop_unit = RESET_UNIT;
+          if (kind == "rx_release") begin
+            wait (rx_rst_n === 1'b1);
+            @(posedge core_clk);
+            reset_seen = rx_resets_seen > resets_before;
+          end else begin
+            while (!(reset_seen && !sts_rx_rst)) begin
+              @(posedge core_clk);
+              reset_seen = reset_seen || sts_rx_rst;
+            end
+          end
+          check(reset_seen, $sformatf("%s stop: sts_rx_rst not seen for the rx reset", kind));
+          check(rx_rst_n === 1'b1, $sformatf("%s stop: rx reset still held at the stop", kind));
+          ctl_run <= 1'b0;
+          $display("%s stop in block 0x%08h window %0d: run cleared at %0.3f ns, sts_rx_rst %0d",
+                   kind, key_base + (first + stop_unit) / 4, (first + stop_unit) % 4, $realtime, sts_rx_rst);
+        end else begin
+          // build the queue at the output, one unit at a time
+          for (int unit = 1; unit < PHASE_UNITS - 4 && stop_unit < 0; unit++) begin
+            wait (feed_next > words_at + unit * WINDOW_WORDS + MID_WORD + 1);
+            @(posedge core_clk);
+            waiting   = units_waiting(first, first + unit);
+            ring_full = key_drops[first + unit] > 0;
+            if (kind == "stall" ? unit == STALL_UNIT
+                : kind == "silent" ? waiting >= 2 && ring_full : waiting >= want)
+              stop_unit = unit;
+            else if (unit >= HOLD_UNIT)
+              hold_ready = 1'b1;
+          end
+          check(stop_unit >= 0, $sformatf("%s stop: the queue before the stop was not reached", kind));
+          if (stop_unit < 0)
+            stop_unit = PHASE_UNITS - 5;
+          if (kind == "silent") begin
+            rx_paused = 1'b1;
+            cycles(SILENT_CYCLES);
+          end
+          quiet = int'(($realtime - rx_edge_at) / core_period_ns);
+          if (want > 0)
+            check(waiting == want, $sformatf("%s stop: %0d completed units wait, want %0d", kind, waiting, want));
+          if (kind == "stall")
+            check(det_valid && !det_ready && waiting >= 2,
+                  $sformatf("stall stop: no beat held back or %0d units waiting", waiting));
+          if (kind == "silent")
+            check(quiet > RX_WATCH && ring_full,
+                  $sformatf("silent stop: rx quiet for %0d core cycles, ring full %0d", quiet, ring_full));
+          ctl_run <= 1'b0;
+          stop_waiting_most = (waiting > stop_waiting_most) ? waiting : stop_waiting_most;
+          progress = ring_full ? "dropped for a full ring" : "taken";
+          $display("%s stop in block 0x%08h window %0d: %0d completed units wait, the unit in progress %s, det_ready %0d, rx quiet %0d core cycles",
+                   kind, key_base + (first + stop_unit) / 4, (first + stop_unit) % 4, waiting, progress,
+                   det_ready, quiet);
+
+          // back-pressure beyond the stop, then the output runs free
+          if (kind == "stall") begin
+            offered_count = beats_seen;
+            for (int c = 0; c < STALL_AFTER; c++) begin
+              @(posedge core_clk);
+              check(!sts_idle, "stall stop: sts_idle while beats are held back");
+            end
+            check(beats_seen == offered_count, "stall stop: a beat taken while det_ready was held low");
+          end else if (kind == "silent") begin
+            cycles(200);
+          end
+          hold_ready = 1'b0;
+          if (kind == "silent") begin
+            // the partition must finish without the rx side
+            drain("with the rx clock stopped after the stop");
+            rx_paused = 1'b0;
+          end
+        end
+
+        // the tape goes on for a block after the stop
+        feed_end = words_at + ((stop_unit / 4) + 2) * BLOCK_WORDS;
+        if (feed_end > plan_count)
+          feed_end = plan_count;
+      end
+    join
+    rx_reset_at = -1;
+    drain($sformatf("after the %s stop", kind));
+    drops_allowed = 1'b0;
+
+    // what the stop must leave, unit by unit
+    drops_charged = 0;
+    for (int u = 0; u < PHASE_UNITS; u++) begin
+      kept[u] = u < stop_unit && key_drops[first + u] == 0;
+      drops_charged += key_drops[first + u];
+      if (u < stop_unit) begin
+        check(taken_count[first + u] == WINDOW_WORDS,
+              $sformatf("%s stop: unit %0d before the stop has %0d words", kind, u, taken_count[first + u]));
+        check(key_drops[first + u] <= 1, $sformatf("%s stop: unit %0d dropped %0d times", kind, u, key_drops[first + u]));
+      end else if (u == stop_unit && !reset_kind) begin
+        check(key_drops[first + u] == 1,
+              $sformatf("%s stop: %0d drops for the unit in progress", kind, key_drops[first + u]));
+      end else if (u == stop_unit) begin
+        check(key_drops[first + u] <= 1,
+              $sformatf("%s stop: %0d drops for the unit cut by the rx reset", kind, key_drops[first + u]));
+      end else begin
+        check(key_drops[first + u] == 0, $sformatf("%s stop: unit %0d after the stop dropped", kind, u));
+      end
+    end
+    check(drops_seen - drops_before == drops_charged,
+          $sformatf("%s stop: %0d drops seen, %0d charged to the units of the run", kind,
+                    drops_seen - drops_before, drops_charged));
+    for (int b = 0; b < PHASE_BLOCKS; b++) begin
+      any_kept = 1'b0;
+      for (int w = 0; w < 4; w++)
+        any_kept = any_kept || kept[b * 4 + w];
+      for (int w = 0; w < 4; w++)
+        expect_range(first + b * 4 + w, first + b * 4 + w + 1,
+                     kept[b * 4 + w] ? ST_DATA : (any_kept ? ST_LOST : ST_NONE));
+    end
+    judge_later(first, first + PHASE_UNITS, 1'b0, 1'b0);
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
@@ -1011,6 +1236,8 @@
     int all_words;
     int from;
     int blocks;
+    string kinds;
+    int comma;
 
     // options
     read_common_options();
@@ -1036,6 +1263,15 @@
     opt_realign   = $test$plusargs("realign");
     opt_drops     = $test$plusargs("drops");
     opt_noise     = $test$plusargs("noise");
+    if ($value$plusargs("stops=%s", kinds)) begin
+      while (kinds.len() > 0) begin
+        comma = 0;
+        while (comma < kinds.len() && kinds.getc(comma) != ",")
+          comma++;
+        stop_kinds.push_back(kinds.substr(0, comma - 1));
+        kinds = comma < kinds.len() ? kinds.substr(comma + 1, kinds.len() - 1) : "";
+      end
+    end
 
     // case files
     meta[0] = 0;
@@ -1055,11 +1291,15 @@
     ctl_metric_shift  = case_metric_shift;
     ctl_rel_shift     = case_rel_shift;
     key_base = case_first - KEY_MARGIN;
+    plan_last_block = case_first - 1;
     settings_from(0, case_target, case_metric_shift, case_rel_shift);
     expect_clear();
     recorder_clear();
-    for (int k = 0; k < KEY_MAX; k++)
+    for (int k = 0; k < KEY_MAX; k++) begin
       taken_count[k] = 0;
+      key_beat[k]    = 1'b0;
+      key_drops[k]   = 0;
+    end
     for (int t = 0; t < 8; t++)
       noise_bits[t] = 5'($urandom);
     first_key = KEY_MARGIN * 4;
@@ -1299,6 +1539,10 @@
       check(drops_seen == 2, $sformatf("%0d drops for the two partial units", drops_seen));
       judge_later(block_key(case_first, 0), block_key(case_first + blocks, 0), 1'b0, 1'b0);
 
+    end else if (stop_kinds.size() > 0) begin
+      // the stop phases alone
+      blocks = 0;
+
     end else begin
       // one run of the case, or of random samples, with settings changed
       // between passes and drops where the output stalls
@@ -1345,6 +1589,10 @@
       judge_later(first_key, end_key, 1'b0, !opt_noise && !opt_settings && !opt_drops && blocks == case_blocks);
     end
 
+    // run stops, each a run of its own after the sequence above
+    foreach (stop_kinds[i])
+      stop_phase(stop_kinds[i]);
+
     // judgement of the recorded windows
     dropped = 0;
     foreach (verdicts[i])
@@ -1375,6 +1623,8 @@
   // ==========================================================================
 
   task automatic finish_run();
+    if (stop_waiting_most >= 0)
+      $display("FIGURE stop_units_waiting %0d", stop_waiting_most);
     $display("checks %0d, failures %0d, beats %0d, lost %0d, windows %0d data %0d lost, mismatches %0d, drops %0d, words %0d of %0d",
              checks, failures, beats_seen, lost_seen, windows_data, windows_lost, mismatches, drops_seen,
              words_taken, words_offered);
--- a/designs/sova_chan.json
+++ b/designs/sova_chan.json
@@ -65,13 +65,13 @@
       "+case=noisy +noise +settings +part=1 +ready_pct=30 +seed=3",
       "+case=settings +part=2 +ready_pct=86 +seed=5",
       "+case=misaligned +part=3",
-      "+case=long +drops +part=1 +ready_pct=70 +seed=6",
-      "+case=clean +part=1 +rx_reset=1836",
+      "+case=long +drops +part=1 +ready_pct=80 +seed=3",
+      "+case=clean +part=1 +rx_reset=1836 +stops=rx_release,rx_reset",
       "+case=clean +part=3 +rx_hold=1836",
-      "+case=clean +part=2 +stop=1414 +ready_pct=20",
+      "+case=clean +part=2 +stop=1414 +ready_pct=20 +stops=queue1,queue2,queue3,stall",
       "+case=capability +part=3 +core_reset=1100",
       "+case=clean +realign +part=1",
-      "+case=clean +rx_pause=700",
+      "+case=clean +rx_pause=700 +stops=silent",
       "+case=noisy +noise +part=1 +target=1f7df7df +metric_shift=0 +rel_shift=3 +amplitude=4 +ready_pct=86 +seed=5"
     ]
   },
