# =============================================================================
# report_hold.tcl  Hold-repair buffer area against its limit
# =============================================================================

source scripts/report_load.tcl
set limit $::env(HOLD_LIMIT)

# Hold repair names every buffer it inserts hold<n>.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + [area $master]}]
        incr hold_count
        dict incr masters [$master getName]
    }
}

puts "Hold buffers of $level"
puts ""
puts [format "%-28s %8s %10s" Master Cells "Area (um2)"]
set master_rows {}
foreach name [lsort [dict keys $masters]] {
    set master [[ord::get_db] findMaster $name]
    set count  [dict get $masters $name]
    set total  [expr {$count * [area $master]}]
    puts [format "%-28s %8d %10.1f" $name $count $total]
    lappend master_rows [list master $name $count [format %.3f $total]]
}
puts [format "%-28s %8d %10.1f" total $hold_count $hold_area]
puts ""

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
rule [expr {$cell_area > 0}] [format "standard-cell area %.1f um2" $cell_area]
rule [expr {$share < $limit}] [format "hold buffers %d cells, %.1f um2, %.2f%% of cell area (under %s%%)" $hold_count $hold_area $share $limit]

# Tab-separated rows for the hand-off tables, written only when asked for
if {[info exists ::env(HOLD_TABLE)]} {
    set channel [open $::env(HOLD_TABLE) w]
    puts $channel [join [list database $database] \t]
    puts $channel [join [list limit $limit] \t]
    puts $channel [join [list cell_area [format %.3f $cell_area]] \t]
    foreach row $master_rows {
        puts $channel [join $row \t]
    }
    puts $channel end
    close $channel
}

finish "hold buffer report"
