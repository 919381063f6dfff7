# =============================================================================
# clock_report.tcl  Insertion, skew and scheduled offsets at one corner
# =============================================================================

source flow/load.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build/cts.odb"}]
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
# The routed database comes with its extracted parasitics.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
}

# {clock early late} of a rising clock edge at a pin
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return [list $clock $early $late]
    }
    return ""
}

set failures 0
proc verdict {pass} {
    if {$pass} { return pass }
    incr ::failures
    return MISS
}

# One row a scheduled member for the hand-off tables, kept apart from the
# verdicts so that the report's own result is unchanged. A partition pin
# lies a whole partition insertion early, so the offset limit does not
# apply to it.
set table_rows {}
proc table_member {group pin clock plan expected latency offset} {
    set error [expr {$offset - $expected}]
    set pass [expr {abs($error) <= $::cts_offset_tolerance && ($plan eq "view" || abs($offset) <= $::cts_offset_limit)}]
    lappend ::table_rows [list member $group $pin $clock $plan $expected $latency \
        [dict get $::means $clock] $offset $error [expr {$pass ? "pass" : "MISS"}]]
}

# =============================================================================
# Register trees
# =============================================================================

# A clock with no register at this level must run from its port straight
# to partition pins, with nothing between.
proc direct_line {name} {
    set net [[ord::get_db_block] findNet [get_full_name [lindex [get_ports -quiet [get_property [get_clocks $name] sources]] 0]]]
    set pins {}
    set other 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in $::block_masters && [[$iterm getMTerm] getName] in $::cts_direct_pins} {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } else {
                incr other
            }
        }
    }
    set pass [expr {[llength $pins] && !$other}]
    set latest -1e9
    foreach pin $pins {
        lassign [clock_arrival [get_pins $pin]] source early late
        set latest [expr {max($latest, $late)}]
    }
    if {![llength $pins]} {
        return [format "%-9s %6d  no register clock pin has an arrival  %s" $name 0 [verdict 0]]
    }
    format "%-9s %6d %10s %10s %10.1f %8s %8s  %s" $name 0 - - $latest - - "[verdict $pass] (partition pins on the port net)"
}

set scale   [dict get $cts_corner_scale $corner]
set means   {}
set spans   {}
set lines   {}
if {![info exists cts_direct_pins]} {
    set cts_direct_pins {}
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latest   -1e9
    set earliest  1e9
    set middle_high -1e9
    set middle_low   1e9
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $macro_masters || $master in $block_masters} continue
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} continue
        lassign $arrival source early late
        set middle [expr {($early + $late) / 2.0}]
        set latest      [expr {max($latest, $late)}]
        set earliest    [expr {min($earliest, $early)}]
        set middle_high [expr {max($middle_high, $middle)}]
        set middle_low  [expr {min($middle_low, $middle)}]
        set total [expr {$total + $middle}]
        incr count
    }
    if {!$count} {
        lappend lines [direct_line $name]
        continue
    }
    dict set means $name [expr {$total / $count}]
    dict set spans $name [list $middle_low $middle_high $latest]
    set skew [expr {$middle_high - $middle_low}]
    lappend lines [format "%-9s %6d %10.1f %10.1f %10.1f %8.1f %8.1f  %s" $name $count \
        $earliest [dict get $means $name] $latest $skew [expr {$latest - $earliest}] \
        [verdict [expr {$latest <= $cts_insertion_limit && $skew <= $cts_skew_limit}]]]
}

puts "Register clock pins at [string toupper $corner], from $database (ps)"
puts ""
puts [format "%-9s %6s %10s %10s %10s %8s %8s  %s" Clock Pins Earliest Mean Insertion Skew Spread Result]
puts [join $lines \n]
puts ""
puts "Insertion is the latest late arrival (limit $cts_insertion_limit), skew the spread of the"
puts "arrivals midway between early and late (limit $cts_skew_limit), and spread the latest late"
puts "less the earliest early, derates included."

# =============================================================================
# Scheduled groups
# =============================================================================

source flow/clock_groups.tcl
set members {}
set partition_pins {}
foreach member [scheduled_members $block] {
    lassign $member group instance master nets
    foreach pin [dict keys $nets] {
        if {[dict get $cts_offsets $group] eq "view"} {
            lappend partition_pins [list $group $master $instance/$pin $pin]
        } else {
            dict lappend members $group $instance/$pin
        }
    }
}

