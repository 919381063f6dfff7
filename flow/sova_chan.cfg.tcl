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

set core_margin       1.08
set pair_channel      14.096
set channel_density   50
set macro_halo        1.0
set signal_layers     M2-M6
set clock_layers      M4-M6
set bus_layer         M6
set bus_share         3
set bus_edge_margin   2.7
set bus_macro_share   0.10

# =============================================================================
# Power grid
# =============================================================================

set rail_width        0.018
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          3.6
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set pin_layer         M6

# straps over the register files
set macro_m5_width    0.12
set macro_m5_spacing  0.072
set macro_m5_pitch    1.08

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
set port_buffer_cell  BUFx3_ASAP7_75t_R
set clock_ports       {core_clk rx_clk}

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

# =============================================================================
# Clock tree
# =============================================================================

set cts_wire_layer        M5
set cts_root_buffer       BUFx16f_ASAP7_75t_L
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew          20
set cts_max_slew          60
set cts_cluster_size      24
set cts_cluster_diameter  40
set cts_hold_margin       5
set cts_insertion_limit   380
set cts_skew_limit        60

# The rx tree is three levels deep, too short to tap its crossing macros
# 75 ps ahead of it, so it gets one more buffer at its root.
set cts_root_delay        {rx_clk BUFx4_ASAP7_75t_L}

# Scheduled groups by master, clock pins and whether the two clock nets of a
# macro differ. Offsets are the planned midpoint of SS and FF in ps, and each
# corner is expected at the plan times its scale.
set cts_macro_clock_pins  {wclk rclk}
set cts_groups {
    xing_write {fakeregfile_128x64} {wclk}      split
    xing_read  {fakeregfile_128x64} {rclk}      split
    engine_ram {fakeregfile_128x64} {wclk rclk} shared
    engine_ram {fakeregfile_64x64}  {wclk rclk} any
}
set cts_offsets {
    xing_write -60
    xing_read  -60
    engine_ram -60
}
set cts_corner_scale      {ss 1.25 ff 0.75}
set cts_offset_tolerance  20
set cts_offset_limit      150

# Taps are looked for on tree nets within reach of the macro clock pin. The
# wire to the pin is guessed at 0.3 ps/um and the buffer at 25 ps before
# each try is timed, and other drives are tried when no net lands within
# the tolerance.
set cts_tap_reach         60
set cts_tap_wire          0.3
set cts_tap_delay         25
set cts_tap_tries         12
set cts_tap_tolerance     6
set cts_tap_buffer        BUFx6f_ASAP7_75t_L
set cts_tap_buffers       {BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set cts_tap_input         A
set cts_tap_output        Y

# =============================================================================
# Routing
# =============================================================================

set route_adjustments {M2-M6 0.25}
set route_hold_margin 5
set route_full_reroute 0
set route_iterations  64
set eco_setup_margin  5
set eco_rounds        2
set eco_hold_margin   2
set eco_tap_tolerance 10
set eco_tap_passes    3
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                       FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
