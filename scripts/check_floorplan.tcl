# =============================================================================
# check_floorplan.tcl  Floorplan and scan rules on a placed DEF
# =============================================================================
# Run with openroad from the repository root:
#   LEVEL=sova_chan DEF=build/sova_chan/place.def openroad -exit -no_init scripts/check_floorplan.tcl
# It exits 1 when any rule fails.

set level    $::env(LEVEL)
set def_file $::env(DEF)
set platform $::env(PLATFORM_DIR)

source flow/$level.cfg.tcl

source flow/read_lefs.tcl
read_def $def_file

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc rule {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc um {value} {
    expr {$value / 1000.0}
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# =============================================================================
# Utilization
# =============================================================================

# Placement utilization counts standard cells and taps, fill excluded, over
# the core less the macros. The second figure counts the macros in both.
set cell_area  0.0
set macro_area 0.0
set macros     {}
set blocks     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] in $macro_masters} {
            lappend macros $inst
        } else {
            lappend blocks $inst
        }
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placement_util [expr {$cell_area / ($core_area - $macro_area)}]
set overall_util   [expr {($cell_area + $macro_area) / $core_area}]
lassign $util_range util_low util_high
rule [expr {$placement_util >= $util_low && $placement_util <= $util_high}] \
    [format "placement utilization %.1f%% (%.0f%% to %.0f%%), %.1f%% with macros" \
         [expr {100 * $placement_util}] [expr {100 * $util_low}] [expr {100 * $util_high}] [expr {100 * $overall_util}]]

# =============================================================================
# Macros
# =============================================================================

# Every macro stands upright, R0 with its pins west or MY with its pins
# east, and faces a partner across a channel.
set upright 1
set facing  1
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        set upright 0
        puts "      [$inst getName] is $orient"
        continue
    }
    set box [$inst getBBox]
    set partner ""
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {$orient eq "MY"} {
            set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
            set want R0
        } else {
            set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
            set want MY
        }
        if {[$other getOrient] eq $want && abs($gap - $pair_channel) <= 2.0
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set partner [$other getName]
        }
    }
    if {$partner eq ""} {
        set facing 0
        puts "      [$inst getName] ($orient) faces no macro across a [format %.1f $pair_channel] um channel"
    }
}
rule $upright "[llength $macros] macros upright (R0 or MY)"
rule $facing  "every macro's pin edge faces a partner across the channel"

# Hardened partitions stand upright in a row along the north edge, close
# to the die edge, with narrow channels between them.
if {[llength $blocks]} {
    set row_ok 1
    set order [lsort -integer -index 0 [lmap inst $blocks {list [[$inst getBBox] xMin] $inst}]]
    set previous ""
    foreach entry $order {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        set edge_gap_um [um [expr {[$die yMax] - [$box yMax]}]]
        if {[$inst getOrient] ne "R0" || $edge_gap_um > $block_edge_gap} {
            set row_ok 0
            puts "      [$inst getName] is [$inst getOrient], [format %.2f $edge_gap_um] um below the die edge"
        }
        if {$previous ne ""} {
            set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
            if {$channel > $max_channel || $channel < 0} {
                set row_ok 0
                puts "      channel of [format %.2f $channel] um before [$inst getName]"
            }
        }
        set previous $inst
    }
    rule $row_ok "[llength $blocks] partitions in a row, upright, within $block_edge_gap um of the north edge, channels at most $max_channel um"
}

# Each pair's channel keeps a partial blockage for hold buffers.
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $channel_density} {
        incr partial
    }
}
rule [expr {2 * $partial >= [llength $macros]}] "$partial macro channels keep room for hold buffers (at most $channel_density% full)"

# No standard cell may sit in a macro's halo.
set intruders 0
foreach inst [concat $macros $blocks] {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * 1000) - 1}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr intruders
        }
    }
}
rule [expr {$intruders == 0}] "no standard cell inside a macro halo of $macro_halo um ($intruders found)"

# Every macro lies fixed inside the core, on the manufacturing grid, and
# overlaps no other macro.
set grid [$tech getManufacturingGrid]
set illegal 0
set hard [concat $macros $blocks]
foreach inst $hard {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "      $name is [$inst getPlacementStatus]"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "      $name lies outside the core"
        incr illegal
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
        puts "      $name is off the manufacturing grid"
        incr illegal
    }
    foreach other $hard {
        if {[$other getName] <= $name} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            puts "      $name overlaps [$other getName]"
            incr illegal
        }
    }
}
rule [expr {$illegal == 0}] "[llength $hard] macros fixed inside the core, on the grid, without overlap ($illegal faults)"

# =============================================================================
# Supplies
# =============================================================================

# Every supply pin of every instance, macros and taps included, is on a net
# of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$unconnected < 5} {
                puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr unconnected
        }
    }
}
rule [expr {$unconnected == 0}] "every supply pin on a supply net of its kind ($unconnected unconnected)"

