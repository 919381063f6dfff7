# =============================================================================
# eco_patch.tcl  Functional ECO on a routed database
# =============================================================================

source flow/eco_load.tcl
set netlist $::env(ECO_NETLIST)
lassign [slacks] setup hold
puts [format "eco patch: start, routed setup SS %.1f ps, hold %.1f ps" $setup $hold]

proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $states
}
set start_cells [cell_states]

source flow/clock_groups.tcl
source flow/clock_taps.tcl
proc tap_offsets {} {
    global block cts_tap_input
    set means {}
    set found {}
    foreach member [scheduled_members $block] {
        lassign $member group instance master members
        set pins [dict keys $members]
        set tap  [member_tap [[$block findInst $instance] findITerm [lindex $pins 0]]]
        if {$tap eq ""} continue
        set clock [arrival_clock [get_pins [$tap getName]/$cts_tap_input] ss]
        if {![dict exists $means $clock]} {
            foreach scene {ss ff} {
                dict set means $clock $scene [register_mean $clock $scene]
            }
        }
        dict set found $instance [member_offsets $instance $pins $clock $means]
    }
    return $found
}
set taps_before [tap_offsets]

# =============================================================================
# Logic patch
# =============================================================================

# Working out which gates a new netlist needs takes the router's own
# netlist compare. Without it the stage stops, because copying whole
# register cones by hand is no substitute that sign-off would accept.
if {![file exists tools/hooks/eco_netlist.tcl]} {
    puts "eco patch: FAIL, no netlist compare hook (tools/hooks/eco_netlist.tcl)"
    exit 1
}
source tools/hooks/eco_netlist.tcl
lassign [eco_logic_patch $netlist $design] new_cells moves names

# Tie cells that only drive scan outputs stand for the RTL's tied scan_out,
# which the stitched chains replace.
set scan_out_prefix [lindex [split $scan_out_format {[}] 0]
set patch_cells {}
foreach cell $new_cells {
    lassign $cell name master pins reaches
    set inserted 1
    foreach target $reaches {
        if {![string match "${scan_out_prefix}*" $target]} {
            set inserted 0
        }
    }
    if {$inserted && [llength $reaches]} {
        puts "eco patch: left out $name ($master), it drives only $reaches"
        continue
    }
    lappend patch_cells $cell
}
puts "eco patch: [llength $patch_cells] new gates, [llength $moves] gate pins moved"
if {![llength $patch_cells] && ![llength $moves]} {
    puts "eco patch: FAIL, the new netlist asks for no change"
    exit 1
}

remove_fillers
global_route -start_incremental

# New nets take the ECO's name, so that the patch can be found later.
set eco_name [file tail $build]
set net_names {}
set touched {}
proc patch_net {name} {
    global block net_names eco_name touched
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![dict exists $net_names $name]} {
            dict set net_names $name [odb::dbNet_create $block "${eco_name}_net[dict size $net_names]"]
        }
        set net [dict get $net_names $name]
    }
    lappend touched [$net getName]
    return $net
}

# A new gate may drive a net of the start under the same name, whose old
# driver the new netlist no longer has. The old driver lets go of the net,
# and is removed below once nothing else loads it.
set added {}
set index 0
set dead_candidates {}
foreach cell $patch_cells {
    lassign $cell name master pins
    set library_cell [$db findMaster $master]

    # A new register keeps the netlist's name, by which the crossing and
    # equivalence checks know it.
    set inst_name "${eco_name}_cell$index"
    if {[$library_cell isSequential]} {
        set inst_name $name
    }
    set inst [odb::dbInst_create $block $library_cell $inst_name]
    incr index
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set net [patch_net $net_name]
        if {[$iterm isOutputSignal]} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] ne "OUTPUT"} {
                    puts "eco patch: FAIL, [$inst getName]/$pin would drive $net_name beside port [$port getName]"
                    exit 1
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal] || [lsearch -exact $added [$driver getInst]] >= 0} continue
                set old [$driver getInst]
                if {[[$old getMaster] isSequential] || [[$old getMaster] isBlock]} {
                    puts "eco patch: FAIL, [$inst getName]/$pin would drive $net_name beside [$old getName]"
                    exit 1
                }
                $driver disconnect
                lappend dead_candidates $old
                puts "eco patch: $net_name taken from [$old getName]"
            }
        }
        $iterm connect $net
    }
    lappend added $inst
    puts "eco patch: added [$inst getName] $master, [join $pins { }]"
}

