# =============================================================================
# eco_repair.tcl  Router hook: repair rounds on extracted wires
# =============================================================================
# Sourced by flow/eco.tcl in place of its own loop. laypnr's
# repair_routed_timing extracts, repairs setup, hold and limits, routes the
# touched nets, extracts again and undoes a round that loses. On the routed
# database of run t13 it reached -107.7 ps, where the loop had stopped at
# -156.5 ps (runs t14 and t15).

remove_fillers
repair_routed_timing \
    -rounds       $eco_rounds \
    -setup_margin $eco_setup_margin \
    -hold_margin  $eco_hold_margin \
    -all_gains \
    -repair_args  {-skip_pin_swap -skip_buffer_removal} \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args   [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
                       -droute_end_iter $route_iterations -output_drc $reports/route_drc.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose
