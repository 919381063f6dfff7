# =============================================================================
# sova_chan.sdc  Channel partition clocks, budgets and crossings
# =============================================================================
# Units are ps and fF. The mode files set the periods and case analysis
# before sourcing this file.

if {![info exists core_period]} { set core_period 952 }
if {![info exists rx_period]}   { set rx_period   4000 }

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name rx_clk   -period $rx_period   [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 95 [get_clocks rx_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk rx_clk}]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register files have a typical view only.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay -cell_check $typical_only

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Sample interface, rx_clk
# =============================================================================
# The top passes rx_clk and the samples through side by side, so the budget
# counts from the rx_clk pin. 50 ps above the top's 1400 ps covers the top's
# port buffer on the data.

set sample_inputs [get_ports {smp_data[*] smp_valid smp_sync smp_block[*]}]
set_input_delay  -clock rx_clk -max 1450 $sample_inputs
set_input_delay  -clock rx_clk -min 0    $sample_inputs
set_output_delay -clock rx_clk -max 1450 [get_ports smp_ready]
set_output_delay -clock rx_clk -min 0    [get_ports smp_ready]

# =============================================================================
# Top interfaces, core_clk
# =============================================================================
# The top keeps 60% of the period on each side of the partition pins, because
# its wires to the receive units and register file are the longer ones.

set core_outside [expr {round(0.6 * $core_period)}]
set core_clocked [at_mean_arrival core_clk]

set core_inputs [get_ports {core_rst ctl_* det_ready}]
set_input_delay  {*}$core_clocked -max $core_outside $core_inputs
set_input_delay  {*}$core_clocked -min 0             $core_inputs

set core_outputs [get_ports {det_valid det_track[*] det_block[*] det_window[*] det_lost det_last det_bits[*] det_rel[*] sts_*}]
set_output_delay {*}$core_clocked -max $core_outside $core_outputs
set_output_delay {*}$core_clocked -min 0             $core_outputs

# =============================================================================
# Crossings
# =============================================================================

# Tags and toggles cross between rx_clk and core_clk through two-stage
# synchronizers or as qualified data, so the bound is one core period with no
# hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# The reset handshake and the free toggles cross the other way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# rx_rst_n is asserted asynchronously and released through the rx reset
# synchronizer, so it is bounded to one core period with no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
