# =============================================================================
# sova_top_pins.tcl  Top pin regions
# =============================================================================

set die_w [expr {[[$block getDieArea] dx] / 1000.0}]
set die_h [expr {[[$block getDieArea] dy] / 1000.0}]

# Each sample, rx clock and rx reset pin stands straight above the partition
# pin that its net reaches, on the same layer and track, so that the net
# drops through the strip above the row without a turn. Pins off a straight
# line ran sideways over the partitions, where only the bus tracks of M6
# are free.
# The port on a pin's net, or one gate further (smp_ready is gated by reset)
proc port_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    if {[llength [$net getBTerms]] == 1} {
        return [lindex [$net getBTerms] 0]
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength [$net getBTerms]] || [llength $others] != 1} {
        return ""
    }
    foreach output [[[lindex $others 0] getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] == 1} {
            return [lindex [[$output getNet] getBTerms] 0]
        }
    }
    return ""
}

set placed 0
foreach partition $partitions {
    set origin_x [lindex [$partition getLocation] 0]
    foreach iterm [$partition getITerms] {
        set mterm [$iterm getMTerm]
        if {![string match smp_* [$mterm getName]] && [$mterm getName] ni {rx_clk rx_rst_n}} continue
        set bterm [port_of $iterm]
        if {$bterm eq ""} {
            error "pins: [$partition getName]/[$mterm getName] does not reach exactly one port"
        }
        set box [$mterm getBBox]
        set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        set x [expr {($origin_x + ([$box xMin] + [$box xMax]) / 2) / 1000.0}]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $die_h] \
            -pin_size [list [expr {[$box dx] / 1000.0}] [expr {[$box dy] / 1000.0}]] -force_to_die_boundary
        incr placed
    }
}
puts "pins: $placed north pins above their partition pins"

set centre [expr {$die_w / 2}]
set_io_pin_constraint -pin_names [ports_like {bm_* core_clk core_rst_n}] \
    -region [format "bottom:%.2f-%.2f" [expr {$centre - 60}] [expr {$centre + 60}]]
set_io_pin_constraint -pin_names [ports_like {cfg_* reg_clk reg_rst_n}] \
    -region [format "left:%.2f-%.2f" 10 [expr {$die_h / 2}]]
set_io_pin_constraint -pin_names [ports_like {scan_* test_mode}] \
    -region [format "right:%.2f-%.2f" 10 [expr {$die_h / 2}]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
puts "pins: [llength [$block getBTerms]] placed"
