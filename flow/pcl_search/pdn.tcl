# =============================================================================
# pdn.tcl : partition power grid, M1 to M6
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/3_tapcell.odb $design_macros

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
# The M6 straps are the partition's supply pins, where the top's M7 straps
# land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Memory grid
# -----------------------------------------------------------------------------
# The memories' supply pins are M4 bars across their width. Dense M5 straps
# over each memory reach every bar and rise to the M6 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells $design_macros -halo [list $grid_macro_halo $grid_macro_halo $grid_macro_halo $grid_macro_halo]
add_pdn_stripe -grid memories -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 2.0}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

save_stage 4_pdn
