// ============================================================================
// tb_xing.sv  Testbench for the sample crossing
// ============================================================================

`timescale 1ps/1ps

module tb_xing;

  parameter ENGINES = 4;

  localparam RX_PERIOD = 4004;
  localparam RING      = (ENGINES >= 4) ? 2 : 4;
  localparam MAX_UNITS = 4096;

  `include "tb_xing_bench.svh"

  initial begin
    $display("clocks: rx %0d ps, core %0d ps, engines %0d", rx_period, core_period, ENGINES);
  end

  // ==========================================================================
  // late rx_req path
  // ==========================================================================

  // With +rx_req_delay the first stage of u_rx_req_sync is forced from a
  // copy of rx_req that is sampled on core_clk after a transport delay. This
  // stands for a routed rx_req path that arrives later than the full_toggle
  // and drop_gray paths, and leaves rx_req as the rx half sees it. The delay
  // stays below the 952 ps set_max_delay of the rx to core paths, and is
  // even, so that the late copy never changes on a core edge.
  localparam PATH_BOUND = 952;

  integer rx_req_delay = -1;

  initial begin
    if ($value$plusargs("rx_req_delay=%d", rx_req_delay)) begin
      if ((rx_req_delay < 0) || (rx_req_delay >= PATH_BOUND) || (rx_req_delay % 2 != 0)) begin
        $fatal(1, "rx_req_delay %0d ps must be even and below %0d ps", rx_req_delay, PATH_BOUND);
      end
      $display("rx_req %0d ps late into u_rx_req_sync", rx_req_delay);
      force_rx_req_stage();
    end
  end

  always @(dut.u_rst.rx_req) begin
    if (rx_req_delay >= 0) begin
      rx_req_copy <= #(rx_req_delay) dut.u_rst.rx_req;
    end
  end

  // ==========================================================================
  // front end
  // ==========================================================================

  // A word is offered every rx cycle while fe_on is set and moves on whether
  // or not it was taken, because the tape does not stop.
  reg        fe_on          = 1'b0;
  integer    fe_idle_pct    = 0;
  reg [8:0]  fe_count       = 9'd0;
  reg [31:0] fe_block       = 32'd100;
  reg [31:0] fe_serial      = 32'd0;
  reg        fe_force_sync  = 1'b0;
  reg [31:0] fe_force_block = 32'd0;
  reg        fe_skip_sync   = 1'b0;

  function automatic [63:0] word_data(input [31:0] serial, input [31:0] block, input [8:0] count);
    word_data = {serial, block[22:0], count};
  endfunction

  always @(posedge rx_clk) begin
    if (smp_valid) begin
      fe_serial <= fe_serial + 32'd1;
    end

    if (fe_on && ($urandom_range(99) >= fe_idle_pct)) begin
      reg [8:0]  count;
      reg [31:0] block;
      reg        sync;
      count = smp_valid ? fe_count + 9'd1 : fe_count;
      block = fe_block;
      if (smp_valid && (fe_count == 9'd511)) begin
        block = fe_block + 32'd1;
      end
      sync = (count == 9'd0) && !fe_skip_sync;
      if (fe_force_sync) begin
        count = 9'd0;
        block = fe_force_block;
        sync  = 1'b1;
        fe_force_sync <= 1'b0;
      end
      fe_count  <= count;
      fe_block  <= block;
      smp_valid <= 1'b1;
      smp_sync  <= sync;
      smp_block <= sync ? block : $urandom;
      smp_data  <= word_data(smp_valid ? fe_serial + 32'd1 : fe_serial, block, count);
    end else begin
      if (smp_valid) begin
        fe_count <= fe_count + 9'd1;
        if (fe_count == 9'd511) begin
          fe_block <= fe_block + 32'd1;
        end
      end
      smp_valid <= 1'b0;
      smp_sync  <= 1'b0;
      smp_data  <= $urandom;
    end
  end

  // stray sync words while smp_ready is 0
  localparam [31:0] STRAY_BLOCK = 32'h005a_5a5a;

  reg        fe_stray        = 1'b0;
  reg [31:0] fe_resume_block = 32'd0;
  reg [8:0]  fe_resume_count = 9'd0;
  integer    stray_words     = 0;

  // The word of each cycle is chosen 1 ps after the edge that opens it, once
  // smp_ready has its value for the cycle, and replaces the word set above.
  // Normal words resume at fe_resume_count of fe_resume_block in the first
  // cycle in which smp_ready is 1.
  always @(posedge rx_clk) begin
    if (fe_stray) begin
      #(1);
      smp_valid <= 1'b1;
      if (!smp_ready) begin
        smp_sync    <= 1'b1;
        smp_block   <= STRAY_BLOCK;
        smp_data    <= word_data(fe_serial, STRAY_BLOCK, 9'd0);
        stray_words = stray_words + 1;
      end else begin
        smp_sync  <= (fe_resume_count == 9'd0);
        smp_block <= (fe_resume_count == 9'd0) ? fe_resume_block : $urandom;
        smp_data  <= word_data(fe_serial, fe_resume_block, fe_resume_count);
        fe_count  = fe_resume_count;
        fe_block  = fe_resume_block;
        fe_on     = 1'b1;
        fe_stray  = 1'b0;
      end
    end
  end

  // ==========================================================================
  // reference model of the rx counting
  // ==========================================================================

  // Expected units in order of completion. The model sees only the words
  // taken at the port and the run level after its synchronizer.
  // A unit is matched on its first word as well as its tag, because a
  // realignment to the same block number repeats tags.
  reg [63:0] exp_data [0:MAX_UNITS-1][0:UNIT-1];
  reg [31:0] exp_block [0:MAX_UNITS-1];
  reg [2:0]  exp_slot [0:MAX_UNITS-1];
  integer    exp_segment [0:MAX_UNITS-1];
  integer    exp_epoch [0:MAX_UNITS-1];
  integer    exp_head = 0;
  integer    exp_tail = 0;

  integer    epoch = 0;
  integer    segment = 0;
  reg        model_active = 1'b0;
  reg [8:0]  model_count = 9'd0;
  reg [31:0] model_block = 32'd0;
  integer    model_fill = 0;
  reg [63:0] model_unit [0:UNIT-1];

  // per phase accounting
  integer started   = 0;
  integer partials  = 0;
  integer completes = 0;
  integer delivered = 0;
  integer drops     = 0;
  reg     count_ok  = 1'b1;

  task automatic model_reset();
    epoch        = epoch + 1;
    model_active = 1'b0;
    model_count  = 9'd0;
    model_fill   = 0;
  endtask

  task automatic model_end_segment();
    if (model_active && (model_fill > 0)) begin
      partials = partials + 1;
    end
    model_active = 1'b0;
    model_fill   = 0;
  endtask

  always @(posedge rx_clk) begin
    reg taken;
    reg run_seen;
    taken    = smp_valid && smp_ready;
    run_seen = dut.u_rx.run_rx;

    if (taken && dut.u_rx.rx_hold) begin
      fail("word taken while the rx half is held");
    end

    if (model_active && !run_seen) begin
      model_end_segment();
    end

    if (taken && run_seen) begin
      if (smp_sync) begin
        if (!model_active || (model_count != 9'd0) || (smp_block != model_block + 32'd1)) begin
          model_end_segment();
          segment      = segment + 1;
          model_active = 1'b1;
          model_count  = 9'd0;
        end
        model_block = smp_block;
      end else if (model_active && (model_count == 9'd0)) begin
        model_block = model_block + 32'd1;
      end

      if (model_active) begin
        if ((model_count % UNIT) == 0) begin
          started    = started + 1;
          model_fill = 0;
        end
        model_unit[model_fill] = smp_data;
        model_fill = model_fill + 1;
        if (model_fill == UNIT) begin
          for (integer word = 0; word < UNIT; word = word + 1) begin
            exp_data[exp_tail % MAX_UNITS][word] = model_unit[word];
          end
          exp_block[exp_tail % MAX_UNITS]   = model_block;
          exp_slot[exp_tail % MAX_UNITS]    = model_count[8:6] & ((UNIT == 128) ? 3'b110 : 3'b111);
          exp_segment[exp_tail % MAX_UNITS] = segment;
          exp_epoch[exp_tail % MAX_UNITS]   = epoch;
          exp_tail   = exp_tail + 1;
          completes  = completes + 1;
          model_fill = 0;
        end
        model_count = model_count + 9'd1;
      end
    end
  end

  // ==========================================================================
  // scheduler model and scoreboard
  // ==========================================================================

  integer    sched_hold  = 0;
  reg        sched_stall = 1'b0;
  integer    state       = 0;
  integer    hold_left   = 0;
  reg [63:0] first_read [0:UNIT-1];
  integer    last_segment = -1;
  integer    phantom_units = 0;
  reg        in_reset_seen = 1'b0;
  reg        count_drops = 1'b1;
  reg        reset_pending = 1'b0;
  reg        phantom_watch = 1'b0;
  reg        core_rst_before = 1'b1;

  // From an rx reset until the rx side has finished a unit again, no unit
  // may be offered and no drop pulse may appear.
  reg     reset_watch  = 1'b0;
  reg     offer_before = 1'b0;
  integer late_offers  = 0;
  integer late_drops   = 0;

  localparam IDLE  = 0;
  localparam READ1 = 1;
  localparam HOLD  = 2;
  localparam READ2 = 3;
  localparam DONE  = 4;

  task automatic check_stray_words();
    for (integer word = 0; word < UNIT; word = word + 1) begin
      if (first_read[word][31:9] == STRAY_BLOCK[22:0]) begin
        fail($sformatf("unit block %0d slot %0d word %0d is a stray sync word offered while smp_ready was 0", unit_block, unit_slot, word));
        word = UNIT;
      end
    end
  endtask

  task automatic match_unit();
    reg found;
    found = 1'b0;
    while (!found && (exp_head < exp_tail)) begin
      integer index;
      index = exp_head % MAX_UNITS;
      if ((exp_block[index] == unit_block) && (exp_slot[index] == unit_slot) && (exp_data[index][0] == first_read[0]) && ((exp_epoch[index] == epoch) || (reset_pending && (exp_epoch[index] == epoch - 1)))) begin
        found = 1'b1;
        for (integer word = 0; word < UNIT; word = word + 1) begin
          if (first_read[word] !== exp_data[index][word]) begin
            fail($sformatf("unit block %0d slot %0d word %0d data %h expected %h", unit_block, unit_slot, word, first_read[word], exp_data[index][word]));
            word = UNIT;
          end
        end
        if (unit_first !== (exp_segment[index] != last_segment)) begin
          fail($sformatf("unit block %0d slot %0d first %0d expected %0d", unit_block, unit_slot, unit_first, exp_segment[index] != last_segment));
        end
        last_segment = exp_segment[index];
        delivered = delivered + 1;
      end
      exp_head = exp_head + 1;
    end
    if (!found) begin
      fail($sformatf("unit block %0d slot %0d first %0d matches no expected unit", unit_block, unit_slot, unit_first));
    end
  endtask

  always @(posedge core_clk) begin
    read_port();

    // rx reset watch
    if (reset_watch && (completes > 0)) begin
      reset_watch = 1'b0;
    end
    if (reset_watch && unit_valid && !offer_before) begin
      late_offers = late_offers + 1;
      fail($sformatf("unit block %0d slot %0d first %0d offered after the rx reset, before any unit was written", unit_block, unit_slot, unit_first));
    end
    if (reset_watch && drop_pulse) begin
      late_drops = late_drops + 1;
      fail("drop pulse after the rx reset, before any unit was written");
    end
    offer_before = unit_valid;

    // only a core reset may take back a unit before unit_done
    if (!unit_valid && !core_rst_before && ((state == READ1) || (state == HOLD) || (state == READ2))) begin
      fail($sformatf("unit block %0d slot %0d withdrawn before unit_done", unit_block, unit_slot));
      state = IDLE;
      read_pending = 1'b0;
    end
    core_rst_before = core_rst;

    // once rx_running is 0, every unit that the rx side finished has crossed
    if (!rx_running && !core_rst && !dut.u_core.core_hold && (dut.u_core.full_core !== dut.u_rx.full_toggle)) begin
      fail($sformatf("rx_running is 0 with full flags %b on the rx side and %b on the core side", dut.u_rx.full_toggle, dut.u_core.full_core));
    end

    if (rx_in_reset) begin
      if (!in_reset_seen) begin
        // units finished before the reset are discarded with it
        while ((exp_head < exp_tail) && (exp_epoch[exp_head % MAX_UNITS] != epoch)) begin
          exp_head = exp_head + 1;
        end
        reset_pending = 1'b0;
      end
      in_reset_seen = 1'b1;
      if (unit_valid) begin
        fail("unit offered while the crossing is in reset");
      end
      if (drop_pulse) begin
        fail("drop pulse while the crossing is in reset");
      end
      state = IDLE;
      read_pending = 1'b0;
    end else begin
      in_reset_seen = 1'b0;
      if (phantom_watch && unit_valid) begin
        phantom_units = phantom_units + 1;
      end
      if (drop_pulse && phantom_watch) begin
        fail("drop pulse with no traffic after a reset");
      end
      if (drop_pulse && count_drops) begin
        drops = drops + 1;
      end
      case (state)
        IDLE: begin
          if (unit_valid) begin
            state = READ1;
            read_start();
          end
        end
        READ1: begin
          if (word_seen == UNIT) begin
            first_read = words;
            check_stray_words();
            match_unit();
            state     = HOLD;
            hold_left = sched_hold;
          end
        end
        HOLD: begin
          if (!sched_stall) begin
            if (hold_left > 0) begin
              hold_left = hold_left - 1;
            end else begin
              state = READ2;
              read_start();
            end
          end
        end
        READ2: begin
          if (word_seen == UNIT) begin
            for (integer word = 0; word < UNIT; word = word + 1) begin
              if (words[word] !== first_read[word]) begin
                fail($sformatf("unit block %0d slot %0d word %0d changed while held", unit_block, unit_slot, word));
                word = UNIT;
              end
            end
            unit_done <= 1'b1;
            state = DONE;
          end
        end
        default: begin
          state = IDLE;
        end
      endcase
      if ((state == READ1) || (state == READ2)) begin
        read_issue();
      end
    end
  end

  // ==========================================================================
  // reset checks
  // ==========================================================================

  // smp_ready must be 0 at every rx edge from the first after an assertion,
  // however short, until two edges after the release
  reg     reset_seen    = 1'b0;
  integer reset_tail    = 0;
  integer ready_checked = 0;

  always @(negedge rx_rst_n or posedge core_rst) begin
    reset_seen = 1'b1;
  end

  always @(posedge rx_clk) begin
    if ($isunknown(smp_ready)) begin
      fail("smp_ready unknown at an rx edge");
    end
    if (!rx_rst_n || core_rst || reset_seen) begin
      ready_checked = ready_checked + 1;
      reset_seen    = 1'b0;
      reset_tail    = 2;
      if (smp_ready) begin
        fail("smp_ready is 1 at an rx edge after a reset assertion");
      end
    end else if (reset_tail > 0) begin
      reset_tail = reset_tail - 1;
      if (smp_ready) begin
        fail("smp_ready is 1 within two rx edges of a reset release");
      end
    end
  end

  `include "tb_xing_scenarios.svh"

endmodule
