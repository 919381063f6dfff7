// ============================================================================
// sova_xing.v  Sample crossing of the channel partition
// ============================================================================

module sova_xing #(
  parameter ENGINES = 4
) (
  input         rx_clk,
  input         rx_rst_n,
  input  [63:0] smp_data,
  input         smp_valid,
  input         smp_sync,
  input  [31:0] smp_block,
  output        smp_ready,
  input         core_clk,
  input         core_rst,
  input         test_mode,
  input         scan_en,
  input         run,
  output        unit_valid,
  output [31:0] unit_block,
  output [2:0]  unit_slot,
  output        unit_first,
  input         rd_en,
  input  [6:0]  rd_word,
  output [63:0] rd_data,
  input         unit_done,
  output        rx_in_reset,
  output        rx_reset_status,
  output        rx_running,
  output        rx_clock_idle,
  output        drop_pulse
);

  wire         rx_hold;
  wire         core_hold;
  wire         core_wait;
  wire [3:0]   full_toggle;
  wire [3:0]   free_toggle;
  wire [127:0] tag_block;
  wire [11:0]  tag_slot;
  wire [3:0]   tag_first;
  wire [2:0]   drop_gray;
  wire         run_echo;
  wire         rx_beat;
  wire         unit_held;
  wire         mem_we0;
  wire         mem_we1;
  wire [6:0]   mem_waddr;
  wire [63:0]  mem_wdata;
  wire         mem_re0;
  wire         mem_re1;
  wire [6:0]   mem_raddr;
  wire         mem_sel1;
  wire [63:0]  rdata0;
  wire [63:0]  rdata1;

  // ==========================================================================
  // reset handshake
  // ==========================================================================

  sova_xing_rst u_rst (
    .rx_clk    (rx_clk),
    .rx_rst_n  (rx_rst_n),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .test_mode (test_mode),
    .core_busy (unit_held),
    .rx_hold   (rx_hold),
    .smp_ready (smp_ready),
    .core_hold (core_hold),
    .core_wait (core_wait)
  );

  // ==========================================================================
  // write side
  // ==========================================================================

  sova_xing_rx #(
    .ENGINES (ENGINES)
  ) u_rx (
    .rx_clk      (rx_clk),
    .rx_hold     (rx_hold),
    .run         (run),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_sync    (smp_sync),
    .smp_block   (smp_block),
    .smp_ready   (smp_ready),
    .free_toggle (free_toggle),
    .full_toggle (full_toggle),
    .tag_block   (tag_block),
    .tag_slot    (tag_slot),
    .tag_first   (tag_first),
    .drop_gray   (drop_gray),
    .run_echo    (run_echo),
    .rx_beat     (rx_beat),
    .mem_we0     (mem_we0),
    .mem_we1     (mem_we1),
    .mem_waddr   (mem_waddr),
    .mem_wdata   (mem_wdata)
  );

  // ==========================================================================
  // ring of two macros
  // ==========================================================================

  sova_rf128x64 u_ring0 (
    .wclk  (rx_clk),
    .we    (mem_we0),
    .waddr (mem_waddr),
    .wdata (mem_wdata),
    .rclk  (core_clk),
    .re    (mem_re0),
    .raddr (mem_raddr),
    .rdata (rdata0)
  );

  sova_rf128x64 u_ring1 (
    .wclk  (rx_clk),
    .we    (mem_we1),
    .waddr (mem_waddr),
    .wdata (mem_wdata),
    .rclk  (core_clk),
    .re    (mem_re1),
    .raddr (mem_raddr),
    .rdata (rdata1)
  );

  assign rd_data = mem_sel1 ? rdata1 : rdata0;

  // ==========================================================================
  // read side
  // ==========================================================================

  sova_xing_core #(
    .ENGINES (ENGINES)
  ) u_core (
    .core_clk      (core_clk),
    .core_hold     (core_hold),
    .core_wait     (core_wait),
    .core_rst      (core_rst),
    .run_echo      (run_echo),
    .rx_beat       (rx_beat),
    .full_toggle   (full_toggle),
    .tag_block     (tag_block),
    .tag_slot      (tag_slot),
    .tag_first     (tag_first),
    .drop_gray     (drop_gray),
    .free_toggle   (free_toggle),
    .unit_valid    (unit_valid),
    .unit_block    (unit_block),
    .unit_slot     (unit_slot),
    .unit_first    (unit_first),
    .rd_en         (rd_en),
    .rd_word       (rd_word),
    .unit_done     (unit_done),
    .drop_pulse    (drop_pulse),
    .unit_held     (unit_held),
    .in_reset      (rx_in_reset),
    .hold_status   (rx_reset_status),
    .rx_running    (rx_running),
    .rx_clock_idle (rx_clock_idle),
    .mem_re0       (mem_re0),
    .mem_re1       (mem_re1),
    .mem_raddr     (mem_raddr),
    .mem_sel1      (mem_sel1)
  );

  // scan_en is used only by the flow's scan insertion
  wire unused_scan_en = scan_en;

endmodule
