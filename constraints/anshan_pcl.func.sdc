# ==============================================================================
# anshan_pcl.func.sdc : top level, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk   -period  690 [get_ports core_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: the scan muxes take D, the clock gates follow their enables,
# the reset synchronizers drive the resets and the SRAM enables follow the
# pipeline.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] anshan_pcl.common.sdc]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Port references
# ------------------------------------------------------------------------------
# Sign-off times one corner at a time, each against the register nearest that
# corner's mean clock arrival. A layout session with both corners loaded would
# get one register for both, a few ps from either, so there the maximum delays
# take the slow corner's register and the minimum delays the fast corner's.
proc port_reference {clock side} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        return [at_mean_arrival $clock]
    }
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] < 2} {
        return [at_mean_arrival $clock]
    }
    set corner [expr {$side eq "max" ? "ss" : "ff"}]
    if {![dict exists $found $corner]} {
        error "port_reference: no corner $corner among [dict keys $found]"
    }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins {
        list [expr {abs($time - $mean)}] [get_full_name $pin] $pin
    }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    return [list -clock $clock -reference_pin $nearest]
}

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------
set core_late  [port_reference core_clk max]
set core_early [port_reference core_clk min]

# Key
set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay  {*}$core_late  -max 280 $key_inputs
set_input_delay  {*}$core_early -min   0 $key_inputs
set_output_delay {*}$core_late  -max 280 [get_ports key_ready]
set_output_delay {*}$core_early -min   0 [get_ports key_ready]

# Result
set_output_delay {*}$core_late  -max 310 [get_ports res_*]
set_output_delay {*}$core_early -min   0 [get_ports res_*]

# Core scan chains, idle in this mode and budgeted like the key and result
set_input_delay  {*}$core_late  -max 280 [get_ports {scan_in[15:0]}]
set_input_delay  {*}$core_early -min   0 [get_ports {scan_in[15:0]}]
set_output_delay {*}$core_late  -max 310 [get_ports {scan_out[15:0]}]
set_output_delay {*}$core_early -min   0 [get_ports {scan_out[15:0]}]

# ------------------------------------------------------------------------------
# fabric_clk ports
# ------------------------------------------------------------------------------
set fabric_late  [port_reference fabric_clk max]
set fabric_early [port_reference fabric_clk min]

# AHB-Lite
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric_late  -max 600 $ahb_inputs
set_input_delay  {*}$fabric_early -min   0 $ahb_inputs
set_output_delay {*}$fabric_late  -max 600 $ahb_outputs
set_output_delay {*}$fabric_early -min   0 $ahb_outputs

# Fabric scan chain, idle in this mode and budgeted like the core chains
set_input_delay  {*}$fabric_late  -max 280 [get_ports {scan_in[16]}]
set_input_delay  {*}$fabric_early -min   0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_late  -max 310 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_early -min   0 [get_ports {scan_out[16]}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# SI is not captured while scan_en is 0, and shift mode times these paths
# against its own budget. Their hold check stays, so that repair in this mode
# also serves shift.
set_false_path -setup -from [get_ports scan_in*]
# scan_out is sampled by the tester in shift mode alone, which times it
# against its own budget.
set_false_path -setup -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------
# Both resets are asserted asynchronously and reach only reset synchronizers,
# so they have no input delay. core_rst_n is bounded to 3 ns because it also
# crosses the strip to the east region's synchronizer.
set_max_delay 3000 -ignore_clock_latency -from [get_ports core_rst_n]
# Asynchronous assertion, bounded above; release is synchronized.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n reaches the slave's synchronizer beside its pin.
set_max_delay 1250 -ignore_clock_latency -from [get_ports fabric_rst_n]
# Asynchronous assertion, bounded above; release is synchronized.
set_false_path -hold -from [get_ports fabric_rst_n]
