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

global_placement -density $place_first_density

save_stage 6_place_first
