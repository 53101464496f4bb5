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
# core_clk ports
# ------------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# Key
set key_inputs [get_ports {key_valid key_data[*] key_tag[*]}]
set_input_delay  {*}$core_outside -max 280 $key_inputs
set_input_delay  {*}$core_outside -min   0 $key_inputs
set_output_delay {*}$core_outside -max 280 [get_ports key_ready]
set_output_delay {*}$core_outside -min   0 [get_ports key_ready]

# Result
set_output_delay {*}$core_outside -max 310 [get_ports res_*]
set_output_delay {*}$core_outside -min   0 [get_ports res_*]

# Core scan chains, idle in this mode and budgeted like the key and result
set_input_delay  {*}$core_outside -max 280 [get_ports {scan_in[15:0]}]
set_input_delay  {*}$core_outside -min   0 [get_ports {scan_in[15:0]}]
set_output_delay {*}$core_outside -max 310 [get_ports {scan_out[15:0]}]
set_output_delay {*}$core_outside -min   0 [get_ports {scan_out[15:0]}]

# ------------------------------------------------------------------------------
# fabric_clk ports
# ------------------------------------------------------------------------------
set fabric_outside [at_mean_arrival fabric_clk]

# AHB-Lite
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric_outside -max 600 $ahb_inputs
set_input_delay  {*}$fabric_outside -min   0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 600 $ahb_outputs
set_output_delay {*}$fabric_outside -min   0 $ahb_outputs

# Fabric scan chain, idle in this mode and budgeted like the core chains
set_input_delay  {*}$fabric_outside -max 280 [get_ports {scan_in[16]}]
set_input_delay  {*}$fabric_outside -min   0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 310 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min   0 [get_ports {scan_out[16]}]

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