puts ""
puts [format "%-11s %5s %6s %8s %8s %8s %8s  %s" Group Pins Plan Expected Earliest Latest Worst Result]
dict for {group plan} $cts_offsets {
    if {$plan eq "view"} continue
    if {![dict exists $members $group]} {
        puts [format "%-11s %5d %6.0f  no macro clock pin found  %s" $group 0 $plan [verdict 0]]
        continue
    }
    set expected [expr {$plan * $scale}]
    set low   1e9
    set high -1e9
    set worst 0.0
    foreach name [dict get $members $group] {
        set pin [get_pins $name]
        lassign [clock_arrival $pin] clock early late
        set offset [expr {($early + $late) / 2.0 - [dict get $means $clock]}]
        set low  [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        set worst [expr {max($worst, abs($offset - $expected))}]
        table_member $group $name $clock $plan $expected [expr {($early + $late) / 2.0}] $offset
    }
    set pass [expr {$worst <= $cts_offset_tolerance && max(abs($low), abs($high)) <= $cts_offset_limit}]
    puts [format "%-11s %5d %6.0f %8.1f %8.1f %8.1f %8.1f  %s" $group [llength [dict get $members $group]] \
        $plan $expected $low $high $worst [verdict $pass]]
}
puts ""
puts "Offsets are each macro clock pin's arrival less the mean of its clock's registers."
puts "A plan is the midpoint of SS and FF, so [string toupper $corner] expects the plan times $scale, within"
puts "$cts_offset_tolerance ps, and no offset may exceed $cts_offset_limit ps."

# =============================================================================
# Partition pins and both levels
# =============================================================================

if {[llength $partition_pins]} {
    set levels {}
    puts ""
    puts [format "%-11s %-20s %8s %8s %8s %8s %8s  %s" Group Pin Arrival Offset Plan Miss Inside Result]
    foreach entry $partition_pins {
        lassign $entry group master name pin
        lassign [clock_arrival [get_pins $name]] clock early late
        lassign [view_insertion $master $pin $corner] inside_early inside_late
        set middle [expr {($early + $late) / 2.0}]
        set offset [expr {$middle - [dict get $means $clock]}]
        set plan   [planned_offset $group $master $pin $corner]
        set miss   [expr {$offset - $plan}]
        table_member $group $name $clock view $plan $middle $offset
        if {![dict exists $levels $clock]} {
            dict set levels $clock [dict get $spans $clock]
        }
        lassign [dict get $levels $clock] low high latest
        set inside [expr {$middle + $inside_late}]
        dict set levels $clock [list [expr {min($low, $inside)}] [expr {max($high, $inside)}] [expr {max($latest, $late + $inside_late)}]]
        puts [format "%-11s %-20s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $group $name $middle $offset $plan $miss \
            $inside_late [verdict [expr {abs($miss) <= $cts_offset_tolerance}]]]
    }
    puts ""
    puts "A partition pin is planned at minus the latest clock tree path of its view at"
    puts "$cts_view_slew ps of slew (Inside), within $cts_offset_tolerance ps."
    puts ""
    puts [format "%-9s %10s %8s  %s" Clock Insertion Share Result]
    dict for {clock span} $levels {
        lassign $span low high latest
        set skew [expr {$high - $low}]
        puts [format "%-9s %10.1f %8.1f  %s" $clock $latest $skew \
            [verdict [expr {$latest <= $cts_insertion_limit}]]]
    }
    puts ""
    puts "Both levels together: each partition's registers count at the pin's arrival plus"
    puts "the latest path of its view, and its insertion at the late arrival plus that path"
    puts "(limit $cts_insertion_limit). Share is the top's part of the skew across levels; the"
    puts "partition's own spread comes on top, so the limit of $cts_level_skew_limit ps is judged"
    puts "by flat timing on every register of both levels."
}

# =============================================================================
# Hand-off table rows
# =============================================================================

# Tab-separated rows for the hand-off tables, written only when asked for.
# Times are in ps, and a latency is the mean of the early and late arrival.
if {[info exists ::env(CLOCK_TABLE)]} {
    set channel [open $::env(CLOCK_TABLE) w]
    puts $channel [join [list corner $corner] \t]
    puts $channel [join [list database $database] \t]
    puts $channel [join [list parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "estimated"}]] \t]
    puts $channel [join [list limits $cts_offset_tolerance $cts_offset_limit $scale] \t]
    dict for {clock mean} $means {
        puts $channel [join [list reference $clock [format %.2f $mean]] \t]
    }
    dict for {group plan} $cts_offsets {
        set count [llength [lsearch -all -index 1 $table_rows $group]]
        puts $channel [join [list group $group $plan $count] \t]
    }
    foreach row $table_rows {
        set fields [lrange $row 0 4]
        foreach value [lrange $row 5 9] {
            lappend fields [format %.2f $value]
        }
        puts $channel [join [concat $fields [lindex $row 10]] \t]
    }
    puts $channel end
    close $channel
}

puts ""
if {$failures} {
    puts "clock report: $failures miss(es) at [string toupper $corner]"
    exit 1
}
puts "clock report: every target met at [string toupper $corner]"