# =============================================================================
# Pins
# =============================================================================

proc pin_edge {bterm} {
    set die [$::block getDieArea]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} { return top }
            if {[$box yMin] <= [$die yMin]} { return bottom }
            if {[$box xMin] <= [$die xMin]} { return left }
            if {[$box xMax] >= [$die xMax]} { return right }
        }
    }
    return none
}

set top_layer_number [[$tech findLayer $top_routing_layer] getRoutingLevel]
set misplaced 0
set too_high  0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $edge
            }
        }
    }
    set edge [pin_edge $bterm]
    if {$want ne "" && $edge ne $want} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "      $name is on the $edge edge, not $want"
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_layer_number} {
                incr too_high
            }
        }
    }
}
rule [expr {$misplaced == 0}] "every signal pin on its edge ($misplaced misplaced)"
rule [expr {$too_high == 0}]  "no signal pin above $top_routing_layer"
rule [string match "*-$top_routing_layer" $signal_layers] "the flow routes signals on $signal_layers, up to $top_routing_layer"

# Every data port drives or is driven by a buffer of its own, which no
# other cell shares. Clock ports and tied outputs have none.
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set tied 0
    foreach iterm $iterms {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} continue
    if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        lappend unbuffered [$bterm getName]
    }
}
if {[llength $unbuffered]} {
    puts "      without a port buffer: [join [lrange $unbuffered 0 9] {, }]"
}
rule [expr {[llength $unbuffered] == 0}] "every data port has a buffer of its own ([llength $unbuffered] without)"

# Supply pins are straps on the pin layer.
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
rule [expr {$supply_layers eq [list $pin_layer]}] "supply pins on $pin_layer (found: $supply_layers)"

# =============================================================================
# Bus tracks
# =============================================================================

if {[info exists bus_layer]} {
    set layer [$tech findLayer $bus_layer]
    set tracks [llength [[$block findTrackGrid $layer] getGridY]]
    set full 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            incr full
        }
    }
    rule [expr {3 * $full >= $tracks}] "$full of $tracks $bus_layer tracks blocked across the full width (a third is [expr {$tracks / 3}])"
}

# =============================================================================
# Scan chains
# =============================================================================

# Each chain runs from its scan_in port through SI and QN to its scan_out
# port, on one clock net root, with at most the chain limit of flops.
# Buffers and inverters that repair put on a chain net are followed.
proc chain_step {net out_name} {
    set queue [list $net]
    set seen  [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_name} {
                return [list end $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return {}
}

set on_chain [dict create]
set chain_fail 0
dict for {root chains} $scan_chains {
    foreach chain $chains {
        set out_name [format $scan_out_format $chain]
        set net   [[$block findBTerm [format $scan_in_format $chain]] getNet]
        set count 0
        set ended 0
        set clock_roots {}
        while {$net ne "NULL" && $count <= $max_chain} {
            lassign [chain_step $net $out_name] kind object
            if {$kind eq "end"} {
                set ended 1
                break
            }
            if {$kind ne "flop" || [dict exists $on_chain [$object getName]]} {
                break
            }
            dict set on_chain [$object getName] 1
            incr count
            set net [[$object findITerm QN] getNet]
        }
        if {!$ended || $count == 0 || $count > $max_chain} {
            incr chain_fail
            puts "      chain $chain ($root): $count flops, ends at its scan_out: $ended"
        } else {
            puts "      chain $chain ($root): $count flops"
        }
    }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        incr unchained
    }
}
rule [expr {$chain_fail == 0}] "[llength [join [dict values $scan_chains]]] chains traced from scan_in to scan_out, each of 1 to $max_chain flops"
rule [expr {$unchained == 0}]  "every scan flop on a chain ($unchained left over)"
rule [expr {[dict size $on_chain] > 0}] "[dict size $on_chain] flops on the chains"

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        set skip 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} { set skip 1 }
        }
        if {!$skip} { incr plain }
    }
}
rule [expr {$plain == 0}] "no plain flop left outside the exclusions ($plain found)"

# scan_en reaches every scan flop through a buffer tree.
set queue [list [[$block findBTerm $scan_enable] getNet]]
set reached 0
set widest  0
set depth   0
while {[llength $queue] && $depth < 64} {
    set next {}
    foreach net $queue {
        set widest [expr {max($widest, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
    }
    set queue $next
    incr depth
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
rule [expr {$reached == $scan_flops && $widest <= $max_fanout + 1}] \
    "$scan_enable reaches $reached of $scan_flops scan flops through $depth levels, widest net $widest pins (limit [expr {$max_fanout + 1}])"

puts "$level floorplan check: [expr {$failures ? "FAILED ($failures rules)" : "passed"}]"
exit [expr {$failures ? 1 : 0}]
