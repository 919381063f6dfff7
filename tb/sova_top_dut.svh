// ============================================================================
// sova_top_dut.svh  sova_top instance dut and its output nets
// ============================================================================

  wire  [3:0]   smp_ready;
  wire  [127:0] bm_data;
  wire          bm_valid;
  wire          bm_last;
  wire          bm_error;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [47:0]  scan_out;

  sova_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .smp0_data    (smp_data[0]),
    .smp0_valid   (smp_valid[0]),
    .smp0_sync    (smp_sync[0]),
    .smp0_block   (smp_block[0]),
    .smp0_ready   (smp_ready[0]),
    .smp1_data    (smp_data[1]),
    .smp1_valid   (smp_valid[1]),
    .smp1_sync    (smp_sync[1]),
    .smp1_block   (smp_block[1]),
    .smp1_ready   (smp_ready[1]),
    .smp2_data    (smp_data[2]),
    .smp2_valid   (smp_valid[2]),
    .smp2_sync    (smp_sync[2]),
    .smp2_block   (smp_block[2]),
    .smp2_ready   (smp_ready[2]),
    .smp3_data    (smp_data[3]),
    .smp3_valid   (smp_valid[3]),
    .smp3_sync    (smp_sync[3]),
    .smp3_block   (smp_block[3]),
    .smp3_ready   (smp_ready[3]),
    .bm_data      (bm_data),
    .bm_valid     (bm_valid),
    .bm_last      (bm_last),
    .bm_error     (bm_error),
    .bm_ready     (bm_ready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
