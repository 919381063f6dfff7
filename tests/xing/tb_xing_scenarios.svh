  // ==========================================================================
  // scenario helpers
  // ==========================================================================

  integer unit_time;
  integer case_count = 0;
  reg     fast_core;

  task automatic rx_cycles(input integer count);
    repeat (count) @(posedge rx_clk);
  endtask

  task automatic core_cycles(input integer count);
    repeat (count) @(posedge core_clk);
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
  // scenarios
  // ==========================================================================

  initial begin
    integer release_cycles;
    #(1);
    unit_time = (UNIT * rx_period) / core_period;
    fast_core = (2 * UNIT + 8) * core_period < UNIT * rx_period;

    // power-up reset of both sides
    rx_cycles(3);
    rx_rst_n = 1'b1;
    core_cycles(5);
    core_rst <= 1'b0;
    release_cycles = 0;
    while (!smp_ready && (release_cycles < 200)) begin
      rx_cycles(1);
      release_cycles = release_cycles + 1;
    end
    if (!smp_ready) begin
      fail("smp_ready never rose after power-up reset");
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

    if (ready_checked == 0) begin
      fail("smp_ready was never checked under reset");
    end
    $display("%0d cases, %0d rx edges checked under reset", case_count, ready_checked);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end
