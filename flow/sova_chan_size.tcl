# =============================================================================
# sova_chan_size.tcl  Partition outline and its utilization
# =============================================================================

# The cell area counts the scan swap ahead (SDFH against DFFHQN) and the taps.
set cell_area  0.0
set macro_area 0.0
set flop_gain  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set flop_gain [expr {$flop_gain + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    }
}
set tap_share   0.012
set placed_area [expr {($cell_area + $flop_gain) * (1.0 + $tap_share)}]

# The outline is frozen at what 58% placement utilization gave from the
# frozen synthesis, so a later netlist changes the utilization, not the size.
set core_width  149.904
set core_height 144.180
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set utilization [expr {$placed_area / ($core_width * $core_height - $macro_area)}]
puts [format "floorplan: cells %.0f um2, scan gain %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $flop_gain $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
