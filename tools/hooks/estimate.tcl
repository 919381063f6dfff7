# =============================================================================
# estimate.tcl  Router hook: wire estimates from the extraction rules
# =============================================================================
# Sourced by the layout scripts where the router takes it. With the rules
# read, placement and global-route estimates follow extraction, which the
# platform's set_layer_rc figures miss by enough to move clock taps.

set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
