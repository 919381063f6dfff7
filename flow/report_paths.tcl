# =============================================================================
# report_paths.tcl  Placed timing by clock and named recursion
# =============================================================================

source flow/load.tcl
read_db $build/place.odb
foreach file $sdc_files {
    read_sdc $file
}
source $platform/setRC.tcl
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set summary [open $reports/place_summary.rpt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $summary [format "%-26s %8.1f ps  %s" "worst $name" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
foreach {label arguments} $named_paths {
    set paths [eval find_timing_paths $arguments -path_delay max -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
        set path [lindex $paths 0]
        puts $summary [format "%-26s %8.1f ps  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    } else {
        puts $summary [format "%-26s %8s     no path found" $label "-"]
    }
}
puts $summary [format "%-26s %8.1f ps" "TNS (all groups)" [sta::total_negative_slack -max]]
puts $summary [format "%-26s %8.1f ps" "worst hold (ideal clocks)" [sta::worst_slack -min]]

set cells 0
set taps  0
set area  0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} {
        incr taps
    } else {
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
puts $summary [format "%-26s %8d (%d taps apart), %.0f um2" "placed cells" $cells $taps $area]
close $summary
puts [exec cat $reports/place_summary.rpt]
