# =============================================================================
# picture.tcl : layout picture of a saved stage
# =============================================================================

source $::env(FLOW_COMMON)/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $::env(PICTURE_MACROS)]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps and the taps would hide the cells.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE)
