# =============================================================================
# sova_top.func.sdc  Top level, functional mode
# =============================================================================

set core_period 952
set rx_period   4000
set reg_period  10000

# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/sova_top.sdc
source constraints/sova_top.scan.sdc