foreach move $moves {
    lassign $move name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    lappend touched [$old getName]
    foreach driver [$old getITerms] {
        if {[$driver isOutputSignal]} {
            lappend dead_candidates [$driver getInst]
        }
    }
    $iterm disconnect
    $iterm connect [patch_net $net_name]
    puts "eco patch: moved $name/$pin from [$old getName] to $net_name"
}

# A register of the start that the new netlist names otherwise takes that
# name, after its pins have moved.
foreach {old_name new_name} $names {
    [$block findInst $old_name] rename $new_name
    dict set start_cells $new_name [dict get $start_cells $old_name]
    dict unset start_cells $old_name
    puts "eco patch: renamed $old_name to $new_name"
}

# =============================================================================
# Dead gates
# =============================================================================

proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {![$load isOutputSignal]} {
                return 0
            }
        }
    }
    return 1
}

# A gate can be a candidate more than once, and a destroyed one has no
# name to ask for, so the removed gates are known by their handles.
set destroyed {}
while {[llength $dead_candidates]} {
    set inst [lindex $dead_candidates 0]
    set dead_candidates [lrange $dead_candidates 1 end]
    if {[dict exists $destroyed $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || ![unloaded $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {![$iterm isOutputSignal]} {
            lappend touched [$net getName]
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [$driver getInst] ne $inst} {
                    lappend dead_candidates [$driver getInst]
                }
            }
        }
    }
    puts "eco patch: removed [$inst getName] ([$master getName]), no load left"
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    dict set destroyed $inst 1
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
}

# =============================================================================
# Placement
# =============================================================================

# A new gate starts at the middle of the placed cells it connects, and only
# new gates move in legalisation.
proc place_at_middle {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {!$count} {
        return 0
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    return 1
}

# A gate that connects only new gates waits for them, because the middle
# of nothing is the die's corner.
set waiting {}
foreach inst $added {
    if {![place_at_middle $inst]} {
        lappend waiting $inst
    }
}
while {[llength $waiting]} {
    set still {}
    foreach inst $waiting {
        if {![place_at_middle $inst]} {
            lappend still $inst
        }
    }
    if {[llength $still] == [llength $waiting]} {
        puts "eco patch: FAIL, [llength $still] new gates connect no placed cell"
        exit 1
    }
    puts "eco patch: [expr {[llength $waiting] - [llength $still]}] gates placed beside new gates"
    set waiting $still
}

proc lock_start_cells {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

set locked [lock_start_cells]
detailed_placement
unlock $locked
global_route -end_incremental

# Wires come off every net that the patch touched, and off the nets of any
# cell that changed or moved.
proc drop_wires {nets} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_cells $name]} {
            lassign [dict get $::start_cells $name] master location
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
    }
    set dropped 0
    foreach name [lsort -unique $nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        incr dropped
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $dropped
}

# A start read from DEF holds none of the supply rules that the grid
# script gives a database, and new gates and fill would stay unpowered.
if {![llength [$block getGlobalConnects]]} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
}

proc route_again {} {
    global fill_cells
    route_detailed
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

set rerouted [drop_wires $touched]
route_again

extract_and_read
lassign [slacks] setup hold
puts [format "eco patch: patched, routed setup SS %.1f ps, hold %.1f ps" $setup $hold]

# =============================================================================
# Fanout of new gates
# =============================================================================

# A new register can take over the loads of a reset net that the start
# had buffered. Where the patched layout breaks a slew or load limit, a new
# gate's net of more than 16 loads is split by place into groups of at
# most 16, each behind a buffer of its own.
proc limit_violations {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

set fanout_limit 16

proc load_groups {loads} {
    if {[llength $loads] <= $::fanout_limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] [load_groups [lrange $sorted $half end]]
}

set micron [$block getDbUnitsPerMicron]
set violations [limit_violations]
set split {}
if {$violations} {
    puts "eco patch: $violations slew and load violations"
    remove_fillers
    global_route -start_incremental
}
foreach inst [expr {$violations ? $added : {}}] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            lappend loads [list $load $x $y]
        }
        if {[llength $loads] <= $fanout_limit} continue
        foreach group [load_groups $loads] {
            set pins {}
            set x 0
            set y 0
            foreach load $group {
                lassign $load pin px py
                set name [string map {[ \\[ ] \\]} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
                lappend pins [get_pins $name]
                incr x $px
                incr y $py
            }
            set count [llength $group]
            set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
                -location [list [expr {double($x) / $count / $micron}] [expr {double($y) / $count / $micron}]] \
                -buffer_name ${eco_name}_fanout -net_name ${eco_name}_fanout]
            if {[catch {$buffer getName} buffer_name]} {
                set buffer_name [get_full_name $buffer]
            }
            lappend split [$block findInst $buffer_name]
        }
        lappend touched [$net getName]
        puts "eco patch: [$net getName] split into [llength [load_groups $loads]] buffered groups of its [llength $loads] loads"
    }
}

