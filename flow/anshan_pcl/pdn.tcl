# =============================================================================
# pdn.tcl : top power grid, M1 to M9, and bump feed points
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 3_tapcell

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Rails and M5/M6 straps serve the top's own rows. M7 runs over everything,
# M8 and M9 form the mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
    -pitch $strap_m6_pitch -offset $strap_m6_offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
    -pitch $strap_m8_pitch -offset $strap_m8_offset
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
    -pitch $strap_m9_pitch -offset $strap_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# -----------------------------------------------------------------------------
# Partitions
# -----------------------------------------------------------------------------
# A partition's supply pins are its M6 straps. The grid's own M7 straps
# cross them and drop a via at every crossing. A stripe offset counts from the
# partition's origin to the first stripe's centre.
set partition_width [expr {[[[ord::get_db] findMaster $partition] getWidth] / \
    double([[ord::get_db_block] getDbUnitsPerMicron])}]
set part_m7_offset  [expr {fmod($partition_width / 2.0 - ($part_m7_width + $part_m7_spacing) / 2.0, \
                               $part_m7_pitch)}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition \
    -halo [list $partition_halo $partition_halo $partition_halo $partition_halo]
add_pdn_stripe -grid partitions -layer M7 -width $part_m7_width -spacing $part_m7_spacing \
    -pitch $part_m7_pitch -offset $part_m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid partitions -layers {M7 M8}

# -----------------------------------------------------------------------------
# Action banks
# -----------------------------------------------------------------------------
# Dense M5 straps over each bank reach its M4 supply bars and rise to M6.
define_pdn_grid -name action_banks -voltage_domains CORE -macro -cells $design_macros \
    -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_stripe -grid action_banks -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
    -pitch $bank_m5_pitch -offset [expr {$bank_m5_pitch / 2.0}]
add_pdn_connect -grid action_banks -layers {M4 M5}
add_pdn_connect -grid action_banks -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Bump feed points
# -----------------------------------------------------------------------------
# Each bump feeds the M9 straps of its rail that run under its pad, at points
# 2 um apart along the pad. The list is written in the form that the sign-off
# power analysis takes as its sources.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half_pad   [expr {$bump_size / 2.0}]

proc m9_straps {net_name} {
    global block dbu
    set centres {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    return [lsort -real -unique $centres]
}

set sources [open $::env(REPORTS)/bump_sources.toml w]
puts $sources "# Generated by flow/anshan_pcl/pdn.tcl (make anshan_pcl_bumps) from the grid of 4_pdn; do not edit."
puts $sources "\[power.sources\]"
foreach {net first} [list VDD $bump_offset VSS [expr {$bump_offset + $bump_pitch / 2.0}]] {
    set straps [m9_straps $net]
    set points {}
    set bumps 0
    for {set y $first} {$y + $half_pad <= $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x $first} {$x + $half_pad <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            set under 0
            foreach strap $straps {
                if {abs($strap - $x) > $half_pad} {
                    continue
                }
                foreach offset {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
                }
                incr under
            }
            if {$under == 0} {
                error "no $net strap under the bump at $x $y"
            }
            incr bumps
        }
    }
    puts $sources "$net = \[\n    [join $points ",\n    "],\n\]"
    puts "bumps: $net $bumps bumps, [llength $points] feed points on [llength $straps] M9 straps"
}
close $sources

save_stage 4_pdn
