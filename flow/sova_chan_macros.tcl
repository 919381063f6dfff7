# =============================================================================
# sova_chan_macros.tcl  Crossing and engine macro pairs
# =============================================================================
# The register files have their pins on the west edge. Each pair stands
# upright with its west macro mirrored (MY), so both pin edges face the
# channel between them.

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_w [expr {[$core dx] / 1000.0}]
set core_h [expr {[$core dy] / 1000.0}]

# The channel between a pair gets a partial blockage, which keeps room for
# the hold buffers that the macro inputs will need after the clock tree. It
# stops short of the row ends, where the fixed end caps stand.
# The pins are 24 nm squares on M4 at the macro edge. Where an M3 track
# crosses a pin 11 nm from the edge, its access via breaks end-of-line
# spacing to the macro's M4 supply bars, so every pair starts 72 nm past a
# multiple of 144 nm, where the tracks miss that spot on both macros. The
# pair channel keeps the pair width a multiple of 144 nm, so rounding down
# moves stacked pairs alike.
proc place_pair {west east x y} {
    set x [expr {(72 + 144 * floor((round($x * 1000) - 72) / 144.0)) / 1000.0}]
    set west_width [expr {[[$west getMaster] getWidth] / 1000.0}]
    set east_x [expr {$x + $west_width + $::pair_channel}]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0

    # The macro rows snap up to a track, which can lift a pair at the core's
    # top edge past it, so such a pair steps down a track at a time.
    set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / 1000.0}]
    set core_top [[$::block getCoreArea] yMax]
    while {max([[$west getBBox] yMax], [[$east getBBox] yMax]) > $core_top} {
        set y [expr {$y - $pitch}]
        $west setPlacementStatus PLACED
        $east setPlacementStatus PLACED
        place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
        place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0
    }
    foreach inst [list $west $east] {
        $inst setPlacementStatus FIRM
    }
    set height [expr {min([[$west getMaster] getHeight], [[$east getMaster] getHeight]) / 1000.0}]
    set inset [expr {$::macro_halo + 0.5}]
    set blockage [odb::dbBlockage_create $::block \
        [expr {round(($x + $west_width + $inset) * 1000)}] [expr {round($y * 1000)}] \
        [expr {round(($east_x - $inset) * 1000)}] [expr {round(($y + $height) * 1000)}]]
    $blockage setMaxDensity $::channel_density
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# =============================================================================
# Find the macros
# =============================================================================

# The crossing files are written on another clock than they are read.
set crossing  {}
set survivors {}
set softs     {}
set macros    [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
foreach name [lsort -dictionary [dict keys $macros]] {
    set inst [dict get $macros $name]
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 {
            if {[pin_net $inst wclk] ne [pin_net $inst rclk]} {
                lappend crossing $inst
            } else {
                lappend survivors $inst
            }
        }
        fakeregfile_64x64 {
            lappend softs $inst
        }
    }
}
if {[llength $crossing] != 2 || [llength $survivors] != [llength $softs]} {
    error "macros: found [llength $crossing] crossing files, [llength $survivors] survivor and [llength $softs] soft-output files"
}
set engines [llength $survivors]

# =============================================================================
# Crossing pair, north edge centre
# =============================================================================

set rf_width  [expr {[[[lindex $crossing 0] getMaster] getWidth] / 1000.0}]
set rf_height [expr {[[[lindex $crossing 0] getMaster] getHeight] / 1000.0}]
set pair_width [expr {2 * $rf_width + $pair_channel}]
set crossing_x [expr {$core_x + ($core_w - $pair_width) / 2}]
place_pair {*}$crossing $crossing_x [expr {$core_y + $core_h - $rf_height}]

# =============================================================================
# Engine pairs, south edge
# =============================================================================

# The western half of the engines stacks from the west edge and the
# eastern half from the east edge, which leaves the south edge centre open
# for the output arbiter and the pins. The survivor macro stands on the
# outer side of each pair, so that the traceback loop beside it never spills
# into the crowded gap: with it next to the gap, the loop of engine 2 was
# placed on both sides of its macro and missed by up to 146 ps.
for {set engine 0} {$engine < $engines} {incr engine} {
    if {$engine < $engines / 2} {
        set x [expr {$core_x + $engine * $pair_width}]
        place_pair [lindex $survivors $engine] [lindex $softs $engine] $x $core_y
    } else {
        set x [expr {$core_x + $core_w - ($engines - $engine) * $pair_width}]
        place_pair [lindex $softs $engine] [lindex $survivors $engine] $x $core_y
    }
}
set south_gap_x0 [expr {$core_x + ($engines / 2) * $pair_width}]
set south_gap_x1 [expr {$core_x + $core_w - ($engines - $engines / 2) * $pair_width}]
puts [format "macros: crossing at x %.2f, %d engine pairs, south gap %.2f to %.2f um" \
          $crossing_x $engines $south_gap_x0 $south_gap_x1]
