# =============================================================================
# setup.tcl : top level sessions with the partition's views
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

# The partition enters as a hard macro: its LEF after the kit's, its timing
# view after the libraries of the session's corner.
proc read_partition_views {} {
    global corners
    foreach corner $corners {
        set view $::env(PART_LIB_[string toupper $corner])
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $view
        } else {
            read_liberty $view
        }
    }
}

proc open_top_netlist {netlist} {
    global tech_lef cell_lefs design_top design_macros
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [macro_lefs $design_macros]] {
        read_lef $lef
    }
    read_lef $::env(PART_LEF)
    read_libraries $design_macros
    read_partition_views
    read_verilog $netlist
    link_design $design_top
}

# The port budgets refer to the register nearest the mean clock arrival,
# which moves with the wires. The constraints are read once more when a
# session has its parasitics, so that the budgets refer to the register that
# sign-off takes. Taken before, the register was up to 3 ps off (trial builds
# of layout T11).
proc refer_ports_to_wires {} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}

proc open_top_stage {name} {
    global design_macros
    read_libraries $design_macros
    read_partition_views
    read_db $::env(RESULTS)/$name.odb
}

# -----------------------------------------------------------------------------
# Partition clock latency
# -----------------------------------------------------------------------------
# The partition's own latency is read from its timing view: the midpoint of
# its earliest and latest register, at the slew that reaches its pin.
proc view_latency {view slew} {
    set file [open $view]
    set text [read $file]
    close $file
    set sum 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\((\\w+)\\)\\s*\\S\\s*values\\(\"(\[^\"\]*)\"\\)" \
                 $text -> template values]
            || ![regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]*)\"\\)" \
                 $text -> index]} {
            error "$view has no $kind table for its clock pin"
        }
        set index  [split $index ,]
        set values [split $values ,]
        set value  [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set x0 [lindex $index [expr {$i - 1}]]
                set x1 [lindex $index $i]
                set y0 [lindex $values [expr {$i - 1}]]
                set y1 [lindex $values $i]
                set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / 2.0}]
}

proc partition_pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Midpoint of the early and late arrival at each partition clock pin, at one
# corner, read from the arrival report as the sign-off procedures read it.
proc partition_arrival {pins corner} {
    set sum 0.0
    foreach entry $pins {
        set name [partition_pin_name [lindex $entry 2]]
        with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $name]]
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no arrival of core_clk at $name"
        }
        set sum [expr {$sum + ($early + $late) / 2.0}]
    }
    return [expr {$sum / [llength $pins]}]
}
