# =============================================================================
# abstract_lef.tcl : partition LEF for the top
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/$::env(ABSTRACT_FROM).odb $design_macros

file mkdir $::env(ABSTRACT)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)/$design_top.lef
