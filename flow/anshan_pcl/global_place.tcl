# =============================================================================
# global_place.tcl : timing-driven global placement
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 7_scan_stitch
apply_constraints $::env(SDC)

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every input and output gets its own buffer before the timing-driven placer
# starts to rebuffer. The port buffering passes over the scan enable and test
# mode pins, constants in this mode, and left core_rst_n unbuffered too, so
# each input that still meets more than one load, or a load that is not a
# buffer, gets one by name. The port nets are then held, because later
# repair split three bus inputs between a new buffer and a gate.
buffer_ports -inputs -outputs
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {core_clk fabric_clk}} {
        continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
        continue
    }
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell $port_buffer_cell -buffer_name ${name}_port_buffer \
        -net_name ${name}_buffered -load_pins $loads
    puts "port buffer: [get_full_name $port], [llength $loads] loads"
}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni {core_clk fabric_clk}} {
        set_dont_touch [get_nets -of_objects $port]
    }
}

global_placement \
    -density $place_density \
    -timing_driven \
    -routability_driven

# The output registers fixed beside their pins are free again for
# legalization and repair.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set reset_cell 0
    foreach pattern $east_reset_cells {
        if {[string match $pattern [$inst getName]]} {
            set reset_cell 1
        }
    }
    if {!$reset_cell} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "output registers: $released released"

save_stage 8_global_place
