# =============================================================================
# sova_top.shift.sdc  Top level, scan shift mode
# =============================================================================

set core_period 10000
set rx_period   10000
set reg_period  10000

# Every port has 3000 ps outside in shift mode, counted from the mean
# arrival.
set smp_budget  3000
set bm_budget   3000
set smp_at_pin  0

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/sova_top.sdc
source constraints/sova_top.scan.sdc
