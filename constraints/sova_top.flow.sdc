# =============================================================================
# sova_top.flow.sdc  Top level, layout and synthesis runs
# =============================================================================
# The layout runs time both modes at once with scan_en left free, so that
# shift paths get hold repair. test_mode is static in each mode and only
# bypasses the reset synchronizers.

# Layout runs hold test_mode at its functional value.
set_case_analysis 0 [get_ports test_mode]

# scan_en is free here so that shift paths get hold repair. It changes
# only between shift and capture, a shift cycle (10 ns) apart, so its setup
# gets that time.
set scan_enable_cycles [expr {int(ceil(10000.0 / 952))}]
set_multicycle_path -setup -end $scan_enable_cycles -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold -end [expr {$scan_enable_cycles - 1}] -from [get_ports scan_en] -to [get_clocks core_clk]

# The partitions' rx side and the register port take scan_en as a crossing
# from core_clk, whose one-period bound would otherwise hold it. They get
# one shift cycle too.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 reg_clk}]
