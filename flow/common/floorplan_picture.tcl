# =============================================================================
# floorplan_picture.tcl : routed layout without its wires
# =============================================================================

source $::env(FLOW_COMMON)/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $::env(PICTURE_MACROS)] $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# With every layer hidden, the macros, channels and cell rows stay visible
# where the straps over them would cover them.
save_image -resolution 0.25 \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
