# =============================================================================
# cts.tcl : clock tree, then setup and hold repair
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/10_detail_place.odb $design_macros
apply_constraints $::env(SDC)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The platform's average clock wire is 51 ohm/um; the tree runs on M5 at 19.
set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set clock_tree_options {}
tool_hook clock_tree
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}$clock_tree_options

# -----------------------------------------------------------------------------
# Scan order by clock leaf
# -----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/scan_order.tcl
set block [ord::get_db_block]
set changes_before 0
set changes_after  0
set orphans {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [order_scan_segment [[$block findBTerm "scan_in\[$chain\]"] getNet]] before after dropped
    incr changes_before $before
    incr changes_after  $after
    lappend orphans {*}$dropped
}
puts "scan order: shift paths between clock leaves $changes_before before, $changes_after after;\
 [remove_orphan_repeaters $orphans] repeaters removed"

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_COMMON)/derates.tcl
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Near-side port registers
# -----------------------------------------------------------------------------
# A register beside its pin has only the near side's share of the hop for
# clock to output or setup, and the tree's variation against the reference
# register takes about 50 ps of it at SS. These registers take the SLVT twin
# of their scan flop, which repair does not choose since flops stay RVT.
set port_registers {}
foreach port [get_ports $near_side_outputs] {
    lappend port_registers {*}[get_fanin -to $port -startpoints_only -only_cells]
}
foreach port [get_ports $near_side_inputs] {
    lappend port_registers {*}[get_fanout -from $port -endpoints_only -only_cells]
}
set db [ord::get_db]
set swapped 0
foreach name [lsort -unique [lmap cell $port_registers {get_full_name $cell}]] {
    set inst   [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[string match SDFH*_ASAP7_75t_R $master]} {
        $inst swapMaster [$db findMaster [string range $master 0 end-1]SL]
        incr swapped
    }
}

# Repair would size them back to RVT, which its cell list allows.
set_dont_touch $port_registers
puts "near-side port registers: $swapped swapped to SLVT"
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin

# The HB delay cells are barred with the other fractional cells, but serve
# hold repair with far fewer instances than buffers.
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
