# =============================================================================
# eco.tcl : timing repair on the routed top
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 13_detail_route
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS)/13_detail_route.spef
}

set reports $::env(REPORTS)
set block   [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells before the repair
# -----------------------------------------------------------------------------
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $hold_cells
set hold_repair_options {}
tool_hook hold_repair
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $max_buffer_percent \
    {*}$hold_repair_options
set_dont_use $hold_cells

# Only new and resized cells move: the rest is locked while the rows are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Wires of changed cells
# -----------------------------------------------------------------------------
set changed 0
set torn    [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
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
puts "eco: $changed cells new, moved or resized, [dict size $torn] nets to route again"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer    $MAX_ROUTING_LAYER \
    -output_drc           $reports/eco_drc.rpt \
    -verbose 1

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 14_eco

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(RESULTS)/14_eco.spef
foreach corner $corners {
    read_spef -corner $corner $::env(RESULTS)/14_eco.spef
}
sta::redirect_file_begin $reports/eco_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "eco: worst setup slack [worst_slack -max] ps, worst hold slack [worst_slack -min] ps"
