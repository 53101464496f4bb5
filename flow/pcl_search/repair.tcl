# =============================================================================
# repair.tcl : electrical and setup repair after placement
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/8_global_place.odb $design_macros
apply_constraints $::env(SDC)
estimate_parasitics -placement

# The partial blockages beside the lane combine logic have steered global
# placement. The legalizer takes them as hard and they hold taps, so they go.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# -----------------------------------------------------------------------------
# Slew, capacitance and fanout
# -----------------------------------------------------------------------------
repair_design

# -----------------------------------------------------------------------------
# Setup
# -----------------------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

save_stage 9_repair
