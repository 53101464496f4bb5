# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 7_scan_stitch
apply_constraints $::env(SDC)

global_placement \
    -density $place_density \
    -timing_driven \
    -routability_driven

save_stage 8_global_place
