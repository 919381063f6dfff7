// ============================================================================
// tb_xing_split.sv  Testbench for rx resets on the split crossing
// ============================================================================

`timescale 1ps/1ps

module tb_xing_split;

  parameter ENGINES = 4;

  localparam RX_PERIOD = 4000;
  localparam RESETS    = 10;

  `include "tb_xing_bench.svh"

  // ==========================================================================
  // split views
  // ==========================================================================

  integer we_ps      = 0;
  integer reg_ps     = 0;
  integer req_ps     = 0;
  integer capture_ps = 0;
  integer core_phase = 159;

  initial begin
    if ($value$plusargs("we_ps=%d", we_ps)) begin
    end
    if ($value$plusargs("reg_ps=%d", reg_ps)) begin
    end
    if ($value$plusargs("req_ps=%d", req_ps)) begin
    end
    if ($value$plusargs("capture_ps=%d", capture_ps)) begin
    end
    if ($value$plusargs("core_phase=%d", core_phase) && (core_phase % 2 == 0)) begin
      $fatal(1, "core_phase %0d must be odd", core_phase);
    end
    if ((capture_ps > 0) && (dut.u_rst.split_captures == 0)) begin
      $fatal(1, "capture delay %0d ps asked for, but the RTL has no capture registers", capture_ps);
    end
    dut.u_rx.split_we_ps       = we_ps;
    dut.u_rx.split_reg_ps      = reg_ps;
    dut.u_rst.split_req_ps     = req_ps;
    dut.u_rst.split_capture_ps = capture_ps;
    $display("engines %0d, rx %0d ps, core %0d ps, rx edge %0d ps after a core edge", ENGINES, rx_period, core_period, core_phase);
    $display("views: write enables %0d ps, registers %0d ps, rx_req %0d ps, capture %0d ps", we_ps, reg_ps, req_ps, capture_ps);
  end

  // ==========================================================================
  // late first stage of the rx_req synchronizer
  // ==========================================================================

  // With +rx_req_late the first stage of u_rx_req_sync follows rx_req as
  // sampled one core edge before, as a first stage that resolves a core
  // cycle late.
  initial begin
    if ($test$plusargs("rx_req_late")) begin
      $display("rx_req first stage a core cycle late");
      force_rx_req_stage();
    end
  end

  always @(posedge core_clk) begin
    rx_req_copy <= dut.u_rst.rx_req;
  end

  // ==========================================================================
  // front end
  // ==========================================================================

  // Blocks of 512 words, a word every rx cycle whether or not it is taken.
  // Each word holds its block, index and a random part, and is kept under
  // its block and index as sent.
  reg        fe_on      = 1'b0;
  reg [31:0] fe_block   = 32'd100;
  reg [8:0]  fe_index   = 9'd0;
  reg [31:0] line_block = 32'd0;
  reg [8:0]  line_index = 9'd0;
  bit [63:0] sent [bit [40:0]];

  always @(posedge rx_clk) begin
    if (fe_on) begin
      reg [63:0] data;
      data = {fe_block[22:0], fe_index, $urandom};
      sent[{fe_block, fe_index}] = data;
      smp_valid  <= 1'b1;
      smp_sync   <= (fe_index == 9'd0);
      smp_block  <= (fe_index == 9'd0) ? fe_block : $urandom;
      smp_data   <= data;
      line_block <= fe_block;
      line_index <= fe_index;
      fe_index   <= fe_index + 9'd1;
      if (fe_index == 9'd511) begin
        fe_block <= fe_block + 32'd1;
      end
    end
  end

  // ==========================================================================
  // reader
  // ==========================================================================

  // Each unit offered is held a random number of core cycles, read once and
  // returned. Its words are matched on its tag against the words sent.
  integer    units_read  = 0;
  integer    units_bad   = 0;
  integer    edge_units  = 0;
  reg [31:0] edge_block  = 32'hffffffff;
  reg [2:0]  edge_slot   = 3'd0;
  integer    edge_lead   = 0;
  reg        edge_armed  = 1'b0;
  bit        read_before [bit [34:0]];

  localparam IDLE = 0;
  localparam HOLD = 1;
  localparam READ = 2;
  localparam DONE = 3;

  integer state     = IDLE;
  integer hold_left = 0;

  task automatic check_unit();
    integer bad_word;
    bad_word = -1;
    for (integer word = 0; word < UNIT; word = word + 1) begin
      bit [40:0] key;
      key = {unit_block, 9'(unit_slot * 64 + word)};
      if ((bad_word < 0) && (!sent.exists(key) || (words[word] !== sent[key]))) begin
        bad_word = word;
      end
    end
    if ((UNIT == 128) && unit_slot[0]) begin
      bad_word = 0;
    end
    units_read = units_read + 1;
    if (edge_armed && (unit_block == edge_block) && (unit_slot == edge_slot)) begin
      edge_units = edge_units + 1;
    end
    if (read_before.exists({unit_block, unit_slot})) begin
      fail($sformatf("unit block %0d slot %0d offered twice", unit_block, unit_slot));
    end
    read_before[{unit_block, unit_slot}] = 1'b1;
    if (bad_word >= 0) begin
      bit [40:0] key;
      key = {unit_block, 9'(unit_slot * 64 + bad_word)};
      units_bad = units_bad + 1;
      fail($sformatf("unit block %0d slot %0d word %0d read %h, sent %s, rx reset %0d ps before the edge of block %0d slot %0d",
                     unit_block, unit_slot, bad_word, words[bad_word],
                     sent.exists(key) ? $sformatf("%h", sent[key]) : "never", edge_lead, edge_block, edge_slot));
    end
  endtask

  always @(posedge core_clk) begin
    read_port();
    if (!unit_valid && ((state == HOLD) || (state == READ))) begin
      fail($sformatf("unit block %0d slot %0d withdrawn before unit_done", unit_block, unit_slot));
      state = IDLE;
    end

    case (state)
      IDLE: begin
        if (unit_valid) begin
          state     = HOLD;
          hold_left = $urandom_range(3 * UNIT);
        end
      end
      HOLD: begin
        if (hold_left > 0) begin
          hold_left = hold_left - 1;
        end else begin
          state = READ;
          read_start();
        end
      end
      READ: begin
        if (word_seen == UNIT) begin
          check_unit();
          unit_done <= 1'b1;
          state = DONE;
        end
      end
      default: begin
        state = IDLE;
      end
    endcase
    if (state == READ) begin
      read_issue();
    end
  end

  // ==========================================================================
  // ring writes in reset
  // ==========================================================================

  // Words written at rx edges from the assertion of an rx reset to its
  // release show whether a view took the reset at the first edge or later.
  integer reset_writes = 0;

  always @(posedge rx_clk) begin
    if (!rx_rst_n && (dut.mem_we0 || dut.mem_we1)) begin
      reset_writes = reset_writes + 1;
    end
  end

  // ==========================================================================
  // reset sweep
  // ==========================================================================

  // The rx reset is asserted LEAD ps before the rx edge that takes the last
  // word of a unit being written, and that edge is placed core_phase ps
  // after a core edge. The reset is held for 6 rx cycles.
  integer resets = 0;

  task automatic wait_units(input integer count, output bit reached);
    integer units_before;
    integer guard;
    units_before = units_read;
    guard = 0;
    while ((units_read < units_before + count) && (guard < 20000)) begin
      @(posedge rx_clk);
      guard = guard + 1;
    end
    reached = (guard < 20000);
  endtask

  task automatic split_reset(input integer lead);
    integer guard;
    integer skip;
    integer offset;
    bit     reached;
    time    nominal;
    time    target;

    wait_units(2, reached);
    if (!reached) begin
      fail($sformatf("no unit read before the reset %0d ps ahead", lead));
    end

    skip = $urandom_range(3);
    guard = 0;
    while (guard < 20000) begin
      @(negedge rx_clk);
      guard = guard + 1;
      if (smp_valid && (line_index % UNIT == UNIT - 1) && dut.u_rx.writing) begin
        if (skip == 0) begin
          break;
        end
        skip = skip - 1;
      end
    end
    if (guard >= 20000) begin
      fail($sformatf("no unit end found for the reset %0d ps ahead", lead));
    end

    edge_block = line_block;
    edge_slot  = line_index[8:6] & ((UNIT == 128) ? 3'b110 : 3'b111);
    edge_lead  = lead;
    edge_armed = 1'b1;
    nominal    = $time + rx_period / 2;
    offset     = (nominal - core_edge) % core_period;
    rx_stretch = (core_phase - offset + core_period) % core_period;
    target     = nominal + rx_stretch;

    #(target - lead - $time);
    rx_rst_n = 1'b0;
    resets   = resets + 1;
    @(posedge rx_clk);
    if (($time != target) || (($time - core_edge) != core_phase)) begin
      fail($sformatf("rx edge at %0t, %0d ps after a core edge, placed for %0t", $time, $time - core_edge, target));
    end
    #(6 * rx_period - lead);
    rx_rst_n = 1'b1;

    guard = 0;
    while (!smp_ready && (guard < 20000)) begin
      @(posedge core_clk);
      guard = guard + 1;
    end
    if (!smp_ready) begin
      fail($sformatf("smp_ready never rose after the reset %0d ps ahead", lead));
    end
  endtask

  initial begin
    integer lead;
    bit     reached;
    #(1);

    power_up();
    run = 1'b1;
    rx_cycles(4);
    fe_on = 1'b1;

    for (integer index = 0; index < RESETS; index = index + 1) begin
      lead = 5 + 10 * index;
      split_reset(lead);
    end

    // units after the last reset
    edge_armed = 1'b0;
    wait_units(2, reached);

    $display("SUMMARY resets %0d units %0d edge %0d bad %0d writes %0d ready %0d bound %0d errors %0d",
             resets, units_read, edge_units, units_bad, reset_writes, ready_worst, 12 * rx_period + 10 * core_period, errors);
    report_result();
  end

endmodule
