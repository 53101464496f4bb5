# =============================================================================
# repair.tcl : port buffers, electrical and setup repair after placement
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 8_global_place
apply_constraints $::env(SDC)
estimate_parasitics -placement

# The margin blockages have steered global placement. The legalizer would
# take them as hard, and the clock tree needs the margins, so they go.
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
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent

save_stage 9_repair
