// ============================================================================
// tb_xcheck.sv  Control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module tb_xcheck;

  // The design runs from unknown register contents, so only a four-state
  // simulator can fail this bench.

  localparam real CORE_HALF = 0.476;
  localparam real RX_HALF   = 2.0;
  localparam real REG_HALF  = 5.0;

  localparam int  RESET_CYCLES  = 120;
  localparam int  SETTLE_CYCLES = 20;
  localparam int  IDLE_CYCLES   = 600;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       core_clk = 1'b0;
  logic       reg_clk  = 1'b0;
  logic [3:0] rx_clk   = 4'b0000;
  logic       core_rst_n = 1'b0;
  logic       reg_rst_n  = 1'b0;
  logic [3:0] rx_rst_n   = 4'b0000;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF)  reg_clk  = ~reg_clk;

  // rx clocks are skewed against each other to avoid common edges
  for (genvar part = 0; part < 4; part++) begin : g_rx_clock
    initial begin
      #(0.3 * part + 0.1);
      forever #(RX_HALF + 0.05 * part) rx_clk[part] = ~rx_clk[part];
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic       bm_ready = 1'b1;

  `include "sova_top_inputs.svh"
  `include "sova_top_dut.svh"

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  localparam int SIGNALS = 10;

  string names [SIGNALS] = '{"bm_valid", "bm_last", "bm_error", "bm_data with bm_valid",
                             "cfg_ack", "smp0_ready", "smp1_ready", "smp2_ready",
                             "smp3_ready", "scan_out"};
  int    unknown [SIGNALS];
  real   first   [SIGNALS];
  int    samples;
  logic  checking = 1'b0;

  function automatic logic [SIGNALS-1:0] unknown_now();
    return {$isunknown(scan_out), $isunknown(smp_ready[3]), $isunknown(smp_ready[2]),
            $isunknown(smp_ready[1]), $isunknown(smp_ready[0]), $isunknown(cfg_ack),
            bm_valid === 1'b1 && $isunknown(bm_data), $isunknown(bm_error),
            $isunknown(bm_last), $isunknown(bm_valid)};
  endfunction

  // sampled on falling core and reg edges and on every rx edge
  task automatic sample();
    logic [SIGNALS-1:0] now = unknown_now();
    samples++;
    for (int index = 0; index < SIGNALS; index++) begin
      if (now[index]) begin
        if (unknown[index] == 0) first[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  always @(negedge core_clk) if (checking) sample();
  always @(negedge reg_clk)  if (checking) sample();
  always @(rx_clk)           if (checking) sample();

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int   passed;
    int   failed;
    logic start_unknown;

    passed = 0;
    failed = 0;
    foreach (unknown[index]) unknown[index] = 0;
    samples = 0;

    // Output registers must still be unknown ahead of the first core edge,
    // or the run is not in four states and proves nothing.
    #0.1;
    start_unknown = $isunknown({bm_last, bm_error, bm_data});

    // bm_valid falls within 8 core cycles and cfg_ack within 3 reg cycles
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (3) @(posedge reg_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);

    #0.2;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    rx_rst_n   = 4'b1111;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS %s known in %0d samples", names[index], samples);
        passed++;
      end else begin
        $display("FAIL %s unknown in %0d of %0d samples, first at %0.3f ns",
                 names[index], unknown[index], samples, first[index]);
        failed++;
      end
    end

    if (start_unknown) begin
      $display("PASS bm_last, bm_error and bm_data unknown before the first edge");
      passed++;
    end else begin
      $display("FAIL bm_last, bm_error and bm_data known before the first edge");
      failed++;
    end

    if (bm_valid !== 1'b0) begin
      $display("FAIL bm_valid is %b with idle inputs", bm_valid);
      failed++;
    end else begin
      passed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
