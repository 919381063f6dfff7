# =============================================================================
# eco_windows.tcl  Bus windows kept open across the routed top
# =============================================================================

source flow/eco_load.tcl
lassign [slacks] setup hold
puts [format "eco windows: start, routed setup SS %.1f ps, hold %.1f ps" $setup $hold]

# =============================================================================
# Windows and what closes them
# =============================================================================

source scripts/bus_windows.tcl
source flow/window_edits.tcl

proc closes_window {y0 y1} {
    foreach y $::window_tracks {
        if {$y + $::half + $::spacing > $y0 && $y - $::half - $::spacing < $y1} {
            return 1
        }
    }
    return 0
}

puts "eco windows: [llength $window_tracks] window tracks, [llength $partitions] partitions"

# =============================================================================
# Supply straps
# =============================================================================

# The grid's M6 straps run through the margins and channels at the pitch of
# the partitions' own, and close the windows there. Those that cross a
# window are taken out with their vias, and the M5 straps of the channels
# stay joined through the M6 straps above and below the windows.
lassign [cut_window_straps {apply {{x0 y0 x1 y1} {closes_window $y0 $y1}}}] removed_straps removed_vias
puts "eco windows: $removed_straps supply straps and $removed_vias vias taken off the windows"

# =============================================================================
# Signal wires
# =============================================================================

# Nets routed over a window outside the partitions lose their wires and are
# routed again with the windows blocked. The blockages go once the router
# is done, since a chip bus is to use those tracks.
set moved_nets {}
dict for {y closing} $closures {
    foreach closure $closing {
        lassign $closure x0 x1 owner
        if {![regexp {^(wire|via) of (.+)$} $owner -> kind name]} continue
        if {![outside_partitions $x0 $x1]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend moved_nets $name
        }
    }
}
set moved_nets [lsort -unique $moved_nets]
puts "eco windows: [llength $moved_nets] nets over the windows: $moved_nets"

set blockages [window_blockages $regions $window_tracks $half]
reroute_nets $moved_nets
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
global_connect

# =============================================================================
# Check
# =============================================================================

# The windows are read again from the edited database.
source scripts/bus_windows.tcl
set closed 0
dict for {y closing} $closures {
    foreach closure $closing {
        lassign $closure x0 x1 owner
        if {[outside_partitions $x0 $x1]} {
            incr closed
            puts "eco windows: FAIL, window at [expr {$y / double([$block getDbUnitsPerMicron])}] um closed by $owner"
        }
    }
}
puts "eco windows: $closed window closures left outside the partitions"

extract_and_read
lassign [slacks] setup hold
puts [format "eco windows: routed setup SS %.1f ps, hold %.1f ps" $setup $hold]

write_db $build/eco.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco windows: written"
if {$closed} {
    exit 1
}
