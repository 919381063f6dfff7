# =============================================================================
# sova_top.flat.sdc  Partition crossings for flat timing of the top
# =============================================================================
# Read after the mode file by the flat timing report only. The top's own
# paths never run from an rx clock into core_clk, so these bounds would
# match nothing at the top and stand here instead. They repeat the
# partition's: tags and toggles cross from rx_clk into core_clk through
# two-stage synchronizers or as qualified data, bounded to one core period
# with no hold check.

foreach partition {0 1 2 3} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk$partition] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk$partition] -to [get_clocks core_clk]
}

# The partitions' register files have a typical view only, and flat timing
# reads the top's constraints, which derate only the top's RAMs, so they
# get the partition's own derate here.
set partition_regfiles [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $partition_regfiles
set_timing_derate -late  1.10 -cell_delay -cell_check $partition_regfiles
