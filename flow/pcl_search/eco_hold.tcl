# =============================================================================
# eco_hold.tcl : hold repair of the routed partition
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl
source $::env(FLOW_COMMON)/eco.tcl

# Both corners are loaded, so that padding for hold at FF keeps setup at SS.
# A hold repair with FF alone padded near-side outputs 30 ps past their setup
# at SS. Port paths are then timed against a reference register that both
# corners share, a few ps away from sign-off's, which the margin covers.
if {$corners ne "ss ff"} {
    error "the hold repair loads ss and ff, not $corners"
}

open_stage $::env(RESULTS)/14_eco_setup.odb $design_macros
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
eco_begin $::env(RESULTS)/14_eco_setup.spef

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
unset_dont_use $hold_cells
set hold_repair_options {}
tool_hook hold_repair
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent \
    {*}$hold_repair_options
set_dont_use $hold_cells

# Delay cells that now drive a wire too slowly become buffers, and the ends
# that this leaves short of hold are padded again with buffers alone.
repair_design -slew_margin $eco_slew_margin
set slow [plain_slow_delay_cells $delay_cell_slew_limit $port_buffer_cell]
puts "delay cells over the slew limit: $slow made plain buffers"
if {$slow > 0} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent \
        {*}$hold_repair_options
}

eco_finish 15_eco_hold
eco_save   15_eco_hold
