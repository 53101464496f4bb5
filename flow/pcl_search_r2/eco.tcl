# =============================================================================
# eco.tcl : spare-bit match of revision 2 on the routed partition
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/../pcl_search/settings.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_COMMON)/scan_order.tcl

# Both corners are loaded, as for the routed hold repair, so that this stage
# judges hold at FF. The final stage times setup at SS alone.
if {$corners ne "ss ff"} {
    error "the ECO loads ss and ff, not $corners"
}

open_stage $::env(ECO_START) $design_macros
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
eco_begin $::env(ECO_START_SPEF)

set block   [ord::get_db_block]
set reports $::env(REPORTS)
set lanes   {0 1 2 3 4 5 6 7}

# =============================================================================
# Lookups
# =============================================================================
proc must_find {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# QN of field-word bit 80 + offset: protocol bits 0 to 7, and 8 for any
proc field_n {field offset} {
    return [output_net [dict get $field [expr {80 + $offset}]] QN]
}

# The clock gate that a flop's clock comes from, through the tree's buffers
proc clock_gate_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "[$flop getName]: no clock gate found"
}

# =============================================================================
# Slack of the lane match before the change
# =============================================================================
proc lane_match_pin {lane} {
    set flop [must_find "g_lane\[$lane\].g_used.u_lane.u_fields_ok.q\[29\]\$_DFF_P_"]
    return [get_pins -of_objects [get_nets [[[$flop findITerm D] getNet] getName]] -filter "direction == input"]
}

