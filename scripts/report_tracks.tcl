# =============================================================================
# report_tracks.tcl  Free bus-layer tracks over the partitions
# =============================================================================

source scripts/report_load.tcl

# The bus layer and share belong to the partition's settings, which are
# read in an interpreter of their own so that they leave the top's alone.
set settings [interp create]
$settings eval [list source flow/[lindex $block_masters 0].cfg.tcl]
set bus_layer [$settings eval set bus_layer]
set bus_share [$settings eval set bus_share]
interp delete $settings

set layer   [$tech findLayer $bus_layer]
set half    [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set pitch   [$layer getPitchY]
set grid    [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
    puts "FAIL  no $bus_layer track grid in $database"
    exit 1
}
set tracks [lsort -integer [$grid getGridY]]

proc overlap {low0 high0 low1 high1} {
    expr {$low0 < $high1 && $low1 < $high0}
}

# =============================================================================
# Shapes on the bus layer
# =============================================================================

# {xMin yMin xMax yMax} of the top's own shapes: obstructions, supply
# straps, pins and routed wires
set shapes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "top obstruction"]
    }
}
set strap_count 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "strap of [$net getName]"]
                incr strap_count
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "pin [$bterm getName]"]
            }
        }
    }
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        lappend partitions $inst
    }
}

set wire_count 0
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "wire of [$net getName]"]
            incr wire_count
        }
    }
}

# =============================================================================
# Tracks over each partition
# =============================================================================

# A track serves a bus when a wire of the minimum width on it keeps the
# minimum spacing to every shape, the partition's own obstructions and
# supply pins included, across the full width of the partition.
set lines  {}
set closed {}
foreach inst $partitions {
    set box    [$inst getBBox]
    set master [$inst getMaster]
    if {[$inst getOrient] ne "R0"} {
        lappend lines [format "%-10s is [$inst getOrient], only R0 is read  FAIL" [$inst getName]]
        incr failures
        continue
    }
    set y0 [$box yMin]

    set blocked {}
    set windows 0
    set low_edge 0
    set local {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $layer} {
            lappend local [list [$obstruction yMin] [$obstruction yMax]]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq $layer} {
                    lappend local [list [$geometry yMin] [$geometry yMax]]
                }
            }
        }
    }
    foreach interval [lsort -integer -index 0 $local] {
        lassign $interval low high
        if {$low > $low_edge} {
            incr windows
        }
        set low_edge [expr {max($low_edge, $high)}]
        lappend blocked [list [expr {$y0 + $low}] [expr {$y0 + $high}] view]
    }
    if {$low_edge < [$master getHeight]} {
        incr windows
    }
    foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1 owner
        if {[overlap $sx0 $sx1 [$box xMin] [$box xMax]] && [overlap $sy0 $sy1 [$box yMin] [$box yMax]]} {
            lappend blocked [list $sy0 $sy1 $owner]
        }
    }

    set total 0
    set free  0
    foreach y $tracks {
        if {$y < [$box yMin] || $y > [$box yMax]} continue
        incr total
        set clear 1
        set owners {}
        foreach interval $blocked {
            if {$y + $half + $spacing > [lindex $interval 0] && $y - $half - $spacing < [lindex $interval 1]} {
                set clear 0
                lappend owners [lindex $interval 2]
            }
        }
        incr free $clear

        # A window track that the top closes is listed with what closes it.
        if {!$clear && "view" ni $owners} {
            lappend closed [format "%-10s track at y %.3f um closed by %s" [$inst getName] [expr {$y / 1000.0}] [join [lsort -unique $owners] ", "]]
        }
    }
    set wanted [expr {int(ceil($total / double($bus_share)))}]
    set offset [expr {($y0 - [lindex $tracks 0]) % $pitch}]
    set ok [expr {$free >= $wanted}]
    if {!$ok} {
        incr failures
    }
    lappend lines [format "%-10s %7d %8d %7d %7d %7d  %s" [$inst getName] $total $windows $free $wanted $offset [expr {$ok ? "pass" : "FAIL"}]]
}

puts "$bus_layer tracks over the partitions of $level"
puts ""
puts [format "%-10s %7s %8s %7s %7s %7s  %s" Instance Tracks Windows Free Wanted Offset Result]
puts [join $lines \n]
puts ""
puts "Windows are the gaps that the partition's view leaves on $bus_layer. Free tracks keep"
puts "[expr {$half * 2}] nm of width and [expr {$spacing}] nm of spacing to every shape. Offset is the partition"
puts "origin less the nearest top track below it, in nm, against a pitch of $pitch nm."
puts "The top's own shapes read: $strap_count supply straps, $wire_count routed wire segments."
puts ""
if {[llength $closed]} {
    puts "Window tracks closed by the top's shapes:"
    puts [join [lrange $closed 0 19] \n]
    if {[llength $closed] > 20} {
        puts "and [expr {[llength $closed] - 20}] more"
    }
    puts ""
}
rule [expr {[llength $partitions] > 0}] "[llength $partitions] partitions found"
finish "bus track report"
