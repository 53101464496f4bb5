# =============================================================================
# eco_setup.tcl : setup and limit repair of the routed top at SS
# =============================================================================

source [file dirname [info script]]/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl

# Only the slow corner is loaded, as sign-off times it. With both corners the
# port budgets took a reference register 7 ps away from sign-off's.
if {$corners ne "ss"} {
    error "the setup repair loads ss alone, not $corners"
}

open_top_stage 13_detail_route
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
eco_begin $::env(RESULTS)/13_detail_route.spef

# -----------------------------------------------------------------------------
# Input port buffers
# -----------------------------------------------------------------------------
# Hold repair before routing made many input port buffers into delay cells,
# against a reference register that both corners shared. Where such a port
# now misses the setup margin, its buffer becomes a plain one again, and the
# hold stage that follows pads only where the fast corner misses.
set db    [ord::get_db]
set plain [$db findMaster $port_buffer_cell]
set restored 0
foreach port [get_ports -filter "direction == input"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![string match HB* [[$inst getMaster] getName]]} {
            continue
        }
        set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        if {[get_property $output slack_max] < $eco_setup_margin} {
            $inst swapMaster $plain
            incr restored
        }
    }
}
puts "input port buffers: $restored delay cells made plain buffers"

# -----------------------------------------------------------------------------
# Delay cells over the slew limit
# -----------------------------------------------------------------------------
puts "delay cells over the slew limit: [plain_slow_delay_cells $delay_cell_slew_limit $port_buffer_cell]\
 made plain buffers"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Slews read up to a third better in these sessions than after extraction,
# so slew repair keeps a margin of the limit in hand.
repair_design -slew_margin $eco_slew_margin

# The scan enable is a constant in both modes, so slew repair passes its
# tree over, while sign-off still holds its pins to the slew limit (an ICG's
# SE pin read 334 ps against 320 ps in run S3). The tree is repaired with the
# constant lifted for this one step.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $eco_setup_margin

# Hold at this corner, where it misses
unset_dont_use $hold_cells
set hold_repair_options {}
tool_hook hold_repair
repair_timing -hold -hold_margin 0 -max_buffer_percent $max_buffer_percent {*}$hold_repair_options
set_dont_use $hold_cells

eco_finish 14_eco_setup
eco_save   14_eco_setup
