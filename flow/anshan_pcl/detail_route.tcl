# =============================================================================
# detail_route.tcl : detailed routing and fill
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 12_global_route
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set reports $::env(REPORTS)

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer    $MAX_ROUTING_LAYER \
    -output_drc           $reports/route_drc.rpt \
    -verbose 1

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 13_detail_route

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the save. Timing sees
# the extracted wires once they are read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/13_detail_route.spef
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS)/13_detail_route.spef
}
refer_ports_to_wires
sta::redirect_file_begin $reports/route_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "detailed route: worst setup slack [worst_slack -max] ps, worst hold slack [worst_slack -min] ps"