if {$violations} {
    set added [concat $added $split]
    set locked [lock_start_cells]
    detailed_placement
    unlock $locked
    global_route -end_incremental
    incr rerouted [drop_wires {}]
    route_again
    extract_and_read
    lassign [slacks] setup hold
    puts [format "eco patch: buffered, %d violations left, routed setup SS %.1f ps, hold %.1f ps" [limit_violations] $setup $hold]
}

# =============================================================================
# Repair
# =============================================================================

# Repair runs only where the patch cost slack, on locked start cells, so
# that new buffers and resized cells are all that move.
if {$setup < 0 || $hold < 0} {
    set locked [lock_start_cells]
    if {[file exists tools/hooks/eco_repair.tcl]} {
        source tools/hooks/eco_repair.tcl
    } else {
        global_route -start_incremental
        if {$setup < 0} {
            repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $eco_setup_margin
        }
        repair_timing -hold -hold_margin $eco_hold_margin
        detailed_placement
        global_route -end_incremental
        incr rerouted [drop_wires {}]
        route_again
    }
    unlock $locked
    extract_and_read
    lassign [slacks] setup hold
    puts [format "eco patch: repaired, routed setup SS %.1f ps, hold %.1f ps" $setup $hold]
}

# =============================================================================
# Scheduled taps
# =============================================================================

# Taps are retuned only where the patch moved a group's arrivals by more
# than a picosecond. The rest keep the offsets that v1.0 signed off.
set moves {}
set taps_after [tap_offsets]
set shift 0.0
dict for {instance offsets} $taps_after {
    foreach after $offsets before [dict get $taps_before $instance] {
        set shift [expr {max($shift, abs($after - $before))}]
    }
}
puts [format "eco patch: scheduled groups moved by %.2f ps at most" $shift]
if {$shift > 1.0} {
    set moves [retune_taps 1 0]
}
if {[llength $moves]} {
    set before [cell_states]
    remove_fillers
    global_route -start_incremental
    set nets [lmap net [apply_taps $moves] {$net getName}]
    set locked [lock_start_cells]
    detailed_placement
    unlock $locked
    global_route -end_incremental
    incr rerouted [drop_wires $nets]
    route_again
    extract_and_read
    puts "eco patch: [llength $moves] taps moved"
}

# =============================================================================
# Changes
# =============================================================================

set counts {added 0 removed 0 resized 0 moved 0 other_moved 0}
set final_cells [cell_states]
dict for {name state} $final_cells {
    if {[lindex $state 0] in $fill_cells} continue
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $start_cells $name] master location
    set resized [expr {$master ne [lindex $state 0]}]
    if {$resized} {
        dict incr counts resized
    }
    if {$location ne [lindex $state 1]} {
        dict incr counts moved
        if {!$resized} {
            dict incr counts other_moved
            puts "eco patch: FAIL, $name moved from $location to [lindex $state 1]"
        }
    }
}
dict for {name state} $start_cells {
    if {[lindex $state 0] ni $fill_cells && ![dict exists $final_cells $name]} {
        dict incr counts removed
    }
}
puts [format "eco patch: cells added %d, removed %d, resized %d, moved %d (other cells moved %d), nets rerouted %d" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
    [dict get $counts other_moved] $rerouted]
report_taps after

write_db $build/eco.odb
write_def $build/final.def
write_verilog $build/final.v
puts "eco patch: written"
if {[dict get $counts other_moved]} {
    exit 1
}
