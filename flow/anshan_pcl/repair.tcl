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
# Port buffers
# -----------------------------------------------------------------------------
# Every port that switches gets its own buffer. The scan enable and test mode
# pins are constants in this mode, which the port buffering passes over.
buffer_ports -inputs -outputs
foreach name {scan_en test_mode} {
    set loads [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${name}_port_buffer \
        -net_name ${name}_buffered -load_pins $loads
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
