# =============================================================================
# report_channels.tcl  Channels between partitions, RAMs and core edge
# =============================================================================

source scripts/report_load.tcl

# Macros snap to the routing grid, which moves each edge of a channel by
# less than 0.1 um.
set tolerance 0.2

proc um {value} {
    expr {$value / double($::dbu)}
}

proc overlap {low0 high0 low1 high1} {
    expr {$low0 < $high1 && $low1 < $high0}
}

set lines {}
proc channel {name from to width plan {limit ""}} {
    set ok [expr {abs($width - $plan) <= $::tolerance}]
    if {$limit ne ""} {
        set ok [expr {$ok && $width <= $limit}]
    }
    lappend ::lines [format "%-14s %-40s %-40s %8.2f %7.2f %7s  %s" $name $from $to $width $plan $limit [expr {$ok ? "pass" : "FAIL"}]]
    if {!$ok} {
        incr ::failures
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]

set partitions {}
set rams {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $block_masters} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    } elseif {$name in $macro_masters} {
        lappend rams [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] { lindex $entry 1 }]
set rams       [lmap entry [lsort -integer -index 0 $rams] { lindex $entry 1 }]

# =============================================================================
# Partition row
# =============================================================================

set previous ""
foreach inst $partitions {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {$previous eq ""} {
        channel side "core west edge" $name [um [expr {[$box xMin] - [$core xMin]}]] $side_margin
    } else {
        channel partition [$previous getName] $name [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]] $block_channel $max_channel
    }
    channel north $name "die north edge" [um [expr {[$die yMax] - [$box yMax]}]] $edge_gap $block_edge_gap
    set previous $inst
}
if {$previous ne ""} {
    channel side [$previous getName] "core east edge" [um [expr {[$core xMax] - [[$previous getBBox] xMax]}]] $side_margin
}

# =============================================================================
# RAM pairs
# =============================================================================

# Each RAM stands under one partition, and the two RAMs under a partition
# face each other across the pair channel.
set owner {}
foreach ram $rams {
    set box [$ram getBBox]
    set above ""
    foreach inst $partitions {
        set upper [$inst getBBox]
        if {[overlap [$box xMin] [$box xMax] [$upper xMin] [$upper xMax]] && [$upper yMin] >= [$box yMax]} {
            set above $inst
        }
    }
    if {$above eq ""} {
        lappend lines [format "%-14s %-40s %-40s %8s %7s %7s  %s" under [$ram getName] "no partition above" - - - FAIL]
        incr failures
        continue
    }
    dict lappend owner [$above getName] $ram
    channel under [$above getName] [$ram getName] [um [expr {[[$above getBBox] yMin] - [$box yMax]}]] $ram_gap
}
dict for {name pair} $owner {
    if {[llength $pair] != 2} {
        lappend lines [format "%-14s %-40s %-40s %8s %7s %7s  %s" pair $name "[llength $pair] RAMs below" - - - FAIL]
        incr failures
        continue
    }
    lassign $pair west east
    channel pair [$west getName] [$east getName] [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]] $pair_channel
}

# Gaps between pairs and the strip below hold logic and have no plan width.
set free {}
for {set index 1} {$index < [llength $rams]} {incr index} {
    set west [[lindex $rams $index-1] getBBox]
    set east [[lindex $rams $index] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    if {abs($gap - $pair_channel) > $tolerance} {
        lappend free [format "%.2f" $gap]
    }
}
set south [lmap ram $rams { um [expr {[[$ram getBBox] yMin] - [$core yMin]}] }]

puts "Channels of $level (um)"
puts ""
puts [format "%-14s %-40s %-40s %8s %7s %7s  %s" Channel From To Width Plan Limit Result]
puts [join $lines \n]
puts ""
puts "Gaps between RAM pairs: [join $free {, }] um"
if {[llength $south]} {
    puts [format "Strip below the RAMs: %.2f to %.2f um" [tcl::mathfunc::min {*}$south] [tcl::mathfunc::max {*}$south]]
}
puts ""

rule [expr {[llength $partitions] > 0 && [llength $rams] > 0}] "[llength $partitions] partitions and [llength $rams] RAMs found"
rule [expr {[llength [lsearch -all $lines *FAIL]] == 0}] "every channel within $tolerance um of its plan width"
finish "channel report"
