// ============================================================================
// tb_top.sv  Top-level unit test with stand-in partitions
// ============================================================================

`timescale 1ps / 1ps

module tb_top;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  reg          core_clk = 1'b0;
  reg          reg_clk = 1'b0;
  reg  [3:0]   rx_clk = 4'h0;
  reg          core_rst_n = 1'b0;
  reg          reg_rst_n = 1'b0;
  reg  [3:0]   rx_rst_n = 4'h0;
  reg          bm_ready = 1'b0;

  `include "sova_top_inputs.svh"

  // the four rx clocks run in phase
  always #476 core_clk = ~core_clk;
  always #5000 reg_clk = ~reg_clk;
  always #2000 rx_clk = ~rx_clk;

  `include "sova_top_dut.svh"

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  localparam MAX_BLOCKS = 32;

  reg [127:0] expect_data [0:105*MAX_BLOCKS-1];
  reg [127:0] expect_mask [0:105*MAX_BLOCKS-1];
  reg [3:0]   expect_error [0:MAX_BLOCKS-1];
  reg [31:0]  expect_number [0:MAX_BLOCKS-1];
  reg [31:0]  meta [0:6];
  reg [31:0]  ctrl [0:13];
  string      folder;
  integer     passed = 0;
  integer     failed = 0;
  integer     stall_pct;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      $display("FAIL %s", what);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  task automatic raise_access(input bit write, input [7:0] addr, input [31:0] wdata);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
  endtask

  task automatic drop_access;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_wdata = 32'd0;
  endtask

  // Waits reg edges until cfg_ack reads level 100 ps after one, taking at
  // least fewest edges and at most limit
  task automatic wait_ack(input bit level, input integer fewest, input integer limit, output integer waited);
    waited = 0;
    while (waited < limit && (waited < fewest || cfg_ack != level)) begin
      @(posedge reg_clk);
      #100;
      waited = waited + 1;
    end
  endtask

  task automatic reg_access(input bit write, input [7:0] addr, input [31:0] wdata,
                            output [31:0] rdata);
    integer wait_cycles;
    @(posedge reg_clk);
    #100;
    raise_access(write, addr, wdata);
    wait_cycles = 0;
    do begin
      @(posedge reg_clk);
      wait_cycles = wait_cycles + 1;
    end while (!cfg_ack && wait_cycles < 100);
    rdata = cfg_rdata;
    if (!cfg_ack)
      $fatal(1, "no acknowledge at address %h", addr);
    #100;
    drop_access();
    do
      @(posedge reg_clk);
    while (cfg_ack);
    check(cfg_rdata == 32'd0, "cfg_rdata is 0 without cfg_ack");
  endtask

  task automatic reg_write(input [7:0] addr, input [31:0] wdata);
    reg [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input [7:0] addr, output [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_expect(input [7:0] addr, input [31:0] value, input string what);
    reg [31:0] rdata;
    reg_read(addr, rdata);
    check(rdata == value, $sformatf("%s: read %h, expected %h", what, rdata, value));
  endtask

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  integer     word = 0;
  integer     block = 0;
  integer     block_bad = 0;
  integer     blocks_good = 0;
  integer     blocks_bad = 0;
  integer     hold_bad = 0;
  reg         stalled = 1'b0;
  reg [130:0] stalled_word;

  // error words and wrong bytes of the block that leaves, and of the first
  // block that left wrong
  integer     error_words = 0;
  integer     wrong_bytes = 0;
  integer     first_bad = -1;
  integer     first_bad_errors = 0;
  integer     first_bad_bytes = 0;

  integer hold_cycles;
  reg     holding = 1'b0;

  always @(negedge core_clk)
    bm_ready <= !holding && ($urandom % 100) >= stall_pct;

  // Control outputs never unknown once the resets have been released. Data
  // of slots that were never written comes from memory that starts unknown.
  integer unknown_bad = 0;
  reg     released = 1'b0;

  always @(posedge core_clk) begin
    if (released && ($isunknown({bm_valid, cfg_ack, smp_ready}) ||
                     (bm_valid && $isunknown({bm_last, bm_error}))))
      unknown_bad = unknown_bad + 1;
  end

  always @(posedge core_clk) begin
    if (stalled && {bm_valid, bm_last, bm_error, bm_data} !== stalled_word)
      hold_bad = hold_bad + 1;
    stalled <= bm_valid && !bm_ready;
    stalled_word <= {bm_valid, bm_last, bm_error, bm_data};
    if (bm_valid && bm_ready) begin
      if (bm_error)
        error_words = error_words + 1;
      if (block < MAX_BLOCKS)
        for (integer i = 0; i < 16; i = i + 1)
          if (expect_mask[105 * block + word][8*i +: 8] != 8'd0 &&
              bm_data[8*i +: 8] != expect_data[105 * block + word][8*i +: 8])
            wrong_bytes = wrong_bytes + 1;
      if (block >= MAX_BLOCKS || ((bm_data ^ expect_data[105 * block + word]) & expect_mask[105 * block + word]) != 0
          || bm_last != (word == 104) || bm_error != expect_error[block][0]) begin
        if (block_bad < 4)
          $display("block %0d word %0d: data %h last %b error %b", block, word, bm_data, bm_last, bm_error);
        block_bad = block_bad + 1;
      end
      if (word == 104) begin
        if (block_bad == 0) begin
          blocks_good = blocks_good + 1;
        end else begin
          blocks_bad = blocks_bad + 1;
          if (first_bad < 0) begin
            first_bad = block;
            first_bad_errors = error_words;
            first_bad_bytes = wrong_bytes;
          end
        end
        block_bad = 0;
        error_words = 0;
        wrong_bytes = 0;
        word = 0;
        block = block + 1;
      end else begin
        word = word + 1;
      end
    end
  end

  task automatic wait_blocks(input integer count, input integer limit);
    integer cycles;
    cycles = 0;
    while (block < count && cycles < limit) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
  endtask

  task automatic wait_idle;
    integer cycles;
    cycles = 0;
    while (!(&{dut.u_chan0.sts_idle, dut.u_chan1.sts_idle,
               dut.u_chan2.sts_idle, dut.u_chan3.sts_idle}) && cycles < 100000) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    repeat (200) @(posedge core_clk);
  endtask

  // --------------------------------------------------------------------------
  // Register checks
  // --------------------------------------------------------------------------

  task automatic register_checks;
    reg [31:0] value;
    reg_expect(8'h00, 32'h00000000, "CTRL reset");
    reg_expect(8'h01, 32'hFFFFFFFF, "TRACK_EN reset");
    reg_expect(8'h02, 32'h38C00408, "TARGET reset");
    reg_expect(8'h03, 32'h00000001, "METRIC_SHIFT reset");
    reg_expect(8'h04, 32'h00000002, "REL_SHIFT reset");
    reg_expect(8'h05, 32'h00000002, "ERASE_THRESH reset");
    reg_expect(8'h06, 32'h00000000, "STATUS reset");
    reg_expect(8'h07, 32'h00000000, "BLOCKS_OUT reset");
    reg_expect(8'h0A, 32'h00000000, "SLOTS_DROPPED reset");

    reg_write(8'h02, 32'hFFFFFFFF);
    reg_expect(8'h02, 32'h3FFFFFFF, "TARGET write");
    reg_write(8'h03, 32'hFFFFFFFE);
    reg_expect(8'h03, 32'h00000002, "METRIC_SHIFT write");
    reg_write(8'h04, 32'h00000003);
    reg_expect(8'h04, 32'h00000003, "REL_SHIFT write");
    reg_write(8'h05, 32'h0000000D);
    reg_expect(8'h05, 32'h00000005, "ERASE_THRESH write");
    reg_write(8'h01, 32'h12345678);
    reg_expect(8'h01, 32'h12345678, "TRACK_EN write");
    repeat (8) @(posedge core_clk);
    check(dut.u_chan1.ctl_target == 30'h3FFFFFFF, "ctl_target at partition 1");
    check(dut.u_chan3.ctl_metric_shift == 2'd2, "ctl_metric_shift at partition 3");
    check(dut.u_chan2.ctl_rel_shift == 2'd3, "ctl_rel_shift at partition 2");
    check(dut.u_chan0.ctl_run == 1'b0, "ctl_run low before RUN");

    reg_write(8'h07, 32'h55555555);
    reg_expect(8'h07, 32'h00000000, "BLOCKS_OUT is read-only");
    reg_write(8'h06, 32'hFFFFFFFF);
    reg_expect(8'h06, 32'h00000000, "STATUS write of ones");
    reg_write(8'h40, 32'hFFFFFFFF);
    reg_expect(8'h40, 32'h00000000, "undefined address");
    reg_expect(8'h0B, 32'h00000000, "address past the map");

    reg_write(8'h01, meta[6]);
    reg_write(8'h02, meta[2]);
    reg_write(8'h03, meta[3]);
    reg_write(8'h04, meta[4]);
    reg_write(8'h05, meta[5]);
    reg_expect(8'h02, meta[2], "TARGET restored");
  endtask

  // --------------------------------------------------------------------------
  // Resets in mid-traffic
  // --------------------------------------------------------------------------

  task automatic reset_checks;
    reg [31:0] value;
    integer    cycles;
    integer    bad;

    // Register reset during a read, then an access right after it
    @(posedge reg_clk);
    #100;
    cfg_req = 1'b1;
    cfg_addr = 8'h02;
    @(posedge reg_clk);
    #100;
    reg_rst_n = 1'b0;
    #10;
    check(cfg_ack == 1'b0 && cfg_rdata == 32'd0, "cfg_ack low while reg_rst_n is asserted");
    cfg_req = 1'b0;
    repeat (2) @(posedge reg_clk);
    #100;
    reg_rst_n = 1'b1;
    reg_expect(8'h02, meta[2], "access in the first cycle after reg_rst_n");
    reg_expect(8'h05, meta[5], "registers kept through reg_rst_n");

    // Core reset with a block on its way out
    reg_write(8'h00, 32'h00000001);
    cycles = 0;
    while (!(block >= 1 && word >= 30) && cycles < 200000) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    check(block >= 1 && word >= 30, "output under way before the core reset");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    bad = 0;
    repeat (12) begin
      #10;
      if (bm_valid !== 1'b0 || cfg_ack !== 1'b0 || smp_ready !== 4'h0)
        bad = bad + 1;
      @(posedge core_clk);
    end
    check(bad == 0, "bm_valid, cfg_ack and smp_ready low while core_rst_n is asserted");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    block = 0;
    word = 0;
    block_bad = 0;
    blocks_good = 0;
    blocks_bad = 0;
    error_words = 0;
    wrong_bytes = 0;
    first_bad = -1;
    repeat (3) @(posedge reg_clk);
    reg_expect(8'h00, 32'h00000000, "CTRL after core reset");
    reg_expect(8'h01, 32'hFFFFFFFF, "TRACK_EN after core reset");
    reg_expect(8'h07, 32'h00000000, "BLOCKS_OUT after core reset");
    check(bm_valid == 1'b0, "no word after core reset");
    check(smp_ready == 4'hF, "smp_ready back after core reset");
    reg_write(8'h01, meta[6]);
    reg_write(8'h02, meta[2]);
    reg_write(8'h03, meta[3]);
    reg_write(8'h04, meta[4]);
    reg_write(8'h05, meta[5]);
  endtask

  // --------------------------------------------------------------------------
  // Register access across a short core reset
  // --------------------------------------------------------------------------

  integer reg_edges = 0;
  integer edge_assert = -1;
  integer edge_release = 0;
  integer edge_drop = 0;
  reg     watch = 1'b0;
  reg     ack_falling = 1'b0;
  reg     ack_fell = 1'b0;
  integer idle_bad = 0;
  integer reset_bad = 0;
  string  idle_note;
  string  reset_note;

  always @(posedge reg_clk)
    reg_edges = reg_edges + 1;

  always @(negedge core_rst_n) begin
    edge_assert = reg_edges;
    ack_fell = 1'b0;
  end

  always @(posedge core_rst_n)
    edge_release = reg_edges;

  // cfg_ack of a normal handshake stays 1 after cfg_req falls until the
  // port has seen the fall, so it is allowed until it is first seen low.
  always @(negedge cfg_req) begin
    ack_falling = cfg_ack;
    edge_drop = reg_edges;
  end

  task automatic note_idle(input string what);
    if (idle_bad == 0)
      idle_note = $sformatf("%s with cfg_req 0, reg edge %0d after cfg_req fell (%0t ps)",
                            what, reg_edges - edge_drop, $time);
    idle_bad = idle_bad + 1;
  endtask

  task automatic note_reset(input string what);
    if (reset_bad == 0)
      reset_note = $sformatf("%s, reg edge %0d after core_rst_n fell (%0t ps)",
                             what, reg_edges - edge_assert, $time);
    reset_bad = reset_bad + 1;
  endtask

  // An acknowledge on its way may still rise at the first reg edge after
  // the assertion, because the port takes the reset at the second.
  integer ack_rises = 0;

  always @(posedge cfg_ack) begin
    ack_rises = ack_rises + 1;
    if (watch && !cfg_req)
      note_idle("cfg_ack rose");
    if (watch && !core_rst_n && reg_edges - edge_assert > 1)
      note_reset("cfg_ack rose with core_rst_n held");
  end

  // Sample halfway between the port's edge and the host's line changes
  always @(posedge reg_clk) begin
    #50;
    if (watch) begin
      if (!cfg_ack)
        ack_falling = 1'b0;
      if (cfg_ack && !cfg_req && !ack_falling)
        note_idle("cfg_ack 1");
      if (edge_assert >= 0 && reg_edges - edge_assert <= 3 && !cfg_ack)
        ack_fell = 1'b1;
      if (edge_assert >= 0 && reg_edges - edge_assert == 3 && !ack_fell)
        note_reset("cfg_ack still 1");
      if (ack_fell && !core_rst_n && cfg_ack)
        note_reset("cfg_ack 1 again with core_rst_n held");
    end
  end

  task automatic watch_start;
    edge_assert = -1;
    idle_bad = 0;
    reset_bad = 0;
    watch = 1'b1;
  endtask

  task automatic watch_end(input string name);
    watch = 1'b0;
    check(idle_bad == 0, {name, ": ", idle_note});
    check(reset_bad == 0, {name, ": ", reset_note});
  endtask

  task automatic core_pulse(input integer core_cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (core_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The host samples cfg_ack 100 ps after each reg edge and changes its
  // lines there. The deadline is taken after the wait, because the release
  // edge is noted by the monitor only once the caller has yielded.
  task automatic complete_access(input string name, input integer edge_req, output integer edge_seen);
    integer deadline;
    integer waited;
    wait_ack(1'b1, 0, 100, waited);
    edge_seen = reg_edges;
    deadline = (edge_req + 8 > edge_release + 12) ? edge_req + 8 : edge_release + 12;
    check(cfg_ack && reg_edges <= deadline,
          !cfg_ack ? $sformatf("%s: no cfg_ack within 100 reg cycles of cfg_req", name) :
          $sformatf("%s: cfg_ack seen %0d reg edges after cfg_req rose and %0d after core_rst_n rose, due by %0d after cfg_req",
                    name, reg_edges - edge_req, reg_edges - edge_release, deadline - edge_req));
    drop_access();
    wait_ack(1'b0, 0, 8, waited);
    check(!cfg_ack, $sformatf("%s: cfg_ack still 1 8 reg edges after cfg_req fell", name));
  endtask

  // Next access after the drop of cfg_req, a write of 4 to ERASE_THRESH gap
  // edges later. A host must not raise cfg_req while it sees cfg_ack at 1,
  // so a repeated acknowledge still up then is waited out first.
  task automatic next_write(input string name, input integer gap);
    integer waited;
    integer edge_seen;
    drop_access();
    repeat (gap) @(posedge reg_clk);
    #100;
    wait_ack(1'b0, 0, 8, waited);
    raise_access(1'b1, 8'h05, 32'd4);
    complete_access(name, reg_edges, edge_seen);
  endtask

  // A write acknowledged just before the reset, with cfg_req held H reg
  // edges past its release, then a write raised gap edges after the drop
  task automatic held_seen(input integer core_cycles, input integer hold, input integer gap);
    string  name;
    integer waited;
    integer again;
    name = $sformatf("held_reset reset %0d core cycles, H %0d, gap %0d", core_cycles, hold, gap);
    watch_start();

    // Write 3 to METRIC_SHIFT up to its acknowledge
    @(posedge reg_clk);
    #100;
    raise_access(1'b1, 8'h03, 32'd3);
    wait_ack(1'b1, 1, 100, waited);
    if (!cfg_ack)
      $fatal(1, "%s: no acknowledge of the first write", name);

    // Core reset, then cfg_req held for H edges
    core_pulse(core_cycles);
    again = 0;
    for (integer count = 1; count <= hold; count = count + 1) begin
      @(posedge reg_clk);
      #100;
      if (ack_fell && cfg_ack && again == 0)
        again = count;
    end
    check(again == 0, $sformatf("%s: cfg_ack 1 again for the acknowledged write, reg edge %0d after core_rst_n rose",
                                name, again));
    next_write(name, gap);
    watch_end(name);

    reg_expect(8'h05, 32'd4, {name, ": ERASE_THRESH after the next write"});
    reg_expect(8'h03, 32'd1, {name, ": METRIC_SHIFT after the reset"});
  endtask

  // A write whose acknowledge has not been seen when the reset comes, the
  // reset asserted delay edges after cfg_req rose. Returns 0 when the
  // acknowledge came first. One seen at the first edge after the assertion
  // was given before the port took the reset, which then undoes the write.
  task automatic held_unseen(input integer core_cycles, input integer delay, output bit made);
    string  name;
    integer edge_req;
    integer edge_seen;
    name = $sformatf("held_unseen reset %0d core cycles, %0d reg edges after cfg_req", core_cycles, delay);
    watch_start();

    @(posedge reg_clk);
    #100;
    raise_access(1'b1, 8'h03, 32'd3);
    edge_req = reg_edges;
    made = 1'b1;
    repeat (delay) begin
      @(posedge reg_clk);
      #100;
      if (cfg_ack)
        made = 1'b0;
    end
    if (made)
      core_pulse(core_cycles);
    complete_access(name, edge_req, edge_seen);
    watch_end(name);
    if (made && edge_seen - edge_assert <= 1)
      reg_expect(8'h03, 32'd1, {name, ": METRIC_SHIFT after a write acknowledged as the reset came"});
    else if (made)
      reg_expect(8'h03, 32'd3, {name, ": METRIC_SHIFT written after the reset"});
  endtask

`ifdef SPLIT_PORT
  // Reg edges from cfg_req to the acknowledge of an access with no reset
  integer ack_edges = 0;

  // Reset lengths in core cycles and delays of the state and acknowledge
  // registers in ps for the split run
  integer split_lengths [0:1] = '{3, 9};
  integer split_state_delays [0:4] = '{0, 0, 0, 20, 50};
  integer split_ack_delays [0:4] = '{0, 20, 50, 0, 0};

  task automatic split_latency;
    integer edge_req;
    integer edge_seen;
    watch_start();
    @(posedge reg_clk);
    #100;
    raise_access(1'b1, 8'h03, 32'd1);
    edge_req = reg_edges;
    complete_access("held_split latency", edge_req, edge_seen);
    watch_end("held_split latency");
    ack_edges = edge_seen - edge_req;
  endtask

  // A write whose acknowledge rises near a core reset asserted lead ps
  // before the reg edge shift edges from the one at which cfg_ack rises
  // with no reset. The port's state and acknowledge registers read the
  // reset through delays of their own. The host holds cfg_req H edges past
  // the release and raises the next write as soon as cfg_ack is 0.
  task automatic held_split(input integer core_cycles, input integer state_ps, input integer ack_ps,
                            input integer lead_ps, input integer shift, input integer hold);
    string  name;
    integer edge_req;
    integer edge_seen;
    integer target;
    integer waited;
    integer rises;
    name = $sformatf("held_split reset %0d core cycles, state %0d ps, ack %0d ps, %0d ps before edge %0d, H %0d",
                     core_cycles, state_ps, ack_ps, lead_ps, shift, hold);
    dut.u_reg_port.split_core_rst_state_ps = state_ps;
    dut.u_reg_port.split_core_rst_ack_ps = ack_ps;
    watch_start();
    rises = ack_rises;

    // First write, 3 to METRIC_SHIFT, and the reset near its acknowledge
    @(posedge reg_clk);
    #100;
    raise_access(1'b1, 8'h03, 32'd3);
    edge_req = reg_edges;
    target = edge_req + ack_edges + shift;
    edge_seen = -1;
    while (reg_edges < target - 1) begin
      @(posedge reg_clk);
      #100;
      if (cfg_ack && edge_seen < 0)
        edge_seen = reg_edges;
    end
    #(10000 - 100 - lead_ps);
    core_rst_n = 1'b0;
    fork
      begin
        #(core_cycles * 952);
        core_rst_n = 1'b1;
      end
    join_none

    // The host waits for the acknowledge, then holds cfg_req past the release
    waited = 0;
    while (edge_seen < 0 && waited < 100) begin
      @(posedge reg_clk);
      #100;
      waited = waited + 1;
      if (cfg_ack)
        edge_seen = reg_edges;
    end
    check(edge_seen >= 0, {name, ": the first write never ended, cfg_ack 0 for 100 reg cycles"});
    while (!core_rst_n || reg_edges < edge_release + hold) begin
      @(posedge reg_clk);
      #100;
    end
    next_write(name, 1);
    watch_end(name);
    check(ack_rises - rises == 2, $sformatf("%s: cfg_ack rose %0d times for two writes", name, ack_rises - rises));

    reg_expect(8'h05, 32'd4, {name, ": ERASE_THRESH after the next write"});
    if (edge_seen >= 0 && edge_seen - edge_assert <= 1)
      reg_expect(8'h03, 32'd1, {name, ": METRIC_SHIFT after a write acknowledged as the reset came"});
    else
      reg_expect(8'h03, 32'd3, {name, ": METRIC_SHIFT written after the reset"});
  endtask

  // --------------------------------------------------------------------------
  // Register reset split across the register port
  // --------------------------------------------------------------------------

  // Registers of the map, with the values and read masks of the
  // configuration registers
  localparam CONFIG_LAST = 5;
  localparam MAP_LAST = 10;
  string     map_names [0:MAP_LAST] = '{"CTRL", "TRACK_EN", "TARGET", "METRIC_SHIFT", "REL_SHIFT",
                                        "ERASE_THRESH", "STATUS", "BLOCKS_OUT", "BLOCKS_ERROR",
                                        "BLOCKS_LOST", "SLOTS_DROPPED"};
  reg [31:0] config_values [0:CONFIG_LAST] = '{32'h00000000, 32'hFFFFFFFF, 32'h38C00408,
                                              32'h00000001, 32'h00000002, 32'h00000002};
  reg [31:0] config_masks [0:CONFIG_LAST] = '{32'h00000001, 32'hFFFFFFFF, 32'h3FFFFFFF,
                                             32'h00000003, 32'h00000003, 32'h00000007};

  // Written registers with their old values, and the written data by RUN.
  // Bit 0 of the data is the opposite of RUN, so a write that lands in CTRL
  // changes it.
  reg [7:0]  split_targets [0:1] = '{8'h01, 8'h02};
  reg [31:0] split_old [0:1] = '{32'hFFFFFFFF, 32'h38C00408};
  reg [31:0] split_data [0:1] = '{32'hCC6C5535, 32'h3393AACA};

  // Delays of the late groups, and the cases and failures of each group
  // and delay
  integer    reg_split_delays [0:2] = '{0, 20, 50};
  integer    reg_split_cases [0:2][0:2] = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};
  integer    reg_split_failed [0:2][0:2] = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}};

  integer reg_edge_release = 0;
  reg     reg_watch = 1'b0;
  integer reg_split_landed = 0;
  integer reg_split_margin = 100;
  integer reg_ack_rises = 0;

  always @(posedge cfg_ack)
    if (reg_watch && !reg_rst_n)
      reg_ack_rises = reg_ack_rises + 1;

  function automatic string split_label(input integer group, input integer delay_ps);
    case (group)
      0:       return $sformatf("others %0d ps after hold_addr", delay_ps);
      1:       return $sformatf("others %0d ps after hold_wdata", delay_ps);
      default: return $sformatf("req_level, hold_we and state %0d ps late", delay_ps);
    endcase
  endfunction

  // Four-phase access that reports a missing acknowledge instead of ending
  // the run. edge_seen is -1 when cfg_ack never rose.
  task automatic port_access(input bit write, input [7:0] addr, input [31:0] wdata,
                             output [31:0] rdata, output integer edge_req,
                             output integer edge_seen, output bit done);
    integer waited;
    @(posedge reg_clk);
    #100;
    raise_access(write, addr, wdata);
    edge_req = reg_edges;
    wait_ack(1'b1, 1, 100, waited);
    edge_seen = cfg_ack ? reg_edges : -1;
    rdata = cfg_rdata;
    drop_access();
    wait_ack(1'b0, 0, 8, waited);
    done = edge_seen >= 0 && !cfg_ack;
  endtask

  task automatic port_write(input [7:0] addr, input [31:0] wdata, inout string problems);
    reg [31:0] unused;
    integer    edge_req;
    integer    edge_seen;
    bit        done;
    port_access(1'b1, addr, wdata, unused, edge_req, edge_seen, done);
    if (!done)
      problems = {problems, $sformatf("; write of %s not completed", map_names[addr])};
  endtask

  // The sweep places the reset by the edge at which the port takes a
  // write, the first one after cfg_req rises once the port is idle.
  task automatic split_take_edge;
    bit        early;
    bit        taken;
    integer    waited;
    repeat (5) @(posedge reg_clk);
    #1000;
    raise_access(1'b1, 8'h03, config_values[3]);
    #8900;
    early = dut.u_reg_port.req_level;
    #200;
    taken = dut.u_reg_port.req_level;
    wait_ack(1'b1, 0, 100, waited);
    drop_access();
    repeat (8) @(posedge reg_clk);
    check(!early && taken && waited < 100,
          $sformatf("reg_split: req_level %b before and %b after the first reg edge after cfg_req, %0d edges to cfg_ack",
                    early, taken, waited));
  endtask

  // A write raised 1 ns after a reg edge and abandoned 1 ns after the next,
  // at which the port takes it, with reg_rst_n asserted lead ps before that
  // edge and held 3 reg cycles. The register reset reaches one group of the
  // handshake registers delay ps after the others.
  task automatic reg_split(input integer group, input integer delay_index, input integer run,
                           input integer target, input integer lead_ps);
    string     name;
    string     problems;
    integer    delay_ps;
    reg [7:0]  addr;
    reg [31:0] data;
    reg [31:0] value;
    integer    edge_req;
    integer    edge_seen;
    integer    deadline;
    bit        done;

    delay_ps = reg_split_delays[delay_index];
    addr = split_targets[target];
    data = split_data[run];
    name = $sformatf("reg_split %s, RUN %0d, %h to %s, reset %0d ps before the edge",
                     split_label(group, delay_ps), run, data, map_names[addr], lead_ps);
    problems = "";
    dut.u_reg_port.split_rst_address_ps = (group == 1) ? delay_ps : 0;
    dut.u_reg_port.split_rst_data_ps = (group == 0) ? delay_ps : 0;
    dut.u_reg_port.split_rst_request_ps = delay_ps;
    dut.u_reg_port.split_rst_reference_ps = 0;

    // RUN and the old value
    port_write(8'h00, run, problems);
    config_values[0] = run;
    port_write(addr, split_old[target], problems);
    config_values[addr] = split_old[target];
    repeat (5) @(posedge reg_clk);

    // Abandoned write
    #1000;
    raise_access(1'b1, addr, data);
    #(9000 - lead_ps);
    reg_rst_n = 1'b0;
    reg_ack_rises = 0;
    reg_watch = 1'b1;
    #1;
    if (cfg_ack !== 1'b0)
      problems = {problems, "; cfg_ack 1 after reg_rst_n fell"};
    #(lead_ps + 999);
    drop_access();
    cfg_addr = 8'd0;
    #(29000 - lead_ps);
    reg_rst_n = 1'b1;
    reg_edge_release = reg_edges;
    reg_watch = 1'b0;
    if (reg_ack_rises != 0)
      problems = {problems, $sformatf("; cfg_ack rose %0d times with reg_rst_n held", reg_ack_rises)};

    // Normal access after the reset
    port_access(1'b0, addr, 32'd0, value, edge_req, edge_seen, done);
    deadline = (edge_req + 8 > reg_edge_release + 12) ? edge_req + 8 : reg_edge_release + 12;
    if (edge_seen < 0)
      problems = {problems, "; no cfg_ack for the read after the reset"};
    else if (!done)
      problems = {problems, "; cfg_ack of the read after the reset still 1 8 reg edges after cfg_req fell"};
    else if (edge_seen > deadline)
      problems = {problems, $sformatf("; read after the reset acknowledged %0d reg edges after cfg_req rose and %0d after reg_rst_n rose",
                                      edge_seen - edge_req, edge_seen - reg_edge_release)};
    if (edge_seen >= 0 && deadline - edge_seen < reg_split_margin)
      reg_split_margin = deadline - edge_seen;

    // Every register of the map
    while (reg_edges < reg_edge_release + 30)
      @(posedge reg_clk);
    for (integer index = 0; index <= MAP_LAST; index = index + 1) begin
      port_access(1'b0, index, 32'd0, value, edge_req, edge_seen, done);
      if (!done)
        problems = {problems, $sformatf("; read of %s not completed", map_names[index])};
      else if (index == addr && value != config_values[index] && value != (data & config_masks[index]))
        problems = {problems, $sformatf("; %s read %h, expected %h or %h", map_names[index], value,
                                        config_values[index], data & config_masks[index])};
      else if (index == addr) begin
        if (value != config_values[index])
          reg_split_landed = reg_split_landed + 1;
        config_values[index] = value;
      end
      else if (index <= CONFIG_LAST && value != config_values[index])
        problems = {problems, $sformatf("; %s read %h, expected %h", map_names[index], value,
                                        config_values[index])};
    end

    reg_split_cases[group][delay_index] = reg_split_cases[group][delay_index] + 1;
    if (problems == "") begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      reg_split_failed[group][delay_index] = reg_split_failed[group][delay_index] + 1;
      $display("FAIL %s: %s", name, problems.substr(2, problems.len() - 1));

      // Restore the map for the next case
      for (integer index = 0; index <= CONFIG_LAST; index = index + 1)
        port_write(index, config_values[index], problems);
    end
  endtask
`endif

  task automatic held_checks;
    integer cases;
    bit     made;
    cases = 0;
    if ($test$plusargs("held_reset"))
      for (integer core_cycles = 3; core_cycles <= 15; core_cycles = core_cycles + 1)
        for (integer hold = 1; hold <= 12; hold = hold + 1)
          for (integer gap = 1; gap <= 2; gap = gap + 1) begin
            held_seen(core_cycles, hold, gap);
            cases = cases + 1;
          end
    if ($test$plusargs("held_unseen")) begin
      for (integer core_cycles = 3; core_cycles <= 15; core_cycles = core_cycles + 1) begin
        made = 1'b1;
        for (integer delay = 1; made && delay <= 10; delay = delay + 1) begin
          held_unseen(core_cycles, delay, made);
          if (made)
            cases = cases + 1;
        end
      end
      check(cases > 0, "held_unseen: no reset came before the acknowledge");
    end
`ifdef SPLIT_PORT
    if ($test$plusargs("held_split")) begin
      split_latency();
      foreach (split_lengths[length])
        foreach (split_state_delays[delay])
          for (integer lead = 5; lead <= 95; lead = lead + 15)
            for (integer shift = -1; shift <= 1; shift = shift + 1)
              for (integer hold = 1; hold <= 12; hold = hold + 1) begin
                held_split(split_lengths[length], split_state_delays[delay], split_ack_delays[delay],
                           lead, shift, hold);
                cases = cases + 1;
              end
    end
    if ($test$plusargs("reg_split")) begin
      split_take_edge();
      for (integer group = 0; group < 3; group = group + 1)
        foreach (reg_split_delays[delay])
          for (integer run = 0; run <= 1; run = run + 1)
            foreach (split_targets[target])
              for (integer lead = 5; lead <= 95; lead = lead + 10) begin
                reg_split(group, delay, run, target, lead);
                cases = cases + 1;
              end
      for (integer group = 0; group < 3; group = group + 1)
        foreach (reg_split_delays[delay])
          $display("reg_split %s: %0d of %0d cases failed", split_label(group, reg_split_delays[delay]),
                   reg_split_failed[group][delay], reg_split_cases[group][delay]);
      $display("reg_split: the abandoned write landed in %0d cases, the read after the reset came %0d reg edges or more before its bound",
               reg_split_landed, reg_split_margin);
    end
`endif
    $display("%0d cases", cases);
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------

  integer blocks;
  integer cycles;
  reg [31:0] value;
  reg        closing_seen;
  reg        run_leak;

  initial begin
    if (!$value$plusargs("case=%s", folder))
      folder = ".";
    if (!$value$plusargs("stall=%d", stall_pct))
      stall_pct = 30;
    $readmemh({folder, "/bm_data.hex"}, expect_data);
    $readmemh({folder, "/bm_mask.hex"}, expect_mask);
    $readmemh({folder, "/bm_err.hex"}, expect_error);
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/ctrl.hex"}, ctrl);
    $readmemh({folder, "/numbers.hex"}, expect_number);
    blocks = ctrl[4];

    // Resets
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    rx_rst_n = ~ctrl[0][3:0];
    repeat (3) @(posedge reg_clk);
    released = 1'b1;
    check(bm_valid === 1'b0 && cfg_ack === 1'b0, "ports idle after reset");

    if ($test$plusargs("held_reset") || $test$plusargs("held_unseen") || $test$plusargs("held_split") ||
        $test$plusargs("reg_split")) begin
      held_checks();
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    register_checks();
    if ($test$plusargs("resets"))
      reset_checks();

    // Earlier runs, each stopped and closed once its blocks have left
    for (integer run = 0; run + 1 < ctrl[10]; run = run + 1) begin
      reg_write(8'h00, 32'h00000001);
      wait_blocks(ctrl[11 + run], 400000);
      check(block == ctrl[11 + run], $sformatf("%0d blocks out at the end of run %0d, expected %0d",
                                               block, run, ctrl[11 + run]));
      wait_idle();
      reg_write(8'h00, 32'h00000000);
      cycles = 0;
      do begin
        reg_read(8'h06, value);
        cycles = cycles + 1;
      end while (value[9:8] != 2'b00 && cycles < 2000);
      check(value[9:8] == 2'b00, $sformatf("run %0d closed before the next starts", run));
    end

    // Run
    reg_write(8'h00, 32'h00000001);
    reg_expect(8'h00, 32'h00000001, "CTRL.RUN set");
    reg_read(8'h06, value);
    check(value[9] == 1'b1, "STATUS.ACTIVE during the run");
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 0;
    if (hold_cycles != 0) begin
      holding = 1'b1;
      repeat (hold_cycles) @(posedge core_clk);
      if (blocks > 14)
        check(dut.u_blkctl.alloc_count == 14, "every slot held while the output is stalled");
      holding = 1'b0;
    end

    wait_blocks(ctrl[3], 400000);
    check(block == ctrl[3], $sformatf("%0d blocks out before the stop, expected %0d", block, ctrl[3]));

    // Stop
    wait_idle();
    if (ctrl[1] == 0)
      check(block == blocks, "every block out without a stop");
    reg_write(8'h00, 32'h00000000);
    closing_seen = 1'b0;
    run_leak = 1'b0;
    if (ctrl[2] != 0) begin
      reg_write(8'h00, 32'h00000001);
    end
    cycles = 0;
    do begin
      reg_read(8'h06, value);
      if (value[8])
        closing_seen = 1'b1;
      cycles = cycles + 1;
    end while (value[8] && cycles < 2000);
    if (ctrl[1] != 0)
      check(closing_seen, "STATUS.CLOSING seen during the stop");
    check(value[8] == 1'b0, "closing ends");
    if (ctrl[2] != 0) begin
      check(value[9] == 1'b1, "a new run starts after closing");
      repeat (8) @(posedge core_clk);
      check(dut.u_chan0.ctl_run == 1'b1, "ctl_run rises after closing");
      reg_write(8'h00, 32'h00000000);
      repeat (200) @(posedge core_clk);
    end
    reg_read(8'h06, value);
    check(value[9] == 1'b0, "STATUS.ACTIVE clear after the stop");
    check(dut.u_chan0.ctl_run == 1'b0, "ctl_run low after the stop");

    wait_blocks(blocks, 100000);
    repeat (50) @(posedge core_clk);

    // Results
    check(block == blocks, $sformatf("%0d blocks out, expected %0d", block, blocks));
    check(blocks_bad == 0, (first_bad < 0) ? "blocks with wrong words" :
          $sformatf("%0d blocks with wrong words, first block %0d (%h): bm_error on %0d of 105 words, %0d of 1680 bytes not as written",
                    blocks_bad, first_bad, expect_number[first_bad], first_bad_errors, first_bad_bytes));
    check(unknown_bad == 0, $sformatf("%0d cycles with an unknown control output", unknown_bad));
    check(hold_bad == 0, $sformatf("%0d cycles where a stalled word changed", hold_bad));
    check(dut.u_ecc.flag_errors == 0, "flag words at decode");
    check(dut.u_ecc.decoded == blocks - ctrl[6], $sformatf("%0d blocks decoded", dut.u_ecc.decoded));
    reg_expect(8'h07, blocks, "BLOCKS_OUT");
    reg_expect(8'h08, ctrl[5], "BLOCKS_ERROR");
    reg_expect(8'h09, ctrl[6], "BLOCKS_LOST");
    reg_expect(8'h0A, ctrl[7], "SLOTS_DROPPED");
    reg_read(8'h06, value);
    check((value & ctrl[9]) == ctrl[8], $sformatf("STATUS.EXCUSED: read %h, expected %h under %h", value, ctrl[8], ctrl[9]));
    reg_write(8'h06, 32'h0000000F);
    reg_expect(8'h06, 32'h00000000, "STATUS.EXCUSED cleared by writing ones");

    $display("%s: %0d blocks out, %0d good", folder, block, blocks_good);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000000;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
