# =============================================================================
# ir_spread.tcl : static IR drop of one top supply net
# =============================================================================

source [file join [file dirname [info script]] .. flow anshan_pcl setup.tcl]
source $::env(IR_INPUTS)

set net_name $::env(IR_NET)
set out      $::env(IR_OUT)

read_libraries $design_macros
read_partition_views
read_db $::env(IR_DATABASE)
foreach count $ir_tile_counts {
    read_lef -library $ir_tile_lef($count)
}

set db    [ord::get_db]
set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Layer resistances and supply
# -----------------------------------------------------------------------------
# Ohms per square and per cut from the kit's RC settings and extraction
# rules, as ir_spread.py reads them. The database holds none for M8 and M9.
foreach {layer ohms} $ir_layer_ohms {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

set supply [$block findNet $net_name]
if {$supply eq "NULL"} {
    error "no supply net $net_name"
}

# -----------------------------------------------------------------------------
# Partitions to straps
# -----------------------------------------------------------------------------
# Each partition is replaced by its M6 supply pins, drawn as straps so that
# the top's M6-M7 vias still land on them, and later by tiles that draw its
# power along its width.
set partition_sites {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ir_partition} {
        continue
    }
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} {
        error "$name is placed [$inst getOrient]; only R0 is handled"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {![dict exists $ir_partitions $name]} {
        error "$name has no row in the power summary"
    }
    lassign [dict get $ir_partitions $name] summary_x summary_y partition_mw
    if {round($summary_x * $dbu) != $origin_x || round($summary_y * $dbu) != $origin_y} {
        error "$name is placed at [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}],\
               the power summary has it at $summary_x $summary_y"
    }
    lappend partition_sites [list $name $origin_x $origin_y $partition_mw]

    foreach pin_net {VDD VSS} {
        set net [$block findNet $pin_net]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach mpin [[[$inst getMaster] findMTerm $pin_net] getMPins] {
            foreach box [$mpin getGeometry] {
                odb::dbSBox_create $wire [$box getTechLayer] \
                    [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                    [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}] STRIPE
            }
        }
    }
    odb::dbInst_destroy $inst
}
if {[llength $partition_sites] != 4} {
    error "found [llength $partition_sites] $ir_partition instances, expected 4"
}

# -----------------------------------------------------------------------------
# Action banks
# -----------------------------------------------------------------------------
# Each bank draws its own power in the sign-off run, matched by name.
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getMaster] getName] eq $ir_partition} {
        continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    if {![dict exists $ir_bank_mw $plain]} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no row in the power summary"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $ir_bank_mw $plain] / 1000.0}]
    incr banks
}
if {$banks != [dict size $ir_bank_mw]} {
    error "the power summary has [dict size $ir_bank_mw] bank rows, the database $banks banks"
}

# -----------------------------------------------------------------------------
# Standard-cell power
# -----------------------------------------------------------------------------
# The summary gives the workload power of the sign-off power run for the
# strongest cells by name, and for the others in squares. Each square's power
# is shared over the unnamed cells whose centre lies in it, by cell area.
# Fillers and taps draw nothing.
set square [expr {round($ir_cell_square_um * $dbu)}]
set members {}
set found {}
set cells 0
set cells_mw 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        if {[string match CORE* $type]} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        }
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    incr cells
    set plain [string map {\\ {}} [$inst getName]]
    if {[dict exists $ir_named_cells $plain]} {
        set cell_mw [lindex [dict get $ir_named_cells $plain] 4]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw / 1000.0}]
        set cells_mw [expr {$cells_mw + $cell_mw}]
        dict set found $plain 1
        continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / (2 * $square)}] \
                  [expr {([$box yMin] + [$box yMax]) / (2 * $square)}]]
    dict lappend members $key [list [$inst getName] [expr {double([$box getDX]) * [$box getDY]}]]
}
if {$unplaced > 0} {
    error "$unplaced of [expr {$cells + $unplaced}] cells are unplaced"
}

