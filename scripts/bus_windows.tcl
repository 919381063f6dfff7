# =============================================================================
# bus_windows.tcl  Partition bus windows across the top
# =============================================================================
# Sourced after a database is read. Expects block, tech and block_masters.

# The bus layer belongs to the partition's settings, which are read in an
# interpreter of their own so that they leave the top's alone.
set settings [interp create]
$settings eval [list source flow/[lindex $block_masters 0].cfg.tcl]
set bus_layer [$settings eval set bus_layer]
set bus_share [$settings eval set bus_share]
interp delete $settings

set layer   [$tech findLayer $bus_layer]
set half    [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set pitch   [$layer getPitchY]
set die     [$block getDieArea]

proc via_boxes {via origin owner} {
    set found {}
    lassign $origin x y
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $::layer} continue
        lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner]
    }
    return $found
}

# =============================================================================
# Shapes of the level on the bus layer
# =============================================================================

# {xMin yMin xMax yMax owner} of the level's own shapes:
# obstructions, supply straps, pins, routed wires and the bus layer's pads
# of their vias
set shapes {}
set strap_count 0
set wire_count  0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "top obstruction"]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes {*}[via_boxes $via [$box getViaXY] "strap via of [$net getName]"]
            } elseif {[$box getTechLayer] eq $layer} {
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

set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes {*}[via_boxes $via [$shape getViaXY] "via of [$net getName]"]
                continue
            }
            if {[$shape getTechLayer] ne $layer} continue
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] "wire of [$net getName]"]
            incr wire_count
        }
    }
}

# =============================================================================
# Partitions and their views
# =============================================================================

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]

# y intervals at the level of the view's shapes on the bus layer, R0 only
proc view_intervals {inst} {
    set y0 [[$inst getBBox] yMin]
    set master [$inst getMaster]
    set found {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $::layer} {
            lappend found [list [expr {$y0 + [$obstruction yMin]}] [expr {$y0 + [$obstruction yMax]}]]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq $::layer} {
                    lappend found [list [expr {$y0 + [$geometry yMin]}] [expr {$y0 + [$geometry yMax]}]]
                }
            }
        }
    }
    lsort -integer -index 0 $found
}

# A window track lies within a partition and clears the partition's view
# by the minimum spacing.
proc window_tracks {inst tracks} {
    set box [$inst getBBox]
    set views [view_intervals $inst]
    set found {}
    foreach y $tracks {
        if {$y < [$box yMin] || $y > [$box yMax]} continue
        set clear 1
        foreach interval $views {
            if {$y + $::half + $::spacing > [lindex $interval 0] && $y - $::half - $::spacing < [lindex $interval 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend found $y
        }
    }
    return $found
}

# Regions along a window from west to east: the margins, the partitions
# and the channels between them
proc regions {} {
    set found {}
    set x [$::die xMin]
    set name "west margin"
    foreach inst $::partitions {
        set box [$inst getBBox]
        if {[$box xMin] > $x} {
            lappend found [list $x [$box xMin] $name]
        }
        lappend found [list [$box xMin] [$box xMax] [$inst getName]]
        set x [$box xMax]
        set name "channel [$inst getName]"
    }
    if {$x < [$::die xMax]} {
        lappend found [list $x [$::die xMax] "east margin"]
    }

    # channels take the names of both neighbours
    set named {}
    foreach region $found next [lrange $found 1 end] {
        lassign $region low high name
        if {[string match "channel *" $name]} {
            append name "-" [lindex $next 2]
        }
        lappend named [list $low $high $name]
    }
    return $named
}

proc region_of {x0 x1} {
    set names {}
    foreach region $::regions {
        lassign $region low high name
        if {$x0 < $high && $x1 > $low} {
            lappend names $name
        }
    }
    return $names
}

# =============================================================================
# Runs of the windows across the level
# =============================================================================

set grid [$block findTrackGrid $layer]
if {$grid eq "NULL"} {
    puts "FAIL  no $bus_layer track grid in the database"
    exit 1
}
set tracks [lsort -integer [$grid getGridY]]
set regions [regions]

# window track -> partitions that keep it
set window_partitions [dict create]
foreach inst $partitions {
    foreach y [window_tracks $inst $tracks] {
        dict lappend window_partitions $y [$inst getName]
    }
}
set window_tracks [lsort -integer [dict keys $window_partitions]]

# window track -> {xMin xMax owner} of what closes it. A partition closes
# the windows that its own view blocks.
set closures [dict create]
foreach y $window_tracks {
    dict set closures $y {}
    foreach inst $partitions {
        if {[$inst getName] ni [dict get $window_partitions $y]} {
            set box [$inst getBBox]
            if {$y >= [$box yMin] && $y <= [$box yMax]} {
                dict lappend closures $y [list [$box xMin] [$box xMax] "view of [$inst getName]"]
            }
        }
    }
}
foreach shape $shapes {
    lassign $shape x0 y0 x1 y1 owner
    set low  [lsearch -integer -sorted -bisect $window_tracks [expr {$y0 - $half - $spacing}]]
    set high [lsearch -integer -sorted -bisect $window_tracks [expr {$y1 + $half + $spacing}]]
    for {set index [expr {max($low, 0)}]} {$index <= $high} {incr index} {
        set y [lindex $window_tracks $index]
        if {$y + $half + $spacing > $y0 && $y - $half - $spacing < $y1} {
            dict lappend closures $y [list $x0 $x1 $owner]
        }
    }
}

# Open pieces {xMin xMax} of a window track across the die
proc open_pieces {y} {
    set pieces {}
    set x [$::die xMin]
    foreach closure [lsort -integer -index 0 [dict get $::closures $y]] {
        lassign $closure low high
        if {$low > $x} {
            lappend pieces [list $x $low]
        }
        set x [expr {max($x, $high)}]
    }
    if {$x < [$::die xMax]} {
        lappend pieces [list $x [$::die xMax]]
    }
    return $pieces
}
