# =============================================================================
# global_route.tcl : global routing and repair on routed estimates
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 11_cts
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $clock_wire_layer

set reports $::env(REPORTS)

# -----------------------------------------------------------------------------
# Route and repair
# -----------------------------------------------------------------------------
global_route -congestion_report_file $reports/congestion_route.rpt
estimate_parasitics -global_routing
refer_ports_to_wires

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
set hold_repair_options {}
tool_hook hold_repair
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent \
    {*}$hold_repair_options
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion_route.rpt
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
sta::redirect_file_begin $reports/global_route_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "global route: worst setup slack [worst_slack -max] ps, worst hold slack [worst_slack -min] ps"

save_stage 12_global_route
