# =============================================================================
# bus_windows_start.tcl  Routed top read again on new partition views
# =============================================================================
# A database carries the partition's abstract that it was built with, so
# the routed top is read from its DEF onto the views in VIEWS_DIR.

set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
source flow/$level.cfg.tcl
source flow/read_lefs.tcl

read_def $::env(START_DEF)
file mkdir $::env(START_DIR)
write_db $::env(START_DIR)/eco.odb
