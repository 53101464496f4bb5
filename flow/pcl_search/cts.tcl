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
# The chains were stitched by place before the tree existed, so most shift
# paths joined two leaves of the tree and took hold delay for the skew
# between them. Each chain keeps its flops and both ends. Its inner flops are
# taken leaf by leaf, leaves in order of their mean x and flops by x within a
# leaf, and each SI is joined straight to the QN before it.
set block [ord::get_db_block]

proc shift_successor {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    if {$depth == 0} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set found [shift_successor [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

proc leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

set changes_before 0
set changes_after  0
set orphans {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[set si [shift_successor $net 3]] ne "NULL"} {
        lappend flops [$si getInst]
        set net [[[$si getInst] findITerm QN] getNet]
    }
    incr changes_before [leaf_changes $flops]

    set leaves [dict create]
    foreach flop [lrange $flops 1 end-1] {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] \
            [list $flop [[$flop getBBox] xCenter]]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set xs [lmap member $members {lindex $member 1}]
        lappend groups [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
            [lsort -integer -index 1 $members]]
    }
    set order [list [lindex $flops 0]]
    foreach group [lsort -real -index 0 $groups] {
        foreach member [lindex $group 1] {
            lappend order [lindex $member 0]
        }
    }
    lappend order [lindex $flops end]
    incr changes_after [leaf_changes $order]

    for {set index 1} {$index < [llength $order]} {incr index} {
        set input  [[lindex $order $index] findITerm SI]
        set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        set old    [$input getNet]
        if {$old ne $source} {
            $input disconnect
            $input connect $source
            lappend orphans $old
        }
    }
}

# Repeaters that served only a shift path now drive nothing.
set removed 0
while {[llength $orphans] > 0} {
    set next {}
    foreach net [lsort -unique $orphans] {
        if {[$net getBTermCount] > 0 || [llength [$net getITerms]] != 1} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    set orphans $next
}
puts "scan order: shift paths between clock leaves $changes_before before, $changes_after after;\
 $removed repeaters removed"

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
