# =============================================================================
# window_rule.tcl  Bus-layer spacing rule for chip wires on windows
# =============================================================================
# Sourced with layer and half set (bus_windows.tcl sets both).

# A chip wire of the layer's minimum width runs the whole way across the
# level on the window track. Every shape of the level keeps from it the
# spacing that the technology's table gives for the wider of the two and
# their parallel run, and never less than the layer's minimum.

# Some builds of the database have no query for a two-widths table. There
# the table cannot be ruled out, and rule_lines says so.
if {[catch {$layer hasTwoWidthsSpacingRules} two_widths]} {
    set two_widths unknown
} elseif {$two_widths} {
    puts "FAIL  [$layer getName] has a two-widths spacing table, which the window rule does not read"
    exit 1
}
set rule_width   [$layer getWidth]
set rule_minimum [$layer getSpacing]

proc rule_spacing {x0 y0 x1 y1} {
    set width [expr {max(min($x1 - $x0, $y1 - $y0), $::rule_width)}]
    set spacing $::rule_minimum
    if {[$::layer hasV55SpacingRules]} {
        set spacing [expr {max($spacing, [$::layer findV55Spacing $width [expr {$x1 - $x0}]])}]
    }
    return $spacing
}

# Largest spacing the table can ask, for a band around each window
proc rule_reach {} {
    set spacing $::rule_minimum
    if {[$::layer hasV55SpacingRules]} {
        set spacing [expr {max($spacing, [$::layer findV55Spacing 1000000000 1000000000])}]
    }
    return $spacing
}
set rule_band [expr {$half + [rule_reach]}]

proc breaks_rule {y x0 y0 x1 y1} {
    set spacing [rule_spacing $x0 $y0 $x1 $y1]
    expr {$y0 < $y + $::half + $spacing && $y1 > $y - $::half - $spacing}
}

# Window tracks among the sorted tracks that a shape breaks the rule on
proc broken_tracks {tracks x0 y0 x1 y1} {
    set low  [lsearch -integer -sorted -bisect $tracks [expr {$y0 - $::rule_band}]]
    set high [lsearch -integer -sorted -bisect $tracks [expr {$y1 + $::rule_band}]]
    set found {}
    for {set index [expr {max($low, 0)}]} {$index <= $high} {incr index} {
        set y [lindex $tracks $index]
        if {[breaks_rule $y $x0 $y0 $x1 $y1]} {
            lappend found $y
        }
    }
    return $found
}

# Edge distance {gap spacing} from the chip wire on track y to a shape, and
# the spacing that the shape must keep. An overlap gives a negative gap.
proc rule_gap {y x0 y0 x1 y1} {
    set gap [expr {max($y0 - $y - $::half, $y - $::half - $y1)}]
    list $gap [rule_spacing $x0 $y0 $x1 $y1]
}

proc rule_nm {value} {
    expr {round($value * 1000.0 / [$::tech getDbUnitsPerMicron])}
}

# Rules as read from the technology, for report headers
proc rule_lines {} {
    set lines [list [format "%s minimum width %d nm, minimum spacing %d nm" \
        [$::layer getName] [rule_nm $::rule_width] [rule_nm $::rule_minimum]]]
    if {[$::layer hasV55SpacingRules]} {
        lassign [$::layer getV55SpacingWidthsAndLengths] widths lengths
        lappend lines "spacing table, parallel run length from [join [lmap length $lengths {rule_nm $length}] {, }] nm:"
        foreach width $widths row [$::layer getV55SpacingTable] {
            lappend lines [format "  width from %4d nm  spacing %s nm" [rule_nm $width] [join [lmap spacing $row {rule_nm $spacing}] {, }]]
        }
    } else {
        lappend lines "no spacing table"
    }
    if {$::two_widths eq "unknown"} {
        lappend lines "two-widths table not queried, the database gives no query for it"
    }
    lappend lines [format "keep band %d nm either side of a window track" [rule_nm $::rule_band]]
    return $lines
}

proc fill_shapes {} {
    set found {}
    foreach fill [$::block getFills] {
        if {[$fill getTechLayer] ne $::layer} continue
        set rect [$fill getRect]
        lappend found [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill]
    }
    return $found
}

# =============================================================================
# Closures at a level that holds partitions
# =============================================================================
# After bus_windows.tcl: the closures of each window track are found again on
# the rule, from the level's own shapes and from every shape of the
# partitions' views on the layer (R0 only, as bus_windows.tcl reads them).

proc view_shapes {inst} {
    set box [$inst getBBox]
    master_shapes [$inst getMaster] [$box xMin] [$box yMin] [$inst getName]
}

# Obstructions and pin shapes of a master on the layer, at origin x0 y0
proc master_shapes {master x0 y0 name} {
    set found {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $::layer} {
            lappend found [list [expr {$x0 + [$obstruction xMin]}] [expr {$y0 + [$obstruction yMin]}] \
                [expr {$x0 + [$obstruction xMax]}] [expr {$y0 + [$obstruction yMax]}] "view of $name"]
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq $::layer} {
                    lappend found [list [expr {$x0 + [$geometry xMin]}] [expr {$y0 + [$geometry yMin]}] \
                        [expr {$x0 + [$geometry xMax]}] [expr {$y0 + [$geometry yMax]}] "pin [$mterm getName] of $name"]
                }
            }
        }
    }
    return $found
}

# A database keeps the partition views that it was built with, and reads
# no VIEWS_DIR. The views there are read beside it under a name of their
# own (the library takes the file's name) and must show the same shapes on
# the layer. Returns the masters that differ, or have no view to read.
proc stale_views {} {
    set folder [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build"}]
    set held [dict create]
    foreach inst $::partitions {
        dict set held [[$inst getMaster] getName] [$inst getMaster]
    }
    set stale {}
    dict for {master kept} $held {
        set file $folder/$master/abstract/$master.lef
        if {![file exists $file]} {
            lappend stale "$master ($file missing)"
            continue
        }
        set before [[ord::get_db] getLibs]
        set channel [file tempfile copy ${master}_views.lef]
        set source [open $file]
        fcopy $source $channel
        close $source
        close $channel
        read_lef $copy
        file delete $copy
        set read NULL
        foreach library [[ord::get_db] getLibs] {
            if {$library ni $before && [$library findMaster $master] ne "NULL"} {
                set read [$library findMaster $master]
            }
        }
        if {$read eq "NULL" || [lsort [master_shapes $read 0 0 $master]] ne [lsort [master_shapes $kept 0 0 $master]]} {
            lappend stale "$master ($file)"
        }
    }
    return $stale
}

proc rule_closures {} {
    set found [dict create]
    foreach y $::window_tracks {
        dict set found $y {}
    }
    set all $::shapes
    foreach inst $::partitions {
        lappend all {*}[view_shapes $inst]
    }
    foreach shape $all {
        lassign $shape x0 y0 x1 y1 owner
        foreach y [broken_tracks $::window_tracks $x0 $y0 $x1 $y1] {
            dict lappend found $y [list $x0 $x1 $owner]
        }
    }
    return $found
}
