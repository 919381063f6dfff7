# =============================================================================
# abstract_windows.tcl  Abstract bus-layer obstructions on the spacing rule
# =============================================================================

source scripts/report_load.tcl

# The partition reads its own settings as the level of its windows, as in
# report_tracks.tcl.
set partition_level [expr {[llength $block_masters] == 0}]
if {$partition_level} {
    set block_masters [list $design]
}
source scripts/bus_windows.tcl
source scripts/window_rule.tcl
lappend shapes {*}[fill_shapes]

set lef_in  $::env(LEF_IN)
set lef_out $::env(LEF_OUT)

if {!$partition_level} {
    set stale [stale_views]
    rule [expr {![llength $stale]}] "the database's partition views show the $bus_layer shapes of VIEWS_DIR[expr {[llength $stale] ? ", not [join $stale {, }]" : ""}]"
}

proc overlap {low0 high0 low1 high1} {
    expr {$low0 < $high1 && $low1 < $high0}
}

# =============================================================================
# Windows and the level's shapes
# =============================================================================

# The partition's windows are its obstructions of the minimum width across
# the die, each open across it. At the top a window is open in the pieces
# where no shape of the top or of a view breaks the rule.
set pieces [dict create]
set real {}
if {$partition_level} {
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1 owner
        if {$owner eq "top obstruction" && $y1 - $y0 == 2 * $half && $x0 <= [$die xMin] && $x1 >= [$die xMax]} {
            dict set pieces [expr {($y0 + $y1) / 2}] [list [list [$die xMin] [$die xMax]]]
            continue
        }
        lappend real $shape
    }
} else {
    set real $shapes
    foreach inst $partitions {
        lappend real {*}[view_shapes $inst]
    }
    dict for {y closures} [rule_closures] {
        set open {}
        set x [$die xMin]
        foreach closure [lsort -integer -index 0 $closures] {
            lassign $closure low high
            if {$low > $x} {
                lappend open [list $x $low]
            }
            set x [expr {max($x, $high)}]
        }
        if {$x < [$die xMax]} {
            lappend open [list $x [$die xMax]]
        }
        dict set pieces $y $open
    }
}
set windows [lsort -integer [dict keys $pieces]]
set through 0
dict for {y open} $pieces {
    if {$open eq [list [list [$die xMin] [$die xMax]]]} {
        incr through
    }
}

# Shape lies in the keep band of an open piece of a window
proc in_open {x0 y0 x1 y1} {
    set low  [lsearch -integer -sorted -bisect $::windows [expr {$y0 - $::rule_band}]]
    set high [lsearch -integer -sorted -bisect $::windows [expr {$y1 + $::rule_band}]]
    for {set index [expr {max($low, 0)}]} {$index <= $high} {incr index} {
        set y [lindex $::windows $index]
        if {![overlap $y0 $y1 [expr {$y - $::rule_band}] [expr {$y + $::rule_band}]]} continue
        foreach piece [dict get $::pieces $y] {
            if {[overlap $x0 $x1 {*}$piece]} {
                return 1
            }
        }
    }
    return 0
}

# =============================================================================
# Obstruction of the bus layer
# =============================================================================

# The die is blocked but for the keep bands of the open pieces, cut into
# slabs between the bands' edges. Slabs that block alike are merged.
set open {}
dict for {y spans} $pieces {
    foreach span $spans {
        lassign $span x0 x1
        lappend open [list $x0 [expr {$y - $rule_band}] $x1 [expr {$y + $rule_band}]]
    }
}
set edges [list [$die yMin] [$die yMax]]
foreach piece $open {
    lappend edges [expr {max([lindex $piece 1], [$die yMin])}] [expr {min([lindex $piece 3], [$die yMax])}]
}
set edges [lsort -integer -unique $edges]

set strip_spans [dict create]
foreach piece $open {
    lassign $piece x0 y0 x1 y1
    set first [lsearch -integer -sorted -exact $edges [expr {max($y0, [$die yMin])}]]
    set last  [lsearch -integer -sorted -exact $edges [expr {min($y1, [$die yMax])}]]
    for {set index $first} {$index < $last} {incr index} {
        dict lappend strip_spans $index [list $x0 $x1]
    }
}

set slabs {}
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set low  [lindex $edges $index]
    set high [lindex $edges $index+1]
    set spans [expr {[dict exists $strip_spans $index] ? [dict get $strip_spans $index] : {}}]
    set blocked {}
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {$x0 > $x} {
            lappend blocked [list $x $x0]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
        lappend blocked [list $x [$die xMax]]
    }
    if {[llength $slabs] && [lindex $slabs end 2] eq $blocked && [lindex $slabs end 1] == $low} {
        lset slabs end 1 $high
    } else {
        lappend slabs [list $low $high $blocked]
    }
}

