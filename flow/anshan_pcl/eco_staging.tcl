# =============================================================================
# eco_staging.tcl : staging and read-data loads held in fabric reset
# =============================================================================

source [file dirname [info script]]/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl

# Both corners are loaded, as in the routed hold repair, so that this stage
# judges hold at FF. The final stage times setup at SS alone.
if {$corners ne "ss ff"} {
    error "the ECO loads ss and ff, not $corners"
}

open_top_stage 15_eco_hold
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
eco_begin $::env(RESULTS)/15_eco_hold.spef
refer_ports_to_wires

set block   [ord::get_db_block]
set reports $::env(REPORTS)

# =============================================================================
# Netlist walks
# =============================================================================
proc is_register {inst} {
    return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets of a net's cone, to a depth of gates, with the depth at which each is
# first met. The walk stops at registers, macros and ports.
proc net_cone {net depth} {
    set found [dict create]
    set front [list $net]
    for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            set name [$net getName]
            if {[dict exists $found $name]} {
                continue
            }
            dict set found $name $level
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return $found
}

# Registers that a net reaches through gates. A macro or port reached counts
# as a name of its own.
proc net_reach {net} {
    set seen  [dict create]
    set sinks [dict create]
    set front [list $net]
    while {[llength $front] > 0} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            if {[llength [$net getBTerms]] > 0} {
                dict set sinks "port [$net getName]" 1
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                    dict set sinks [$inst getName] 1
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $sinks]
}

# The load enable of a group of registers: a net that lies in every data
# cone, reaches no other register, and is neither an inverted or buffered copy
# of such a net nor in the cone of another. The gate then goes ahead of both
# legs of the load multiplexers.
proc load_enable {pattern} {
    global block
    set names [lsort [lmap inst [$block getInsts] {
        expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {[llength $names] == 0} {
        error "no register matches $pattern"
    }
    set flops [lmap name $names {$block findInst $name}]

    set common {}
    foreach flop $flops {
        set cone [net_cone [[$flop findITerm D] getNet] 4]
        if {$common eq {}} {
            set common $cone
            continue
        }
        foreach name [dict keys $common] {
            if {![dict exists $cone $name]} {
                dict unset common $name
            }
        }
    }

    set own {}
    foreach name [lsort [dict keys $common]] {
        set sinks [net_reach [$block findNet $name]]
        if {[llength $sinks] > 0 && [llength [lmap sink $sinks {expr {$sink in $names ? [continue] : $sink}}]] == 0} {
            lappend own $name
        }
    }

    set enables {}
    foreach name $own {
        set inst [[net_driver [$block findNet $name]] getInst]
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
        if {[llength $inputs] == 1 && [[lindex $inputs 0] getName] in $own} {
            continue
        }
        lappend enables $name
    }
    set upstream [dict create]
    foreach name $enables {
        set inst [[net_driver [$block findNet $name]] getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set upstream [dict merge $upstream [net_cone [$iterm getNet] 8]]
            }
        }
    }
    set enables [lmap name $enables {expr {[dict exists $upstream $name] ? [continue] : $name}}]
    if {[llength $enables] != 1} {
        error "$pattern: [llength $flops] registers, load enable candidates {$enables} of {$own}"
    }

    set enable [$block findNet [lindex $enables 0]]
    puts "$pattern: [llength $flops] registers, load enable [$enable getName]\
 from [[[net_driver $enable] getInst] getName]"
    return [list $enable $flops]
}

# =============================================================================
# Enables and the slave's reset
# =============================================================================
set groups [dict create \
    staging {u_ahb.stage_* AND2x4_ASAP7_75t_R} \
    read    {u_ahb.hrdata* AND2x4_ASAP7_75t_R}]

set enables [dict create]
dict for {group entry} $groups {
    lassign $entry pattern master
    dict set enables $group [load_enable $pattern]
}

# srst_n is the second of two plain flops behind the reset synchronizer, and
# the flop holds it inverted on QN. The gates take srst_n from the inverter
# of QN, behind buffers, that stands nearest their drivers, so that the
# change adds only short wires.
set reset_flop [$block findInst {u_ahb.pipe_n[1]$_DFF_P_}]
if {$reset_flop eq "NULL"} {
    error "no register u_ahb.pipe_n\[1\]"
}
set anchor [[[net_driver [lindex [dict get $enables staging] 0]] getInst] getLocation]

set inverters {}
set front [list [output_net $reset_flop QN]]
for {set level 0} {$level < 4 && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match INV* $master]} {
                lappend inverters [list [distance [$inst getLocation] $anchor] [$inst getName]]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend next [output_net $inst Y]
            }
        }
    }
    set front $next
}
if {[llength $inverters] == 0} {
    error "no inverter of u_ahb.pipe_n\[1\]/QN"
}
set reset_inverter [$block findInst [lindex [lsort -integer -index 0 $inverters] 0 1]]
set reset_net [output_net $reset_inverter Y]
puts "srst_n: [$reset_net getName] from [$reset_inverter getName],\
 [expr {[distance [$reset_inverter getLocation] $anchor] / double([$block getDbUnitsPerMicron])}] um from the staging enable"

# Slack at the gated registers before the change
proc group_slack {flops} {
    set setup {}
    set hold  {}
    foreach flop $flops {
        set pin [get_pins [$flop getName]/D]
        lappend setup [get_property $pin slack_max]
        lappend hold  [get_property $pin slack_min]
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

set slack_before [dict create]
dict for {group entry} $enables {
    dict set slack_before $group [group_slack [lindex $entry 1]]
}

# =============================================================================
# Change
# =============================================================================
# Each enable is ANDed with srst_n at its driver, and every load of the old
# net moves to the gate's output.
set new_cells {}

dict for {group entry} $enables {
    lassign $entry enable flops
    set master [lindex [dict get $groups $group] 1]
    set driver [net_driver $enable]
    set loads  [lmap iterm [$enable getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set gated  [new_net eco_staging_${group}_enable]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $gated
    }
    lappend new_cells [new_cell $master eco_staging_${group}_gate [[$driver getInst] getLocation] [list \
        A $enable B $reset_net Y $gated]]
    puts "$group: [llength $loads] loads of [$enable getName] moved behind eco_staging_${group}_gate"
}
puts "staging ECO: [llength $new_cells] cells added"

# =============================================================================
# Legalize, route and save
# =============================================================================
eco_finish 15_1_eco_staging
eco_save   15_1_eco_staging

# =============================================================================
# Report
# =============================================================================
set micron [$block getDbUnitsPerMicron]
sta::redirect_file_begin $reports/15_1_eco_staging_groups.rpt
foreach corner $corners {
    puts [format "corner %-3s worst setup slack %8.2f ps  worst hold slack %8.2f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts ""
puts [format "%-8s  %-9s  %-24s  %-24s" group registers "setup before / after" "hold before / after"]
dict for {group entry} $enables {
    lassign [dict get $slack_before $group] setup hold
    lassign [group_slack [lindex $entry 1]] setup_after hold_after
    puts [format "%-8s  %-9d  %10.2f / %-10.2f  %10.2f / %-10.2f" $group [llength [lindex $entry 1]] \
        $setup $setup_after $hold $hold_after]
}
puts ""
foreach inst $new_cells {
    set output [get_pins [$inst getName]/Y]
    puts [format "%-30s %-20s at (%.3f, %.3f) um, output slew %.1f ps" [$inst getName] \
        [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {expr {$value / double($micron)}}] \
        [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]]
}
sta::redirect_file_end
