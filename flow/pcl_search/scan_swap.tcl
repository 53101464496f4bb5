# =============================================================================
# scan_swap.tcl : plain flops to muxed-D scan flops
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

open_stage $::env(RESULTS)/4_pdn.odb $design_macros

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
# SDFH has the pins of DFFHQN (D, CLK, QN) plus SE and SI, and the same QN
# polarity in function mode. The instance is made anew under its old name,
# because the database swaps only between masters of equal pin count. SI
# stays open until the chains are stitched.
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
    set scan_master [$db findMaster [dict get $scan_flop_map $master]]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
}
puts "scan swap: $swapped flops swapped, $excluded synchronizer flops left plain"

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan swap: $plain plain flops remain"

save_stage 5_scan_swap