# A named cell missing from this layout adds its power to its square, and a
# square without cells gives its power to the nearest square with cells. The
# judge fails if that is more than a small share.
set entries {}
foreach entry $ir_cell_squares {
    lappend entries [list {*}$entry 0]
}
set moved_mw 0.0
dict for {name entry} $ir_named_cells {
    if {![dict exists $found $name]} {
        lassign $entry x1 y1 x2 y2 mw
        lappend entries [list [expr {(round($x1 * $dbu) + round($x2 * $dbu)) / (2 * $square)}] \
                              [expr {(round($y1 * $dbu) + round($y2 * $dbu)) / (2 * $square)}] $mw 1]
        set moved_mw [expr {$moved_mw + $mw}]
    }
}

set square_mw {}
foreach entry $entries {
    lassign $entry column row mw already_moved
    set key [list $column $row]
    if {![dict exists $members $key]} {
        set best ""
        foreach candidate [dict keys $members] {
            lassign $candidate other_column other_row
            set distance [expr {($other_column - $column) ** 2 + ($other_row - $row) ** 2}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no placed cells to take the summary's cell power"
        }
        set key $best
        if {!$already_moved} {
            set moved_mw [expr {$moved_mw + $mw}]
        }
    }
    if {[dict exists $square_mw $key]} {
        set mw [expr {$mw + [dict get $square_mw $key]}]
    }
    dict set square_mw $key $mw
}

dict for {key mw} $square_mw {
    set area 0.0
    foreach member [dict get $members $key] {
        set area [expr {$area + [lindex $member 1]}]
    }
    foreach member [dict get $members $key] {
        lassign $member name cell_area
        set cell_mw [expr {$mw * $cell_area / $area}]
        set_pdnsim_inst_power -inst $name -power [expr {$cell_mw / 1000.0}]
        set cells_mw [expr {$cells_mw + $cell_mw}]
    }
}

# -----------------------------------------------------------------------------
# Bump sources
# -----------------------------------------------------------------------------
# The net's own pins become plain straps, and each bump feed point becomes a
# 1.6 um square pin, clipped to the M9 strap under it.
foreach bterm [$supply getBTerms] {
    foreach bpin [$bterm getBPins] {
        set wire [odb::dbSWire_create $supply ROUTED]
        foreach box [$bpin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $bpin
    }
}

set straps {}
foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set bterm [lindex [$supply getBTerms] 0]
if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $supply $net_name]
}
set source_pin [odb::dbBPin_create $bterm]
set half [expr {round(0.8 * $dbu)}]
set sources 0
foreach point $ir_sources($net_name) {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set under {}
    foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            set under $strap
            break
        }
    }
    if {$under eq ""} {
        error "no $net_name $layer strap under the feed point at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
    }
    lassign $under x1 y1 x2 y2
    odb::dbBox_create $source_pin [$tech findLayer $layer] \
        [expr {max($x - $half, $x1)}] [expr {max($y - $half, $y1)}] \
        [expr {min($x + $half, $x2)}] [expr {min($y + $half, $y2)}]
    incr sources
}
$source_pin setPlacementStatus FIRM

# -----------------------------------------------------------------------------
# Solves
# -----------------------------------------------------------------------------
foreach count $ir_tile_counts {
    set tiles {}
    foreach site $partition_sites {
        lassign $site name origin_x origin_y partition_mw
        set tile_watts [expr {$partition_mw / 1000.0 / $count}]
        set index 0
        foreach {master offset} $ir_tiles($count) {
            set tile [odb::dbInst_create $block [$db findMaster $master] ${name}_tile$index]
            $tile setOrigin [expr {$origin_x + round($offset * $dbu)}] $origin_y
            $tile setOrient R0
            $tile setPlacementStatus FIRM
            foreach pin_net {VDD VSS} {
                [$tile findITerm $pin_net] connect [$block findNet $pin_net]
            }
            set_pdnsim_inst_power -inst [$tile getName] -power $tile_watts
            lappend tiles $tile
            incr index
        }
    }

    set stem $out/${net_name}_$count
    file delete -force $stem.done $stem.errors $stem.voltage.csv
    analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv -error_file $stem.errors

    set done [open $stem.done w]
    puts $done "tiles [llength $tiles]"
    puts $done "banks $banks"
    puts $done "sources $sources"
    puts $done "cells $cells"
    puts $done "cells_mw $cells_mw"
    puts $done "moved_mw $moved_mw"
    close $done

    foreach tile $tiles {
        odb::dbInst_destroy $tile
    }
}
