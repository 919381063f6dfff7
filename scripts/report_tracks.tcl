# =============================================================================
# report_tracks.tcl  Bus-layer windows on the spacing rule
# =============================================================================

source scripts/report_load.tcl

# The partition reads its own settings as the level of its windows, so
# bus_windows.tcl finds no partition and only gathers the level's shapes.
set partition_level [expr {[llength $block_masters] == 0}]
if {$partition_level} {
    set block_masters [list $design]
}
source scripts/bus_windows.tcl
source scripts/window_rule.tcl

set fills [fill_shapes]
lappend shapes {*}$fills

proc overlap {low0 high0 low1 high1} {
    expr {$low0 < $high1 && $low1 < $high0}
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# The shape that comes nearest breaking the rule, and how many more break it
proc worst {breakers} {
    set breakers [lsort -integer -index 0 [lmap breaker $breakers {
        lassign $breaker gap spacing owner
        list [expr {$gap - $spacing}] $gap $spacing $owner
    }]]
    lassign [lindex $breakers 0] margin gap spacing owner
    set owners [lsort -unique [lmap breaker $breakers {lindex $breaker 3}]]
    set more [expr {[llength $owners] > 1 ? " and [expr {[llength $owners] - 1}] more" : ""}]
    list [rule_nm $gap] [rule_nm $spacing] "$owner$more"
}

set kinds {
    "strap via of" "strap via pad"
    "strap of"     "supply strap"
    "pin "         "pin"
    "wire of"      "routed wire"
    "via of"       "via pad"
    "fill"         "fill"
    "obstruction"  "obstruction"
}
proc kind {owner} {
    foreach {prefix name} $::kinds {
        if {[string first $prefix $owner] == 0} {
            return $name
        }
    }
    return other
}

puts "$bus_layer windows of $level on the spacing rule"
puts ""
puts "Rules read from the technology:"
foreach line [rule_lines] {
    puts "  $line"
}
puts ""

if {$partition_level} {
    # =========================================================================
    # Windows of the partition
    # =========================================================================

    # Window obstructions are the layer's minimum width across the die. Every
    # other shape on the layer is judged, other obstructions included.
    set windows {}
    set judged  {}
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1 owner
        if {$owner eq "top obstruction"} {
            if {$y1 - $y0 == 2 * $half && $x0 <= [$die xMin] && $x1 >= [$die xMax]} {
                lappend windows [expr {($y0 + $y1) / 2}]
                continue
            }
            set owner obstruction
        }
        lappend judged [list $x0 $y0 $x1 $y1 $owner]
    }
    set windows [lsort -integer -unique $windows]
    set off_grid [llength [lmap y $windows {if {[lsearch -integer -sorted $tracks $y] < 0} {set y} else continue}]]

    # track -> {gap spacing owner} of each shape that breaks the rule on it
    set broken [dict create]
    set kind_windows [dict create]
    set kind_shapes  [dict create]
    foreach shape $judged {
        lassign $shape x0 y0 x1 y1 owner
        set hits [broken_tracks $tracks $x0 $y0 $x1 $y1]
        foreach y $hits {
            dict lappend broken $y [list {*}[rule_gap $y $x0 $y0 $x1 $y1] $owner]
        }
        set on_windows [lmap y $hits {if {[lsearch -integer -sorted $windows $y] >= 0} {set y} else continue}]
        if {[llength $on_windows]} {
            dict incr kind_shapes [kind $owner]
            foreach y $on_windows {
                dict set kind_windows [kind $owner] $y 1
            }
        }
    }

    set kept {}
    set breaking {}
    foreach y $windows {
        if {[dict exists $broken $y]} {
            lappend breaking $y
        } else {
            lappend kept $y
        }
    }
    set free 0
    foreach y $tracks {
        if {![dict exists $broken $y] && [lsearch -integer -sorted $windows $y] < 0} {
            incr free
        }
    }
    set wanted [expr {int(ceil([llength $tracks] / double($bus_share)))}]
    set ok [expr {[llength $kept] >= $wanted}]

    puts [format "%7s %8s %7s %7s %7s  %s" Tracks Windows Kept Broken Wanted Result]
    puts [format "%7d %8d %7d %7d %7d  %s" [llength $tracks] [llength $windows] [llength $kept] [llength $breaking] $wanted [expr {$ok ? "pass" : "FAIL"}]]
    puts ""
    puts "Windows are the $bus_layer obstructions of the minimum width across the die. A window is kept"
    puts "when a chip wire of that width on it keeps the rule from every other shape:"
    puts "[llength $judged] shapes read ($strap_count supply straps, $wire_count routed wire segments, [llength $fills] fill)."
    puts "$free tracks that are no window keep the rule as well."
    puts ""

    if {[llength $breaking]} {
        puts "Windows broken by kind of shape:"
        puts ""
        puts [format "%-16s %8s %7s" Kind Windows Shapes]
        foreach kind [lsort [dict keys $kind_windows]] {
            puts [format "%-16s %8d %7d" $kind [dict size [dict get $kind_windows $kind]] [dict get $kind_shapes $kind]]
        }
        puts ""
        puts "Windows that break the rule, each with its nearest shape. A negative gap is an overlap."
        puts ""
        puts [format "%10s %8s %8s  %s" "Track (um)" "Gap (nm)" "Needed" "Shape"]
        foreach y [lrange $breaking 0 19] {
            lassign [worst [dict get $broken $y]] gap spacing owner
            puts [format "%10.3f %8d %8d  %s" [um $y] $gap $spacing $owner]
        }
        if {[llength $breaking] > 20} {
            puts "and [expr {[llength $breaking] - 20}] more"
        }
        puts ""
    }

    rule [expr {$off_grid == 0}] "every window centred on a $bus_layer track, $off_grid off the grid"
    rule [expr {[llength $windows] > 0 && $ok}] \
        "[llength $kept] of [llength $windows] windows keep the spacing rule, $wanted wanted"
    finish "bus track report"
}