set lane_slack_before {}
foreach lane $lanes {
    set pin [lane_match_pin $lane]
    dict set lane_slack_before $lane [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# =============================================================================
# Spare-bit register and match term of each lane
# =============================================================================
# The register of bank 2 bit 127 joins the lane's field word on the clock
# leaf and scan enable of bit 126, whose flop stands beside the pin. Every
# flop holds the complement on QN, so the term is built from QN as below.
#   spare_bits      NOR3    spare & protocol[2] & protocol[1]
#   protocol_clear  AND5    ~any & ~protocol[7:4]
#   tcp_spare       AND4    spare_bits & protocol_clear & ~protocol[3] & ~protocol[0]
#   spare_match     NAND3   ~(tcp_spare & ~ACK & ~RST), ACK and RST from the key
#   match           AND2    fields_match & spare_match, into fields_ok
set spare_flops {}
set anchors     {}
set new_cells   {}
foreach lane $lanes {
    set path "g_lane\[$lane\].g_used.u_lane"
    set prefix "eco_r2_lane$lane"

    # Register
    set neighbour [must_find "$path.u_field_word.q\[126\]\$_DFF_P_"]
    set gate [clock_gate_of $neighbour]
    if {![regexp "g_lane\\D*$lane\\D.*u_field_word.u_gate" $gate]} {
        error "lane $lane: bit 126 is clocked from $gate"
    }
    set bank [must_find "$path.g_bank\[2\].u_ram.u_macro"]
    set spare_pin [$bank findITerm "rd_out\[127\]"]
    set spare_net [$spare_pin getNet]
    if {$spare_net eq "NULL"} {
        set spare_net [new_net "${prefix}_spare_bit"]
        $spare_pin connect $spare_net
    }
    set spare_inverted [new_net "${prefix}_spare_n"]
    set name [string map {"q\\\[126\\\]" "q\\\[127\\\]"} [$neighbour getName]]
    set flop [new_cell [[$neighbour getMaster] getName] $name [$neighbour getLocation] [list \
        D   $spare_net \
        CLK [[$neighbour findITerm CLK] getNet] \
        SE  [[$neighbour findITerm SE] getNet] \
        QN  $spare_inverted]]
    dict set spare_flops $lane $flop
    dict set anchors $lane [centre $neighbour]
    lappend new_cells $flop
    puts "lane $lane: [$flop getName] on [[[$flop findITerm CLK] getNet] getName] below $gate"

    # Rule and key bits, as QN
    set field {}
    foreach bit {80 81 82 83 84 85 86 87 88} {
        dict set field $bit [must_find "$path.u_field_word.q\[$bit\]\$_DFF_P_"]
    }
    set pair [expr {$lane / 2}]
    set ack_inverted [output_net [must_find "g_pair_key\[$pair\].u_key.q\[4\]\$_DFF_P_"] QN]
    set rst_inverted [output_net [must_find "g_pair_key\[$pair\].u_key.q\[2\]\$_DFF_P_"] QN]

    # Gates beside the protocol bits and beside the fields_ok register
    set xs {}
    set ys {}
    foreach inst [concat [dict values $field] $neighbour] {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set rule_point [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                         [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    set match_flop [must_find "$path.u_fields_ok.q\[29\]\$_DFF_P_"]
    set match_point [$match_flop getLocation]
    set fields_match [[$match_flop findITerm D] getNet]

    set spare_bits     [new_net "${prefix}_spare_bits_out"]
    set protocol_clear [new_net "${prefix}_protocol_clear_out"]
    set tcp_spare      [new_net "${prefix}_tcp_spare_out"]
    set spare_match    [new_net "${prefix}_spare_match_out"]
    set match          [new_net "${prefix}_match_out"]

    lappend new_cells [new_cell NOR3x1_ASAP7_75t_R ${prefix}_spare_bits $rule_point [list \
        A $spare_inverted B [field_n $field 2] C [field_n $field 1] Y $spare_bits]]
    lappend new_cells [new_cell AND5x1_ASAP7_75t_R ${prefix}_protocol_clear $rule_point [list \
        A [field_n $field 8] B [field_n $field 7] C [field_n $field 6] D [field_n $field 5] \
        E [field_n $field 4] Y $protocol_clear]]
    lappend new_cells [new_cell AND4x1_ASAP7_75t_R ${prefix}_tcp_spare $rule_point [list \
        A $spare_bits B $protocol_clear C [field_n $field 3] D [field_n $field 0] Y $tcp_spare]]
    lappend new_cells [new_cell NAND3x1_ASAP7_75t_R ${prefix}_spare_match $match_point [list \
        A $tcp_spare B $ack_inverted C $rst_inverted Y $spare_match]]
    [$match_flop findITerm D] disconnect
    lappend new_cells [new_cell AND2x2_ASAP7_75t_R ${prefix}_match $match_point [list \
        A $fields_match B $spare_match Y $match]]
    [$match_flop findITerm D] connect $match
}
puts "spare-bit match: [llength $new_cells] cells added"

# =============================================================================
# Scan
# =============================================================================
# Chains are traced from their scan inputs, through the port buffer and the
# delay cells of hold repair. Each new flop goes between two neighbouring
# flops of a chain, where it adds the least wire, one new flop to a chain.
proc trace_chain {index} {
    global block
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[set input [shift_successor $net 40]] ne "NULL"} {
        set flop [$input getInst]
        lappend flops $flop
        set net [output_net $flop QN]
    }
    return $flops
}

# Cheapest place in a chain for a point: {added_wire position}, the flop at
# position taking the new one as its predecessor.
proc cheapest_gap {points point} {
    lassign $point x y
    lassign [lindex $points 0] x0 y0
    set best {}
    set index 0
    foreach next [lrange $points 1 end] {
        incr index
        lassign $next x1 y1
        set added [expr {abs($x0 - $x) + abs($y0 - $y) + abs($x - $x1) + abs($y - $y1)
                         - abs($x0 - $x1) - abs($y0 - $y1)}]
        if {$best eq "" || $added < [lindex $best 0]} {
            set best [list $added $index]
        }
        set x0 $x1
        set y0 $y1
    }
    return $best
}

# The flop takes the scan input of the flop at position, which then follows it.
proc insert_flop {flop chain position} {
    global chains
    set follower [lindex [dict get $chains $chain] $position]
    set input [$follower findITerm SI]
    set net [$input getNet]
    $input disconnect
    $input connect [output_net $flop QN]
    [$flop findITerm SI] connect $net
    dict set chains $chain [linsert [dict get $chains $chain] $position $flop]
    return $net
}

set chains {}
set points {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set chains $chain [trace_chain $chain]
    dict set points $chain [lmap flop [dict get $chains $chain] {centre $flop}]
}
set lengths_before [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
if {[tcl::mathfunc::min {*}$lengths_before] < 2} {
    error "a chain was not traced: lengths [join $lengths_before /]"
}

# Added wire of each lane in each chain. Lanes take chains in order of
# least added wire, and two lanes then swap chains, or a lane moves to a
# free chain, while that lowers the sum.
set added {}
dict for {lane point} $anchors {
    dict for {chain chain_points} $points {
        dict set added $lane $chain [lindex [cheapest_gap $chain_points $point] 0]
    }
}

set choices {}
dict for {lane row} $added {
    dict for {chain wire} $row {
        lappend choices [list $wire $lane $chain]
    }
}
set assigned {}
foreach choice [lsort -integer -index 0 $choices] {
    lassign $choice wire lane chain
    if {![dict exists $assigned $lane] && $chain ni [dict values $assigned]} {
        dict set assigned $lane $chain
    }
}

set improved 1
while {$improved} {
    set improved 0
    foreach first $lanes {
        foreach second $lanes {
            set one [dict get $assigned $first]
            set other [dict get $assigned $second]
            if {[dict get $added $first $other] + [dict get $added $second $one]
                < [dict get $added $first $one] + [dict get $added $second $other]} {
                dict set assigned $first $other
                dict set assigned $second $one
                set improved 1
            }
        }
        dict for {chain wire} [dict get $added $first] {
            if {$chain ni [dict values $assigned] && $wire < [dict get $added $first [dict get $assigned $first]]} {
                dict set assigned $first $chain
                set improved 1
            }
        }
    }
}

set rewired {}
dict for {lane chain} $assigned {
    set flop [dict get $spare_flops $lane]
    lassign [cheapest_gap [dict get $points $chain] [dict get $anchors $lane]] wire position
    insert_flop $flop $chain $position
    dict set points $chain [linsert [dict get $points $chain] $position [centre $flop]]
    puts "scan: lane $lane into chain $chain before position $position, $wire DBU of added wire"
}

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------
# Chains stay within one flop of each other. While one is two short of the
# longest, it takes from a longest chain the flop whose move adds the least
# wire. Only flops joined to both chain neighbours without repeaters move,
# and no new flop.
proc chain_lengths {} {
    global chains
    return [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
}

while {[tcl::mathfunc::max {*}[chain_lengths]] - [tcl::mathfunc::min {*}[chain_lengths]] > 1} {
    set lengths [chain_lengths]
    set short [lsearch $lengths [tcl::mathfunc::min {*}$lengths]]
    set longest [tcl::mathfunc::max {*}$lengths]
    set best {}
    dict for {chain flops} $chains {
        if {[llength $flops] != $longest} {
            continue
        }
        set chain_points [dict get $points $chain]
        for {set index 1} {$index < [llength $flops] - 1} {incr index} {
            lassign [lrange $flops [expr {$index - 1}] [expr {$index + 1}]] before flop after
            if {$flop in [dict values $spare_flops]
                || [[$flop findITerm SI] getNet] ne [output_net $before QN]
                || [[$after findITerm SI] getNet] ne [output_net $flop QN]} {
                continue
            }
            lassign [lrange $chain_points [expr {$index - 1}] [expr {$index + 1}]] point_before point point_after
            set saved [expr {[distance $point_before $point] + [distance $point $point_after]
                             - [distance $point_before $point_after]}]
            lassign [cheapest_gap [dict get $points $short] $point] wire position
            if {$best eq "" || $wire - $saved < [lindex $best 0]} {
                set best [list [expr {$wire - $saved}] $chain $index $position]
            }
        }
    }
    if {$best eq ""} {
        error "no flop can move to chain $short"
    }
    lassign $best cost chain index position
    set flops [dict get $chains $chain]
    lassign [lrange $flops [expr {$index - 1}] [expr {$index + 1}]] before flop after

    set bridge [output_net $before QN]
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect $bridge
    [$flop findITerm SI] disconnect
    dict set chains $chain [lreplace $flops $index $index]
    dict set points $chain [lreplace [dict get $points $chain] $index $index]

    set opened [insert_flop $flop $short $position]
    dict set points $short [linsert [dict get $points $short] $position [centre $flop]]
    lappend rewired $bridge [output_net $flop QN] $opened
    puts "scan: [$flop getName] from chain $chain to chain $short before position $position, $cost DBU of wire"
}
puts "scan: chain lengths [join $lengths_before /] before, [join [chain_lengths] /] after"

# Nets that only changed scan readers keep no cell of the change, so their
# wires are taken out here to be routed again.
foreach net [lsort -unique $rewired] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# =============================================================================
# Legalize, route and save
# =============================================================================
eco_finish 15_eco_spare
eco_save   15_eco_spare

# =============================================================================
# Lane reports
# =============================================================================
sta::redirect_file_begin $reports/15_eco_spare_lanes.rpt
foreach corner $corners {
    puts [format "corner %-3s worst setup slack %8.2f ps  worst hold slack %8.2f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts ""
puts [format "%-5s  %-24s  %-24s" lane "setup before / after" "hold before / after"]
foreach lane $lanes {
    set pin [lane_match_pin $lane]
    lassign [dict get $lane_slack_before $lane] setup hold
    puts [format "%-5s  %10.2f / %-10.2f  %10.2f / %-10.2f" $lane $setup [get_property $pin slack_max] \
        $hold [get_property $pin slack_min]]
}
puts ""
foreach lane $lanes {
    set flop [dict get $spare_flops $lane]
    set pin [get_pins -of_objects [get_nets [[[$flop findITerm D] getNet] getName]] -filter "direction == input"]
    puts [format "spare register of lane %d: setup %8.2f ps, hold %8.2f ps" $lane \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
sta::redirect_file_end
