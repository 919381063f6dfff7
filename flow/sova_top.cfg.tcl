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
set edge_gap          2.0
set block_channel     10.0
set side_margin       5.0
set ram_gap           6.0
set pair_channel      14.0
set channel_density   70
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
set m7_pitch          10.8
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

set place_density     0.60
set max_fanout        24

# =============================================================================
# Checks
# =============================================================================

set util_range        {0.02 0.70}
set block_edge_gap    2.0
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
