# =============================================================================
# place.tcl  Global placement, stitch, repair and detailed placement
# =============================================================================

source flow/load.tcl
read_db $build/scan.odb
set block [ord::get_db_block]
foreach file $sdc_files {
    read_sdc $file
}
source $platform/setRC.tcl
source flow/port_buffers.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(DONT_USE)

# =============================================================================
# Global placement
# =============================================================================

global_placement -timing_driven -routability_driven -density $place_density
write_db $build/place_global.odb

# =============================================================================
# Scan stitch
# =============================================================================

source flow/scan_stitch.tcl
write_db $build/place_stitch.odb

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
buffer_ports
repair_design
repair_timing -setup
restore_port_buffers placement
write_db $build/place_repair.odb

# =============================================================================
# Detailed placement
# =============================================================================

# Legalization moves some cells far from crowded spots, which undid up to
# 300 ps of the repair on the traceback loop, so timing is repaired again
# on the legal placement.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
restore_port_buffers legalization
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max > $reports/place_wns.rpt
report_tns >> $reports/place_wns.rpt
report_worst_slack -min >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt

global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
