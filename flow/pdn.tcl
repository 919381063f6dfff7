# =============================================================================
# pdn.tcl  Power grid and routing reservations
# =============================================================================

source flow/load.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

source flow/${level}_grid.tcl
pdngen

# =============================================================================
# Chip bus tracks
# =============================================================================

# A third of the bus layer's tracks is kept free across the full width for
# buses that cross the row of partitions. Tracks under the power straps
# cannot serve, so the reserved ones are spread over the others.
if {[info exists bus_layer]} {
    set layer  [[ord::get_db_tech] findLayer $bus_layer]
    set half   [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer} {
                    lappend straps [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set tracks [[$block findTrackGrid $layer] getGridY]
    set free {}
    foreach y $tracks {
        set clear 1
        foreach strap $straps {
            if {$y + $half + $spacing > [lindex $strap 0] && $y - $half - $spacing < [lindex $strap 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $y
        }
    }
    set wanted [expr {int(ceil([llength $tracks] / double($bus_share)))}]
    set step   [expr {double([llength $free]) / $wanted}]
    set die_x  [[$block getDieArea] xMax]
    for {set index 0} {$index < $wanted} {incr index} {
        set y [lindex $free [expr {int($index * $step)}]]
        odb::dbObstruction_create $block $layer 0 [expr {$y - $half}] $die_x [expr {$y + $half}]
    }
    puts "pdn: $wanted of [llength $tracks] $bus_layer tracks kept for buses, [llength $free] clear of straps"
}

write_db $build/pdn.odb
