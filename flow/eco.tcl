# =============================================================================
# eco.tcl  Repair of the last timing misses on the routed database
# =============================================================================

source flow/load_corners.tcl
read_db $build/route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set reports $build/reports
file mkdir $reports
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

# =============================================================================
# Extraction and routing
# =============================================================================

define_process_corner -ext_model_index 0 X
lassign [split $signal_layers -] bottom_layer top_layer

# Port budgets count from the clock arrivals of the built tree, so the SDC
# is read again after every SPEF.
proc extract_and_read {} {
    global platform build sdc_files
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco_extracted.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $build/eco_extracted.spef
    }
    set ::clock_tree_built 1
    foreach file $sdc_files {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
}

proc cell_places {} {
    set places {}
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $places
}

# Wires come off the given nets and off every net on a cell changed or
# moved since the snapshot, so that the router draws them again from the
# new guides. Returns the count of such cells.
proc drop_wires {before nets} {
    set changed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            lappend nets [$iterm getNet]
        }
    }
    foreach net [lsort -unique $nets] {
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $changed
}

proc route_again {} {
    global fill_cells
    route_detailed
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# =============================================================================
# Scheduled taps
# =============================================================================

# The taps were chosen on estimated wires and land off their plans once
# routed. Each pass measures them on extracted wires and moves those that
# miss, ahead of timing repair, so that repair sees the final clock wires.
source flow/clock_groups.tcl
source flow/clock_taps.tcl
set extracted 0
for {set pass 1} {$pass <= $eco_tap_passes} {incr pass} {
    extract_and_read
    set extracted 1
    set moves [retune_taps $pass [expr {$pass == $eco_tap_passes}]]
    if {![llength $moves]} break

    set before [cell_places]
    remove_fillers
    global_route -start_incremental
    set nets [apply_taps $moves]
    detailed_placement
    global_route -end_incremental
    set changed [drop_wires $before $nets]
    puts "eco tap: pass $pass, [llength $moves] taps moved, $changed cells changed or moved"
    route_again
    set extracted 0
}

# =============================================================================
# Repair rounds
# =============================================================================

# Each round extracts the routed database and, where setup or hold misses,
# repairs on the extracted parasitics. Repair sizes cells first and buffers
# only where sizing cannot close, and the router then mends the nets whose
# cells changed or moved.
if {[file exists tools/hooks/eco_repair.tcl]} {
    # The router's own repair command runs the rounds where it is there.
    if {!$extracted} {
        extract_and_read
        set extracted 1
    }
    lassign [slacks] setup hold
    puts [format "eco: before repair, routed setup SS %.1f ps, hold %.1f ps" $setup $hold]
    if {$setup < 0 || $hold < 0} {
        source tools/hooks/eco_repair.tcl
        set extracted 0
    }
} else {
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        if {!$extracted} {
            extract_and_read
            set extracted 1
        }
        lassign [slacks] setup hold
        puts [format "eco: round %d, routed setup SS %.1f ps, hold %.1f ps" $round $setup $hold]
        if {$setup >= 0 && $hold >= 0} {
            break
        }

        set before [cell_places]
        remove_fillers
        global_route -start_incremental
        # Hold is mended only where it misses: with the routing stage's margin,
        # one round added 1,156 hold buffers on paths that met and lost 230 ps of
        # setup to the cells they displaced.
        if {$setup < 0} {
            repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $eco_setup_margin
        }
        if {$hold < 0 || $setup < 0} {
            repair_timing -hold -hold_margin $eco_hold_margin
        }
        detailed_placement
        global_route -end_incremental
        puts "eco: round $round, [drop_wires $before {}] cells changed or added"
        route_again
        set extracted 0
    }
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/eco.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco: written"

# The last slacks and offsets are printed on extracted wires.
if {!$extracted} {
    extract_and_read
}
lassign [slacks] setup hold
puts [format "eco: after repair, routed setup SS %.1f ps, hold %.1f ps" $setup $hold]
report_taps after
