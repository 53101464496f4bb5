# =============================================================================
# scan_stitch.tcl : top level chains through the partitions
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 6_place_first

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------
# A flop's clock is traced back through clock gates and buffers to the port
# that drives it.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set input [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set input [$inst findITerm A]
        } else {
            return [$inst getName]
        }
        set net [$input getNet]
        if {$net eq "NULL"} {
            return [$inst getName]
        }
    }
    return [$net getName]
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    return $net
}

# The RTL ties the chain ends; the tie nets and their tie cells go.
proc free_terminal {term} {
    set tied [$term getNet]
    if {$tied eq "NULL"} {
        return
    }
    $term disconnect
    set driver [$tied getFirstOutput]
    if {$driver ne "NULL" && [$tied getITermCount] == 1 && [$tied getBTermCount] == 0} {
        odb::dbInst_destroy [$driver getInst]
    }
    if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
        odb::dbNet_destroy $tied
    }
}

# -----------------------------------------------------------------------------
# Scan flops by clock and place
# -----------------------------------------------------------------------------
set middle [expr {[[$block getDieArea] xMax] / 2}]
set fabric {}
set west   {}
set east   {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set box  [$inst getBBox]
    set flop [list $inst [$box xCenter] [$box yCenter]]
    if {$root eq "fabric_clk"} {
        lappend fabric $flop
    } elseif {$root ne "core_clk"} {
        error "[$inst getName] is clocked from $root"
    } elseif {[$box xCenter] < $middle} {
        lappend west $flop
    } else {
        lappend east $flop
    }
}
puts "scan stitch: [llength $west] west, [llength $east] east and [llength $fabric] fabric flops"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        set partition_inst($index) $inst
    }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
# Each chain runs through its flops in the order given, from an input term to
# an output term. SDFH has only QN, so every stage inverts.
proc stitch {label members input output} {
    global scan_exclude
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [new_net "${label}_in"]
        $input connect $previous
    }
    set length 0
    foreach member $members {
        set flop [lindex $member 0]
        [$flop findITerm SI] connect $previous
        set stage [$flop findITerm QN]
        set previous [$stage getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "${label}_$length"]
            $stage connect $previous
        }
        incr length
    }
    if {$length > 0} {
        set last [[lindex [lindex $members end] 0] getName]
        foreach pattern $scan_exclude {
            if {[string match $pattern $last]} {
                error "$label ends on synchronizer flop $last"
            }
        }
    }
    free_terminal $output
    $output connect $previous
    return $length
}

# Core chain i takes the i-th share of each region's flops counted from the
# south, ordered west to east, and runs through all four partitions between
# them.
set west  [lsort -integer -index 2 $west]
set east  [lsort -integer -index 2 $east]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set west_share [lsort -integer -index 1 [lrange $west \
        [expr {$chain * [llength $west] / $core_chains}] \
        [expr {($chain + 1) * [llength $west] / $core_chains - 1}]]]
    set east_share [lsort -integer -index 1 [lrange $east \
        [expr {$chain * [llength $east] / $core_chains}] \
        [expr {($chain + 1) * [llength $east] / $core_chains - 1}]]]

    set bit "\[$chain\]"
    set west_length [stitch chain${chain}_west $west_share \
        [$block findBTerm scan_in$bit] [$partition_inst(0) findITerm scan_in$bit]]
    for {set index 1} {$index < $partitions} {incr index} {
        set from [$partition_inst([expr {$index - 1}]) findITerm scan_out$bit]
        set to   [$partition_inst($index) findITerm scan_in$bit]
        free_terminal $to
        set hop [$from getNet]
        if {$hop eq "NULL"} {
            set hop [new_net "chain${chain}_partition$index"]
            $from connect $hop
        }
        $to connect $hop
    }
    set east_length [stitch chain${chain}_east $east_share \
        [$partition_inst([expr {$partitions - 1}]) findITerm scan_out$bit] [$block findBTerm scan_out$bit]]
    puts [format "scan stitch: chain %2d: %5d west flops, partitions, %4d east flops" \
        $chain $west_length $east_length]
}

# The fabric chain snakes through the bus slave's flops in rows of 10 um,
# east in even rows and west in odd ones.
array set row {}
foreach flop $fabric {
    lappend row([expr {[lindex $flop 2] / (10 * $dbu)}]) $flop
}
set ordered {}
set turn 0
foreach index [lsort -integer [array names row]] {
    set order [expr {$turn % 2 == 0 ? "-increasing" : "-decreasing"}]
    set ordered [concat $ordered [lsort -integer $order -index 1 $row($index)]]
    incr turn
}
set fabric_length [stitch fabric_chain $ordered \
    [$block findBTerm "scan_in\[$fabric_chain\]"] [$block findBTerm "scan_out\[$fabric_chain\]"]]
puts "scan stitch: fabric chain: $fabric_length flops"

save_stage 7_scan_stitch
