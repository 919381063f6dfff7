# =============================================================================
# cts.tcl  Clock trees, scheduled macro taps and post-tree repair
# =============================================================================

# The kit and the level at SS and FF: hold is repaired at both together.
source flow/load_corners.tcl

read_db $build/place.odb
set block [ord::get_db_block]
foreach file $sdc_files {
    read_sdc $file
}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# The platform prices clock wires at 51 ohm/um, but the trunks are routed
# on M5 with 19 ohm/um, and the stock figure builds a deeper tree.
set_wire_rc -clock -layer $cts_wire_layer

# =============================================================================
# Scheduled groups
# =============================================================================

source flow/clock_groups.tcl
source flow/clock_taps.tcl
source flow/port_buffers.tcl
set scheduled [scheduled_members $block]
foreach group [dict keys $cts_offsets] {
    set count [llength [lsearch -all -index 0 $scheduled $group]]
    puts [format "cts group: %-11s %2d macros" $group $count]
}

# =============================================================================
# Register trees
# =============================================================================

# The macro and partition clock pins come off the nets while the tree is
# built, because the builder puts them on a macro tree of their own that it
# balances against nothing. They are hung back on the tree below, ahead of
# the last stages.
foreach member $scheduled {
    lassign $member group instance master members
    set inst [$block findInst $instance]
    foreach pin [dict keys $members] {
        [$inst findITerm $pin] disconnect
    }
}

# A partition clock with no register at this level would get a leaf buffer
# of its own, so its pin is off the net too and goes back unbuffered.
if {![info exists cts_direct_pins]} {
    set cts_direct_pins {}
}
set direct_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} continue
    foreach pin $cts_direct_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend direct_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

clock_tree_synthesis \
    -root_buf     $cts_root_buffer \
    -buf_list     $cts_buffers \
    -max_skew     $cts_max_skew \
    -max_slew     $cts_max_slew \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -no_inverters
set_propagated_clock [all_clocks]
foreach member $direct_pins {
    lassign $member iterm net
    $iterm connect $net
}

# Buffers at the root delay a register tree whose scheduled members must
# run earlier than its own nets allow, such as the partition's short rx
# tree and the top's partition pins. Each new buffer goes next to the port,
# so every net of the chain is a tap within reach of the root.
foreach {clock cells} $cts_root_delay {
    foreach cell $cells {
        insert_buffer -buffer_cell $cell -net $clock -buffer_name clock_delay_$clock -net_name clock_delay_net_$clock
    }
}
estimate_parasitics -placement

# =============================================================================
# Scheduled taps
# =============================================================================

proc measure_means {} {
    upvar register_means means
    foreach clock [dict keys $means] {
        foreach scene {ss ff} {
            dict set means $clock $scene [register_mean $clock $scene]
        }
        puts [format "cts register mean: %-9s SS %6.1f ps  FF %6.1f ps" $clock [dict get $means $clock ss] [dict get $means $clock ff]]
    }
}

set register_means {}
foreach clock [lsort -unique [concat {*}[lmap member $scheduled { dict values [lindex $member 3] }]]] {
    dict set register_means $clock {}
}
measure_means

# Each macro gets a buffer of its own beside its clock pins, because a macro
# clock pin loads 25 fF, and a tree net under it would slow its registers.
# The buffer input is hung on the tree net whose arrival lands closest to
# the planned offset at both corners, trying the likeliest nets in turn.
# The taps' wires load the trunk and delay the registers by up to 20 ps, so
# a second pass measures the registers again and tunes every tap once more.
#
# A partition pin must run earlier than any tree net near it, so its buffer
# stands at the clock root instead, among the root delay buffers, and drives
# the pin through a line of repeaters.

# {x y} in database units of a clock net's port, held inside the core
proc root_location {net} {
    set core [$::block getCoreArea]
    set box  [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

# Repeaters from a feed buffer at x y to the pins' net at px py, evenly
# along the horizontal leg and then the vertical one
proc feed_line {index buffer tap_net x y px py} {
    global block cts_feed_step cts_feed_buffer cts_tap_input cts_tap_output
    set master [[ord::get_db] findMaster $cts_feed_buffer]
    set across [expr {abs($px - $x)}]
    set length [expr {$across + abs($py - $y)}]
    set count  [expr {max(0, int(ceil($length / 1000.0 / $cts_feed_step)) - 1)}]
    set driver [$buffer findITerm $cts_tap_output]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / ($count + 1)}]
        if {$along <= $across} {
            set location [list [expr {$x + ($px > $x ? $along : -$along)}] $y]
        } else {
            set location [list $px [expr {$y + ($py > $y ? 1 : -1) * ($along - $across)}]]
        }
        set net [odb::dbNet_create $block clock_feed_net_${index}_$step]
        $net setSigType CLOCK
        $driver connect $net
        set repeater [odb::dbInst_create $block $master clock_feed_${index}_$step]
        $repeater setLocation {*}[lmap value $location { expr {int($value)} }]
        $repeater setPlacementStatus PLACED
        [$repeater findITerm $cts_tap_input] connect $net
        set driver [$repeater findITerm $cts_tap_output]
    }
    $driver connect $tap_net
    return [expr {$length / 1000.0}]
}

