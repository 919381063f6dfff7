# =============================================================================
# report_macro_hold.tcl  Hold at macro inputs and sample pins
# =============================================================================

if {![info exists ::env(CORNER)]} {
    set ::env(CORNER) ff
}
source flow/load.tcl

source scripts/report_files.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : [first_present [list $build/eco.odb $build/route.odb]]}]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/$level.$mode.sdc"}]
set spef     [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : [first_present [list $build/final_$corner.spef $build/final.spef]]}]

foreach file [list $database $sdc_file] {
    if {![file exists $file]} {
        puts "FAIL  $file does not exist"
        exit 1
    }
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Placement estimates stand in for extraction only when asked for by name.
source $platform/setRC.tcl
if {$spef eq "estimate"} {
    estimate_parasitics -placement
} elseif {[file exists $spef]} {
    read_spef $spef
} else {
    puts "FAIL  $spef does not exist"
    exit 1
}

# =============================================================================
# Macro input pins by scheduled group
# =============================================================================

# Each clock pin gets the group that the clock tree gave it, found the same
# way from the master, the pin and whether the clock nets differ.
set pin_group {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} continue
    lappend macros $inst
    set nets {}
    foreach pin $cts_macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets $pin [[$iterm getNet] getName]
        }
    }
    set split [expr {[llength [lsort -unique [dict values $nets]]] > 1}]
    foreach {group masters pins condition} $cts_groups {
        if {$master ni $masters} continue
        if {$condition eq "split" && !$split} continue
        if {$condition eq "shared" && $split} continue
        foreach pin $pins {
            if {[dict exists $nets $pin]} {
                dict set pin_group [$inst getName]/$pin $group
            }
        }
    }
}

# A data pin belongs to the group of the clock pin that checks it.
set members {}
foreach inst $macros {
    set name [$inst getName]
    set clock_pins {}
    foreach pin $cts_macro_clock_pins {
        if {[$inst findITerm $pin] ne "NULL"} {
            lappend clock_pins [get_pins $name/$pin]
        }
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name in $cts_macro_clock_pins} continue
        set pin [get_pins $name/$pin_name]
        set group unscheduled
        foreach clock_pin $clock_pins {
            if {[llength [get_timing_edges -from $clock_pin -to $pin]]} {
                set key $name/[get_property $clock_pin lib_pin_name]
                set group [expr {[dict exists $pin_group $key] ? [dict get $pin_group $key] : "unscheduled"}]
            }
        }
        dict lappend members $group $pin
    }
}

# =============================================================================
# Worst hold slack by group
# =============================================================================

set failures 0
set lines {}
proc group_line {name endpoints paths} {
    set worst ""
    set violating {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            lappend violating [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst eq ""} {
        lappend ::lines [format "%-14s %6d %10s %9s  %s" $name $endpoints "none" - FAIL]
        incr ::failures
        return
    }
    set ok [expr {$worst >= 0}]
    if {!$ok} {
        incr ::failures
    }
    lappend ::lines [format "%-14s %6d %10.1f %9d  %s" $name $endpoints $worst [llength [lsort -unique $violating]] [expr {$ok ? "pass" : "FAIL"}]]
}

foreach group [lsort [dict keys $members]] {
    set pins [dict get $members $group]
    group_line $group [llength $pins] [find_timing_paths -path_delay min -to $pins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# Sample inputs are timed from the rx_clk pin, not from the register mean.
set samples [get_ports -quiet smp*]
set inputs {}
foreach port $samples {
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    }
}
if {[llength $inputs]} {
    group_line "smp inputs" [llength $inputs] [find_timing_paths -path_delay min -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

puts "Hold of $level at [string toupper $corner] in $mode mode, from $database (ps)"
puts ""
puts [format "%-14s %6s %10s %9s  %s" Group Pins Worst Violating Result]
puts [join $lines \n]
puts ""
puts "Pins counts the macro input pins of a group, or the sample input ports."
puts "Violating counts the endpoints with negative hold slack."
puts ""
report_checks -path_delay min -to [concat {*}[dict values $members]] -digits 1 -format full_clock_expanded
if {[llength $inputs]} {
    report_checks -path_delay min -from $inputs -digits 1 -format full_clock_expanded
}

if {![llength $macros]} {
    puts "FAIL  no macro of $macro_masters found"
    incr failures
}
puts "$level macro hold report: [expr {$failures ? "FAILED ($failures groups)" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
