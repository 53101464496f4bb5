# ==============================================================================
# anshan_pcl.shift.sdc : top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: every scan mux takes SI, every clock gate is open through its
# test enable, the reset pins drive the resets directly and the SRAM enables
# are held low.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester holds both reset pins inactive while it shifts, since test mode
# passes them straight to the registers and a pulse would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]

source [file join [file dirname [info script]] anshan_pcl.common.sdc]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------
# The tester drives and samples every port within 2 ns of the shift edge.
set core_outside [at_mean_arrival core_clk]
set core_inputs  [get_ports {key_valid key_data* key_tag* scan_in[15:0]}]
set core_outputs [get_ports {key_ready res_* scan_out[15:0]}]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min    0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min    0 $core_outputs

# ------------------------------------------------------------------------------
# fabric_clk ports
# ------------------------------------------------------------------------------
set fabric_outside [at_mean_arrival fabric_clk]
set fabric_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[16]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[16]}]
set_input_delay  {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay  {*}$fabric_outside -min    0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min    0 $fabric_outputs
