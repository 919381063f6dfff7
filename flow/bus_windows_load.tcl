# =============================================================================
# bus_windows_load.tcl  Shared start and end of the bus window stages
# =============================================================================

source flow/eco_load.tcl
lassign [slacks] setup hold
puts [format "bus windows: start, routed setup SS %.1f ps, hold %.1f ps" $setup $hold]

proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $states
}
set start_cells [cell_states]

proc read_shapes {} {
    uplevel #0 {
        source scripts/bus_windows.tcl
        source scripts/window_rule.tcl
    }
}

# Cells that differ from the start, by name, master, place or status
proc changed_cells {} {
    set changed {}
    set end_cells [cell_states]
    dict for {name state} $::start_cells {
        if {![dict exists $end_cells $name] || [dict get $end_cells $name] ne $state} {
            lappend changed $name
        }
    }
    dict for {name state} $end_cells {
        if {![dict exists $::start_cells $name]} {
            lappend changed $name
        }
    }
    return $changed
}

proc router_violations {} {
    set violations 0
    catch {set violations [exec grep -c "violation type" $::reports/route_drc.rpt]}
    return $violations
}

# Metal only: a slack miss fails the stage, since repair would add or
# resize cells.
proc finish_stage {failures} {
    global build
    extract_and_read
    lassign [slacks] setup hold
    puts [format "bus windows: routed setup SS %.1f ps, hold %.1f ps" $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr failures
        puts "bus windows: FAIL, slack missed after the reroute"
    }
    write_db $build/eco.odb
    write_def $build/final.def
    write_verilog $build/final.v
    puts "bus windows: written"
    if {$failures} {
        exit 1
    }
}
