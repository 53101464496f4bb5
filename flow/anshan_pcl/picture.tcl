# =============================================================================
# picture.tcl : layout picture of a saved top level stage
# =============================================================================

source $::env(FLOW_COMMON)/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $::env(PICTURE_MACROS)] $::env(PART_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.5 $::env(PICTURE)