# =============================================================================
# Tracks over each partition
# =============================================================================

# A window over a partition is a track on which a chip wire across the
# partition keeps the rule from the partition's view. It stays free when it
# keeps the rule from the top's shapes over the partition as well.
set lines  {}
set closed {}
set wanted 0
foreach inst $partitions {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        lappend lines [format "%-10s is [$inst getOrient], only R0 is read  FAIL" [$inst getName]]
        incr failures
        continue
    }
    set inside [lmap y $tracks {if {$y >= [$box yMin] && $y <= [$box yMax]} {set y} else continue}]

    set view_broken [dict create]
    foreach shape [view_shapes $inst] {
        lassign $shape x0 y0 x1 y1
        foreach y [broken_tracks $inside $x0 $y0 $x1 $y1] {
            dict set view_broken $y 1
        }
    }
    set windows [lmap y $inside {if {[dict exists $view_broken $y]} continue else {set y}}]

    set top_broken [dict create]
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1 owner
        if {![overlap $x0 $x1 [$box xMin] [$box xMax]]} continue
        foreach y [broken_tracks $windows $x0 $y0 $x1 $y1] {
            dict lappend top_broken $y $owner
        }
    }

    set free 0
    foreach y $windows {
        if {[dict exists $top_broken $y]} {
            lappend closed [format "%-10s track at y %.3f um closed by %s" [$inst getName] [um $y] [join [lsort -unique [dict get $top_broken $y]] ", "]]
        } else {
            incr free
        }
    }
    set share [expr {int(ceil([llength $inside] / double($bus_share)))}]
    set wanted [expr {max($wanted, $share)}]
    set offset [expr {([$box yMin] - [lindex $tracks 0]) % $pitch}]
    set ok [expr {$free >= $share}]
    if {!$ok} {
        incr failures
    }
    lappend lines [format "%-10s %7d %8d %7d %7d %7d  %s" [$inst getName] [llength $inside] [llength $windows] $free $share $offset [expr {$ok ? "pass" : "FAIL"}]]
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
set names [lsort [lmap inst $partitions {$inst getName}]]
set everywhere [lsort [lmap region $regions {lindex $region 2}]]

