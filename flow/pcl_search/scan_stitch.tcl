# =============================================================================
# scan_stitch.tcl : scan chains by location, west to east
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/6_place_first.odb $design_macros

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan flops by place
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [$box xCenter] [$box yCenter]]
    }
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    error "only $count scan flops for $scan_chains chains"
}

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------
# A flop's clock is traced back through clock gates and buffers to the port
# or register that drives it. A chain that changes root gets a lockup latch.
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
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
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

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
# Chain i takes the i-th of equal shares of the flops counted from the south
# and runs through them by x, from scan_in[i] on the west edge to
# scan_out[i] on the east edge. SDFH has only QN, so each stage inverts.
set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set summary {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [lsort -real -index 1 [lrange $flops $first $last]]

    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
        set previous [new_net "scan_in_$chain"]
        $input_port connect $previous
    }
    set previous_root  ""
    set previous_clock "NULL"
    set length 0
    foreach member $members {
        set flop [lindex $member 0]
        set clock_net [[$flop findITerm CLK] getNet]
        set root [clock_root $clock_net]
        if {$previous_root ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect $previous_clock
            set previous [new_net "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $previous
            set box [$flop getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [new_net "scan_chain_${chain}_$length"]
            $output connect $previous
        }
        set previous_root  $root
        set previous_clock $clock_net
        incr length
    }

    set last_name [[lindex [lindex $members end] 0] getName]
    foreach pattern $scan_exclude {
        if {[string match $pattern $last_name]} {
            error "chain $chain ends on synchronizer flop $last_name"
        }
    }

    # The RTL ties scan_out low; its tie cell goes.
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output_port getNet]
    if {$tied ne "NULL"} {
        $output_port disconnect
        set driver [$tied getFirstOutput]
        if {$driver ne "NULL" && [$tied getITermCount] == 1 && [$tied getBTermCount] == 0} {
            odb::dbInst_destroy [$driver getInst]
        }
        if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $output_port connect $previous
    lappend summary [format "chain %2d: %5d flops, ends at %s" $chain $length $last_name]
}

foreach line $summary {
    puts "scan stitch: $line"
}
puts "scan stitch: $count flops in $scan_chains chains, $lockups lockup latches"

save_stage 7_scan_stitch
