# =============================================================================
# tapcell.tcl : row cuts around macros, well taps and end caps
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 2_floorplan

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $partition_halo \
    -halo_width_y   $partition_halo

save_stage 3_tapcell
