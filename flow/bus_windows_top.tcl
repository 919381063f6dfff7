# =============================================================================
# bus_windows_top.tcl  Top metal cleared off the bus windows by rule
# =============================================================================

source flow/bus_windows_load.tcl
read_shapes

proc outside_partitions {x0 x1} {
    foreach inst $::partitions {
        set box [$inst getBBox]
        if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
            return 0
        }
    }
    return 1
}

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
set removed_straps 0
set removed_vias 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set cut {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {![outside_partitions [$box xMin] [$box xMax]]} continue
            if {![llength [broken_tracks $window_tracks [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
            lappend cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbSBox_destroy $box
            incr removed_straps
        }
    }
    if {![llength $cut]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {![llength [via_boxes $via [$box getViaXY] {}]]} continue
            lassign [$box getViaXY] x y
            foreach rect $cut {
                lassign $rect x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    odb::dbSBox_destroy $box
                    incr removed_vias
                    break
                }
            }
        }
    }
}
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

set blockages {}
foreach region $regions {
    lassign $region x0 x1 name
    if {![outside_partitions $x0 $x1]} continue
    foreach y $window_tracks {
        lappend blockages [odb::dbObstruction_create $block $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    }
}
if {[llength $moved_nets]} {
    global_route -start_incremental
    foreach name $moved_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_detailed
} else {
    close [open $reports/route_drc.rpt w]
}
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
