# =============================================================================
# pdn.tcl  Power grid and routing reservations
# =============================================================================

source flow/load.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

# Both levels: supply connections and the core grid with its M1 and M2
# rails. The level's own file adds straps, macro grids and pins.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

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
    # The top's wires reach the partition's pins on the south and north
    # edges on the bus layer too, and took the window nearest each edge in
    # runs t18 and t20, so no window lies within the margin of either edge.
    set tracks [[$block findTrackGrid $layer] getGridY]
    set die    [$block getDieArea]
    set margin [expr {round($bus_edge_margin * 1000)}]
    set free {}
    foreach y $tracks {
        set clear [expr {$y - $half >= [$die yMin] + $margin && $y + $half <= [$die yMax] - $margin}]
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
    # Over a row of macros the bus layer is the only horizontal layer left
    # to the partition, and global routing overflowed there with windows
    # spread over every free track. Windows therefore go first on tracks
    # that cross macros for less than the given share of the core width.
    set core   [$block getCoreArea]
    set spans  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend spans [list [$box yMin] [$box yMax] [$box dx]]
    }
    set open {}
    set crowded {}
    foreach y $free {
        set covered 0
        foreach span $spans {
            lassign $span low high width
            if {$y + $half > $low && $y - $half < $high} {
                incr covered $width
            }
        }
        if {$covered > $bus_macro_share * [$core dx]} {
            lappend crowded $y
        } else {
            lappend open $y
        }
    }
    set wanted [expr {int(ceil([llength $tracks] / double($bus_share)))}]
    if {[llength $open] >= $wanted} {
        set chosen $open
    } else {
        set chosen [lsort -integer [concat $open [lrange $crowded 0 [expr {$wanted - [llength $open] - 1}]]]]
    }
    set step   [expr {double([llength $chosen]) / $wanted}]
    set die_x  [[$block getDieArea] xMax]
    for {set index 0} {$index < $wanted} {incr index} {
        set y [lindex $chosen [expr {int($index * $step)}]]
        odb::dbObstruction_create $block $layer 0 [expr {$y - $half}] $die_x [expr {$y + $half}]
    }
    puts "pdn: $wanted of [llength $tracks] $bus_layer tracks kept for buses, [llength $free] clear of straps, [llength $crowded] of them over macro rows and left to the partition"
}

write_db $build/pdn.odb
