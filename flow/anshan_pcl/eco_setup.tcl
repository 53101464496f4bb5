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
refer_ports_to_wires

# -----------------------------------------------------------------------------
# Partitions against the top's registers
# -----------------------------------------------------------------------------
# The tree stage balances on estimates, in steps of a whole delay buffer, and
# the routed partitions' registers came out 7.5 ps ahead of the top's mean at
# SS in layout T10, and 12.5 ps behind it in a trial build of T11 without
# this step. Timed flat, the port budgets refer to the mean of all registers,
# partitions included, so every ps of that gap moves both key input ends by
# 0.8 ps against the top's own timing. On the
# routed wires the buffers that all four partition pins share, from the root
# of the feed back to the clock pin, are resized one at a time, each time
# the one that brings the partitions nearest the top's mean, until they are
# within clock_balance_tolerance of it.
set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partition_pins [list 0 0 [$inst findITerm core_clk]]
    }
}
set scene [lindex [lmap entry [sta::scenes] { $entry name }] 0]
set slew  [get_property [get_pins [partition_pin_name [lindex $partition_pins 0 2]]] slew_max_rise]
set inner [view_latency $::env(PART_LIB_SS) $slew]
set mean  [mean_clock_arrival core_clk]

set feed {}
set inst [$block findInst clock_feed_root]
while {$inst ne "NULL" && [regexp {^(clock_feed_root|clock_delay)} [$inst getName]]} {
    lappend feed $inst
    set inst [[[$inst findITerm A] getNet] getFirstOutput]
    set inst [expr {$inst eq "NULL" ? "NULL" : [$inst getInst]}]
}
set db [ord::get_db]
set gap [expr {[partition_arrival $partition_pins $scene] + $inner - $mean}]
puts [format "clock balance: partitions %+.1f ps from the top's mean of %.1f ps" $gap $mean]
for {set step 0} {$step < $clock_balance_steps && abs($gap) > $clock_balance_tolerance} {incr step} {
    set best {}
    foreach inst $feed {
        set original [$inst getMaster]
        foreach name $clock_balance_buffers {
            set master [$db findMaster $name]
            if {$master eq $original} {
                continue
            }
            $inst swapMaster $master
            set trial [expr {[partition_arrival $partition_pins $scene] + $inner - $mean}]
            if {abs($trial) < abs($gap) - 1.0 && ($best eq {} || abs($trial) < abs([lindex $best 2]))} {
                set best [list $inst $master $trial]
            }
        }
        $inst swapMaster $original
    }
    if {$best eq {}} {
        break
    }
    lassign $best inst master gap
    $inst swapMaster $master
    puts [format "clock balance: %s made %s, partitions %+.1f ps" [$inst getName] [$master getName] $gap]
}

# -----------------------------------------------------------------------------
# Early clock leaves
# -----------------------------------------------------------------------------
# The tree stage's estimates put the east region's leaves at the mean arrival
# of the register tree; once routed, their registers came 30 ps (flow) to
# 38 ps (sign-off run S5) ahead of it, against the 34.5 ps that the port
# registers may stand from the mean (5% of the period). A leaf buffer whose
# registers average more than leaf_early_limit ahead of the mean gets a delay
# buffer at its input, beside it.
set found [::clock_arrival::sinks core_clk]
if {[dict size $found] != 1} {
    error "expected register arrivals at one corner, found [dict keys $found]"
}
set arrivals [lindex $found 1]
set mean     [::clock_arrival::mean $arrivals]
set leaves   [dict create]
dict for {pin time} $arrivals {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    if {[string match clkbuf_leaf_* $leaf]} {
        dict lappend leaves $leaf $time
    }
}
set delayed 0
dict for {leaf times} $leaves {
    set lead [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$lead <= $leaf_early_limit} {
        continue
    }
    set location [[[ord::get_db_block] findInst $leaf] getLocation]
    insert_buffer -buffer_cell $clock_delay_buffer -location [list \
        [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -load_pins [list $leaf/A] -buffer_name early_leaf_delay -net_name early_leaf_net
    puts [format "early clock leaf %s: %d registers %.1f ps ahead of the mean" $leaf [llength $times] $lead]
    incr delayed
}
puts [format "early clock leaves: %d of %d delayed, mean arrival %.1f ps" $delayed [dict size $leaves] $mean]
refer_ports_to_wires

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
# Output port delay cells
# -----------------------------------------------------------------------------
# Hold repair before routing padded the result outputs against the east
# region's early clock, which the leaf step above has since delayed. Where an
# output now has less than the output margin, the larger delay cells on its
# path become the smallest one, and the hold stage pads again only where the
# fast corner misses. The margin is wider than the setup margin because the
# flat timing of both levels refers the output budgets to a mean arrival
# about 10 ps earlier than the top's own (layout T9).
set lighter [$db findMaster $output_delay_cell]
set lightened 0
foreach port [get_ports -filter "direction == output"] {
    if {[get_property $port slack_max] >= $output_setup_margin} {
        continue
    }
    foreach cell [get_fanin -to $port -flat -only_cells] {
        set master [get_property $cell ref_name]
        if {![string match HB* $master] || $master eq $output_delay_cell} {
            continue
        }
        [[ord::get_db_block] findInst [get_full_name $cell]] swapMaster $lighter
        incr lightened
    }
}
puts "output port delay cells: $lightened made $output_delay_cell"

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
