# =============================================================================
# window_edits.tcl  Edits that the window stages share
# =============================================================================
# Sourced at the top level by the 1.1 window stage of the top and by the
# 1.2 bus window stages of both levels. The procedures read the stage's
# globals: block, layer, partitions and reports.

# 1 when the span x0..x1 lies in no partition (the top's margins and
# channels)
proc outside_partitions {x0 x1} {
    foreach inst $::partitions {
        set box [$inst getBBox]
        if {$x0 < [$box xMax] && $x1 > [$box xMin]} {
            return 0
        }
    }
    return 1
}

# Takes off the supply strap pieces on the window layer outside the
# partitions that the command prefix `closes` (called with x0 y0 x1 y1)
# finds on a window, and the vias inside them. Returns the counts of
# straps and vias taken off.
proc cut_window_straps {closes} {
    set removed_straps 0
    set removed_vias 0
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        set cut {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $::layer} continue
                if {![outside_partitions [$box xMin] [$box xMax]]} continue
                if {![{*}$closes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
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
    return [list $removed_straps $removed_vias]
}

# Obstructions on each window track, one track wide, over the regions
# (x0 x1 name) that lie outside the partitions. Returns them, so that the
# stage can take them off once the router is done.
proc window_blockages {regions window_tracks half} {
    set blockages {}
    foreach region $regions {
        lassign $region x0 x1 name
        if {![outside_partitions $x0 $x1]} continue
        foreach y $window_tracks {
            lappend blockages [odb::dbObstruction_create $::block $::layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
        }
    }
    return $blockages
}

# Routes the named nets again, every other wire in place. With none, the
# router's report is left empty, as the stage's check reads it.
proc reroute_nets {names} {
    if {[llength $names]} {
        global_route -start_incremental
        foreach name $names {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        route_detailed
    } else {
        close [open $::reports/route_drc.rpt w]
    }
}