set feed_groups [expr {[info exists cts_feed_groups] ? $cts_feed_groups : {}}]
set goals {}
foreach member $scheduled {
    lassign $member group instance master members
    set pin [lindex [dict keys $members] 0]
    lappend goals [dict create ss [planned_offset $group $master $pin ss] ff [planned_offset $group $master $pin ff]]
}

# The guess of the buffer delay is kept apart for feeds, whose lines add
# far more than a tap beside its pin.
set tap_master [[ord::get_db] findMaster $cts_tap_buffer]
set tap_delays [dict create 0 $cts_tap_delay 1 $cts_tap_delay]
set feed_lengths {}
foreach pass {1 2} {
    if {$pass == 2} {
        # A repeater put down in a channel between macros can be legalized
        # 25 um off its line, so the feeds are legalized before the second
        # pass tunes them.
        if {[dict size $feed_lengths]} {
            detailed_placement
            estimate_parasitics -placement
        }
        measure_means
    }
    set tap_report {}
    set tap_index  0
    foreach member $scheduled goal $goals {
        lassign $member group instance master members
        set feed  [expr {$group in $feed_groups}]
        set clock [lindex [dict values $members] 0]
        set inst  [$block findInst $instance]
        set probe [get_pins $instance/[lindex [dict keys $members] 0]]
        lassign [[$inst findITerm [lindex [dict keys $members] 0]] getAvgXY] ok x y
        set pin_x $x
        set pin_y $y
        if {$feed} {
            lassign [root_location [$block findNet $clock]] x y
        }

        if {$pass == 1} {
            set tap_net [odb::dbNet_create $block clock_tap_net_$tap_index]
            $tap_net setSigType CLOCK
            foreach pin [dict keys $members] {
                [$inst findITerm $pin] connect $tap_net
            }
            set buffer [odb::dbInst_create $block $tap_master clock_tap_$tap_index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            if {$feed} {
                dict set feed_lengths $tap_index [feed_line $tap_index $buffer $tap_net $x $y $pin_x $pin_y]
            } else {
                [$buffer findITerm $cts_tap_output] connect $tap_net
            }
            set tried {}
        } else {
            set buffer [$block findInst clock_tap_$tap_index]
            set current [[$buffer findITerm $cts_tap_input] getNet]
            [$buffer findITerm $cts_tap_input] disconnect
            set tried [list $current]
        }
        set line 0.0
        if {$feed} {
            set line [expr {$cts_tap_wire * [dict get $feed_lengths $tap_index]}]
        }
        set tap_input [$buffer findITerm $cts_tap_input]
        incr tap_index

        set candidates {}
        foreach net [tree_nets [$block findNet $clock]] {
            lassign [nearest_pin $net $x $y] distance nearest
            if {$distance > $cts_tap_reach} continue
            set arrival [clock_arrival [get_pins $nearest] ss]
            if {$arrival eq ""} continue
            lappend candidates [list [expr {$arrival + $cts_tap_wire * $distance + $line - [dict get $register_means $clock ss]}] $net]
        }

        # The guess of the tap buffer's delay is corrected by every timed
        # try. The second pass times the standing tap first.
        set best ""
        set best_miss 1e9
        for {set try 0} {$try < $cts_tap_tries && $best_miss > $cts_tap_tolerance} {incr try} {
            if {$try == 0 && $pass == 2} {
                set net $current
                set predicted ""
            } else {
                set net ""
                set closest 1e9
                foreach candidate $candidates {
                    lassign $candidate guess option
                    if {$option in $tried} continue
                    set error [expr {abs($guess + [dict get $tap_delays $feed] - [dict get $goal ss])}]
                    if {$error < $closest} {
                        set closest $error
                        set net $option
                        set predicted $guess
                    }
                }
                if {$net eq ""} break
                lappend tried $net
            }
            $tap_input connect $net
            estimate_parasitics -placement
            set miss 0.0
            set offsets {}
            foreach scene {ss ff} {
                set offset [expr {[clock_arrival $probe $scene] - [dict get $register_means $clock $scene]}]
                lappend offsets $offset
                set miss [expr {max($miss, abs($offset - [dict get $goal $scene]))}]
            }
            $tap_input disconnect
            if {$predicted ne ""} {
                dict set tap_delays $feed [expr {([dict get $tap_delays $feed] + [lindex $offsets 0] - $predicted) / 2.0}]
            }
            if {$miss < $best_miss} {
                set best_miss $miss
                set best [list $net $offsets]
            }
        }
        if {$best eq ""} {
            error "cts: no tree net within $cts_tap_reach um of $instance"
        }
        lassign $best net offsets
        $tap_input connect $net

        # The drive of the tap buffer trims what the choice of net leaves.
        set size [[$buffer getMaster] getName]
        foreach cell $cts_tap_buffers {
            if {$best_miss <= $cts_tap_tolerance} break
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set miss 0.0
            set trial {}
            foreach scene {ss ff} {
                set offset [expr {[clock_arrival $probe $scene] - [dict get $register_means $clock $scene]}]
                lappend trial $offset
                set miss [expr {max($miss, abs($offset - [dict get $goal $scene]))}]
            }
            if {$miss < $best_miss} {
                set best_miss $miss
                set offsets $trial
                set size $cell
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $size]
        lappend tap_report [format "cts tap: %-11s %-44s %-28s %-20s SS %6.1f FF %6.1f ps" $group $instance [$net getName] $size {*}$offsets]
    }
}
estimate_parasitics -placement
puts [join $tap_report \n]

# Repair would size and move the root and tap buffers as data buffers, which
# undoes the offsets, so they are kept as they are.
foreach {clock cells} $cts_root_delay {
    set_dont_touch [get_cells clock_delay_$clock*]
}
for {set index 0} {$index < $tap_index} {incr index} {
    set_dont_touch [get_cells clock_tap_$index]
    set_dont_touch [get_nets clock_tap_net_$index]
    set repeaters [get_cells -quiet clock_feed_${index}_*]
    if {[llength $repeaters]} {
        set_dont_touch $repeaters
        set_dont_touch [get_nets clock_feed_net_${index}_*]
    }
}

# =============================================================================
# Budgets and repair
# =============================================================================

# Port budgets follow the built tree once the SDC is read again.
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -skip_pin_swap

set before_hold {}
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $cts_hold_margin
restore_port_buffers cts

# =============================================================================
# Detailed placement
# =============================================================================

detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $cts_hold_margin
restore_port_buffers cts_legal
detailed_placement
check_placement -verbose

# Setup repair after the snapshot adds buffers too, so only the hold
# repair's own cells are counted.
set hold_area  0.0
set hold_count 0
foreach inst [$block getInsts] {
    if {[dict exists $before_hold [$inst getName]]} continue
    if {![string match hold* [$inst getName]]} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr hold_count
}
write_db $build/cts.odb
write_def $build/cts.def

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}

set summary [open $reports/cts_summary.rpt w]
foreach clock [dict keys $register_means] {
    puts $summary [format "%-28s SS %6.1f ps (%6.1f at the taps), FF %6.1f ps (%6.1f)" "register mean $clock" \
        [register_mean $clock ss] [dict get $register_means $clock ss] [register_mean $clock ff] [dict get $register_means $clock ff]]
}
puts $summary [format "%-28s %8.1f ps" "worst setup SS" [sta::worst_slack -max -scene ss]]
puts $summary [format "%-28s %8.1f ps" "TNS SS" [sta::total_negative_slack -max -scene ss]]
puts $summary [format "%-28s %8.1f ps" "worst hold SS" [sta::worst_slack -min -scene ss]]
puts $summary [format "%-28s %8.1f ps" "worst hold FF" [sta::worst_slack -min -scene ff]]
puts $summary [format "%-28s %8d cells, %.1f um2, %.2f%% of %.0f um2" "hold buffers" $hold_count $hold_area [expr {100.0 * $hold_area / $area}] $area]
puts $summary [join $tap_report \n]
close $summary
puts [exec cat $reports/cts_summary.rpt]

report_clock_latency -scene ss > $reports/cts_latency.rpt
report_clock_skew -scene ss >> $reports/cts_latency.rpt
report_clock_skew -hold -scene ff >> $reports/cts_latency.rpt
report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/cts_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
