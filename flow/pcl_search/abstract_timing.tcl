# =============================================================================
# abstract_timing.tcl : partition timing view at one corner
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

# Only one corner is loaded. With several, every view took the slow corner's
# clock-to-output and hid hold misses at the top.
if {[llength $corners] != 1} {
    error "a timing view is written with one corner loaded, not $corners"
}

open_stage $::env(RESULTS)/$::env(ABSTRACT_FROM).odb $design_macros

# Behind the tree the clock is propagated, so that every arc and the clock
# pin's tree path carry the partition's own latency.
set block [ord::get_db_block]
set ::clock_tree_built [$block designIsRouted]
apply_constraints $::env(SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# A routed stage has wires to extract; a placed one is estimated.
file mkdir $::env(ABSTRACT)
if {[$block designIsRouted]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(ABSTRACT)/${design_top}_$corners.spef
    read_spef $::env(ABSTRACT)/${design_top}_$corners.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name ${design_top}_$corners \
    $::env(ABSTRACT)/${design_top}_$corners.lib
