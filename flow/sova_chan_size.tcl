# =============================================================================
# sova_chan_size.tcl  Partition size from the netlist's area
# =============================================================================

# Core area is the macros plus the standard cells at the target utilization.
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
set tap_share 0.012
set placed_area [expr {($cell_area + $flop_gain) * (1.0 + $tap_share)}]
set core_area   [expr {$macro_area + $placed_area / $target_util}]
set row_height  0.270
set site_width  0.054
set core_height [expr {round(sqrt($core_area * $aspect) / (2 * $row_height)) * 2 * $row_height}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, scan gain %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
          $cell_area $flop_gain $macro_area $core_width $core_height $die_width $die_height]

