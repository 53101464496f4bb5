# =============================================================================
# eco.tcl : incremental repair steps on a routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Opening a routed stage
# -----------------------------------------------------------------------------
# Fillers come out so that new cells find room. The cells present now are
# recorded, and global routing starts to follow the edits.
proc eco_begin {spef} {
    global corners eco_before
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $spef
        } else {
            read_spef $spef
        }
    }
    remove_fillers
    set eco_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set eco_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
}

# -----------------------------------------------------------------------------
# Legalizing and routing the edits
# -----------------------------------------------------------------------------
# Only new and resized cells move: the rest is locked while the rows are
# legalized. The wires of every net on a changed cell are taken out and
# routed again.
proc eco_finish {name} {
    global eco_before filler_cells MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    set block [ord::get_db_block]
    set reports $::env(REPORTS)

    set locked {}
    foreach inst [$block getInsts] {
        set entry [expr {[dict exists $eco_before [$inst getName]] ? [dict get $eco_before [$inst getName]] : {}}]
        if {$entry ne {} && [$inst getPlacementStatus] eq "PLACED"
            && [lindex $entry 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed 0
    set torn    [dict create]
    foreach inst [$block getInsts] {
        set name_now [$inst getName]
        if {[dict exists $eco_before $name_now] && [dict get $eco_before $name_now] eq
            [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $torn [$net getName]]} {
                continue
            }
            dict set torn [$net getName] 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "$name: $changed cells new, moved or resized, [dict size $torn] nets to route again"

    global_route -end_incremental -congestion_report_file $reports/congestion_$name.rpt
    detailed_route \
        -bottom_routing_layer $MIN_ROUTING_LAYER \
        -top_routing_layer    $MAX_ROUTING_LAYER \
        -output_drc           $reports/${name}_drc.rpt \
        -verbose 1

    filler_placement $filler_cells
    global_connect
    check_placement -verbose
}

# -----------------------------------------------------------------------------
# Saving and timing a routed stage
# -----------------------------------------------------------------------------
# Extraction drops the router's patches, so it follows the save.
proc eco_save {name} {
    global platform_dir corners
    save_stage $name
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(RESULTS)/$name.spef
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $::env(RESULTS)/$name.spef
        } else {
            read_spef $::env(RESULTS)/$name.spef
        }
    }
    sta::redirect_file_begin $::env(REPORTS)/${name}_timing.rpt
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -group_path_count 10 -format end
    report_checks -path_delay min -group_path_count 10 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
    puts "$name: corners $corners, worst setup slack [worst_slack -max] ps, worst hold slack [worst_slack -min] ps"
}

# -----------------------------------------------------------------------------
# Delay cells over the slew limit
# -----------------------------------------------------------------------------
# A delay cell that hold repair put on a long wire can drive it slower than
# the libraries allow, and resizing does not take it back to a buffer. Such a
# cell becomes the given plain buffer. Returns the number changed.
proc plain_slow_delay_cells {limit buffer} {
    set plain [[ord::get_db] findMaster $buffer]
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match HB* [[$inst getMaster] getName]]} {
            continue
        }
        set output [get_pins [$inst getName]/Y]
        if {max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) > $limit} {
            $inst swapMaster $plain
            incr changed
        }
    }
    return $changed
}

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------
proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin drives no net"
    }
    return $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# A cell of the change, placed at a point for the legalizer to start from
proc new_cell {master name point pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    return $inst
}

# Manhattan distance of two points
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
