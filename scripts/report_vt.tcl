# =============================================================================
# report_vt.tcl  Threshold mix by cells and area
# =============================================================================

source scripts/report_load.tcl
set limit $::env(SLVT_LIMIT)

set total_cells 0
set total_area  0.0
set cells {R 0 L 0 SL 0}
set areas {R 0.0 L 0.0 SL 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    if {![regexp {_(R|L|SL)$} [$master getName] -> vt]} {
        puts "      [$inst getName] has no threshold suffix ([$master getName])"
        continue
    }
    dict incr cells $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [area $master]}]
    incr total_cells
    set total_area [expr {$total_area + [area $master]}]
}

puts "Threshold mix of $level"
puts ""
puts [format "%-6s %8s %7s %11s %7s" Mask Cells Share "Area (um2)" Share]
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts [format "%-6s %8d %6.2f%% %11.1f %6.2f%%" $name [dict get $cells $vt] \
        [expr {$total_cells ? 100.0 * [dict get $cells $vt] / $total_cells : 0}] [dict get $areas $vt] \
        [expr {$total_area > 0 ? 100.0 * [dict get $areas $vt] / $total_area : 0}]]
}
puts [format "%-6s %8d %7s %11.1f" total $total_cells "" $total_area]
puts ""

set share [expr {$total_cells ? 100.0 * [dict get $cells SL] / $total_cells : 100.0}]
rule [expr {$total_cells > 0}] "$total_cells standard cells with a threshold suffix"
rule [expr {$share <= $limit}] [format "SLVT %.2f%% of cells (at most %s%%), %.2f%% of area" $share $limit \
    [expr {$total_area > 0 ? 100.0 * [dict get $areas SL] / $total_area : 0}]]
finish "threshold report"
