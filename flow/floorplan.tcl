# =============================================================================
# floorplan.tcl  Die, rows, tracks, macros, pins and taps
# =============================================================================

source flow/load.tcl

read_verilog $build/synth.v
link_design $design
foreach file $sdc_files {
    read_sdc $file
}
source $platform/setRC.tcl

# =============================================================================
# Die
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
source flow/${level}_size.tcl

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Macros and pins
# =============================================================================

source flow/${level}_macros.tcl
source flow/ports_like.tcl
source flow/${level}_pins.tcl

# =============================================================================
# Taps
# =============================================================================

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/floorplan.odb
