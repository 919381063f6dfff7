# =============================================================================
# sova_top.sdc  Top level clocks, budgets and crossings
# =============================================================================
# Units are ps and fF. The mode files set the periods and case analysis
# before sourcing this file.

if {![info exists core_period]} { set core_period 952 }
if {![info exists rx_period]}   { set rx_period   4000 }
if {![info exists reg_period]}  { set reg_period  10000 }
if {![info exists smp_budget]}  { set smp_budget  1400 }
if {![info exists bm_budget]}   { set bm_budget   480 }
if {![info exists smp_at_pin]}  { set smp_at_pin  1 }

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
foreach partition {0 1 2 3} {
    create_clock -name rx_clk$partition -period $rx_period [get_ports rx_clk$partition]
}

set_clock_uncertainty -setup 30  [get_clocks core_clk]
set_clock_uncertainty -setup 95  [get_clocks rx_clk*]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold  8   [all_clocks]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The interleave RAMs have a typical view only.
set typical_only [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay -cell_check $typical_only

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Sample interfaces, rx_clk0 to rx_clk3
# =============================================================================
# rx_clk(p) is forwarded with the samples, so the functional budget counts
# from its pin. Shift mode counts from the mean arrival, as for every other
# port there.

foreach partition {0 1 2 3} {
    if {$smp_at_pin} {
        set sample_clocked [list -clock rx_clk$partition]
    } else {
        set sample_clocked [at_mean_arrival rx_clk$partition]
    }
    set sample_inputs [get_ports "smp${partition}_data[*] smp${partition}_valid smp${partition}_sync smp${partition}_block[*]"]
    set_input_delay  {*}$sample_clocked -max $smp_budget $sample_inputs
    set_input_delay  {*}$sample_clocked -min 0           $sample_inputs
    set_output_delay {*}$sample_clocked -max $smp_budget [get_ports smp${partition}_ready]
    set_output_delay {*}$sample_clocked -min 0           [get_ports smp${partition}_ready]
}

# =============================================================================
# Buffer manager, core_clk
# =============================================================================

set core_clocked [at_mean_arrival core_clk]
set_input_delay  {*}$core_clocked -max $bm_budget [get_ports bm_ready]
set_input_delay  {*}$core_clocked -min 0          [get_ports bm_ready]
set_output_delay {*}$core_clocked -max $bm_budget [get_ports {bm_data[*] bm_valid bm_last bm_error}]
set_output_delay {*}$core_clocked -min 0          [get_ports {bm_data[*] bm_valid bm_last bm_error}]

# =============================================================================
# Register port, reg_clk
# =============================================================================

set reg_clocked [at_mean_arrival reg_clk]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$reg_clocked -max 4000 $register_inputs
set_input_delay  {*}$reg_clocked -min 0    $register_inputs
set_output_delay {*}$reg_clocked -max 4000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$reg_clocked -min 0    [get_ports {cfg_ack cfg_rdata[*]}]

# =============================================================================
# Crossings
# =============================================================================

# The request and acknowledge cross through two-stage synchronizers and the
# held fields as qualified data, so the bound is one core period with no hold
# check, both ways.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The core reset tree clears registers of the partitions' rx side
# asynchronously, a crossing into rx_clk(p) that gets the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]

# The reset ports are asserted asynchronously and released through reset
# synchronizers, so they are bounded to one core period with no hold check.
set reset_ports [get_ports {core_rst_n reg_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Reset assertion clears cfg_ack, cfg_rdata, bm_valid and smp(p)_ready
# through gates, and in shift mode straight from the reset ports. The bound
# would otherwise lose the output delay on these port-to-port paths, so they
# get the output budget on top of one core period.
set_max_delay [expr {$core_period + 4000}] -ignore_clock_latency -from $reset_ports -to [get_ports {cfg_ack cfg_rdata[*]}]
set_max_delay [expr {$core_period + $smp_budget}] -ignore_clock_latency -from $reset_ports -to [get_ports {smp0_ready smp1_ready smp2_ready smp3_ready}]
set_max_delay [expr {$core_period + $bm_budget}] -ignore_clock_latency -from $reset_ports -to [get_ports {bm_data[*] bm_valid bm_last bm_error}]

# The synchronized core reset gates smp(p)_ready at the pins, a crossing
# from core_clk that gets the output budget on top of one core period.
set_max_delay [expr {$core_period + $smp_budget}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {smp0_ready smp1_ready smp2_ready smp3_ready}]
set_false_path -hold -from [get_clocks core_clk] -to [get_ports {smp0_ready smp1_ready smp2_ready smp3_ready}]
