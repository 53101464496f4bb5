# =============================================================================
# floorplan.tcl : outline, macro columns, keep-outs and pins
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_netlist $::env(NETLIST) $design_top $design_macros
apply_constraints $::env(SDC)

# -----------------------------------------------------------------------------
# Outline and rows
# -----------------------------------------------------------------------------
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The memories' pins lie on the M4 pitch from their origin, so the stack
# starts on a multiple of that pitch to put every pin on a track.
set m4_pitch     [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
set stack_bottom [expr {ceil(($core_margin + $macro_bottom) / $m4_pitch - 1e-6) * $m4_pitch}]

# -----------------------------------------------------------------------------
# Column positions, west to east
# -----------------------------------------------------------------------------
set rule_master [[ord::get_db] findMaster fakeram_256x128]
set node_master [[ord::get_db] findMaster fakeram7_128x64]
set bank_width  [expr {[$rule_master getWidth] / double($dbu)}]
set bank_height [expr {[$rule_master getHeight] / double($dbu)}]
set node_width  [expr {[$node_master getWidth] / double($dbu)}]

# Each lane pair is a west column (MY, pins east) and an east column (R0,
# pins west) around its channel. The tree column faces east into the tree
# channel.
set pair_west(0)   $input_strip
set pair_east(0)   [expr {$pair_west(0) + $bank_width + $lane_channel}]
set pair_west(1)   [expr {$pair_east(0) + $bank_width + $back_gap}]
set pair_east(1)   [expr {$pair_west(1) + $bank_width + $lane_channel}]
set tree_column    [expr {$pair_east(1) + $bank_width + $back_gap}]
set pair_west(2)   [expr {$tree_column + $node_width + $tree_channel}]
set pair_east(2)   [expr {$pair_west(2) + $bank_width + $lane_channel}]
set pair_west(3)   [expr {$pair_east(2) + $bank_width + $back_gap}]
set pair_east(3)   [expr {$pair_west(3) + $bank_width + $lane_channel}]
set east_strip     [expr {$die_width - $pair_east(3) - $bank_width}]

puts [format "floorplan: %.3f x %.3f um, input strip %.2f um, east strip %.2f um" \
    $die_width $die_height $input_strip $east_strip]

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------
set rule_banks 0
set node_banks 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeram_256x128"} {
        if {![regexp $rule_bank_pattern $name -> lane bank]} {
            error "rule bank $name: no lane and bank in its name"
        }
        set pair [expr {$lane / 2}]
        if {$lane % 2 == 0} {
            set x $pair_west($pair)
            set orientation MY
        } else {
            set x $pair_east($pair)
            set orientation R0
        }
        set y [expr {$stack_bottom + $bank * ($bank_height + $stack_gap)}]
        incr rule_banks
    } elseif {$master eq "fakeram7_128x64"} {
        if {![regexp $node_bank_pattern $name -> level]} {
            error "node bank $name: no level in its name"
        }
        set x $tree_column
        set y [expr {$stack_bottom + $level * $node_pitch}]
        set orientation MY
        incr node_banks
    } else {
        continue
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
puts "floorplan: placed $rule_banks rule banks and $node_banks node banks"
if {$rule_banks != 24 || $node_banks != 8} {
    error "expected 24 rule banks and 8 node banks"
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# Back-to-back columns leave a 2 um gap that no cell may use. Every row is
# split at the gaps here, before the macro halos cut the rest, so that no row
# fragment is left inside a gap where the node banks stand apart.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set gaps {}
foreach box $macros {
    foreach other $macros {
        set distance [expr {[$other xMin] - [$box xMax]}]
        if {$distance > 0 && $distance < 5 * $dbu
            && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
            lappend gaps [list [$box xMax] [$other xMin]]
        }
    }
}
set gaps [lsort -unique $gaps]
puts "floorplan: [llength $gaps] back-to-back gaps kept free of rows"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach gap $gaps {
        lassign $gap gap_start gap_end
        set next {}
        foreach piece $pieces {
            lassign $piece start end
            if {$gap_end <= $start || $gap_start >= $end} {
                lappend next $piece
                continue
            }
            set left_end    [expr {$start + (($gap_start - $start) / $site_width) * $site_width}]
            set right_start [expr {$start + (($gap_end - $start + $site_width - 1) / $site_width) * $site_width}]
            if {$left_end > $start} {
                lappend next [list $start $left_end]
            }
            if {$right_start < $end} {
                lappend next [list $right_start $end]
            }
        }
        set pieces $next
    }
    if {[llength $pieces] == 1} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece start end
        odb::dbRow_create $block ${name}_$index $site $start $y $orient HORIZONTAL \
            [expr {($end - $start) / $site_width}] $site_width
        incr index
    }
}

