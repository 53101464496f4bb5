# =============================================================================
# abstract_lef.tcl : top level LEF for the chip
# =============================================================================

source [file dirname [info script]]/setup.tcl

# The routed top is read from its DEF with the partition's LEF of the same
# revision, so that either revision's view comes from its own files.
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $design_macros]] {
    read_lef $lef
}
read_lef $::env(PART_LEF)
read_def $::env(ABSTRACT_DEF)

file mkdir $::env(ABSTRACT)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)/$design_top.lef
