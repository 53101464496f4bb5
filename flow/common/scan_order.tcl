# =============================================================================
# scan_order.tcl : scan chain order by clock leaf
# =============================================================================

# The chains are stitched by place before the tree exists, so most shift
# paths join two leaves of the tree and take hold delay for the skew between
# them. A chain segment keeps its flops and both ends. Its inner flops are
# taken leaf by leaf, leaves in order of their mean x and flops by x within a
# leaf, and each SI is joined straight to the QN before it.

# The next scan input along a shift path, through up to depth repeaters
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

# Orders the segment whose first flop's SI is reached from net. Returns the
# leaf changes before and after, and the nets that no longer feed an SI.
proc order_scan_segment {net} {
    set flops {}
    while {[set si [shift_successor $net 3]] ne "NULL"} {
        lappend flops [$si getInst]
        set net [[[$si getInst] findITerm QN] getNet]
    }
    set before [leaf_changes $flops]
    if {[llength $flops] < 3} {
        return [list $before $before {}]
    }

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

    set orphans {}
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
    return [list $before [leaf_changes $order] $orphans]
}

# Repeaters that served only a shift path and now drive nothing go, with
# their nets. Returns the number removed.
proc remove_orphan_repeaters {orphans} {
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
    return $removed
}
