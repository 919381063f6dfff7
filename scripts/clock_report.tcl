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
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
estimate_parasitics -placement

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

# =============================================================================
# Register trees
# =============================================================================

set scale   [dict get $cts_corner_scale $corner]
set means   {}
set lines   {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set latest   -1e9
    set earliest  1e9
    set middle_high -1e9
    set middle_low   1e9
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $::macro_masters} continue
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
        puts "clock $name: no register clock pin has an arrival"
        incr failures
        continue
    }
    dict set means $name [expr {$total / $count}]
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

set members {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    set nets {}
    foreach pin $cts_macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets $pin [$iterm getNet]
        }
    }
    set split [expr {[llength [lsort -unique [dict values $nets]]] > 1}]
    foreach {group masters pins condition} $cts_groups {
        if {$master ni $masters} continue
        if {$condition eq "split" && !$split} continue
        if {$condition eq "shared" && $split} continue
        foreach pin $pins {
            if {[dict exists $nets $pin]} {
                dict lappend members $group [$inst getName]/$pin
            }
        }
    }
}

puts ""
puts [format "%-11s %5s %6s %8s %8s %8s %8s  %s" Group Pins Plan Expected Earliest Latest Worst Result]
dict for {group plan} $cts_offsets {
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
    }
    set pass [expr {$worst <= $cts_offset_tolerance && max(abs($low), abs($high)) <= $cts_offset_limit}]
    puts [format "%-11s %5d %6.0f %8.1f %8.1f %8.1f %8.1f  %s" $group [llength [dict get $members $group]] \
        $plan $expected $low $high $worst [verdict $pass]]
}
puts ""
puts "Offsets are each macro clock pin's arrival less the mean of its clock's registers."
puts "A plan is the midpoint of SS and FF, so [string toupper $corner] expects the plan times $scale, within"
puts "$cts_offset_tolerance ps, and no offset may exceed $cts_offset_limit ps."

puts ""
if {$failures} {
    puts "clock report: $failures miss(es) at [string toupper $corner]"
    exit 1
}
puts "clock report: every target met at [string toupper $corner]"