# Shapes of a view that every partition shows alike are named once.
proc every_partition {owners} {
    set count [llength $::names]
    set alike [dict create]
    foreach owner $owners {
        if {[regexp {^(.+ of )(\S+)$} $owner -> shape name] && $name in $::names} {
            dict lappend alike $shape $owner
        }
    }
    set found {}
    foreach owner $owners {
        if {[regexp {^(.+ of )(\S+)$} $owner -> shape name] && $name in $::names && [llength [dict get $alike $shape]] == $count} {
            lappend found "${shape}every partition"
        } else {
            lappend found $owner
        }
    }
    lsort -unique $found
}

set rule_closed [rule_closures]
set region_closed [dict create]
set run_lines {}
set through 0
foreach y $window_tracks {
    set closures [dict get $rule_closed $y]
    if {![llength $closures]} {
        incr through
        continue
    }
    set owners {}
    set places {}
    foreach closure $closures {
        lassign $closure x0 x1 owner
        lappend owners $owner
        foreach name [region_of $x0 $x1] {
            lappend places $name
            dict set region_closed $name $y 1
        }
    }
    set places [lsort -unique $places]
    if {$places eq $between} {
        set places [list "every channel and margin"]
    } elseif {$places eq $everywhere} {
        set places [list "the whole row"]
    } elseif {$places eq $names} {
        set places [list "every partition"]
    }
    lappend run_lines [format "%9.3f  %-26s %s" [um $y] [join $places ", "] [join [every_partition [lsort -unique $owners]] ", "]]
}

set region_lines {}
foreach region $regions {
    lassign $region low high name
    set count [expr {[dict exists $region_closed $name] ? [dict size [dict get $region_closed $name]] : 0}]
    lappend region_lines [format "%-24s %9.3f %9.3f %7d" $name [um $low] [um $high] $count]
}

puts "$bus_layer tracks over the partitions of $level"
puts ""
puts [format "%-10s %7s %8s %7s %7s %7s  %s" Instance Tracks Windows Free Wanted Offset Result]
puts [join $lines \n]
puts ""
puts "Windows are the tracks on which a chip wire of the minimum width keeps the rule"
puts "from the partition's view, and free windows keep it from the top's shapes too."
puts "Offset is the partition origin less the nearest top track below it, in nm,"
puts "against a pitch of $pitch nm. The top's own shapes read: $strap_count supply straps,"
puts "$wire_count routed wire segments, [llength $fills] fill."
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
puts "Windows are the tracks that the partitions' views leave [expr {$half * 2 + $spacing * 2}] nm open around."
puts "A window is closed wherever a shape of the top or of a view breaks the rule."
puts ""
puts [format "%-24s %9s %9s %7s" Region "From (um)" "To (um)" Closed]
puts [join $region_lines \n]
puts ""
if {[llength $run_lines]} {
    puts "Closed windows:"
    puts ""
    puts [format "%9s  %-26s %s" "Track (um)" "Closed in" "Closed by"]
    puts [join $run_lines \n]
    puts ""
}
rule [expr {[llength $partitions] > 0}] "[llength $partitions] partitions found"
set stale [stale_views]
rule [expr {![llength $stale]}] "the database's partition views show the $bus_layer shapes of VIEWS_DIR[expr {[llength $stale] ? ", not [join $stale {, }]" : ""}]"
rule [expr {[llength $window_tracks] >= max($wanted, 1) && $through == [llength $window_tracks]}] \
    "$through of [llength $window_tracks] windows open from die edge to die edge, $wanted wanted"
finish "bus track report"
