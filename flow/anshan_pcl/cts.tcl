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
# Partition clock pins
# -----------------------------------------------------------------------------
# The partitions are fed apart from the register tree, so their clock pins
# leave the clock net too.
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set iterm [$inst findITerm core_clk]
        set box   [$iterm getBBox]
        lappend partition_pins [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}] $iterm]
        $iterm disconnect
    }
}
set partition_pins [lsort -real -index 0 $partition_pins]
if {[llength $partition_pins] != $partitions} {
    error "found [llength $partition_pins] partition clock pins, not $partitions"
}

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------
set clock_tree_options {}
tool_hook clock_tree
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}$clock_tree_options

# -----------------------------------------------------------------------------
# Partition clock feed
# -----------------------------------------------------------------------------
# Each partition brings its own tree, about 380 ps deep at SS, so its pin is
# fed by a short balanced feed of its own beside the register tree: a root
# buffer at the clock pin, a trunk buffer each way, and one buffer between
# each pair of partitions that drives both their pins. The two are then
# balanced by delay at the root of the earlier one, where all its sinks
# share the delay and common path pessimism removal takes its variation
# back. One tree over both, as the tree builder made it, reached 855 ps and
# missed hold between its branches by 95 ps.
proc feed_buffer {name master x y input loads} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm connect $net
    }
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set clock_net [[$block findBTerm core_clk] getNet]
set roots     [lmap iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
if {[llength $roots] != 1} {
    error "the clock pin drives [llength $roots] cells after the tree, not one root buffer"
}
set tree_root [lindex $roots 0]
set port      [[$block findBTerm core_clk] getBBox]
set root_x    [expr {[$port xCenter] / 1000.0}]
set feed_y    [expr {[lindex $partition_pins 0 1] - $clock_feed_drop}]
set west_x    [expr {([lindex $partition_pins 0 0] + [lindex $partition_pins 1 0]) / 2.0}]
set east_x    [expr {([lindex $partition_pins 2 0] + [lindex $partition_pins 3 0]) / 2.0}]

set feed_root  [feed_buffer clock_feed_root $clock_root_buffer $root_x $feed_y $clock_net {}]
set root_net   [[$feed_root findITerm Y] getNet]
set west_trunk [feed_buffer clock_feed_west_trunk $clock_feed_buffer [expr {($west_x + $root_x) / 2.0}] $feed_y \
    $root_net {}]
set east_trunk [feed_buffer clock_feed_east_trunk $clock_feed_buffer [expr {($east_x + $root_x) / 2.0}] $feed_y \
    $root_net {}]
feed_buffer clock_feed_west $clock_feed_buffer $west_x $feed_y [[$west_trunk findITerm Y] getNet] \
    [list [lindex $partition_pins 0 2] [lindex $partition_pins 1 2]]
feed_buffer clock_feed_east $clock_feed_buffer $east_x $feed_y [[$east_trunk findITerm Y] getNet] \
    [list [lindex $partition_pins 2 2] [lindex $partition_pins 3 2]]
detailed_placement

# -----------------------------------------------------------------------------
# Scan order by clock leaf
# -----------------------------------------------------------------------------
# Each core chain has a segment in the west region, ahead of partition 0,
# and one in the east region, behind partition 3; the fabric chain is one
# segment.
source $::env(FLOW_COMMON)/scan_order.tcl
set starts {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend starts [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last [lindex [lsort -real -index 0 $partition_pins] end 2]
    lappend starts [[[$last getInst] findITerm "scan_out\[$chain\]"] getNet]
}
lappend starts [[$block findBTerm "scan_in\[$fabric_chain\]"] getNet]
set changes_before 0
set changes_after  0
set orphans {}
foreach net $starts {
    lassign [order_scan_segment $net] before after dropped
    incr changes_before $before
    incr changes_after  $after
    lappend orphans {*}$dropped
}
puts "scan order: shift paths between clock leaves $changes_before before, $changes_after after;\
 [remove_orphan_repeaters $orphans] repeaters removed"

# -----------------------------------------------------------------------------
# Action banks on the register tree
# -----------------------------------------------------------------------------
# Each bank's clock pin gets a buffer of its own beside it, fed from the
# clock net of the nearest register of core_clk. Joined straight to that
# net, the wire to the pin on the bank's far edge took 157 ps at FF.
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend registers [$block findInst [get_full_name [get_cells -of_objects $pin]]]
}
foreach entry $bank_pins {
    lassign $entry iterm original
    set box [$iterm getBBox]
    set x   [$box xCenter]
    set y   [$box yCenter]
    set best ""
    set best_distance 1e30
    foreach register $registers {
        set register_box [$register getBBox]
        set distance [expr {abs([$register_box xCenter] - $x) + abs([$register_box yCenter] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $register
        }
    }
    set bank [[$iterm getInst] getName]
    feed_buffer clock_bank_[regsub -all {\W+} $bank _] $bank_clock_buffer \
        [expr {$x / 1000.0 - $bank_clock_offset}] [expr {$y / 1000.0}] [[$best findITerm CLK] getNet] [list $iterm]
    puts "bank $bank: clock from the net of [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
detailed_placement

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_COMMON)/derates.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Top registers against the partitions' registers
# -----------------------------------------------------------------------------
# The partition's own latency is read from its timing view: the midpoint of
# its earliest and latest register, at the slew that reaches its pin. Delay
# buffers go in at the root of the register tree or of the partition feed,
# whichever is earlier, until the partitions' registers trail the top's mean
# register arrival by clock_balance_lag, within half a buffer.
set corner [lindex $corners 0]
set view   $::env(PART_LIB_[string toupper $corner])
set slew   [get_property [get_pins [partition_pin_name [lindex $partition_pins 0 2]]] slew_max_rise]
set inner  [view_latency $view $slew]
for {set round 0} {$round <= $clock_delay_rounds} {incr round} {
    set target [expr {[partition_arrival $partition_pins $corner] + $inner}]
    set mean   [mean_clock_arrival core_clk $corner]
    puts [format "clock balance: partition registers %.1f ps, top registers %.1f ps" $target $mean]
    set gap [expr {$target - $mean - $clock_balance_lag}]
    if {abs($gap) < $clock_delay_step / 2.0 || $round == $clock_delay_rounds} {
        break
    }
    # The earlier side gets one more delay buffer ahead of its root.
    set delayed [expr {$gap > 0 ? $tree_root : [$feed_root findITerm A]}]
    insert_buffer -buffer_cell $clock_delay_buffer -location [list $root_x $feed_y] \
        -load_pins [list [[$delayed getInst] getName]/[[$delayed getMTerm] getName]] \
        -buffer_name clock_delay -net_name clock_delay_net
    detailed_placement
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
refer_ports_to_wires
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
