# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/7_scan_stitch.odb $design_macros
apply_constraints $::env(SDC)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# A buffer at every output lets repair drive the long hop wires from inside,
# since an unbuffered output net reached its pin with a 550 ps edge. Every
# input that switches gets one too, so that no port meets logic directly.
buffer_ports -inputs -outputs

global_placement \
    -density $place_density \
    -timing_driven \
    -routability_driven

# The edge registers were held in place for the placer. Repair may now size
# them and the legalizer move them a little.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

save_stage 8_global_place
