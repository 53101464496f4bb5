# =============================================================================
# abstract_timing.tcl : top level timing view at one corner
# =============================================================================

source [file dirname [info script]]/setup.tcl

# Only one corner is loaded, as for the partition's views, and the partitions
# take their view of that corner.
if {[llength $corners] != 1} {
    error "a timing view is written with one corner loaded, not $corners"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $design_macros]] {
    read_lef $lef
}
read_lef $::env(PART_LEF)
read_libraries $design_macros
read_partition_views
read_def $::env(ABSTRACT_DEF)

# The final parasitics come first, so that the port budgets are measured on
# the extracted tree.
read_spef $::env(ABSTRACT_SPEF)
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]

file mkdir $::env(ABSTRACT)
write_timing_model -library_name ${design_top}_$corners \
    $::env(ABSTRACT)/${design_top}_$corners.lib
