# =============================================================================
# sova_chan_pins.tcl  Partition pin regions
# =============================================================================

set die_w [expr {[[$block getDieArea] dx] / 1000.0}]
set die_h [expr {[[$block getDieArea] dy] / 1000.0}]

# =============================================================================
# Pins
# =============================================================================

# Sample pins enter over the crossing channel, the rest leave through the
# gap between the engine pairs at the south edge centre.
set north_x0 [expr {$crossing_x + $rf_width + 0.5}]
set north_x1 [expr {$crossing_x + $rf_width + $pair_channel - 0.5}]
set north_pins [ports_like {smp_* rx_clk rx_rst_n}]
set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" $north_x0 $north_x1]

set south_pins [ports_like {det_* ctl_* sts_* core_clk core_rst scan_* test_mode}]
set_io_pin_constraint -pin_names $south_pins \
    -region [format "bottom:%.2f-%.2f" [expr {$south_gap_x0 + 0.5}] [expr {$south_gap_x1 - 0.5}]]

place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

puts "pins: [llength $north_pins] north, [llength $south_pins] south"
