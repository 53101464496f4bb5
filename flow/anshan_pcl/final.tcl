# =============================================================================
# final.tcl : hand-off netlist, parasitics and timing of the top
# =============================================================================

# The stage is timed at one corner, as sign-off times each.

source [file dirname [info script]]/setup.tcl

open_top_stage 15_1_eco_staging
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]

save_stage 16_final

# -----------------------------------------------------------------------------
# Netlist and parasitics
# -----------------------------------------------------------------------------
# Fillers and taps have no logic and stay out of the netlist.
write_verilog -remove_cells [concat $filler_cells $tap_cell] $::env(RESULTS)/16_final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/16_final.spef
read_spef $::env(RESULTS)/16_final.spef
refer_ports_to_wires

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
set reports $::env(REPORTS)
sta::redirect_file_begin $reports/final_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "final: worst setup slack [worst_slack -max] ps, worst hold slack [worst_slack -min] ps"
