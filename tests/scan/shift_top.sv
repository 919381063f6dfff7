// ============================================================================
// shift_top.sv  Top netlist held in scan shift
// ============================================================================

module shift (
  input         clock,
  input  [47:0] scan_in,
  output [47:0] scan_out
);

  sova_top u_top (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .rx_clk0     (clock),
    .rx_clk1     (clock),
    .rx_clk2     (clock),
    .rx_clk3     (clock),
    .rx_rst_n0   (1'b1),
    .rx_rst_n1   (1'b1),
    .rx_rst_n2   (1'b1),
    .rx_rst_n3   (1'b1),
    .smp0_data   (64'd0),
    .smp0_valid  (1'b0),
    .smp0_sync   (1'b0),
    .smp0_block  (32'd0),
    .smp0_ready  (),
    .smp1_data   (64'd0),
    .smp1_valid  (1'b0),
    .smp1_sync   (1'b0),
    .smp1_block  (32'd0),
    .smp1_ready  (),
    .smp2_data   (64'd0),
    .smp2_valid  (1'b0),
    .smp2_sync   (1'b0),
    .smp2_block  (32'd0),
    .smp2_ready  (),
    .smp3_data   (64'd0),
    .smp3_valid  (1'b0),
    .smp3_sync   (1'b0),
    .smp3_block  (32'd0),
    .smp3_ready  (),
    .bm_data     (),
    .bm_valid    (),
    .bm_last     (),
    .bm_error    (),
    .bm_ready    (1'b1),
    .reg_clk     (clock),
    .reg_rst_n   (1'b1),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (8'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
