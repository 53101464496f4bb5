# =============================================================================
# flat_timing.tcl : timing of the top with its partitions flat
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl

set view      $::env(VIEW)
set mode      $::env(MODE)
set clocking  $::env(CLOCKS)
set report    $::env(REPORT)
set partition pcl_search
set top       anshan_pcl
set sdc_dir   $::env(SDC_DIR)

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
# The flat view reads the partition's own netlist in place of its abstract.
# The top view reads the abstract, as the top's own flow does.
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs {fakeram_256x128 fakeram7_128x64 fakeram7_2048x39}]] {
    read_lef $lef
}
read_libraries {fakeram_256x128 fakeram7_128x64 fakeram7_2048x39}

switch $view {
    flat {
        read_verilog $::env(PART_NETLIST)
        read_verilog $::env(TOP_NETLIST)
        # read_spef -path takes only a copy that is linked as a module
        link_design -hier $top
        set sdc_file $sdc_dir/$top.$mode.sdc
    }
    partition {
        read_verilog $::env(PART_NETLIST)
        link_design $partition
        set sdc_file $sdc_dir/$partition.$mode.sdc
    }
    top {
        read_lef $::env(PART_LEF)
        read_liberty $::env(PART_LIB)
        read_verilog $::env(TOP_NETLIST)
        link_design $top
        set sdc_file $sdc_dir/$top.$mode.sdc
    }
    default {
        error "VIEW must be flat, partition or top, not $view"
    }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The link gives each copy a module of its own (pcl_search_u_part1 and so on).
set copies [get_cells -quiet -filter "is_hierarchical && ref_name =~ $partition*"]
set parasitics {}
if {$view in {flat top}} {
    if {$::env(TOP_SPEF) ne ""} {
        read_spef $::env(TOP_SPEF)
        lappend parasitics "top $::env(TOP_SPEF)"
    } else {
        lappend parasitics "top none"
    }
}
if {$view eq "flat"} {
    if {[llength $copies] != 4} {
        error "expected four $partition instances in $top, found [llength $copies]"
    }
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $::env(PART_SPEF)
    }
    lappend parasitics "partition $::env(PART_SPEF)"
} elseif {$view eq "partition"} {
    read_spef $::env(PART_SPEF)
    lappend parasitics "partition $::env(PART_SPEF)"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Propagated clocks need a tree at every level, so a top whose clock source
# still drives its registers directly is timed with ideal clocks in every
# view, to keep the views comparable.
switch $clocking {
    propagated {
        set ::clock_tree_built 1
    }
    ideal {
        set ::clock_tree_built 0
    }
    default {
        error "CLOCKS must be propagated or ideal, not $clocking"
    }
}
apply_constraints $sdc_file

if {$clocking eq "propagated"} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set fanout [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $source] \
                                     -filter "direction == input"]]
            if {$fanout > 64} {
                error "[get_name $clock] drives $fanout pins from its source: no clock tree to propagate"
            }
        }
    }
    set_propagated_clock [all_clocks]
}

# The partition's write-data hold exception stays inside it, so the flat view
# repeats it for every copy.
if {$view eq "flat"} {
    foreach copy $copies {
        set prefix [get_full_name $copy]/
        set banks {}
        foreach bank [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
            if {[string first $prefix [get_full_name $bank]] == 0} {
                lappend banks $bank
            }
        }
        set write_data [get_pins -quiet -of_objects $banks -filter "direction == input && name =~ wd_in*"]
        if {[llength $write_data] == 0} {
            error "no SRAM write data pins in [get_full_name $copy]"
        }
        set_false_path -hold -to $write_data
    }
}

# The partition's functional constraints drop setup on its scan ports,
# because SI is not captured while scan_en is 0. Flat, the hop from one copy
# to the next is a register path, so the exception is set through the pins.
if {$view eq "flat" && $mode eq "func"} {
    foreach copy $copies {
        set name [get_full_name $copy]
        set_false_path -setup -through [get_pins $name/scan_in*]
        set_false_path -setup -through [get_pins $name/scan_out*]
    }
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
proc worst_paths {delay count} {
    set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach end $ends {
        lappend rows [list [get_property $end slack] \
                          [get_full_name [get_property $end startpoint]] \
                          [get_full_name [get_property $end endpoint]]]
    }
    return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

set lines {}
lappend lines "# Written by flow/common/flat_timing.tcl"
lappend lines [format "%-12s %s" view $view]
lappend lines [format "%-12s %s" mode $mode]
lappend lines [format "%-12s %s" corner $corners]
lappend lines [format "%-12s %s" clocks $clocking]
lappend lines [format "%-12s %s" parasitics [join $parasitics ", "]]
lappend lines [format "%-12s %s" cells [llength [get_cells -hierarchical -filter "!is_hierarchical"]]]
lappend lines [format "%-12s %.2f" setup_wns [worst_slack -max]]
lappend lines [format "%-12s %.2f" setup_tns [total_negative_slack -max]]
lappend lines [format "%-12s %.2f" hold_wns [worst_slack -min]]
lappend lines [format "%-12s %.2f" hold_tns [total_negative_slack -min]]
foreach {delay label} {max setup_path min hold_path} {
    foreach row [worst_paths $delay 10] {
        lassign $row slack start end
        lappend lines [format "%-12s %10.2f  %s -> %s" $label $slack $start $end]
    }
}
lappend lines end

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# Worst path of each kind in full, for reading
sta::redirect_file_begin [file rootname $report].paths
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 2
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 2
sta::redirect_file_end
