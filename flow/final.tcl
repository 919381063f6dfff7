# =============================================================================
# final.tcl  Extraction and routed timing reports
# =============================================================================

source flow/load_corners.tcl
read_db $build/eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# =============================================================================
# Extraction
# =============================================================================

# The kit gives one set of extraction rules, so both corners share the SPEF.
define_process_corner -ext_model_index 0 X
set_cut_resistances
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner ss $build/final.spef
read_spef -corner ff $build/final.spef

# =============================================================================
# Reports
# =============================================================================

puts [format "final: setup SS %.1f ps, TNS SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [sta::worst_slack -max -scene ss] [sta::total_negative_slack -max -scene ss] \
    [sta::worst_slack -min -scene ss] [sta::worst_slack -min -scene ff]]
report_checks -path_delay max -scene ss -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded > $reports/final_paths.rpt
report_checks -path_delay min -scene ff -group_path_count 20 -format full_clock_expanded > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_clock_skew -scene ss > $reports/final_skew.rpt
report_clock_skew -hold -scene ff >> $reports/final_skew.rpt

# Summary for the slack check
set summary [open $reports/final_wns.rpt w]
puts $summary [format "worst slack max %.1f" [sta::worst_slack -max -scene ss]]
puts $summary [format "worst slack min %.1f" [expr {min([sta::worst_slack -min -scene ss], [sta::worst_slack -min -scene ff])}]]
puts $summary [format "tns max %.1f" [sta::total_negative_slack -max -scene ss]]
close $summary
