# =============================================================================
# abstract_windows.tcl  Top abstract with the partitions' bus windows open
# =============================================================================

source scripts/report_load.tcl
source scripts/bus_windows.tcl

set lef_in  $::env(LEF_IN)
set lef_out $::env(LEF_OUT)

# =============================================================================
# Open area of the bus layer
# =============================================================================

# Each open piece of a window track is one wire and its spacing on both
# sides high, as in the partition's view.
set band [expr {$half + $spacing}]
set open {}
set through 0
foreach y $window_tracks {
    set pieces [open_pieces $y]
    if {$pieces eq [list [list [$die xMin] [$die xMax]]]} {
        incr through
    }
    foreach piece $pieces {
        lassign $piece x0 x1
        lappend open [list $x0 [expr {$y - $band}] $x1 [expr {$y + $band}]]
    }
}

# The obstruction is the die less the open pieces, cut into slabs between
# the pieces' edges. Slabs that block alike are merged.
set edges [list [$die yMin] [$die yMax]]
foreach piece $open {
    lappend edges [lindex $piece 1] [lindex $piece 3]
}
set edges [lsort -integer -unique $edges]

set slabs {}
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set spans {}
    foreach piece $open {
        lassign $piece x0 y0 x1 y1
        if {$y0 <= $low && $y1 >= $high} {
            lappend spans [list $x0 $x1]
        }
    }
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

proc microns {value} {
    set text [format "%.3f" [expr {$value / double($::dbu)}]]
    string trimright [string trimright $text 0] .
}

set rects {}
foreach slab $slabs {
    lassign $slab low high blocked
    foreach span $blocked {
        lappend rects "     RECT  [microns [lindex $span 0]] [microns $low] [microns [lindex $span 1]] [microns $high] ;"
    }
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
if {$replaced == 1} {
    file mkdir [file dirname $lef_out]
    set file [open $lef_out.tmp w]
    puts -nonewline $file [join $out \n]
    close $file
    file rename -force $lef_out.tmp $lef_out
}

puts "abstract: [llength $window_tracks] $bus_layer window tracks, $through open from die edge to die edge, [llength $rects] obstructions"
finish "abstract windows"
