# =============================================================================
# sova_top_macros.tcl  Partitions and interleave RAM pairs
# =============================================================================

set die    [$block getDieArea]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set die_top [expr {[$die yMax] / 1000.0}]

proc by_name {instances} {
    set named [dict create]
    foreach inst $instances {
        dict set named [$inst getName] $inst
    }
    lmap name [lsort -dictionary [dict keys $named]] { dict get $named $name }
}

set partitions {}
set rams       {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sova_chan       { lappend partitions $inst }
        fakeram_256x128 { lappend rams $inst }
    }
}
set partitions [by_name $partitions]
set rams       [by_name $rams]
if {[llength $rams] != 2 * [llength $partitions]} {
    error "macros: [llength $partitions] partitions and [llength $rams] interleave RAMs"
}

# =============================================================================
# Partitions, north edge
# =============================================================================

# West to east in instance order, below the strip that holds the sample
# pins' buffers. The row stands on the M6 track pitch, so that the
# partitions' bus tracks line up with the top's.
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set chan_y [expr {floor(($die_top - $edge_gap - $chan_height) * 1000 / $m6_pitch) * $m6_pitch / 1000.0}]
set chan_x0 {}
for {set index 0} {$index < [llength $partitions]} {incr index} {
    set x [expr {$core_x + $side_margin + $index * ($chan_width + $block_channel)}]
    place_macro -macro_name [[lindex $partitions $index] getName] -location [list $x $chan_y] -orientation R0
    [lindex $partitions $index] setPlacementStatus FIRM
    lappend chan_x0 $x
}

# =============================================================================
# Interleave RAMs, below their partition
# =============================================================================

# RAMs 2p and 2p+1 serve partition p. They stand upright with the west one
# mirrored, pins facing the receive logic in the channel between them.
set ram_width  [expr {[[[lindex $rams 0] getMaster] getWidth] / 1000.0}]
set ram_height [expr {[[[lindex $rams 0] getMaster] getHeight] / 1000.0}]
set ram_y [expr {$chan_y - $ram_gap - $ram_height}]
for {set index 0} {$index < [llength $partitions]} {incr index} {
    set centre [expr {[lindex $chan_x0 $index] + $chan_width / 2}]
    set west [lindex $rams [expr {2 * $index}]]
    set east [lindex $rams [expr {2 * $index + 1}]]
    set x [expr {$centre - $pair_channel / 2 - $ram_width}]
    place_macro -macro_name [$west getName] -location [list $x $ram_y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$centre + $pair_channel / 2}] $ram_y] -orientation R0
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM

    # Room for the RAM inputs' hold buffers after the clock tree.
    set inset [expr {$macro_halo + 0.5}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($x + $ram_width + $inset) * 1000)}] [expr {round($ram_y * 1000)}] \
        [expr {round(($centre + $pair_channel / 2 - $inset) * 1000)}] [expr {round(($ram_y + $ram_height) * 1000)}]]
    $blockage setMaxDensity $channel_density
}
puts [format "macros: partitions at y %.2f, RAM pairs at y %.2f, south strip %.2f um" $chan_y $ram_y [expr {$ram_y - $core_y}]]
