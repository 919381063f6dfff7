# =============================================================================
# sova_top_pins.tcl  Top pin regions
# =============================================================================

set die_w [expr {[[$block getDieArea] dx] / 1000.0}]
set die_h [expr {[[$block getDieArea] dy] / 1000.0}]

proc ports_like {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Sample pins of partition p sit straight above its own sample pins, whose
# span is read from the partition's abstract.
set north_x0 1e9
set north_x1 -1e9
foreach mterm [$chan_master getMTerms] {
    if {![string match smp_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    set north_x0 [expr {min($north_x0, [$box xMin] / 1000.0)}]
    set north_x1 [expr {max($north_x1, [$box xMax] / 1000.0)}]
}
for {set index 0} {$index < [llength $partitions]} {incr index} {
    set x [lindex $chan_x0 $index]
    set_io_pin_constraint -pin_names [ports_like [list smp${index}_* rx_clk$index rx_rst_n$index]] \
        -region [format "top:%.2f-%.2f" [expr {$x + $north_x0 - 2}] [expr {$x + $north_x1 + 2}]]
}

set centre [expr {$die_w / 2}]
set_io_pin_constraint -pin_names [ports_like {bm_* core_clk core_rst_n}] \
    -region [format "bottom:%.2f-%.2f" [expr {$centre - 60}] [expr {$centre + 60}]]
set_io_pin_constraint -pin_names [ports_like {cfg_* reg_clk reg_rst_n}] \
    -region [format "left:%.2f-%.2f" 10 [expr {$die_h / 2}]]
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] \
    -region [format "right:%.2f-%.2f" 10 [expr {$die_h / 2}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
puts "pins: [llength [$block getBTerms]] placed"
