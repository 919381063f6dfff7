# =============================================================================
# sova_top_size.tcl  Top size from the partition row
# =============================================================================

# Four partitions in a row with channels between them and a side margin.
set chan_master [$db findMaster [lindex $block_masters 0]]
set chan_width  [expr {[$chan_master getWidth] / 1000.0}]
set chan_height [expr {[$chan_master getHeight] / 1000.0}]
set partitions  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $block_masters 0]} {
        incr partitions
    }
}
set site_width 0.054
set die_width  [expr {ceil((2 * $side_margin + $partitions * $chan_width + ($partitions - 1) * $block_channel) / $site_width) * $site_width + 2 * $core_margin}]
puts [format "floorplan: %d partitions of %.2f x %.2f um, die %.2f x %.2f um" \
          $partitions $chan_width $chan_height $die_width $die_height]
