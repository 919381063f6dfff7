# =============================================================================
# sova_chan.cfg.tcl  Channel partition settings by stage
# =============================================================================

set design            sova_chan
set sdc_files         {constraints/sova_chan.sdc constraints/sova_chan.scan.sdc constraints/sova_chan.flow.sdc}
set macro_masters     {fakeregfile_128x64 fakeregfile_64x64}
set block_masters     {}

# =============================================================================
# Floorplan
# =============================================================================

set target_util       0.58
set aspect            0.964
set core_margin       1.08
set pair_channel      14.0
set channel_density   70
set macro_halo        1.0
set signal_layers     M2-M6
set clock_layers      M4-M6
set bus_layer         M6
set bus_share         3

# =============================================================================
# Power grid
# =============================================================================

set rail_width        0.018
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set pin_layer         M6

# =============================================================================
# Scan
# =============================================================================

# chain indices for each clock root, and registers that stay off the chains
set scan_chains       {core_clk {0 1 2 3 4 5 6 7 8} rx_clk {9}}
set scan_in_format    {scan_in[%d]}
set scan_out_format   {scan_out[%d]}
set scan_exclude      {*.meta$* *_rst_sync.*}
set scan_enable       scan_en

# =============================================================================
# Placement
# =============================================================================

set place_density     0.66
set max_fanout        24

# =============================================================================
# Checks
# =============================================================================

set util_range        {0.54 0.62}
set top_routing_layer M6
set max_chain         2000
set pin_edges {
    top    {smp_* rx_clk rx_rst_n}
    bottom {det_* ctl_* sts_* core_clk core_rst scan_* test_mode}
}

# =============================================================================
# Reports
# =============================================================================

# the one-cycle recursions named in the worst-path report
set named_paths {
    {ACS loop}       {-from [get_cells *.u_acsu.metric*] -to [get_pins *.u_acsu.metric*/D]}
    {traceback loop} {-to [get_pins *.u_smu.state*/D]}
    {RLU update}     {-to [get_pins *.u_rlu.position*/D]}
}
