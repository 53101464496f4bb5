# =============================================================================
# detail_place.tcl : legal placement and placement timing
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 9_repair
apply_constraints $::env(SDC)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source [file dirname [info script]]/report_paths.tcl

save_stage 10_detail_place
