# =============================================================================
# floorplan.tcl : strip outline, partitions, action banks and pins
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_netlist $::env(NETLIST)
apply_constraints $::env(SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
set partition_master [$db findMaster $partition]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

foreach library [$db getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width   [microns [$site getWidth]]
set row_height   [microns [$site getHeight]]
set die_height   [expr {$die_rows * $row_height}]

set partition_pitch [expr {floor(($partition_width + $channel) / $partition_grid_x) * $partition_grid_x}]
set partition_x0    [snap [expr {$west_region + $channel}] $partition_grid_x]
set partition_y     [snap [expr {($die_height - $partition_height) / 2.0}] $partition_grid_y]
set partitions_end  [expr {$partition_x0 + ($partitions - 1) * $partition_pitch + $partition_width}]
set east_start      [expr {$partitions_end + $channel}]
set die_width       [snap [expr {$east_start + $east_region}] $site_width]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um at pitch %.3f, channels %.3f um" \
    $die_width $die_height $partition_width $partition_height $partition_pitch \
    [expr {$partition_pitch - $partition_width}]]
puts [format "floorplan: west region %.3f um, east region %.3f um, margins %.3f um south and %.3f um north" \
    [expr {$partition_x0 - $channel}] [expr {$die_width - $east_start}] \
    $partition_y [expr {$die_height - $partition_y - $partition_height}]]

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# Partition k sits k pitches east of the first, all in R0, so that partition
# k's east pins face partition k+1's west pins across the channel.
set placed_partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
        continue
    }
    set name [$inst getName]
    if {![regexp {(\d+)\D*$} $name -> index] || $index >= $partitions} {
        error "partition $name: no index in its name"
    }
    set x [expr {$partition_x0 + $index * $partition_pitch}]
    place_macro -macro_name $name -location [list $x $partition_y] -orientation R0
    $inst setPlacementStatus FIRM
    set partition_inst($index) $inst
    incr placed_partitions
}
if {$placed_partitions != $partitions} {
    error "expected $partitions partitions, found $placed_partitions"
}

# -----------------------------------------------------------------------------
# Action banks
# -----------------------------------------------------------------------------
# West to east: bank 0 (MY, pins east), channel, bank 1 (R0, pins west), back
# gap, bank 2 (MY), channel, bank 3 (R0). The row is centred in the east
# region and in height.
set bank_master [$db findMaster fakeram7_2048x39]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_row    [expr {4 * $bank_width + 2 * $bank_channel + $bank_gap}]
set bank_west   [snap [expr {$east_start + ($die_width - $east_start - $bank_row) / 2.0}] $partition_grid_x]
set bank_y      [snap [expr {($die_height - $bank_height) / 2.0}] $partition_grid_y]

set bank_x(0) $bank_west
set bank_x(1) [expr {$bank_x(0) + $bank_width + $bank_channel}]
set bank_x(2) [expr {$bank_x(1) + $bank_width + $bank_gap}]
set bank_x(3) [expr {$bank_x(2) + $bank_width + $bank_channel}]

set placed_banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
        continue
    }
    set name [$inst getName]
    if {![regexp $bank_pattern $name -> index] || $index > 3} {
        error "action bank $name: no bank number in its name"
    }
    set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $bank_x($index) $bank_y] -orientation $orientation
    $inst setPlacementStatus FIRM
    incr placed_banks
}
if {$placed_banks != 4} {
    error "expected 4 action banks, found $placed_banks"
}
puts [format "floorplan: action banks from x %.3f to %.3f um, y %.3f um" \
    $bank_x(0) [expr {$bank_x(3) + $bank_width}] $bank_y]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------
