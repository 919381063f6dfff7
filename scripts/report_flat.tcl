# =============================================================================
# report_flat.tcl  Flat timing and clocks across both levels
# =============================================================================

set platform $::env(PLATFORM_DIR)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set kit_corner [string toupper $corner]
if {[info commands ::ord::get_db] ne ""} {
    set_thread_count $::env(THREADS)
} else {
    sta::set_thread_count $::env(THREADS)
}
set started [clock seconds]

# an environment setting, or else the first file present of the defaults
proc setting {name defaults} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    foreach file $defaults {
        if {[file exists $file]} {
            return $file
        }
    }
    lindex $defaults end
}

source flow/sova_top.cfg.tcl
set top_macros $macro_masters
set partition_master [lindex $block_masters 0]
set settings [interp create]
$settings eval [list source flow/$partition_master.cfg.tcl]
set partition_macros [$settings eval set macro_masters]
interp delete $settings

set top_netlist       [setting FLAT_TOP_NETLIST build/sova_top/final.v]
set partition_netlist [setting FLAT_CHAN_NETLIST build/$partition_master/final.v]
set top_spef          [setting FLAT_TOP_SPEF [list build/sova_top/final_$corner.spef build/sova_top/final.spef]]
set partition_spef    [setting FLAT_CHAN_SPEF [list build/$partition_master/final_$corner.spef build/$partition_master/final.spef]]
set merged_spef       [setting FLAT_SPEF {{}}]
set sdc_file          [setting FLAT_SDC constraints/sova_top.$mode.sdc]
set crossing_sdc      [setting FLAT_CROSSING_SDC constraints/sova_top.flat.sdc]

set spef_files [expr {$merged_spef ne "" ? [list $merged_spef] : [list $top_spef $partition_spef]}]
foreach file [concat [list $top_netlist $partition_netlist $sdc_file] $spef_files] {
    if {![file exists $file]} {
        puts "FAIL  $file does not exist"
        exit 1
    }
}

# =============================================================================
# Cells, netlists and parasitics
# =============================================================================

# The router's timer needs every master's LEF to link. The partition's
# abstract is left out, so that the instances link to its netlist.
if {[info commands ::ord::get_db] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master [concat $top_macros $partition_macros] {
        read_lef $platform/lef/$master.lef
    }
}

foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_*.lib]
}
foreach master [concat $top_macros $partition_macros] {
    read_liberty $platform/lib/NLDM/$master.lib
}

# The partition's netlist replaces its view, so every partition instance
# links to the real cells.
read_verilog $top_netlist
read_verilog $partition_netlist
if {[info commands ::ord::get_db] ne ""} {
    link_design -hier sova_top
} else {
    link_design sova_top
}

# Read by instance path, a partition SPEF loses its side of every net that
# crosses a partition pin, because the timer keeps such a net's parasitics
# at the top only. The merged SPEF joins both sides of those nets.
# The router's timer gives each copy of the partition module a name of its
# own, so partitions are found as hierarchical instances of that stem.
set partitions {}
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical] && [string match $partition_master* [get_property $inst ref_name]]} {
        lappend partitions $inst
    }
}
set partition_names [lmap inst $partitions { get_full_name $inst }]
if {$merged_spef ne ""} {
    read_spef $merged_spef
} else {
    foreach inst $partitions {
        read_spef -path [get_full_name $inst] $partition_spef
    }
    read_spef $top_spef
}
puts [format "flat: %d partitions linked and annotated from %s after %d s" [llength $partitions] [join $spef_files {, }] [expr {[clock seconds] - $started}]]

# Past the trees the budgets count from the built clocks, here from the mean
# over the registers of both levels.
set ::clock_tree_built 1
read_sdc $sdc_file
if {$crossing_sdc ne ""} {
    read_sdc $crossing_sdc
}
set_propagated_clock [all_clocks]
puts [format "flat: constraints read after %d s" [expr {[clock seconds] - $started}]]

set failures 0
proc verdict {ok} {
    if {$ok} { return pass }
    incr ::failures
    return FAIL
}

