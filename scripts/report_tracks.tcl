# =============================================================================
# report_tracks.tcl  Free bus-layer tracks over the partitions
# =============================================================================

source scripts/report_load.tcl

source scripts/bus_windows.tcl

proc overlap {low0 high0 low1 high1} {
    expr {$low0 < $high1 && $low1 < $high0}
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
        lappend blocked [list [expr {$y0 + $low - $spacing}] [expr {$y0 + $high + $spacing}] view]
    }
    if {$low_edge < [$master getHeight]} {
        incr windows
    }
    foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1 owner
        if {[overlap $sx0 $sx1 [$box xMin] [$box xMax]] && [overlap $sy0 $sy1 [$box yMin] [$box yMax]]} {
            lappend blocked [list [expr {$sy0 - $spacing}] [expr {$sy1 + $spacing}] $owner]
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
            if {$y + $half > [lindex $interval 0] && $y - $half < [lindex $interval 1]} {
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

# =============================================================================
# Windows across the level
# =============================================================================

# A window serves a chip bus only from die edge to die edge, because the
# level's abstract blocks the layers above and below it over the whole die.
set between [lsort [lmap region $regions {
    if {[lindex $region 2] in [lmap inst $partitions {$inst getName}]} continue
    lindex $region 2
}]]
set region_closed [dict create]
set run_lines {}
set through 0
foreach y $window_tracks {
    set pieces [open_pieces $y]
    if {$pieces eq [list [list [$die xMin] [$die xMax]]]} {
        incr through
        continue
    }
    set owners {}
    set places {}
    foreach closure [dict get $closures $y] {
        lassign $closure x0 x1 owner
        lappend owners $owner
        foreach name [region_of $x0 $x1] {
            lappend places $name
            dict lappend region_closed $name $y
        }
    }
    set places [lsort -unique $places]
    if {$places eq $between} {
        set places [list "every channel and margin"]
    }
    lappend run_lines [format "%9.3f  %-26s %s" [expr {$y / 1000.0}] [join $places ", "] [join [lsort -unique $owners] ", "]]
}

set region_lines {}
foreach region $regions {
    lassign $region low high name
    set count [expr {[dict exists $region_closed $name] ? [llength [lsort -unique [dict get $region_closed $name]]] : 0}]
    lappend region_lines [format "%-24s %9.3f %9.3f %7d" $name [expr {$low / 1000.0}] [expr {$high / 1000.0}] $count]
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

puts "$bus_layer windows across $level, die edge to die edge"
puts ""
puts [format "%-24s %9s %9s %7s" Region "From (um)" "To (um)" Closed]
puts [join $region_lines \n]
puts ""
if {[llength $run_lines]} {
    puts "Closed windows:"
    puts ""
    puts [format "%9s  %-26s %s" "Track (um)" "Closed in" "Closed by"]
    puts [join [lrange $run_lines 0 99] \n]
    if {[llength $run_lines] > 100} {
        puts "and [expr {[llength $run_lines] - 100}] more"
    }
    puts ""
}
rule [expr {[llength $partitions] > 0}] "[llength $partitions] partitions found"
rule [expr {[llength $window_tracks] > 0 && $through == [llength $window_tracks]}] \
    "$through of [llength $window_tracks] windows open from die edge to die edge"
finish "bus track report"
