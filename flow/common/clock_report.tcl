# =============================================================================
# clock_report.tcl : clock latency and skew by sink kind
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl

set level    $::env(LEVEL)
set mode     $::env(MODE)
set database $::env(DATABASE)
set sdc_file $::env(SDC)
set report   $::env(REPORT)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
if {$level eq "anshan_pcl"} {
    source flow/anshan_pcl/setup.tcl
    read_libraries $design_macros
    read_partition_views
} else {
    source flow/$level/settings.tcl
    read_libraries $design_macros
}
read_db $database

# A clock whose source net fans out this far has no tree yet.
set untreed_fanout 64

proc source_fanout {clock} {
    set most 0
    foreach source [get_property [get_clocks $clock] sources] {
        set net [get_nets -quiet -of_objects $source]
        if {$net ne ""} {
            set most [expr {max($most, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
        }
    }
    return $most
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
# The port budgets count from the mean register arrival only behind a tree,
# so the constraints are read once to find out whether there is one.
read_sdc $sdc_file
set clock_tree 1
foreach clock [all_clocks] {
    if {[source_fanout $clock] > $untreed_fanout} {
        set clock_tree 0
    }
}
if {$clock_tree} {
    set ::clock_tree_built 1
}
apply_constraints $sdc_file

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------
# Every latency is the midpoint of the early and late arrival of the active
# edge, so the symmetric derates cancel and the figures match those that the
# port budgets count from.
proc latency {pin edge offset} {
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0 - $offset}]
}

proc summary {values} {
    set count [llength $values]
    if {$count == 0} {
        return "count 0"
    }
    set sorted [lsort -real $values]
    set low    [lindex $sorted 0]
    set high   [lindex $sorted end]
    set mean   [expr {[tcl::mathop::+ {*}$values] / $count}]
    return [format "count %d min %.2f mean %.2f max %.2f skew %.2f" $count $low $mean $high [expr {$high - $low}]]
}

# Hard blocks other than memories are partitions, reported by their pins.
set partitions [get_cells -quiet -filter "is_macro && !is_memory"]

set lines {}
lappend lines "# Written by flow/common/clock_report.tcl"
lappend lines [format "%-12s %s" level $level]
lappend lines [format "%-12s %s" mode $mode]
lappend lines [format "%-12s %s" corner $corners]
lappend lines [format "%-12s %s" database $database]
lappend lines [format "%-12s %s" parasitics $parasitics]
lappend lines [format "%-12s %s" clock_tree [expr {$clock_tree ? "yes" : "no"}]]

foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set period    [get_property [get_clocks $clock] period]
    set waveform  [[lindex [get_clocks $clock] 0] waveform]
    lappend lines [format "clock %s period %.2f source_fanout %d" $clock $period [source_fanout $clock]]
    if {!$clock_tree} {
        continue
    }

    set registers {}
    set macros    {}
    set gates     {}
    set latencies [dict create]
    foreach {edge offset} [list rise [lindex $waveform 0] fall [lindex $waveform 1]] {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set cell [get_cells -of_objects $pin]
            set value [latency $pin $edge $offset]
            if {$value eq ""} {
                continue
            }
            if {[get_property $cell is_memory]} {
                lappend macros $value
            } elseif {[get_property $cell is_macro]} {
                continue
            } else {
                lappend registers $value
                dict set latencies [get_full_name $pin] $value
            }
        }
    }
    foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate"] {
        foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {
            if {[get_clocks $clock] in [get_property $pin clocks]} {
                set value [latency $pin rise [lindex $waveform 0]]
                if {$value ne ""} {
                    lappend gates $value
                }
            }
        }
    }
    lappend lines [format "sinks %s registers %s" $clock [summary $registers]]
    lappend lines [format "sinks %s macros %s" $clock [summary $macros]]
    lappend lines [format "sinks %s clock_gates %s" $clock [summary $gates]]

    # Hard partitions at the top
    set blocks {}
    foreach cell $partitions {
        foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {
            if {[get_clocks $clock] in [get_property $pin clocks]} {
                set value [latency $pin rise [lindex $waveform 0]]
                if {$value ne ""} {
                    lappend blocks $value
                }
            }
        }
    }
    if {[llength $partitions] > 0} {
        lappend lines [format "sinks %s partitions %s" $clock [summary $blocks]]
    }

    # Registers on port paths against the mean
    if {[llength $registers] == 0} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set sources [get_property [get_clocks $clock] sources]
    set inputs  {}
    foreach port [all_inputs] {
        if {$port ni $sources} {
            lappend inputs $port
        }
    }
    set ends {}
    foreach path [find_timing_paths -from $inputs -path_delay min_max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path endpoint]
        if {[get_property $path endpoint_clock] eq [get_clocks $clock]} {
            foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"] {
                lappend ends [get_full_name $clock_pin]
            }
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {[get_property $path startpoint_clock] eq [get_clocks $clock] && [get_property $start is_clock]} {
            lappend ends [get_full_name $start]
        }
    }
    set offsets {}
    set worst ""
    set worst_offset 0.0
    foreach name [lsort -unique $ends] {
        if {![dict exists $latencies $name]} {
            continue
        }
        set offset [expr {[dict get $latencies $name] - $mean}]
        lappend offsets $offset
        if {abs($offset) >= abs($worst_offset)} {
            set worst_offset $offset
            set worst $name
        }
    }
    if {[llength $offsets] == 0} {
        lappend lines [format "port_registers %s count 0" $clock]
    } else {
        set sorted [lsort -real $offsets]
        lappend lines [format "port_registers %s count %d mean %.2f earliest %+.2f latest %+.2f worst %s" \
            $clock [llength $offsets] $mean [lindex $sorted 0] [lindex $sorted end] $worst]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
lappend lines end
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
