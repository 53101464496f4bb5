# =============================================================================
# detail_place.tcl : legal placement and placement timing
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/9_repair.odb $design_macros
apply_constraints $::env(SDC)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source [file dirname [info script]]/report_paths.tcl

save_stage 10_detail_place

# -----------------------------------------------------------------------------
# Congestion probe
# -----------------------------------------------------------------------------
# A global route of the placed design, for its overflow report only; the
# saved stage holds no routing.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS)/congestion.rpt
