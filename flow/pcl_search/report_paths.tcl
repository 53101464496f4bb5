# =============================================================================
# report_paths.tcl : placement timing by named path group
# =============================================================================

set reports $::env(REPORTS)
file mkdir $reports

proc memory_pins {master pattern} {
    set pins {}
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[string match $pattern [get_property $pin lib_pin_name]]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc memories {master} {
    return [get_cells -quiet -hierarchical -filter "ref_name == $master"]
}

# Worst setup path of one group: a summary line and the full path.
proc path_group {label args} {
    global reports summary
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        lappend summary [format "%-22s %10s  %s" $label "-" "no constrained path"]
        return
    }
    set path  [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    lappend summary [format "%-22s %10.1f  %s -> %s" $label $slack $start $end]
    sta::redirect_file_begin $reports/path_$label.rpt
    report_checks {*}$args -path_delay max -fields {fanout cap slew} -digits 1 \
        -format full_clock_expanded
    sta::redirect_file_end
}

set summary {}

# -----------------------------------------------------------------------------
# Partition hops
# -----------------------------------------------------------------------------
path_group dispatch_in     -from [get_ports west_slot_*]
path_group dispatch_out    -to   [get_ports east_slot_*]
path_group result_chain_in  -from [get_ports west_res_*]
path_group result_chain_out -to   [get_ports east_res_*]
path_group relay_in        -from [get_ports east_r2_*]
path_group relay_out       -to   [get_ports west_r2_*]

# -----------------------------------------------------------------------------
# Inner paths
# -----------------------------------------------------------------------------
path_group reset_in        -from [get_ports core_srst_n]
path_group reset_out       -to   [get_ports east_srst_n]
path_group reset_pipeline  -from [get_cells -quiet -hierarchical $reset_register_pattern]
path_group bucket_address  -to   [memory_pins fakeram_256x128 addr_in*]
path_group branch_decision -to   [memory_pins fakeram7_128x64 addr_in*]
path_group rule_read       -from [memories fakeram_256x128]
path_group node_read       -from [memories fakeram7_128x64]

set file [open $reports/path_summary.rpt w]
puts $file [format "%-22s %10s  %s" group "slack ps" "worst path"]
foreach line $summary {
    puts $file $line
    puts "paths: $line"
}
close $file

# -----------------------------------------------------------------------------
# Whole design
# -----------------------------------------------------------------------------
sta::redirect_file_begin $reports/timing.rpt
puts "worst setup slack [worst_slack -max]"
puts "total negative slack [total_negative_slack -max]"
report_checks -path_delay max -group_path_count 20 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "timing: worst setup slack [worst_slack -max] ps, total negative [total_negative_slack -max] ps"
