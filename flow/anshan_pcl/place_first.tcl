# =============================================================================
# place_first.tcl : quick placement that orders the scan chains
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 5_scan_swap
apply_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# East reset
# -----------------------------------------------------------------------------
# Left to itself the placer pulls the east region's reset synchronizer and
# stretch west along the strip to the reset pin. Their cells are fixed one a
# row at the east region's south-west corner, and their gates follow them. A
# placement region would do the same, but the placer then keeps every other
# cell out of it and loses the regions' timing.
set east_start 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set east_start [expr {max($east_start, [[$inst getBBox] xMax])}]
    }
}
lassign $east_reset_spot spot_x spot_y
set x [expr {$east_start + round(($channel + $spot_x) * $dbu)}]
set y [expr {round($spot_y * $dbu)}]

proc free_at {master x y} {
    global block
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
            return 0
        }
    }
    return 1
}

set waiting {}
foreach inst [$block getInsts] {
    foreach pattern $east_reset_cells {
        if {[string match $pattern [$inst getName]]} {
            lappend waiting $inst
            break
        }
    }
}

set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
}]]
set fixed 0
foreach entry $rows {
    if {[llength $waiting] == 0} {
        break
    }
    lassign $entry row_y row
    set box [$row getBBox]
    if {$row_y < $y || [$box xMin] > $x || [$box xMax] < $x} {
        continue
    }
    set inst [lindex $waiting 0]
    set site [[$row getSite] getWidth]
    set spot [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    while {![free_at [$inst getMaster] $spot $row_y]} {
        incr spot $site
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $spot $row_y
    $inst setPlacementStatus FIRM
    set waiting [lrange $waiting 1 end]
    incr fixed
}
puts "east reset: $fixed cells fixed"

# -----------------------------------------------------------------------------
# Output registers
# -----------------------------------------------------------------------------
# A register that drives an output through buffers and inverters alone is
# fixed beside its pin until global placement is done. Left to the placer,
# the result registers sat up to 60 um in from the east edge, and their
# smallest flops took 120 ps at SS to drive that wire (layout T10).
proc output_register {bterm} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

set core  [$block getCoreArea]
set gap   [expr {round($output_register_gap * $dbu)}]
set reach [expr {round($output_register_reach * $dbu)}]

# Cells already placed near the west and east core edges
set edge_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER FIXED}} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] + $reach || [$box xMax] > [$core xMax] - $reach} {
        lappend edge_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc edge_free {x0 y0 x1 y1} {
    global edge_cells
    foreach box $edge_cells {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 0
        }
    }
    return 1
}

set placed_at {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
        continue
    }
    set register [output_register $bterm]
    if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} {
        continue
    }
    set pin    [$bterm getBBox]
    set master [$register getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    if {[$pin xCenter] > [$core xMax] - $reach} {
        set x [expr {[$core xMax] - $gap - $width}]
    } elseif {[$pin xCenter] < [$core xMin] + $reach} {
        set x [expr {[$core xMin] + $gap}]
    } else {
        continue
    }
    set candidates [lsort -integer -index 0 [lmap entry $rows {
        lassign $entry row_y row
        list [expr {abs($row_y + $height / 2 - [$pin yCenter])}] $row_y $row
    }]]
    set best ""
    foreach candidate $candidates {
        lassign $candidate distance row_y row
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set spot [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        if {$spot < [$box xMin] || $spot + $width > [$box xMax]
            || ![edge_free $spot $row_y [expr {$spot + $width}] [expr {$row_y + $height}]]} {
            continue
        }
        set best [list $spot $row_y [$row getOrient]]
        break
    }
    if {$best eq ""} {
        error "no free row beside output [$bterm getName]"
    }
    lassign $best spot row_y orient
    $register setOrient $orient
    $register setLocation $spot $row_y
    $register setPlacementStatus FIRM
    lappend edge_cells [list $spot $row_y [expr {$spot + $width}] [expr {$row_y + $height}]]
    lappend placed_at [$register getName]
}
puts "output registers: [llength $placed_at] fixed beside their pins"

global_placement -density $place_first_density

save_stage 6_place_first
