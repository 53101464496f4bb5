# =============================================================================
# place_first.tcl : edge registers and a first placement for scan order
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/5_scan_swap.odb $design_macros
apply_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Edge registers
# -----------------------------------------------------------------------------
# Each hop register stands in the strip beside its own pin, at the pin's
# height: the slot bus, the reset and the round-two relay at the west edge,
# the result chain at the east edge. The wire across the partition then lies
# on the far side of every register, as the port budgets assume. A register
# counts when it loads an input port, or drives an output port, directly or
# through one buffer or inverter. They stay fixed through global placement.
proc is_flop {inst} {
    return [[$inst getMaster] isSequential]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc flops_from_port {bterm} {
    set flops {}
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 2} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend flops $inst
                } elseif {[is_repeater $inst]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $flops
}

proc flops_to_port {bterm} {
    set net [$bterm getNet]
    for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return [list $inst]
        }
        if {![is_repeater $inst]} {
            return {}
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return {}
}

proc port_height {bterm} {
    global dbu
    set box [$bterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Puts each register on the free row nearest its pin, in the first of the
# strip's columns that has room there.
proc place_in_strip {name flops columns} {
    global block dbu row_bottom row_height row_count
    array set used {}
    array set seen {}
    set moved 0
    foreach item [lsort -real -index 1 $flops] {
        lassign $item flop height
        if {[info exists seen($flop)]} {
            continue
        }
        set seen($flop) 1
        set wanted [expr {round(($height - $row_bottom) / $row_height)}]
        set done 0
        for {set step 0} {$step < $row_count && !$done} {incr step} {
            foreach row [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
                if {$row < 0 || $row >= $row_count || $done} {
                    continue
                }
                foreach x $columns {
                    if {![info exists used($row,$x)]} {
                        set used($row,$x) 1
                        set y [expr {$row_bottom + $row * $row_height}]
                        $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
                        $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                        $flop setPlacementStatus FIRM
                        set done 1
                        incr moved
                        break
                    }
                }
            }
        }
    }
    puts [format "edge registers: %-6s %4d placed beside their pins" $name $moved]
}

set first_row  [lindex [$block getRows] 0]
set row_height [expr {[[$first_row getSite] getHeight] / double($dbu)}]
set row_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_count  [expr {int(round(([[$block getCoreArea] yMax] - [[$block getCoreArea] yMin]) / double($dbu) / $row_height))}]
set site_width [expr {[[$first_row getSite] getWidth] / double($dbu)}]

set west_flops {}
set east_flops {}
foreach bterm [$block getBTerms] {
    set name   [$bterm getName]
    set height [port_height $bterm]
    if {[string match west_slot_* $name] || $name eq "core_srst_n"} {
        foreach flop [flops_from_port $bterm] {
            lappend west_flops [list $flop $height]
        }
    } elseif {[string match west_r2_* $name]} {
        foreach flop [flops_to_port $bterm] {
            lappend west_flops [list $flop $height]
        }
    } elseif {[string match east_res_* $name]} {
        foreach flop [flops_to_port $bterm] {
            lappend east_flops [list $flop $height]
        }
    }
}

# Two columns in each strip, on the site grid, nearest the edge first.
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set column_pitch [expr {36 * $site_width}]
set west_columns [list $core_west [expr {$core_west + $column_pitch}]]
set east_columns [list [expr {$core_east - $column_pitch}] [expr {$core_east - 2 * $column_pitch}]]
place_in_strip west $west_flops $west_columns
place_in_strip east $east_flops $east_columns

global_placement -density $place_first_density

save_stage 6_place_first
