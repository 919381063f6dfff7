# =============================================================================
# eco_load.tcl  Routed start database of an ECO stage
# =============================================================================

source flow/load_corners.tcl
set start   $::env(ECO_START)
set reports $build/reports
file mkdir $reports

read_db $start/eco.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set_cut_resistances

foreach pattern {clock_tap_* clock_delay_* clock_feed_*} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
        set_dont_touch $cells
    }
}

proc slacks {} {
    list [sta::worst_slack -max -scene ss] [expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}]
}

# Port budgets count from the clock arrivals of the built tree, so the SDC
# is read again after every SPEF.
proc read_parasitics {spef} {
    global sdc_files
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    foreach file $sdc_files {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
}

proc extract_and_read {} {
    global platform build
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco_extracted.spef
    read_parasitics $build/eco_extracted.spef
}

define_process_corner -ext_model_index 0 X
lassign [split $signal_layers -] bottom_layer top_layer
read_parasitics $start/final.spef
