# =============================================================================
# handoff_port_slack.tcl : worst slack at every port under one SDC
# =============================================================================

source [file dirname [info script]]/handoff_setup.tcl

set report $::env(REPORT)

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Worst slack from every input and to every output
# -----------------------------------------------------------------------------
# A port with no constrained path of a kind is listed with a dash, so that a
# path that one file constrains and the other leaves open shows as a
# difference.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}

set rows {}
foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
    foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
        if {$port in $clock_ports} continue
        foreach side {max min} {
            set ends [find_timing_paths $direction [get_ports $port] -path_delay $side -group_path_count 1]
            if {[llength $ends] == 0} {
                set slack -
            } else {
                set slack [format %.2f [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]]
            }
            lappend rows [list $port [expr {$side eq "max" ? "setup" : "hold"}] $slack]
        }
    }
}

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# Written by [info script] from $::env(SDC) at [string toupper $corners]"
foreach row $rows {
    puts $handle [format "%-24s %-6s %10s" {*}$row]
}
close $handle
puts "port slack: [llength $rows] rows in $report"

# -----------------------------------------------------------------------------
# Comparison with the project's constraints
# -----------------------------------------------------------------------------
# Given the report of the project's own constraints, every row must agree
# within the tolerance.
if {[info exists ::env(REFERENCE)]} {
    set tolerance $::env(TOLERANCE)
    set reference {}
    set handle [open $::env(REFERENCE)]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line port side slack
        dict set reference $port,$side $slack
    }
    close $handle

    if {[dict size $reference] != [llength $rows]} {
        error "port slack: [dict size $reference] rows in $::env(REFERENCE), [llength $rows] here"
    }

    set differences 0
    set largest 0.0
    foreach row $rows {
        lassign $row port side slack
        if {![dict exists $reference $port,$side]} {
            error "port slack: $port $side is missing from $::env(REFERENCE)"
        }
        set expected [dict get $reference $port,$side]
        if {$slack eq "-" || $expected eq "-"} {
            set differs [expr {$slack ne $expected}]
        } else {
            set gap [expr {abs($slack - $expected)}]
            set largest [expr {max($largest, $gap)}]
            set differs [expr {$gap > $tolerance}]
        }
        if {$differs} {
            puts [format "DIFFER  %-24s %-6s project %10s  hand-off %10s" $port $side $expected $slack]
            incr differences
        }
    }

    set summary [format "%d of %d port slacks differ by more than %s ps, largest gap %.2f ps" \
                     $differences [llength $rows] $tolerance $largest]
    if {$differences > 0} {
        error "port slack: $summary"
    }
    puts "port slack: $summary"
}
