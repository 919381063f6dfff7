# =============================================================================
# report_loops.tcl  Routed setup slack of the named paths
# =============================================================================

# setup at SS only
set ::env(CORNER) ss
source flow/load.tcl

source scripts/report_files.tcl
set database    [expr {[info exists ::env(DB)] ? $::env(DB) : [first_present [list $build/eco.odb $build/route.odb]]}]
set folder      [file dirname $database]
set spef        [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : [first_present [list $folder/final_ss.spef $folder/final.spef]]}]
set flow_report [expr {[info exists ::env(WNS_REPORT)] ? $::env(WNS_REPORT) : "$folder/reports/final_wns.rpt"}]
set tolerance   0.5
if {[info exists ::env(NAMED_PATHS)]} {
    set named_paths $::env(NAMED_PATHS)
}

foreach file [list $database $spef $flow_report] {
    if {![file exists $file]} {
        puts "FAIL  $file does not exist"
        exit 1
    }
}
if {![regexp -line {^worst slack max (\S+)$} [exec cat $flow_report] -> flow_worst]} {
    puts "FAIL  $flow_report gives no worst setup slack"
    exit 1
}

# The SDC is read before the SPEF, as the flow's routed reports read it.
# Read again after the SPEF, the port budgets move with the routed clock
# arrivals and the level's worst drops by about 8 ps at core_rst.
read_db $database
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
read_spef $spef

# =============================================================================
# Named paths
# =============================================================================

set failures 0
proc row {label slack endpoint pass} {
    if {!$pass} {
        incr ::failures
    }
    puts [format "%-25s %9s  %-56s  %s" $label $slack $endpoint [expr {$pass ? "pass" : "FAIL"}]]
}

# The timer stops the whole script on a -from, -through or -to list that
# names nothing, so every list is resolved first and such a path is
# reported by its option.
proc unmatched {options} {
    set empty {}
    foreach {option value} $options {
        if {![regexp {^-(rise_|fall_)?(from|through|to)$} $option]} continue
        set count 0
        foreach item $value {
            if {[regexp {^_[0-9a-f]+_p_} $item]} {
                incr count
            } else {
                incr count [llength [get_pins -quiet $item]]
                incr count [llength [get_cells -quiet $item]]
                incr count [llength [get_ports -quiet $item]]
                incr count [llength [get_clocks -quiet $item]]
                incr count [llength [get_nets -quiet $item]]
            }
        }
        if {!$count} {
            lappend empty $option
        }
    }
    return $empty
}

puts "Routed setup slack of $level at SS"
puts "database    $database"
puts "parasitics  $spef"
puts ""
puts [format "%-25s %9s  %-56s  %s" Path "Slack ps" Endpoint Result]
foreach {label arguments} $named_paths {
    set options [uplevel #0 [list eval list $arguments]]
    set empty [unmatched $options]
    if {[llength $empty]} {
        row $label - "[join $empty {, }] matches nothing" 0
        continue
    }
    if {[catch {find_timing_paths {*}$options -path_delay max -sort_by_slack -group_path_count 1} paths]} {
        row $label - [lindex [split $paths \n] 0] 0
        continue
    }
    if {![llength $paths]} {
        row $label - "no path found" 0
        continue
    }
    set path [lindex $paths 0]
    row $label [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]] 1
}

# =============================================================================
# Level worst against the flow
# =============================================================================

set worst [sta::worst_slack -max]
set path  [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
set endpoint [expr {$path eq "" ? "-" : [get_full_name [get_property $path endpoint]]}]
row "level worst" [format %.1f $worst] $endpoint [expr {abs($worst - $flow_worst) <= $tolerance}]
puts [format "%-25s %9.1f  %s" "flow routed figure" $flow_worst $flow_report]
puts ""

if {$failures} {
    puts "loop report: $failures FAIL on $database (a named path without a path, or the level worst more than $tolerance ps from the flow)"
    exit 1
}
puts "loop report: every named path found, level worst within $tolerance ps of the flow, on $database"
