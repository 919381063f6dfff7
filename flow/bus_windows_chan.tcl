# =============================================================================
# bus_windows_chan.tcl  Partition bus windows moved onto the spacing rule
# =============================================================================

source flow/bus_windows_load.tcl
source flow/window_edits.tcl

# =============================================================================
# Shapes and the rule
# =============================================================================

# The partition reads its own settings as the level of its windows.
set block_masters [list $design]
read_shapes
set wanted [expr {int(ceil([llength $tracks] / double($bus_share)))}]

set fills 0
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $layer} {
        incr fills
    }
}
if {$fills} {
    puts "bus windows: FAIL, $fills $bus_layer fill shapes, which the stage does not read"
    exit 1
}

# Window obstructions are the layer's minimum width across the die.
proc window_obstructions {} {
    set found {}
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $::layer} continue
        if {[$box dy] == 2 * $::half && [$box xMin] <= [$::die xMin] && [$box xMax] >= [$::die xMax]} {
            dict set found [expr {([$box yMin] + [$box yMax]) / 2}] $obstruction
        }
    }
    return $found
}
set windows [window_obstructions]
puts "bus windows: [dict size $windows] windows of [llength $tracks] $bus_layer tracks, $wanted wanted"

# track -> owners of the shapes that break the rule on it, the windows
# themselves left out
proc breakers {} {
    set found [dict create]
    foreach shape $::shapes {
        lassign $shape x0 y0 x1 y1 owner
        if {$owner eq "top obstruction" && [dict exists $::windows [expr {($y0 + $y1) / 2}]] && $y1 - $y0 == 2 * $::half} continue
        foreach y [broken_tracks $::tracks $x0 $y0 $x1 $y1] {
            dict lappend found $y $owner
        }
    }
    return $found
}
set broken [breakers]

# =============================================================================
# Windows on the rule
# =============================================================================

# Only routed signal wires may be moved off a track. Supply metal, pins and
# other obstructions stay, so a track that they break is no window.
proc movable {owners} {
    set nets {}
    foreach owner $owners {
        if {![regexp {^(wire|via) of (.+)$} $owner -> kind name]} {
            return -1
        }
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            return -1
        }
        lappend nets $name
    }
    return [lsort -unique $nets]
}

set kept {}
set dropped {}
dict for {y obstruction} $windows {
    if {[dict exists $broken $y]} {
        lappend dropped $y
        puts [format "bus windows: window at %.3f um breaks the rule by %s" [expr {$y / 1000.0}] [join [lsort -unique [dict get $broken $y]] ", "]]
    } else {
        lappend kept $y
    }
}

# New windows come from tracks clear of supply metal by the rule, away from
# the die edges as the grid's windows are, first those that need no wire
# moved and cross macros least, then those nearest a dropped window.
set core   [$block getCoreArea]
set margin [expr {round($bus_edge_margin * 1000)}]
set spans  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [$box yMin] [$box yMax] [$box dx]]
}
set candidates {}
foreach y $tracks {
    if {[dict exists $windows $y]} continue
    if {$y - $half < [$die yMin] + $margin || $y + $half > [$die yMax] - $margin} continue
    set nets [expr {[dict exists $broken $y] ? [movable [dict get $broken $y]] : {}}]
    if {$nets eq "-1"} continue
    set covered 0
    foreach span $spans {
        lassign $span low high width
        if {$y + $half > $low && $y - $half < $high} {
            incr covered $width
        }
    }
    set crowded [expr {$covered > $bus_macro_share * [$core dx]}]
    set distance [::tcl::mathfunc::min {*}[lmap old [concat $dropped [list 1000000000]] {expr {abs($y - $old)}}]]
    lappend candidates [list $y [llength $nets] $crowded $distance $nets]
}
set candidates [lsort -integer -index 3 $candidates]
set candidates [lsort -integer -index 2 $candidates]
set candidates [lsort -integer -index 1 $candidates]

set needed [expr {max(0, $wanted - [llength $kept])}]
if {[llength $candidates] < $needed} {
    puts "bus windows: FAIL, $needed windows needed, [llength $candidates] tracks can serve"
    exit 1
}
set added {}
set moved_nets {}
foreach candidate [lrange $candidates 0 [expr {$needed - 1}]] {
    lassign $candidate y count crowded distance nets
    lappend added $y
    lappend moved_nets {*}$nets
    puts [format "bus windows: window added at %.3f um, %d nets to move%s" [expr {$y / 1000.0}] $count [expr {$crowded ? ", over a macro row" : ""}]]
}
set moved_nets [lsort -unique $moved_nets]
puts "bus windows: [llength $kept] kept, [llength $dropped] dropped, [llength $added] added, [llength $moved_nets] nets to move"

foreach y $dropped {
    odb::dbObstruction_destroy [dict get $windows $y]
}
foreach y $added {
    odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
}

# =============================================================================
# Wires off the new windows
# =============================================================================

# The new windows' obstructions keep the router off them, so the moved nets
# are routed again with every other wire in place.
reroute_nets $moved_nets
global_connect

# =============================================================================
# Check
# =============================================================================

read_shapes
set windows [window_obstructions]
set broken  [breakers]
set failures 0
dict for {y obstruction} $windows {
    if {[dict exists $broken $y]} {
        incr failures
        puts [format "bus windows: FAIL, window at %.3f um broken by %s" [expr {$y / 1000.0}] [join [lsort -unique [dict get $broken $y]] ", "]]
    }
}
if {[dict size $windows] < $wanted} {
    incr failures
    puts "bus windows: FAIL, [dict size $windows] windows, $wanted wanted"
}

set changed [changed_cells]
puts "bus windows: [llength $changed] cells added, removed, moved or resized"
if {[llength $changed]} {
    incr failures
    puts "bus windows: FAIL, cells changed: [lrange $changed 0 9]"
}
set violations [router_violations]
puts "bus windows: [dict size $windows] windows keep the rule, $failures failures, [llength $moved_nets] nets rerouted, router violations $violations"

finish_stage $failures
