# =============================================================================
# sova_chan.shift.sdc  Channel partition, scan shift mode
# =============================================================================

set core_period 10000
set rx_period   10000

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

source constraints/sova_chan.sdc
source constraints/sova_chan.scan.sdc
