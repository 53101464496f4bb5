# =============================================================================
# cts.tcl : clock tree, then setup and hold repair
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/10_detail_place.odb $design_macros
apply_constraints $::env(SDC)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The platform's average clock wire is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_tree_options {}
tool_hook clock_tree
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}$clock_tree_options

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_COMMON)/derates.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin

# The HB delay cells are barred with the other fractional cells, but serve
# hold repair with far fewer instances than buffers.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(REPORTS)
sta::redirect_file_begin $reports/cts_timing.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
sta::redirect_file_end
puts "cts: worst setup slack [worst_slack -max] ps, worst hold slack [worst_slack -min] ps"

save_stage 11_cts
