# =============================================================================
# eco_hold.tcl : hold repair of the routed top
# =============================================================================

source [file dirname [info script]]/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl

# Both corners are loaded, so that padding for hold at FF keeps setup at SS.
# A hold repair with FF alone padded near-side outputs 30 ps past their setup
# at SS. The port budgets take the fast corner's reference register for their
# minimum delays, as sign-off does at FF.
if {$corners ne "ss ff"} {
    error "the hold repair loads ss and ff, not $corners"
}

open_top_stage 14_eco_setup
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
eco_begin $::env(RESULTS)/14_eco_setup.spef
refer_ports_to_wires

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

# -----------------------------------------------------------------------------
# Ends left short
# -----------------------------------------------------------------------------
# The repair left a key input end 4 ps short at FF: its last pad sat at the
# register's D pin, where setup had only 17 ps of room, while a branch pin
# further up the same path had 57. Each end still under the margin gets a
# plain buffer at the input pin of its hold path with the most setup room, if
# that room is at least hold_pad_setup_room.
proc pad_hold_ends {margin buffer_cell setup_room {wide_only 0}} {
    set padded 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        if {$wide_only && ![wide_hold_end $path_end]} {
            continue
        }
        set best      {}
        set best_room $setup_room
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_cells -quiet -of_objects $pin] eq "" || [get_property $pin direction] ne "input"
                || [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]] ne ""} {
                continue
            }
            set room [get_property $pin slack_max]
            if {$room > $best_room} {
                set best      $pin
                set best_room $room
            }
        }
        if {$best eq ""} {
            puts "hold end [get_full_name [get_property $path_end endpoint]]: no pin with setup room"
            continue
        }
        insert_buffer -buffer_cell $buffer_cell -load_pins $best \
            -buffer_name hold_pad_$padded -net_name hold_pad_${padded}_net
        incr padded
    }
    return $padded
}
puts "hold ends padded: [pad_hold_ends $eco_hold_margin $port_buffer_cell $hold_pad_setup_room]"

# Sign-off's extraction and reference register left the SRAM address ends
# and the key input ends of a trial build of T11 about 2 ps under this
# session at FF (+2.3 and +2.7 against +4.4 ps). Those ends keep the wider
# wide_hold_margin where a pin of their path has the setup room.
proc wide_hold_end {path_end} {
    set start [get_property $path_end startpoint]
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
        return 1
    }
    set end [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    return [expr {$end ne "" && [string match fakeram* [get_property $end ref_name]]}]
}
set wide_hold_margin 7.0
puts "hold ends padded to the wide margin:\
 [pad_hold_ends $wide_hold_margin $port_buffer_cell $hold_pad_setup_room 1]"

# Sign-off's own extraction put the key_valid end of T7 8 ps below this
# session at FF (-1.3 against +6.8 ps), through a later capture clock, and
# that path had no room for a buffer. Ends under hold_vt_margin step cells of
# their hold path, from the end backwards, to the regular threshold voltage,
# where the cell's output has hold_vt_setup_room of setup, and keeps half of
# it after the swap. The cells keep their footprint, so no wire moves.
proc slow_hold_paths {margin setup_room} {
    set db      [ord::get_db]
    set swapped 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        set end    [get_property $path_end endpoint]
        set points [lreverse [get_property $path_end points]]
        foreach point $points {
            if {[get_property $end slack_min] >= $margin} {
                break
            }
            set pin  [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [get_property $pin direction] ne "output"} {
                continue
            }
            set master [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
                || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base]
                || [get_property $pin slack_max] < $setup_room} {
                continue
            }
            set regular [$db findMaster ${base}_ASAP7_75t_R]
            if {$regular eq "NULL"} {
                continue
            }
            set inst     [[ord::get_db_block] findInst [get_full_name $cell]]
            set original [$inst getMaster]
            $inst swapMaster $regular
            if {[get_property $pin slack_max] < $setup_room / 2.0} {
                $inst swapMaster $original
                continue
            }
            incr swapped
        }
        puts [format "hold end %s: %.1f ps" [get_full_name $end] [get_property $end slack_min]]
    }
    return $swapped
}
puts "hold path cells made regular: [slow_hold_paths $hold_vt_margin $hold_vt_setup_room]"

eco_finish 15_eco_hold
eco_save   15_eco_hold

# -----------------------------------------------------------------------------
# Second round on the routed wires
# -----------------------------------------------------------------------------
# The repair above times the wires it changes by estimate. Once routed, a bank
# address end went from +5.2 to -6.3 ps at FF and key inputs lost up to 3 ps,
# so the ends that the extracted wires leave under the margin are repaired
# once more.
if {[worst_slack -min] < $eco_hold_margin} {
    eco_begin $::env(RESULTS)/15_eco_hold.spef
    refer_ports_to_wires
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent \
        {*}$hold_repair_options
    set_dont_use $hold_cells
    eco_finish 15_eco_hold
    eco_save   15_eco_hold
}