# Real shapes in the open bands keep their own extent. The level's own
# pins, and the straps and pads that lie within them, stay in the PIN
# sections only, because an obstruction over a pin would close it to the
# router.
set pins {}
foreach shape $real {
    if {[regexp {^pin \S+$} [lindex $shape 4]]} {
        lappend pins $shape
    }
}
proc in_pin {x0 y0 x1 y1} {
    foreach pin $::pins {
        lassign $pin px0 py0 px1 py1
        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
            return 1
        }
    }
    return 0
}
set kept [dict create]
foreach shape $real {
    lassign $shape x0 y0 x1 y1 owner
    if {[in_open $x0 $y0 $x1 $y1] && ![in_pin $x0 $y0 $x1 $y1]} {
        dict lappend kept [list $y0 $y1] [list $x0 $x1]
    }
}
set real_rects {}
dict for {band spans} $kept {
    lassign $band y0 y1
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    foreach span $merged {
        lappend real_rects [list [lindex $span 0] $y0 [lindex $span 1] $y1]
    }
}
set real_rects [lsort -integer -index 1 $real_rects]

proc microns {value} {
    set text [format "%.3f" [expr {$value / double($::dbu)}]]
    string trimright [string trimright $text 0] .
}

set rects {}
set slab_count 0
foreach slab $slabs {
    lassign $slab low high blocked
    foreach span $blocked {
        lappend rects "     RECT  [microns [lindex $span 0]] [microns $low] [microns [lindex $span 1]] [microns $high] ;"
        incr slab_count
    }
}
foreach rect $real_rects {
    lappend rects "     RECT  [join [lmap value $rect {microns $value}] { }] ;"
}

# =============================================================================
# Abstract
# =============================================================================

# The flow's abstract is kept but for the bus layer's obstructions.
set file [open $lef_in]
set lines [split [read $file] \n]
close $file

set out {}
set in_obs 0
set in_bus 0
set replaced 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set in_bus [expr {$name eq $bus_layer}]
        if {$in_bus} {
            lappend out $line {*}$rects
            incr replaced
            continue
        }
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set in_bus 0
    }
    if {!$in_bus} {
        lappend out $line
    }
}
rule [expr {$replaced == 1}] "$bus_layer obstructions of $lef_in found once"
if {$replaced != 1} {
    finish "abstract windows"
}
file mkdir [file dirname $lef_out]
set file [open $lef_out.tmp w]
puts -nonewline $file [join $out \n]
close $file

# =============================================================================
# Written abstract on the rule
# =============================================================================

# The written abstract is read back, and every open piece of a window must
# keep the rule from each of its shapes on the bus layer, pins included.
read_lef $lef_out.tmp
set master NULL
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $design]
    if {$found ne "NULL"} {
        set master $found
    }
}
set breaks [dict create]
if {$master ne "NULL"} {
    foreach shape [master_shapes $master [$die xMin] [$die yMin] [file tail $lef_out]] {
        lassign $shape x0 y0 x1 y1 owner
        foreach y [broken_tracks $windows $x0 $y0 $x1 $y1] {
            foreach piece [dict get $pieces $y] {
                if {[overlap $x0 $x1 {*}$piece]} {
                    dict lappend breaks $y [list $x0 $y0 $x1 $y1 $owner]
                    break
                }
            }
        }
    }
}
rule [expr {$master ne "NULL"}] "$design read back from the written abstract"
set first ""
if {[dict size $breaks]} {
    set y [lindex [lsort -integer [dict keys $breaks]] 0]
    lassign [lindex [dict get $breaks $y] 0] x0 y0 x1 y1 owner
    lassign [rule_gap $y $x0 $y0 $x1 $y1] gap spacing
    set where [expr {$gap < 0 ? "on the track" : "[rule_nm $gap] nm away, [rule_nm $spacing] needed"}]
    set first [format ", first at y %.3f um, %s %s" [expr {$y / double($dbu)}] $owner $where]
}
rule [expr {[dict size $breaks] == 0}] \
    "every open window keeps the rule in the written abstract, [dict size $breaks] broken$first"

if {$failures} {
    puts "abstract: rejected, left in $lef_out.tmp"
} else {
    file rename -force $lef_out.tmp $lef_out
}
set pieces_count [llength $open]
puts "abstract: [llength $windows] $bus_layer window tracks, $through open from die edge to die edge, $pieces_count open pieces,\
$slab_count slabs, [llength $real_rects] shapes in the keep bands"
finish "abstract windows"