# =============================================================================
# Setup and hold
# =============================================================================

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]
puts [format "flat: timed after %d s" [expr {[clock seconds] - $started}]]

puts ""
puts "Flat timing of sova_top with [llength $partitions] partitions, $mode mode at $kit_corner (ps)"
puts ""
puts [format "%-8s %10s %12s  %s" Check WNS TNS Result]
puts [format "%-8s %10.1f %12.1f  %s" setup $setup_wns $setup_tns [verdict [expr {$setup_wns >= 0}]]]
puts [format "%-8s %10.1f %12.1f  %s" hold $hold_wns $hold_tns [verdict [expr {$hold_wns >= 0}]]]
puts ""
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1

# =============================================================================
# Clock arrival at registers of every level
# =============================================================================

# {clock early late} of a rising clock edge at a pin
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        return [list $clock $early $late]
    }
    return ""
}

# Macro clock pins belong to the scheduled groups and are left out.
set macros [concat $top_macros $partition_macros]
set figures {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $macros} continue
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        incr unclocked
        continue
    }
    lassign $arrival clock early late
    set name [get_full_name $inst]
    set level top
    if {[regexp {^([^/]+)/} $name -> head] && $head in $partition_names} {
        set level $head
    }
    set middle [expr {($early + $late) / 2.0}]
    if {![dict exists $figures $clock $level]} {
        dict set figures $clock $level [list 0 0.0 1e9 -1e9 -1e9 1e9]
    }
    lassign [dict get $figures $clock $level] count total earliest latest middle_high middle_low
    dict set figures $clock $level [list [incr count] [expr {$total + $middle}] [expr {min($earliest, $early)}] \
        [expr {max($latest, $late)}] [expr {max($middle_high, $middle)}] [expr {min($middle_low, $middle)}]]
}
puts [format "flat: %d register clock pins read after %d s" \
    [tcl::mathop::+ 0 {*}[lmap {clock levels} $figures { tcl::mathop::+ 0 {*}[lmap {level entry} $levels { lindex $entry 0 }] }]] \
    [expr {[clock seconds] - $started}]]

puts ""
puts "Register clock pins by level from the top's clock roots, $mode mode at $kit_corner (ps)"
puts ""
puts [format "%-9s %-9s %7s %9s %9s %9s %8s" Clock Level Pins Earliest Mean Latest Skew]
set summary {}
dict for {clock levels} $figures {
    set latest -1e9
    set high -1e9
    set low   1e9
    foreach level [lsort [dict keys $levels]] {
        lassign [dict get $levels $level] count total earliest level_latest middle_high middle_low
        puts [format "%-9s %-9s %7d %9.1f %9.1f %9.1f %8.1f" $clock $level $count $earliest \
            [expr {$total / $count}] $level_latest [expr {$middle_high - $middle_low}]]
        set latest [expr {max($latest, $level_latest)}]
        set high [expr {max($high, $middle_high)}]
        set low  [expr {min($low, $middle_low)}]
    }
    lappend summary [list $clock [dict size $levels] $latest [expr {$high - $low}]]
}

puts ""
puts [format "%-9s %7s %10s %8s  %s" Clock Levels Insertion Skew Result]
foreach entry $summary {
    lassign $entry clock count latest skew
    puts [format "%-9s %7d %10.1f %8.1f  %s" $clock $count $latest $skew \
        [verdict [expr {$latest <= $cts_insertion_limit && $skew <= $cts_level_skew_limit}]]]
}
puts ""
puts "Insertion is the latest late arrival at any register (limit $cts_insertion_limit), skew the spread"
puts "of the arrivals midway between early and late over all levels (limit $cts_level_skew_limit)."
puts "Macro clock pins are left out. $unclocked register clock pins have no clock arrival."
puts ""

if {![llength $summary]} {
    puts "FAIL  no register clock pin has an arrival"
    incr failures
}
puts [format "flat report: %s at %s in %s mode after %d s" [expr {$failures ? "$failures miss(es)" : "every limit met"}] \
    $kit_corner $mode [expr {[clock seconds] - $started}]]
exit [expr {$failures ? 1 : 0}]
