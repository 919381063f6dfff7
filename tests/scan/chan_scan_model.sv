// ============================================================================
// chan_scan_model.sv  Partition stand-in with its scan chains only
// ============================================================================

// The partition is a hard block at the top, so its chains are modelled as
// inverting shift registers of the lengths traced in the partition netlist.
// Every functional output is tied low.

module sova_chan (
  input          core_clk,
  input          core_rst,
  input          ctl_run,
  input  [29:0]  ctl_target,
  input  [1:0]   ctl_metric_shift,
  input  [1:0]   ctl_rel_shift,
  output         det_valid,
  input          det_ready,
  output [2:0]   det_track,
  output [31:0]  det_block,
  output [1:0]   det_window,
  output         det_lost,
  output         det_last,
  output [15:0]  det_bits,
  output [47:0]  det_rel,
  output         sts_rx_rst,
  output         sts_drop,
  output         sts_idle,
  input          rx_clk,
  input          rx_rst_n,
  input  [63:0]  smp_data,
  input          smp_valid,
  input          smp_sync,
  input  [31:0]  smp_block,
  output         smp_ready,
  input          scan_en,
  input          test_mode,
  input  [9:0]   scan_in,
  output [9:0]   scan_out
);

  localparam int LENGTHS  [10] = '{`CHAN_LENGTHS};
  localparam int PARITIES [10] = '{`CHAN_PARITIES};

  assign {det_valid, det_track, det_block, det_window, det_lost, det_last} = '0;
  assign {det_bits, det_rel, sts_rx_rst, sts_drop, sts_idle, smp_ready} = '0;

  // ---------------------------------------------------------------------------
  // Chains, 9 on rx_clk
  // ---------------------------------------------------------------------------

  for (genvar chain = 0; chain < 10; chain++) begin : g_chain
    localparam int LENGTH = LENGTHS[chain];
    localparam bit EXTRA  = 1'(PARITIES[chain] ^ LENGTH);

    wire               clock = (chain == 9) ? rx_clk : core_clk;
    logic [LENGTH-1:0] stages;

    always_ff @(posedge clock) begin
      if (scan_en) stages <= ~{stages[LENGTH-2:0], scan_in[chain]};
    end

    assign scan_out[chain] = stages[LENGTH-1] ^ EXTRA;
  end

endmodule
