# =============================================================================
# sova_top.cfg.tcl  Top level settings by stage
# =============================================================================

set design            sova_top
set sdc_files         {constraints/sova_top.sdc constraints/sova_top.scan.sdc constraints/sova_top.flow.sdc}
set macro_masters     {fakeram_256x128}
set block_masters     {sova_chan}

# =============================================================================
# Floorplan
# =============================================================================

set die_height        260.0
set core_margin       1.08
set edge_gap          6.0
set block_channel     10.0
set side_margin       5.0

# The strip between the RAM tops and the partitions holds the receive units
# and their clock leaves. At 6 um their wires detoured round each other, and
# the routed top missed setup by 156 ps (run t13), so the strip takes 6 um of
# the south strip.
set ram_gap           12.0
set pair_channel      14.0
set channel_density   50
set macro_halo        1.0
set block_halo        1.0
set signal_layers     M2-M7
set clock_layers      M4-M7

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
set m7_width          0.544
set m7_spacing        0.096
set m7_pitch          5.4
set m7_cut_pitch      {0.078 0.078}
set pin_layer         M7

# =============================================================================
# Scan
# =============================================================================

set scan_chains       {core_clk {40 41 42 43 44 45 46} reg_clk {47}}
set scan_in_format    {scan_in[%d]}
set scan_out_format   {scan_out[%d]}
set scan_exclude      {*.meta$* *_rst_sync.*}
set scan_enable       scan_en

# =============================================================================
# Placement
# =============================================================================

set place_density     0.80
set max_fanout        24
set port_buffer_cell  BUFx3_ASAP7_75t_R
set clock_ports       {core_clk reg_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}

# =============================================================================
# Checks
# =============================================================================

set util_range        {0.02 0.70}
set block_edge_gap    6.1
set max_channel       12.0
set top_routing_layer M7
set max_chain         2000
set pin_edges {
    top    {smp* rx_clk* rx_rst_n*}
    bottom {bm_* core_clk core_rst_n}
    left   {cfg_* reg_clk reg_rst_n}
    right  {scan_* test_mode}
}

# =============================================================================
# Reports
# =============================================================================

set named_paths {
    {row and column syndromes} {-to *.u_colsyn.*}
    {interleave RAM inputs}    {-to [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"]}
}

# =============================================================================
# Clock tree
# =============================================================================

set cts_wire_layer        M5
set cts_root_buffer       BUFx16f_ASAP7_75t_L
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_max_skew          40
set cts_max_slew          40
set cts_cluster_size      24
set cts_cluster_diameter  40
set cts_hold_margin       5
set cts_insertion_limit   650
set cts_skew_limit        60
set cts_level_skew_limit  120

# A partition's registers sit about 260 ps at SS behind its core_clk pin,
# and the feed to the farthest pin takes about 225 ps, so the top's own tree
# starts behind a chain of buffers at its root. Each feed is tapped from the
# chain net that suits its length.
set cts_root_delay {
    core_clk {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L
              BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
}

# Scheduled groups by master, clock pins and whether the clock nets of a
# macro differ. A number is the planned midpoint of SS and FF in ps, and
# each corner is expected at the plan times its scale. A partition pin is
# planned from its view at each corner.
set cts_macro_clock_pins  {clk core_clk}
set cts_groups {
    ilv_ram    {fakeram_256x128} {clk}      any
    chan_clock {sova_chan}       {core_clk} any
}
set cts_offsets {
    ilv_ram    -60
    chan_clock view
}
set cts_corner_scale      {ss 1.25 ff 0.75}
set cts_offset_tolerance  20
set cts_offset_limit      150

# The view's clock tree paths are read at the slew that the feed's last
# repeater gives the partition pin.
set cts_view_slew         40

# rx_clk(p) clocks no register at the top, so the partition pin stays on
# its port net with no buffer between.
set cts_direct_pins       {rx_clk}

# Partition pins are fed from the root through a line of repeaters.
set cts_feed_groups       {chan_clock}
set cts_feed_buffer       BUFx6f_ASAP7_75t_L
set cts_feed_step         70

# Taps are looked for on tree nets within reach of the macro clock pin, or
# of the root for a feed.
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

set route_adjustments {M2-M7 0.25}
set block_bus_layer   M6
set route_hold_margin 5
set route_full_reroute 1
set route_iterations  64
set eco_setup_margin  5
# The router's repair undoes a round that loses. In run t15 two of six
# rounds were undone, and hold closed only in the fifth.
set eco_rounds        6
set eco_hold_margin   2
set eco_tap_tolerance 10
set eco_tap_passes    3
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                       FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
