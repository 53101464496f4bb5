# =============================================================================
# cts.tcl : top clock trees, then setup and hold repair
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 10_detail_place
apply_constraints $::env(SDC)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Action bank clocks
# -----------------------------------------------------------------------------
# The tree builder puts SRAMs on one tree with the partitions and balances
# them to the partitions' pins, far ahead of the registers. The bank clock
# pins are taken off the clock net here and joined to the register tree
# after it is built.
set bank_pins {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm clk]
        lappend bank_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# The partition views carry the latency of the partition's own tree, so the
# builder drives each partition clock pin that much ahead of the top's
# registers.
set clock_tree_options {}
tool_hook clock_tree
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}$clock_tree_options

# -----------------------------------------------------------------------------
# Action banks on the register tree
# -----------------------------------------------------------------------------
# Each bank takes the clock net of the nearest register in the east region.
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock ne "NULL" && [string match *core_clk* [$clock getName]]} {
            lappend registers $inst
        }
    }
}
foreach entry $bank_pins {
    lassign $entry iterm original
    set bank [[$iterm getInst] getBBox]
    set x [$bank xCenter]
    set y [$bank yCenter]
    set best ""
    set best_distance 1e30
    foreach register $registers {
        set box [$register getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $register
        }
    }
    $iterm connect [[$best findITerm CLK] getNet]
    puts "bank [[$iterm getInst] getName]: clock from [$best getName],\
 [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_COMMON)/derates.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
set hold_repair_options {}
tool_hook hold_repair
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent \
    {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(REPORTS)
sta::redirect_file_begin $reports/cts_timing.rpt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
sta::redirect_file_end
puts "cts: worst setup slack [worst_slack -max] ps, worst hold slack [worst_slack -min] ps"

save_stage 11_cts
