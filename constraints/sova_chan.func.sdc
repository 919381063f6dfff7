# =============================================================================
# sova_chan.func.sdc  Channel partition, functional mode
# =============================================================================

set core_period 952
set rx_period   4000

# Functional mode holds the test controls low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]

source constraints/sova_chan.sdc
source constraints/sova_chan.scan.sdc
