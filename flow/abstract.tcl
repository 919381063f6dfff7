# =============================================================================
# abstract.tcl  Abstract and timing view of a level, one corner
# =============================================================================
# One session a corner: with several corners loaded, every view gets the
# slow clock-to-output. The SDC has no set_driving_cell, which would
# otherwise count into every arc of the view.

source flow/load.tcl
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "final"}]
read_db $build/[dict get {place place.odb cts cts.odb final eco.odb} $stage]
set block [ord::get_db_block]
# Past the tree the budgets count from the built clock.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $build/abstract/view.sdc
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {$stage eq "final"} {
    read_spef $build/final.spef
} else {
    estimate_parasitics -placement
}

file mkdir $build/abstract
write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
if {$corner ne "ss"} {
    exit
}

# =============================================================================
# Abstract
# =============================================================================

# The abstract blocks every layer up to the level's top signal layer over
# the whole die. A partition's bus layer is blocked except the tracks kept
# for chip buses, which the partition's own obstructions mark.
# This session is not saved, so the database keeps its own.
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set bus   [expr {[info exists bus_layer] ? [$tech findLayer $bus_layer] : "NULL"}]
set top_layer [$tech findLayer [lindex [split $signal_layers -] 1]]
set bus_tracks {}
if {$bus ne "NULL"} {
    set spacing [$bus getSpacing]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $bus} {
            lappend bus_tracks [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
            odb::dbObstruction_destroy $obstruction
        }
    }
}
set blocked {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel] || $layer eq $bus} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    lappend blocked [$layer getName]
}
if {$bus ne "NULL"} {
    set y [$die yMin]
    foreach track [lsort -integer -index 0 $bus_tracks] {
        lassign $track low high
        if {$low > $y} {
            odb::dbObstruction_create $block $bus [$die xMin] $y [$die xMax] $low
        }
        set y $high
    }
    if {$y < [$die yMax]} {
        odb::dbObstruction_create $block $bus [$die xMin] $y [$die xMax] [$die yMax]
    }
}
# Each window is one wire and its spacing on both sides wide, because the
# partition's own wires keep their spacing from the bus track. Grown shapes
# would close the windows, so the writer merges nothing.
write_abstract_lef -bloat_factor 0 $build/abstract/$design.lef
if {$bus ne "NULL"} {
    puts "abstract: [llength $bus_tracks] $bus_layer tracks left open for the top"
} else {
    puts "abstract: [join $blocked {, }] blocked over the whole die"
}