# The strips above and below the partitions run the length of the die. Kept
# nearly empty, they leave room for the clock tree and repeaters and stop
# global placement from spreading the regions' logic along them.
set partition_top [expr {$partition_y + $partition_height}]
foreach strip [list [list 0.0 $partition_y] [list $partition_top $die_height]] {
    lassign $strip y0 y1
    set blockage [odb::dbBlockage_create $block \
        [expr {round($partition_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($partitions_end * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setMaxDensity $margin_density
}

# -----------------------------------------------------------------------------
# Pin tracks
# -----------------------------------------------------------------------------
set edge_layer    [[ord::get_db_tech] findLayer $edge_pin_layer]
set bottom_layer  [[ord::get_db_tech] findLayer $bottom_pin_layer]
set edge_grid     [$block findTrackGrid $edge_layer]
set bottom_grid   [$block findTrackGrid $bottom_layer]
set edge_pitch    [microns [lindex [$edge_grid getGridPatternY 0] 2]]
set edge_offset   [microns [lindex [$edge_grid getGridPatternY 0] 0]]
set bottom_pitch  [microns [lindex [$bottom_grid getGridPatternX 0] 2]]
set bottom_offset [microns [lindex [$bottom_grid getGridPatternX 0] 0]]
set edge_tracks   [expr {int(($die_height - $edge_offset) / $edge_pitch)}]
set bottom_tracks [expr {int(($die_width - $bottom_offset) / $bottom_pitch)}]
array set taken {}

# Nearest free track to a wanted one, at least pin_track_gap from any taken
# track on the same side.
proc free_track {side wanted last skip} {
    global taken pin_track_gap
    for {set step 0} {$step < $last} {incr step} {
        foreach track [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
            if {$track < 2 || $track > $last - 2 || [{*}$skip $track]} {
                continue
            }
            set free 1
            for {set t [expr {$track - $pin_track_gap + 1}]} {$t < $track + $pin_track_gap} {incr t} {
                if {[info exists taken($side,$t)]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set taken($side,$track) 1
                return $track
            }
        }
    }
    error "no free track on the $side edge near track $wanted"
}

proc no_skip {track} {
    return 0
}

# South edge tracks under the top's M5 straps are passed over.
proc under_strap {track} {
    global bottom_offset bottom_pitch strap_m5_offset strap_m5_pitch strap_m5_width strap_m5_spacing
    set x    [expr {$bottom_offset + $track * $bottom_pitch}]
    set pair [expr {2 * $strap_m5_width + $strap_m5_spacing}]
    set into [expr {fmod($x - $strap_m5_offset + $strap_m5_pitch, $strap_m5_pitch)}]
    return [expr {$into < $pair + 0.2 || $into > $strap_m5_pitch - 0.2}]
}

proc edge_pin {side name y} {
    global edge_pitch edge_offset edge_tracks edge_pin_layer edge_pin_size die_width
    set track [free_track $side [expr {round(($y - $edge_offset) / $edge_pitch)}] $edge_tracks no_skip]
    set y [expr {$edge_offset + $track * $edge_pitch}]
    set x [expr {$side eq "west" ? 0.0 : $die_width}]
    place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] \
        -pin_size $edge_pin_size -force_to_die_boundary
}

proc bottom_pin {name x} {
    global bottom_pitch bottom_offset bottom_tracks bottom_pin_layer bottom_pin_size
    set track [free_track south [expr {round(($x - $bottom_offset) / $bottom_pitch)}] $bottom_tracks under_strap]
    set x [expr {$bottom_offset + $track * $bottom_pitch}]
    place_pin -pin_name $name -layer $bottom_pin_layer -location [list $x 0.0] \
        -pin_size $bottom_pin_size -force_to_die_boundary
}

# Spreads pins evenly between two places on one edge.
proc spread_pins {side names start end} {
    set step [expr {($end - $start) / double([llength $names])}]
    set index 0
    foreach name $names {
        set place [expr {$start + ($index + 0.5) * $step}]
        if {$side eq "south"} {
            bottom_pin $name $place
        } else {
            edge_pin $side $name $place
        }
        incr index
    }
}

proc bus_bits {name} {
    set bits {}
    foreach port [get_ports -quiet "$name\[*\]"] {
        lappend bits [get_full_name $port]
    }
    return [lsort -dictionary $bits]
}

proc pin_height {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    return [microns [[$iterm getBBox] yCenter]]
}

# -----------------------------------------------------------------------------
# Key pins, west edge
# -----------------------------------------------------------------------------
# Each key bit enters at the height of the slot bus pin of partition 0 that
# carries it, so the west region's pipeline runs straight across.
set first $partition_inst(0)
for {set bit 0} {$bit < [llength [bus_bits key_data]]} {incr bit} {
    edge_pin west "key_data\[$bit\]" [pin_height $first "west_slot_data\[$bit\]"]
}
for {set bit 0} {$bit < [llength [bus_bits key_tag]]} {incr bit} {
    edge_pin west "key_tag\[$bit\]" [pin_height $first "west_slot_tag\[$bit\]"]
}
set valid_height [pin_height $first west_slot_valid]
edge_pin west key_valid $valid_height
edge_pin west key_ready $valid_height

# -----------------------------------------------------------------------------
# Result pins, east edge
# -----------------------------------------------------------------------------
# The result leaves beside the banks' read data pins, in the lower half of
# the banks.
set result_pins [concat res_valid [bus_bits res_tag] res_hit [bus_bits res_rule] [bus_bits res_action]]
spread_pins east $result_pins $bank_y [expr {$bank_y + $bank_height / 2.0}]

# -----------------------------------------------------------------------------
# South edge, west group
# -----------------------------------------------------------------------------
# Scan and test pins first, then resets, the fabric clock and the bus. The
# fabric chain's output stays with its input, because that chain never leaves
# the west region.
set fabric_scan_in  "scan_in\[$fabric_chain\]"
set fabric_scan_out "scan_out\[$fabric_chain\]"
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set ahb_inputs  [concat ahb_hsel [bus_bits ahb_haddr] [bus_bits ahb_htrans] ahb_hwrite \
    [bus_bits ahb_hsize] [bus_bits ahb_hwdata] ahb_hready]
set ahb_outputs [concat ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata]]
set west_group [concat $core_scan_in scan_en test_mode $fabric_scan_in $fabric_scan_out \
    core_rst_n fabric_rst_n fabric_clk $ahb_inputs $ahb_outputs]
spread_pins south $west_group $south_west_start $south_west_end

# -----------------------------------------------------------------------------
# South edge, core clock and east group
# -----------------------------------------------------------------------------
bottom_pin core_clk [expr {$die_width / 2.0}]
spread_pins south $core_scan_out [expr {$die_width - $south_east_start}] \
    [expr {$die_width - $south_east_end}]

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
