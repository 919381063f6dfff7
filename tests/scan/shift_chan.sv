// ============================================================================
// shift_chan.sv  Partition netlist held in scan shift
// ============================================================================

module shift (
  input         clock,
  input  [47:0] scan_in,
  output [47:0] scan_out
);

  wire [9:0] chain_out;

  sova_chan u_chan (
    .core_clk         (clock),
    .core_rst         (1'b0),
    .ctl_run          (1'b0),
    .ctl_target       (30'd0),
    .ctl_metric_shift (2'd0),
    .ctl_rel_shift    (2'd0),
    .det_ready        (1'b1),
    .det_valid        (),
    .det_track        (),
    .det_block        (),
    .det_window       (),
    .det_lost         (),
    .det_last         (),
    .det_bits         (),
    .det_rel          (),
    .sts_rx_rst       (),
    .sts_drop         (),
    .sts_idle         (),
    .rx_clk           (clock),
    .rx_rst_n         (1'b1),
    .smp_data         (64'd0),
    .smp_valid        (1'b0),
    .smp_sync         (1'b0),
    .smp_block        (32'd0),
    .smp_ready        (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in[9:0]),
    .scan_out         (chain_out)
  );

  assign scan_out = {38'd0, chain_out};

endmodule
