# =============================================================================
# route.tcl  Global route, repair, fill and detailed route
# =============================================================================

source flow/load_corners.tcl
read_db $build/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/port_buffers.tcl
if {[file exists tools/hooks/estimate.tcl]} {
    source tools/hooks/estimate.tcl
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)
set reports $build/reports
file mkdir $reports

# Taps and root buffers set the scheduled offsets, so repair leaves them.
foreach pattern {clock_tap_* clock_delay_*} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
        set_dont_touch $cells
    }
}

# =============================================================================
# Global route
# =============================================================================

foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# The partitions keep their bus-layer windows for the chip's buses, so the
# top routes nothing of its own on that layer over them.
if {[info exists block_bus_layer]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $block_masters} continue
        set box [$inst getBBox]
        set_global_routing_region_adjustment \
            [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]] \
            -layer $block_bus_layer -adjustment 1.0
    }
}
global_route -congestion_iterations 50 \
    -congestion_report_file $reports/route_congestion.rpt -verbose
write_db $build/route_global.odb

# =============================================================================
# Repair on routed parasitics
# =============================================================================

estimate_parasitics -global_routing
puts [format "route global, before repair: setup SS %.1f ps, hold FF %.1f ps" \
    [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff]]

# One round only: a second round on global routes rerouted critical nets
# around crowded spots and lost up to 200 ps in one run. The ECO stage
# repairs what is left on extracted wires.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin
restore_port_buffers route
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# At the top, repair puts some 4,000 buffers on the nets into and over the
# partitions and RAMs, and the incremental route left 700 to 900 tracks of
# overflow in the RAM channels under the partitions, so the top is routed
# globally once more in full. In the partition a full route left more
# overflow than the incremental one.
if {$route_full_reroute} {
    global_route -congestion_iterations 50 \
        -congestion_report_file $reports/route_congestion_repair.rpt -verbose
}
estimate_parasitics -global_routing
puts [format "route global: setup SS %.1f ps, hold FF %.1f ps, TNS %.1f ps" \
    [sta::worst_slack -max -scene ss] [sta::worst_slack -min -scene ff] [sta::total_negative_slack -max -scene ss]]
report_checks -path_delay max -scene ss -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/route_global_paths.rpt
check_antennas -report_file $reports/route_antenna_global.rpt
write_db $build/route_repair.odb

# =============================================================================
# Fill
# =============================================================================

# Filler goes in ahead of the router, which then sees every row closed. Each
# threshold's implant needs its own filler.
filler_placement $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Detailed route
# =============================================================================

route_detailed
check_antennas -report_file $reports/route_antenna.rpt

write_db $build/route.odb
puts "route: [llength [$block getNets]] nets, DRC report $reports/route_drc.rpt"
