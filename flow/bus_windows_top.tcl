# =============================================================================
# bus_windows_top.tcl  Top metal cleared off the bus windows by rule
# =============================================================================

source flow/bus_windows_load.tcl
source flow/window_edits.tcl
read_shapes

# window track -> owners of the top's own shapes that break the rule on it
proc top_breakers {} {
    set found [dict create]
    foreach shape $::shapes {
        lassign $shape x0 y0 x1 y1 owner
        foreach y [broken_tracks $::window_tracks $x0 $y0 $x1 $y1] {
            dict lappend found $y [list $x0 $y0 $x1 $y1 $owner]
        }
    }
    return $found
}
set broken [top_breakers]
set fills 0
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} {
        incr fills
    }
}
puts "bus windows: [llength $window_tracks] window tracks, [llength $partitions] partitions, [dict size $broken] broken by the top's shapes, $fills $bus_layer fill shapes"
if {$fills} {
    puts "bus windows: FAIL, $bus_layer fill, which the stage does not read"
    exit 1
}

# Pins and the top's own obstructions cannot be moved, so a window that they
# break is lost.
set fixed 0
dict for {y closing} $broken {
    foreach closure $closing {
        set owner [lindex $closure 4]
        if {[string match "pin *" $owner] || $owner eq "top obstruction"} {
            incr fixed
            puts [format "bus windows: FAIL, window at %.3f um broken by %s" [expr {$y / 1000.0}] $owner]
        }
    }
}

# =============================================================================
# Supply straps
# =============================================================================

# A strap piece in the margins or channels that breaks the rule on a window
# is taken off with the vias inside it. The channel's M5 straps stay joined
# through the M6 pieces above and below the window band.
proc breaks_window {x0 y0 x1 y1} {
    llength [broken_tracks $::window_tracks $x0 $y0 $x1 $y1]
}
lassign [cut_window_straps breaks_window] removed_straps removed_vias
puts "bus windows: $removed_straps supply straps and $removed_vias vias taken off"

# =============================================================================
# Signal wires
# =============================================================================

# Nets that break the rule on a window are routed again with each window
# track blocked outside the partitions. A blockage of the minimum width
# keeps a thin wire at the minimum spacing and a wide one at the table's.
set moved_nets {}
dict for {y closing} $broken {
    foreach closure $closing {
        lassign $closure x0 y0 x1 y1 owner
        if {![regexp {^(wire|via) of (.+)$} $owner -> kind name]} continue
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend moved_nets $name
        }
    }
}
set moved_nets [lsort -unique $moved_nets]
puts "bus windows: [llength $moved_nets] nets break the rule: $moved_nets"

set blockages [window_blockages $regions $window_tracks $half]
reroute_nets $moved_nets
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
global_connect

# =============================================================================
# Check
# =============================================================================

read_shapes
set broken [top_breakers]
set failures $fixed
dict for {y closing} $broken {
    foreach closure $closing {
        incr failures
        puts [format "bus windows: FAIL, window at %.3f um broken by %s" [expr {$y / 1000.0}] [lindex $closure 4]]
    }
}
set changed [changed_cells]
if {[llength $changed]} {
    incr failures
    puts "bus windows: FAIL, cells changed: [lrange $changed 0 9]"
}
set violations [router_violations]
puts "bus windows: [llength $window_tracks] windows, [dict size $broken] broken by the top's shapes, [llength $changed] cells changed, [llength $moved_nets] nets rerouted, router violations $violations"

finish_stage $failures
