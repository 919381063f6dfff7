# =============================================================================
# report_util.tcl  Utilization in both definitions
# =============================================================================

source scripts/report_load.tcl

proc um2 {box} {
    expr {double([$box dx]) * [$box dy] / ($::dbu * $::dbu)}
}

# area of the union of boxes {x0 y0 x1 y1}, in um2
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set total 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
                    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    expr {$total / ($::dbu * $::dbu)}
}

set core [$block getCoreArea]
set core_area [um2 $core]

set cell_area  0.0
set fill_area  0.0
set macro_area 0.0
set cells  0
set macros 0
set haloed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        incr macros
        set halo [expr {round(([$master getName] in $block_masters ? $block_halo : $macro_halo) * $dbu)}]
        set box [$inst getBBox]
        lappend haloed [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
                             [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        set fill_area [expr {$fill_area + [area $master]}]
    } else {
        set cell_area [expr {$cell_area + [area $master]}]
        incr cells
    }
}
set keepout_area [union_area $haloed]

set placement [expr {$cell_area / ($core_area - $macro_area)}]
set placeable [expr {$cell_area / ($core_area - $keepout_area)}]
set overall   [expr {($cell_area + $macro_area) / $core_area}]

# The router's own figure counts macros as cells and leaves fill out.
with_output_to_variable text {report_design_area}
regexp {([0-9.]+)% utilization} $text -> reported

puts "Utilization of $level"
puts ""
puts "Item                              Area (um2)"
puts [format "%-32s %11.1f" "core" $core_area]
puts [format "%-32s %11.1f" "macros ($macros)" $macro_area]
puts [format "%-32s %11.1f" "macros with halos" $keepout_area]
puts [format "%-32s %11.1f" "standard cells and taps ($cells)" $cell_area]
puts [format "%-32s %11.1f" "fill and decap" $fill_area]
puts ""
puts "Definition                                       Utilization"
puts [format "%-48s %10.1f%%" "cells over core less macros (plan)" [expr {100 * $placement}]]
puts [format "%-48s %10.1f%%" "cells over core less macros and halos" [expr {100 * $placeable}]]
puts [format "%-48s %10.1f%%" "cells and macros over core" [expr {100 * $overall}]]
puts [format "%-48s %10s%%" "report_design_area" [expr {[info exists reported] ? $reported : "none"}]]
puts ""

lassign $util_range low high
rule [expr {$placement >= $low && $placement <= $high}] \
    [format "placement utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $placement}] [expr {100 * $low}] [expr {100 * $high}]]
rule [expr {$placeable < 1.0}] [format "cells fit the core outside the halos (%.1f%%)" [expr {100 * $placeable}]]
rule [expr {[info exists reported] && abs($reported - 100 * $overall) < 1.0}] \
    [format "cells and macros over core %.1f%% agrees with the router's figure" [expr {100 * $overall}]]
finish "utilization report"
