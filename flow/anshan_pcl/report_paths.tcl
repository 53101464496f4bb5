# =============================================================================
# report_paths.tcl : top level placement timing by named path group
# =============================================================================

set reports $::env(REPORTS)
file mkdir $reports

# Pins of partition k, found by the number in its instance name.
proc partition_pins {index pattern} {
    foreach cell [get_cells -hierarchical -filter "ref_name == pcl_search"] {
        if {[regexp {(\d+)\D*$} [get_name $cell] -> number] && $number == $index} {
            return [get_pins -of_objects $cell -filter "name =~ $pattern"]
        }
    }
    error "no partition $index"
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
# Ports
# -----------------------------------------------------------------------------
path_group key_in          -from [get_ports {key_valid key_data* key_tag*}]
path_group key_ready_out   -to   [get_ports key_ready]
path_group result_out      -to   [get_ports res_*]
path_group ahb_in          -from [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
path_group ahb_out         -to   [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
path_group core_reset      -from [get_ports core_rst_n]
path_group fabric_reset    -from [get_ports fabric_rst_n]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
path_group fabric_to_core  -from [get_clocks fabric_clk] -to [get_clocks core_clk]
path_group core_to_fabric  -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# -----------------------------------------------------------------------------
# Partition hops
# -----------------------------------------------------------------------------
path_group dispatch        -to   [partition_pins 0 west_slot_*]
path_group slot_hop        -through [concat [partition_pins 1 west_slot_*] [partition_pins 2 west_slot_*] \
                                [partition_pins 3 west_slot_*]]
path_group chain_hop       -through [concat [partition_pins 1 west_res_*] [partition_pins 2 west_res_*] \
                                [partition_pins 3 west_res_*]]
path_group chain_east      -through [partition_pins 3 east_res_*]
path_group relay_east      -to   [partition_pins 3 east_r2_*]
path_group relay_hop       -through [concat [partition_pins 0 east_r2_*] [partition_pins 1 east_r2_*] \
                                [partition_pins 2 east_r2_*]]
path_group relay_west      -through [partition_pins 0 west_r2_*]
path_group reset_travel    -through [concat [partition_pins 0 core_srst_n] [partition_pins 1 core_srst_n] \
                                [partition_pins 2 core_srst_n] [partition_pins 3 core_srst_n]]

# -----------------------------------------------------------------------------
# East end
# -----------------------------------------------------------------------------
path_group east_slot_in    -through [partition_pins 3 east_slot_*]
path_group east_write      -from [get_cells -quiet {u_east.slot_*}]
path_group action_read     -from [get_cells -quiet -hierarchical -filter "ref_name == fakeram7_2048x39"]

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
