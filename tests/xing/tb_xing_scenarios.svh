  // ==========================================================================
  // scenario helpers
  // ==========================================================================

  integer unit_time;
  integer case_count = 0;
  reg     fast_core;
  string  case_name;

  task automatic finish_run();
    if (ready_checked == 0) begin
      fail("smp_ready was never checked under reset");
    end
    $display("%0d cases, %0d rx edges checked under reset", case_count, ready_checked);
    $display("smp_ready up %0d ps after the last release or return at most, bound %0d ps", ready_worst, 12 * rx_period + 10 * core_period);
    report_result();
  endtask

  task automatic phase_start();
    started   = 0;
    partials  = 0;
    completes = 0;
    delivered = 0;
    drops     = 0;
  endtask

  // Stop traffic and run, drain the ring, then check that every started
  // unit was either delivered or reported by exactly one drop pulse.
  task automatic quiesce(input string name, input bit no_refusal);
    integer quiet;
    integer guard;
    sched_stall = 1'b0;
    sched_hold  = 0;
    rx_cycles(3);
    if (!rx_running) begin
      fail($sformatf("%s: rx_running is 0 while the run is on", name));
    end
    run = 1'b0;
    fe_on = 1'b0;
    quiet = 0;
    guard = 0;
    while ((quiet < 6 * UNIT) && (guard < 400000)) begin
      core_cycles(1);
      guard = guard + 1;
      if (unit_valid || (state != IDLE) || smp_valid || dut.u_rx.run_rx) begin
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
    rx_cycles(20);
    core_cycles(20);
    if (rx_running) begin
      fail($sformatf("%s: rx_running still 1 after the run stop", name));
    end
    if (guard >= 400000) begin
      fail($sformatf("%s: crossing did not drain", name));
    end
    if (drops != started - delivered) begin
      fail($sformatf("%s: %0d drop pulses for %0d started and %0d delivered units", name, drops, started, delivered));
    end
    if (no_refusal && (delivered != completes)) begin
      fail($sformatf("%s: %0d of %0d complete units delivered with the core keeping up", name, delivered, completes));
    end
    if (delivered == 0) begin
      fail($sformatf("%s: no unit delivered", name));
    end
    case_count = case_count + 1;
    $display("%0t %s: started %0d, complete %0d, partial %0d, delivered %0d, drops %0d", $time, name, started, completes, partials, delivered, drops);
  endtask

  task automatic traffic_start(input integer first_count);
    fe_count = first_count[8:0];
    run      = 1'b1;
    rx_cycles(4);
    fe_on    = 1'b1;
  endtask

  task automatic wait_count(input integer count);
    integer guard;
    guard = 0;
    while ((fe_count != count[8:0]) && (guard < 10000)) begin
      rx_cycles(1);
      guard = guard + 1;
    end
  endtask

  // ==========================================================================
  // reset case
  // ==========================================================================

  task automatic reset_case(input integer kind, input integer parity);
    string  name;
    integer guard;
    integer ready_before;
    name = (kind == 0) ? "rx reset one cycle" : ((kind == 1) ? "rx reset 40 ns" : "core reset");
    name = $sformatf("%s, parity %0d", name, parity);

    phase_start();
    count_drops = 1'b1;
    sched_hold  = unit_time / 2;
    traffic_start(200);

    // reach the wanted toggle parity in the middle of a unit being written
    guard = 0;
    while (!((delivered >= 3) && (dut.u_rx.full_toggle[0] == parity[0]) && dut.u_rx.writing && (dut.u_rx.count[5:0] > 6'd20)) && (guard < 200000)) begin
      rx_cycles(1);
      guard = guard + 1;
    end
    if (guard >= 200000) begin
      fail($sformatf("%s: toggle parity never reached", name));
    end

    // assert the reset away from every clock edge
    @(negedge rx_clk);
    #(37);
    ready_before = ready_checked;
    model_reset();
    reset_pending = 1'b1;
    fe_on         = 1'b0;
    if (kind == 0) begin
      rx_rst_n = 1'b0;
      #(rx_period);
      rx_rst_n = 1'b1;
    end else if (kind == 1) begin
      rx_rst_n = 1'b0;
      #(40000);
      rx_rst_n = 1'b1;
    end else begin
      @(posedge core_clk);
      core_rst <= 1'b1;
      core_cycles(3);
      core_rst <= 1'b0;
    end

    rx_cycles(2);
    if (ready_checked == ready_before) begin
      fail($sformatf("%s: no rx edge checked smp_ready after the assertion", name));
    end

    // stall with no traffic: no unit and no drop may appear
    guard = 0;
    while (reset_pending && (guard < 100000)) begin
      core_cycles(1);
      guard = guard + 1;
    end
    if (reset_pending) begin
      fail($sformatf("%s: rx_in_reset never rose", name));
    end
    sched_stall   = 1'b1;
    phantom_watch = 1'b1;
    #(30000000);
    phantom_watch = 1'b0;
    if (phantom_units != 0) begin
      fail($sformatf("%s: phantom unit offered for %0d cycles after the reset", name, phantom_units));
    end
    phantom_units = 0;
    if (!smp_ready || rx_in_reset) begin
      fail($sformatf("%s: crossing still in reset after the stall", name));
    end

    // traffic again with the core holding, so the ring fills and drops
    phase_start();
    fe_on = 1'b1;
    rx_cycles(5 * UNIT);
    sched_stall = 1'b0;
    sched_hold  = 0;
    rx_cycles(2 * 512);
    quiesce(name, 1'b0);
  endtask

  // ==========================================================================
  // rx reset with an empty ring
  // ==========================================================================

  // Block 101 streams until three units are returned (returned) or until two
  // units are dropped, the ring is drained and all toggles are 0 (drops).
  // rx_rst_n is then asserted for 12 ns while the rx side writes a unit.
  task automatic rx_reset_empty_case(input string kind);
    string  name;
    integer guard;
    integer edge_offset;
    time    asserted;
    reg     reached;

    name = $sformatf("rx reset, %s, rx phase %0d ps", kind, rx_phase);
    if (UNIT != 128) begin
      fail($sformatf("%s: needs ENGINES 4", name));
    end

    phase_start();
    count_drops = 1'b1;
    sched_hold  = 0;
    sched_stall = (kind == "drops");
    traffic_start(511);

    // ring state at the reset
    reached = 1'b0;
    guard   = 0;
    while (!reached && (guard < 20000)) begin
      rx_cycles(1);
      guard = guard + 1;
      if ((kind == "drops") && (dut.u_rx.drop_count == 3'd2)) begin
        sched_stall = 1'b0;
      end
      if (dut.u_rx.writing && (dut.u_rx.count[6:0] > 7'd20) && !unit_valid && (state == IDLE) &&
          (dut.u_core.full_core == dut.u_core.free_toggle) && (dut.u_rx.free_rx == dut.u_core.free_toggle)) begin
        if (kind == "returned") begin
          reached = (delivered == 3) && (dut.u_rx.wr_ptr == 2'd1) && (dut.u_rx.count[8:7] == 2'd3) &&
                    dut.u_rx.full_toggle[1] && dut.u_core.free_toggle[1] && (dut.u_core.rd_ptr == 2'd1);
        end else begin
          reached = (drops == 2) && (dut.u_core.drop_seen == 3'd2) && !sched_stall &&
                    (dut.u_rx.full_toggle == 4'd0) && (dut.u_core.free_toggle == 4'd0);
        end
      end
    end
    if (!reached) begin
      fail($sformatf("%s: ring state before the reset never reached", name));
    end

    // reset away from every clock edge, front end stopped
    @(negedge rx_clk);
    #(37);
    model_reset();
    phase_start();
    reset_pending = 1'b1;
    reset_watch   = 1'b1;
    fe_on         = 1'b0;
    rx_rst_n      = 1'b0;
    asserted      = $time;
    @(posedge rx_clk);
    edge_offset = $time - core_edge;
    #(12000 - ($time - asserted));
    rx_rst_n = 1'b1;

    // handshake, then a quiet spell
    guard = 0;
    while (reset_pending && (guard < 10000)) begin
      core_cycles(1);
      guard = guard + 1;
    end
    if (reset_pending) begin
      fail($sformatf("%s: rx_in_reset never rose", name));
    end
    guard = 0;
    while ((rx_in_reset || !smp_ready) && (guard < 10000)) begin
      core_cycles(1);
      guard = guard + 1;
    end
    if (rx_in_reset || !smp_ready) begin
      fail($sformatf("%s: crossing still in reset", name));
    end
    core_cycles(200);

    // new units after the reset
    fe_on = 1'b1;
    rx_cycles(3 * 512);
    if (reset_watch) begin
      fail($sformatf("%s: no unit finished after the reset", name));
    end
    reset_watch = 1'b0;
    quiesce(name, fast_core);
    $display("%s: first rx edge in reset %0d ps after a core edge, %0d units offered and %0d drop pulses after the reset",
             name, edge_offset, late_offers, late_drops);
  endtask

  // ==========================================================================
  // stray sync words around a reset
  // ==========================================================================

  reg        stray_watch       = 1'b0;
  reg        stray_offered     = 1'b0;
  reg [31:0] stray_first_block = 32'd0;
  integer    stray_at_rise     = 0;

  // stray word on the lines at the edge at which smp_ready rises
  always @(posedge rx_clk) begin
    if (fe_stray && !smp_ready && smp_valid && smp_sync && (smp_block == STRAY_BLOCK)) begin
      #(1);
      if (smp_ready) begin
        stray_at_rise = stray_at_rise + 1;
      end
    end
  end

  // stray block on the core side
  always @(posedge core_clk) begin
    if (unit_valid && !stray_offered && (unit_block == STRAY_BLOCK)) begin
      fail($sformatf("unit block %0d slot %0d offered with the block number of the stray sync words", unit_block, unit_slot));
    end
    if (stray_watch && drop_pulse) begin
      fail("drop pulse after the rise of smp_ready, before the first unit");
    end
    if (stray_watch && unit_valid && !stray_offered) begin
      stray_watch = 1'b0;
      if ((unit_block != stray_first_block) || (unit_slot != 3'd0) || !unit_first) begin
        fail($sformatf("first unit after the reset is block %0d slot %0d first %0d, expected block %0d slot 0 first 1",
                       unit_block, unit_slot, unit_first, stray_first_block));
      end
    end
    stray_offered = unit_valid;
  end

  // Normal words resume on the sync word of a new block (resume_count 0) or
  // on word 1 of it, so that the first unit is that of the next block.
  task automatic stray_sync_case(input integer kind, input integer resume_count);
    string  name;
    integer guard;
    integer strays_before;
    integer rises_before;
    name = (kind == 0) ? "rx reset 40 ns" : "core reset";
    name = $sformatf("stray sync, %s, resume at word %0d", name, resume_count);

    phase_start();
    count_drops = 1'b1;
    sched_hold  = 0;
    sched_stall = 1'b0;
    traffic_start(300);
    rx_cycles(512 + 60);

    // reset away from every rx edge, stray words from its first rx edge
    @(negedge rx_clk);
    #(37);
    strays_before     = stray_words;
    rises_before      = stray_at_rise;
    model_reset();
    reset_pending     = 1'b1;
    fe_on             = 1'b0;
    fe_resume_block   = fe_block + 32'd4;
    fe_resume_count   = resume_count[8:0];
    stray_first_block = (resume_count == 0) ? fe_resume_block : fe_resume_block + 32'd1;
    fe_stray          = 1'b1;
    if (kind == 0) begin
      rx_rst_n = 1'b0;
      #(40000);
      rx_rst_n = 1'b1;
    end else begin
      core_rst <= 1'b1;
      core_cycles(3);
      core_rst <= 1'b0;
    end

    // normal words from the first cycle with smp_ready 1
    guard = 0;
    while (fe_stray && (guard < 20000)) begin
      @(negedge rx_clk);
      guard = guard + 1;
    end
    if (fe_stray) begin
      fail($sformatf("%s: smp_ready never rose after the reset", name));
      fe_stray = 1'b0;
      fe_on    = 1'b1;
    end
    if (reset_pending) begin
      fail($sformatf("%s: rx_in_reset never rose", name));
    end
    phase_start();
    stray_watch = 1'b1;
    rx_cycles(3 * 512);
    if (stray_watch) begin
      fail($sformatf("%s: no unit offered after the reset", name));
    end
    stray_watch = 1'b0;
    if (stray_at_rise == rises_before) begin
      fail($sformatf("%s: no stray sync word on the lines at the rise of smp_ready", name));
    end
    quiesce(name, fast_core);
    $display("%s: %0d stray sync words offered, first unit expected at block %0d", name, stray_words - strays_before, stray_first_block);
  endtask

  // ==========================================================================
  // scenarios
  // ==========================================================================

  initial begin
    integer release_cycles;
    #(1);
    unit_time = (UNIT * rx_period) / core_period;
    fast_core = (2 * UNIT + 8) * core_period < UNIT * rx_period;

    power_up();
    release_cycles = 0;
    while (!smp_ready && (release_cycles < 200)) begin
      rx_cycles(1);
      release_cycles = release_cycles + 1;
    end
    if (!smp_ready) begin
      fail("smp_ready never rose after power-up reset");
    end

    if ($value$plusargs("case=%s", case_name)) begin
      if ((case_name == "returned") || (case_name == "drops")) begin
        rx_reset_empty_case(case_name);
      end else if (case_name == "stray_sync") begin
        for (integer kind = 0; kind < 2; kind = kind + 1) begin
          stray_sync_case(kind, 0);
          stray_sync_case(kind, 1);
        end
        $display("stray sync words: %0d resets, %0d words offered while smp_ready was 0, %0d at its rise", case_count, stray_words, stray_at_rise);
      end else begin
        fail($sformatf("unknown case %s", case_name));
      end
      finish_run();
    end

    // units in order with the core keeping up
    phase_start();
    traffic_start(300);
    rx_cycles(6 * 512);
    quiesce("normal", fast_core);

    phase_start();
    fe_idle_pct = 15;
    traffic_start(17);
    rx_cycles(5 * 512);
    quiesce("normal with idle words", fast_core);
    fe_idle_pct = 0;

    // core holds each unit for about three unit times
    phase_start();
    sched_hold = 3 * unit_time;
    traffic_start(480);
    rx_cycles(8 * 512);
    quiesce("core holds units", 1'b0);

    // off-spacing syncs: mid unit, on a unit boundary, and wrong number
    phase_start();
    traffic_start(0);
    rx_cycles(700);
    wait_count(300);
    fe_force_block = fe_block + 32'd1;
    fe_force_sync  = 1'b1;
    rx_cycles(700);
    wait_count(UNIT - 1);
    fe_force_block = fe_block + 32'd1;
    fe_force_sync  = 1'b1;
    rx_cycles(900);
    wait_count(511);
    fe_force_block = fe_block + 32'd7;
    fe_force_sync  = 1'b1;
    rx_cycles(1200);
    wait_count(5);
    fe_force_block = fe_block;
    fe_force_sync  = 1'b1;
    rx_cycles(1200);
    quiesce("off-spacing sync", fast_core);

    // missing sync keeps counting
    phase_start();
    traffic_start(100);
    rx_cycles(600);
    fe_skip_sync = 1'b1;
    rx_cycles(600);
    fe_skip_sync = 1'b0;
    rx_cycles(1200);
    quiesce("missing sync", fast_core);

    // run falls in the middle of a unit and rises again
    phase_start();
    traffic_start(400);
    rx_cycles(900);
    wait_count(UNIT + 40);
    run = 1'b0;
    rx_cycles(300);
    run = 1'b1;
    rx_cycles(1500);
    wait_count(2 * UNIT + 90);
    run = 1'b0;
    rx_cycles(3);
    run = 1'b1;
    rx_cycles(1500);

    // the rx side finishes a unit after the run has fallen
    wait_count(3 * UNIT - 2);
    run = 1'b0;
    rx_cycles(300);
    run = 1'b1;
    rx_cycles(1500);
    quiesce("run fall", fast_core);

    // resets in mid traffic at both toggle parities
    for (integer kind = 0; kind < 3; kind = kind + 1) begin
      for (integer parity = 0; parity < 2; parity = parity + 1) begin
        reset_case(kind, parity);
      end
    end

    finish_run();
  end
