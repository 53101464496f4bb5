# =============================================================================
# scan_swap.tcl : top level flops to muxed-D scan flops
# =============================================================================

source [file dirname [info script]]/setup.tcl

open_top_stage 4_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# SDFH keeps DFFHQN's D, CLK and QN and adds SE and SI. The database swaps
# masters only of equal pin count, so each flop is made anew under its name.
# SI stays open until the chains are stitched.
set swapped  0
set excluded 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flop_map $master]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        incr excluded
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}
global_connect

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
puts "scan swap: $swapped flops swapped, $excluded synchronizer flops left plain"
puts "scan swap: plain flops [lsort $plain]"

save_stage 5_scan_swap
