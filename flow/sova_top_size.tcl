# =============================================================================
# sova_top_size.tcl  Top outline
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

# Frozen outline: the row of four partitions, three channels and two side
# margins, rounded up to the site, plus the core margin.
set die_width  650.430
puts [format "floorplan: %d partitions of %.2f x %.2f um, die %.2f x %.2f um" \
          $partitions $chan_width $chan_height $die_width $die_height]
