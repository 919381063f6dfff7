# =============================================================================
# sova_top.scan.sdc  Top level scan ports
# =============================================================================
# Bits 10p to 10p+8 are partition p's core_clk chains and bit 10p+9 its
# rx_clk chain. Bits 40 to 46 are the top's core_clk chains and bit 47 its
# reg_clk chain. Scan ports get 30% of their clock's period outside,
# counted from the mean register arrival as the other ports are.

if {![info exists core_period]} { set core_period 952 }
if {![info exists rx_period]}   { set rx_period   4000 }
if {![info exists reg_period]}  { set reg_period  10000 }

set core_scan_bits {}
foreach partition {0 1 2 3} {
    for {set chain 0} {$chain < 9} {incr chain} {
        lappend core_scan_bits [expr {10 * $partition + $chain}]
    }
}
for {set chain 40} {$chain < 47} {incr chain} {
    lappend core_scan_bits $chain
}

# Synthesis reads each file alone, so the helper is sourced here too.
source /opt/signoff/sdc.tcl

set scan_core_clocked [at_mean_arrival core_clk]
set scan_reg_clocked  [at_mean_arrival reg_clk]

set core_scan_inputs  [get_ports [concat {scan_en test_mode} [lmap bit $core_scan_bits {format {scan_in[%d]} $bit}]]]
set core_scan_outputs [get_ports [lmap bit $core_scan_bits {format {scan_out[%d]} $bit}]]
set_input_delay  {*}$scan_core_clocked -max [expr {round(0.3 * $core_period)}] $core_scan_inputs
set_input_delay  {*}$scan_core_clocked -min 0 $core_scan_inputs
set_output_delay {*}$scan_core_clocked -max [expr {round(0.3 * $core_period)}] $core_scan_outputs
set_output_delay {*}$scan_core_clocked -min 0 $core_scan_outputs

foreach partition {0 1 2 3} {
    set bit [expr {10 * $partition + 9}]
    set scan_rx_clocked [at_mean_arrival rx_clk$partition]
    set_input_delay  {*}$scan_rx_clocked -max [expr {round(0.3 * $rx_period)}] [get_ports "scan_in\[$bit\]"]
    set_input_delay  {*}$scan_rx_clocked -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$scan_rx_clocked -max [expr {round(0.3 * $rx_period)}] [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$scan_rx_clocked -min 0 [get_ports "scan_out\[$bit\]"]
}

set_input_delay  {*}$scan_reg_clocked -max [expr {round(0.3 * $reg_period)}] [get_ports {scan_in[47]}]
set_input_delay  {*}$scan_reg_clocked -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$scan_reg_clocked -max [expr {round(0.3 * $reg_period)}] [get_ports {scan_out[47]}]
set_output_delay {*}$scan_reg_clocked -min 0 [get_ports {scan_out[47]}]

# Scan data moves only at the 10 ns shift clock. With scan_en held at 0 no
# flop captures a scan input, and the tester reads scan outputs only while
# shifting, so in functional mode the scan port paths get as many cycles of
# their clock as one shift cycle.
set rx_scan_bits {9 19 29 39}
foreach {period bits} [list $core_period $core_scan_bits $rx_period $rx_scan_bits $reg_period {47}] {
    set shift_cycles [expr {int(ceil(10000.0 / $period))}]
    if {$shift_cycles < 2} continue
    set inputs  [get_ports [lmap bit $bits {format {scan_in[%d]} $bit}]]
    set outputs [get_ports [lmap bit $bits {format {scan_out[%d]} $bit}]]
    set_multicycle_path -setup $shift_cycles -from $inputs
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -from $inputs
    set_multicycle_path -setup $shift_cycles -to $outputs
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -to $outputs
}