# The lane combine logic sits beside bank 2. Placement there stops at 80% so
# that the second revision finds free sites next to it.
set combine_bottom [expr {$stack_bottom + 2 * ($bank_height + $stack_gap)}]
set combine_top    [expr {$combine_bottom + $bank_height}]
foreach pair {0 1 2 3} {
    set x0 [expr {$pair_west($pair) + $bank_width + $macro_halo}]
    set x1 [expr {$pair_east($pair) - $macro_halo}]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($combine_bottom * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($combine_top * $dbu)}]]
    $blockage setMaxDensity 80
}

# -----------------------------------------------------------------------------
# Pin tracks
# -----------------------------------------------------------------------------
# Pins are put on free tracks near the height they ask for. West and east
# partners share a track so that neighbours join straight across the channel.
set edge_layer    [[ord::get_db_tech] findLayer $edge_pin_layer]
set bottom_layer  [[ord::get_db_tech] findLayer $bottom_pin_layer]
set edge_grid     [$block findTrackGrid $edge_layer]
set bottom_grid   [$block findTrackGrid $bottom_layer]
set edge_pitch    [expr {[lindex [$edge_grid getGridPatternY 0] 2] / double($dbu)}]
set edge_offset   [expr {[lindex [$edge_grid getGridPatternY 0] 0] / double($dbu)}]
set bottom_pitch  [expr {[lindex [$bottom_grid getGridPatternX 0] 2] / double($dbu)}]
set bottom_offset [expr {[lindex [$bottom_grid getGridPatternX 0] 0] / double($dbu)}]
set edge_tracks   [expr {int(($die_height - $edge_offset) / $edge_pitch)}]
array set taken {}

proc track_is_free {sides track} {
    global taken pin_track_gap
    foreach side $sides {
        for {set t [expr {$track - $pin_track_gap + 1}]} {$t < $track + $pin_track_gap} {incr t} {
            if {[info exists taken($side,$t)]} {
                return 0
            }
        }
    }
    return 1
}

proc edge_pin {names y} {
    global taken edge_pitch edge_offset edge_tracks edge_pin_layer edge_pin_size die_width
    set sides {}
    foreach {side name} $names {
        lappend sides $side
    }
    set wanted [expr {round(($y - $edge_offset) / $edge_pitch)}]
    for {set step 0} {$step < $edge_tracks} {incr step} {
        foreach track [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
            if {$track < 2 || $track > $edge_tracks - 2} {
                continue
            }
            if {[track_is_free $sides $track]} {
                set y [expr {$edge_offset + $track * $edge_pitch}]
                foreach {side name} $names {
                    set taken($side,$track) 1
                    set x [expr {$side eq "west" ? 0.0 : $die_width}]
                    place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] \
                        -pin_size $edge_pin_size -force_to_die_boundary
                }
                return
            }
        }
    }
    error "no free track for $names"
}

# Spreads a list of pin pairs evenly over a band of heights.
proc edge_band {pairs bottom top} {
    set count [llength $pairs]
    set step  [expr {($top - $bottom) / double($count)}]
    set index 0
    foreach names $pairs {
        edge_pin $names [expr {$bottom + ($index + 0.5) * $step}]
        incr index
    }
}

proc bus_pairs {west east bits} {
    set pairs {}
    foreach bit $bits {
        lappend pairs [list west "$west\[$bit\]" east "$east\[$bit\]"]
    }
    return $pairs
}

proc bit_range {high low} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits $bit
    }
    return $bits
}

proc port_width {name} {
    return [llength [get_ports -quiet "$name\[*\]"]]
}

# -----------------------------------------------------------------------------
# Scan pins
# -----------------------------------------------------------------------------
# Chain i runs west to east through the i-th band of flops from the south.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    edge_pin [list west "scan_in\[$chain\]" east "scan_out\[$chain\]"] \
        [expr {($chain + 0.5) * $die_height / $scan_chains}]
}

# -----------------------------------------------------------------------------
# Slot bus pins
# -----------------------------------------------------------------------------
# Key fields enter at the height of the bank that compares them: source
# address (data 311:184) by bank 0, destination address (183:56) by bank 1,
# ports, protocol, zone and flags (55:0) by bank 2. Write data above the key
# (383:312) goes to bank 2 only.
for {set bank 0} {$bank <= 3} {incr bank} {
    set bank_bottom($bank) [expr {$stack_bottom + $bank * ($bank_height + $stack_gap)}]
}

