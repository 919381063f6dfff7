# =============================================================================
# sova_chan.scan.sdc  Channel partition scan ports
# =============================================================================
# Chains 0 to 8 hold core_clk flops and chain 9 the rx_clk flops. Scan ports
# get 30% of their clock's period outside the partition in every mode,
# counted from the mean register arrival as the core ports are.

if {![info exists core_period]} { set core_period 952 }
if {![info exists rx_period]}   { set rx_period   4000 }

# Synthesis reads each file alone, so the helper is sourced here too.
source /opt/signoff/sdc.tcl

set scan_outside_core [expr {round(0.3 * $core_period)}]
set scan_outside_rx   [expr {round(0.3 * $rx_period)}]
set scan_core_clocked [at_mean_arrival core_clk]
set scan_rx_clocked   [at_mean_arrival rx_clk]

set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$scan_core_clocked -max $scan_outside_core $core_scan_inputs
set_input_delay {*}$scan_core_clocked -min 0                  $core_scan_inputs
set_input_delay {*}$scan_rx_clocked   -max $scan_outside_rx   [get_ports {scan_in[9]}]
set_input_delay {*}$scan_rx_clocked   -min 0                  [get_ports {scan_in[9]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$scan_core_clocked -max $scan_outside_core $core_scan_outputs
set_output_delay {*}$scan_core_clocked -min 0                  $core_scan_outputs
set_output_delay {*}$scan_rx_clocked   -max $scan_outside_rx   [get_ports {scan_out[9]}]
set_output_delay {*}$scan_rx_clocked   -min 0                  [get_ports {scan_out[9]}]

# Scan data moves only at the 10 ns shift clock. With scan_en held at 0 no
# flop captures a scan input, and the tester reads scan outputs only while
# shifting, so in functional mode the scan port paths get as many cycles of
# their clock as one shift cycle.
foreach {clock period chains} [list core_clk $core_period {0 1 2 3 4 5 6 7 8} rx_clk $rx_period {9}] {
    set shift_cycles [expr {int(ceil(10000.0 / $period))}]
    if {$shift_cycles < 2} continue
    set inputs  [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
    set_multicycle_path -setup $shift_cycles -from $inputs
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $inputs
    set_multicycle_path -setup $shift_cycles -to $outputs
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -to $outputs
}
