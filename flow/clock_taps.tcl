# =============================================================================
# clock_taps.tcl  Clock arrivals and scheduled tap tuning
# =============================================================================

# latency of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc register_mean {clock scene} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {$master in $::macro_masters || $master in $::block_masters} continue
        set time [clock_arrival $pin $scene]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

# Nets of a clock tree, from the root through buffers only. Nets behind
# clock gates are left out, because the macros are never gated, and so are
# the taps of other macros.
proc tree_nets {root_net} {
    set found {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {![string match BUF* [$master getName]]} continue
            if {[string match clock_tap_* [[$iterm getInst] getName]]} continue
            if {[string match clock_feed_* [[$iterm getInst] getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

# {distance pin} of the pin of a net nearest to a point, in um
proc nearest_pin {net x y} {
    set best [list 1e9 ""]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok px py
        if {!$ok} continue
        set distance [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
        if {$distance < [lindex $best 0]} {
            set best [list $distance [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $best
}

# net on the source port of a clock
proc root_net {clock} {
    set block [ord::get_db_block]
    foreach source [get_property [get_clocks $clock] sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            return [$bterm getNet]
        }
    }
    $block findNet $clock
}

# =============================================================================
# Tuning on extracted wires
# =============================================================================

proc arrival_clock {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\((\S+) \^\) r -?[0-9.]+:} $text -> clock]} {
        return $clock
    }
    return ""
}

# Tap buffer behind a member clock pin, through the feed repeaters where
# there are any
proc member_tap {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match clock_tap_* [$driver getName]]} {
            return $driver
        }
        if {![string match clock_feed_* [$driver getName]]} break
        set net [[$driver findITerm $::cts_tap_input] getNet]
    }
    return ""
}

# offsets at SS and FF of each member pin, in the order of the plans
proc member_offsets {instance pins clock means} {
    set offsets {}
    foreach pin $pins {
        foreach scene {ss ff} {
            lappend offsets [expr {[clock_arrival [get_pins $instance/$pin] $scene] - [dict get $means $clock $scene]}]
        }
    }
    return $offsets
}

proc worst_miss {offsets plans} {
    set miss 0.0
    foreach offset $offsets plan $plans {
        set miss [expr {max($miss, abs($offset - $plan))}]
    }
    return $miss
}

proc shifted {offsets shift} {
    concat {*}[lmap {ss ff} $offsets { list [expr {$ss + [dict get $shift ss]}] [expr {$ff + [dict get $shift ff]}] }]
}

proc member_plans {group master pins} {
    set plans {}
    foreach pin $pins {
        foreach scene {ss ff} {
            lappend plans [planned_offset $group $master $pin $scene]
        }
    }
    return $plans
}

proc offset_text {offsets} {
    set text {}
    foreach {ss ff} $offsets {
        lappend text [format "SS %6.1f FF %6.1f" $ss $ff]
    }
    join $text ", "
}

proc swap_tap {tap master} {
    unset_dont_touch [get_cells [$tap getName]]
    $tap swapMaster [[ord::get_db] findMaster $master]
    set_dont_touch [get_cells [$tap getName]]
}

# Each member whose offset misses its plan by more than eco_tap_tolerance
# gets its tap input on another tree net, another drive, or a state that
# was timed in an earlier pass. A new net has no wires yet, so its offsets
# are predicted: the arrival at its nearest pin stands in for the arrival
# at the tap input, and the measured delay from tap input to member is
# kept. Drives are timed on the standing wires. The last pass takes only
# timed states, because nothing measures the taps after it. Returns
# {tap net master} for every tap to change.
#
# No wire term is added for the branch to a new net. On the routed
# partition such branches added at most 5.4 ps over up to 55 um, far below
# the 0.3 ps/um that the tree stage guesses. A tap that joins a net delays
# the other taps on it by a few ps, so at most one tap moves onto each net
# in a pass.
set tap_history {}

proc retune_taps {pass last} {
    global block cts_tap_input cts_tap_reach cts_tap_buffers eco_tap_tolerance tap_history
    set means {}
    set moves {}
    set taken {}
    foreach member [scheduled_members $block] {
        lassign $member group instance master members
        set pins  [dict keys $members]
        set inst  [$block findInst $instance]
        set tap   [member_tap [$inst findITerm [lindex $pins 0]]]
        if {$tap eq ""} {
            puts "eco tap: pass $pass, no tap buffer drives $instance"
            continue
        }
        set name    [$tap getName]
        set input   [$tap findITerm $cts_tap_input]
        set current [$input getNet]
        set size    [[$tap getMaster] getName]
        set probe   [get_pins $name/$cts_tap_input]
        set clock   [arrival_clock $probe ss]
        if {![dict exists $means $clock]} {
            foreach scene {ss ff} {
                dict set means $clock $scene [register_mean $clock $scene]
            }
        }
        set plans [member_plans $group $master $pins]
        set offsets [member_offsets $instance $pins $clock $means]
        set miss    [worst_miss $offsets $plans]
        dict lappend tap_history $name [list [$current getName] $size $offsets]
        set line [format "eco tap: pass %d %-11s %-44s %-28s %-20s %s, miss %5.1f ps" $pass $group $instance \
            [$current getName] $size [offset_text $offsets] $miss]
        if {$miss <= $eco_tap_tolerance} {
            puts "$line, kept"
            continue
        }

        # timed states of earlier passes
        set best [list $miss [$current getName] $size $offsets timed]
        foreach state [dict get $tap_history $name] {
            lassign $state net_name cell timed
            set error [worst_miss $timed $plans]
            if {$error < [lindex $best 0]} {
                set best [list $error $net_name $cell $timed "timed in an earlier pass"]
            }
        }

        # arrival shift at the tap input for each candidate net
        set candidates {}
        if {!$last} {
            lassign [$input getAvgXY] ok x y
            set tap_arrival [dict create ss [clock_arrival $probe ss] ff [clock_arrival $probe ff]]
            foreach net [tree_nets [root_net $clock]] {
                if {$net eq $current || [$net getName] in $taken} continue
                lassign [nearest_pin $net $x $y] distance nearest
                if {$distance > $cts_tap_reach} continue
                set shift {}
                foreach scene {ss ff} {
                    set arrival [clock_arrival [get_pins $nearest] $scene]
                    if {$arrival eq ""} break
                    dict set shift $scene [expr {$arrival - [dict get $tap_arrival $scene]}]
                }
                if {[dict size $shift] == 2} {
                    lappend candidates [list [$net getName] $shift $distance]
                }
            }
        }
        foreach candidate $candidates {
            lassign $candidate net_name shift distance
            set predicted [shifted $offsets $shift]
            set error [worst_miss $predicted $plans]
            if {$error < [lindex $best 0]} {
                set best [list $error $net_name $size $predicted [format "predicted, %.0f um away" $distance]]
            }
        }

        # Other drives only where no net alone comes within the tolerance
        if {[lindex $best 0] > $eco_tap_tolerance} {
            foreach cell $cts_tap_buffers {
                if {$cell eq $size} continue
                swap_tap $tap $cell
                set timed [member_offsets $instance $pins $clock $means]
                swap_tap $tap $size
                set error [worst_miss $timed $plans]
                if {$error < [lindex $best 0]} {
                    set best [list $error [$current getName] $cell $timed timed]
                }
                set change [lmap after $timed before $offsets { expr {$after - $before} }]
                foreach candidate $candidates {
                    lassign $candidate net_name shift distance
                    set predicted [lmap offset [shifted $offsets $shift] delta $change { expr {$offset + $delta} }]
                    set error [worst_miss $predicted $plans]
                    if {$error < [lindex $best 0]} {
                        set best [list $error $net_name $cell $predicted [format "predicted, %.0f um away" $distance]]
                    }
                }
            }
        }

        # A change must gain at least a ps, so that a tap does not swing
        # between two nets of about the same arrival.
        lassign $best error net_name cell predicted source
        if {$error > $miss - 1.0} {
            puts "$line, no better net or drive"
            continue
        }
        if {$net_name ne [$current getName]} {
            lappend taken $net_name
        }
        lappend moves [list $name $net_name $cell]
        puts [format "%s, to %s %s, %s %s, miss %.1f ps" $line $net_name $cell $source [offset_text $predicted] $error]
    }
    return $moves
}

# Moves the taps as retune_taps chose, and returns the nets that lose their
# wires: the old and new input nets and the output net of each tap.
proc apply_taps {moves} {
    global block cts_tap_input cts_tap_output
    set nets {}
    foreach move $moves {
        lassign $move name net_name master
        set tap   [$block findInst $name]
        set input [$tap findITerm $cts_tap_input]
        lappend nets [$input getNet] [[$tap findITerm $cts_tap_output] getNet]
        unset_dont_touch [get_cells $name]
        set net [$block findNet $net_name]
        if {$net ne [$input getNet]} {
            $input disconnect
            $input connect $net
            lappend nets $net
        }
        if {$master ne [[$tap getMaster] getName]} {
            $tap swapMaster [[ord::get_db] findMaster $master]
        }
        set_dont_touch [get_cells $name]
    }
    lsort -unique $nets
}

# offsets of every member, for the log
proc report_taps {label} {
    global block cts_tap_input
    set means {}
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
        set plans [member_plans $group $master $pins]
        set offsets [member_offsets $instance $pins $clock $means]
        puts [format "eco tap: %s %-11s %-44s %-28s %-20s %s, miss %5.1f ps" $label $group $instance \
            [[[$tap findITerm $cts_tap_input] getNet] getName] [[$tap getMaster] getName] \
            [offset_text $offsets] [worst_miss $offsets $plans]]
    }
}