set control {}
lappend control [list west west_slot_valid east east_slot_valid]
foreach field {kind part tree tag target index} {
    set width [port_width west_slot_$field]
    set control [concat $control \
        [bus_pairs west_slot_$field east_slot_$field [bit_range [expr {$width - 1}] 0]]]
}
lappend control [list west core_srst_n east east_srst_n]

edge_band [concat [bus_pairs west_slot_data east_slot_data [bit_range 311 184]] $control] \
    $bank_bottom(0) $bank_bottom(1)
edge_band [bus_pairs west_slot_data east_slot_data [bit_range 183 56]] \
    $bank_bottom(1) $bank_bottom(2)

# -----------------------------------------------------------------------------
# Result chain and relay pins
# -----------------------------------------------------------------------------
# The chain takes three fields from the west and sends four east. The east
# field 3 and the header have no west partner.
set chain_pairs {}
set chain_east {}
foreach field {hit rule tree otag ovalid} {
    set west_width [port_width west_res_$field]
    set east_width [port_width east_res_$field]
    set chain_pairs [concat $chain_pairs \
        [bus_pairs west_res_$field east_res_$field [bit_range [expr {$west_width - 1}] 0]]]
    foreach bit [bit_range [expr {$east_width - 1}] $west_width] {
        lappend chain_east [list east "east_res_$field\[$bit\]"]
    }
}
lappend chain_east [list east east_res_valid] [list east east_res_round2]
foreach bit [bit_range [expr {[port_width east_res_tag] - 1}] 0] {
    lappend chain_east [list east "east_res_tag\[$bit\]"]
}
set relay_pairs [list [list west west_r2_valid east east_r2_valid]]
foreach field {mask tree} {
    set relay_pairs [concat $relay_pairs \
        [bus_pairs west_r2_$field east_r2_$field [bit_range [expr {[port_width west_r2_$field] - 1}] 0]]]
}

# Bank 2's band interleaves the rest of the key with the chain and relay.
set band2_slot [concat [bus_pairs west_slot_data east_slot_data [bit_range 55 0]] \
    [bus_pairs west_slot_data east_slot_data [bit_range 383 312]]]
set band2 {}
set others [concat $chain_pairs $relay_pairs $chain_east]
set ratio [expr {double([llength $others]) / [llength $band2_slot]}]
set taken_others 0
set index 0
foreach pair $band2_slot {
    lappend band2 $pair
    incr index
    while {$taken_others < [llength $others] && $taken_others < $index * $ratio} {
        lappend band2 [lindex $others $taken_others]
        incr taken_others
    }
}
set band2 [concat $band2 [lrange $others $taken_others end]]
edge_band $band2 $bank_bottom(2) $bank_bottom(3)

# -----------------------------------------------------------------------------
# South edge pins
# -----------------------------------------------------------------------------
# The clock enters at the middle of the south edge, scan enable and test mode
# beside it. Tracks under the M5 straps are passed over.
proc bottom_pin {name x} {
    global bottom_pitch bottom_offset bottom_pin_layer bottom_pin_size
    global strap_m5_offset strap_m5_pitch strap_m5_width strap_m5_spacing
    set track [expr {round(($x - $bottom_offset) / $bottom_pitch)}]
    set pair_width [expr {2 * $strap_m5_width + $strap_m5_spacing}]
    while 1 {
        set x [expr {$bottom_offset + $track * $bottom_pitch}]
        set into [expr {fmod($x - $strap_m5_offset + $strap_m5_pitch, $strap_m5_pitch)}]
        if {$into > $pair_width + 0.2 && $into < $strap_m5_pitch - 0.2} {
            break
        }
        incr track
    }
    place_pin -pin_name $name -layer $bottom_pin_layer -location [list $x 0.0] \
        -pin_size $bottom_pin_size -force_to_die_boundary
}

set middle [expr {$die_width / 2.0}]
bottom_pin core_clk  $middle
bottom_pin scan_en   [expr {$middle - 4.0}]
bottom_pin test_mode [expr {$middle + 4.0}]

# -----------------------------------------------------------------------------
# Check and save
# -----------------------------------------------------------------------------
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        puts "floorplan: pin [$bterm getName] has no place"
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "$unplaced pins without a place"
}

save_stage 2_floorplan
