# ==============================================================================
# pcl_search.shift.sdc : search partition, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode: every scan mux takes SI, every clock gate is open through its
# test enable and the SRAM enables are held low.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] pcl_search.common.sdc]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Every port gets 2 ns of the 10 ns shift cycle, as at the top. The hold
# budgets are those of functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Slot bus
set_input_delay  {*}$outside -max 2000 [get_ports west_slot_*]
set_input_delay  {*}$outside -min   40 [get_ports west_slot_*]
set_output_delay {*}$outside -max 2000 [get_ports east_slot_*]
set_output_delay {*}$outside -min  -70 [get_ports east_slot_*]

# Travelling reset
set_input_delay  {*}$outside -max 2000 [get_ports core_srst_n]
set_input_delay  {*}$outside -min   40 [get_ports core_srst_n]
set_output_delay {*}$outside -max 2000 [get_ports east_srst_n]
set_output_delay {*}$outside -min  -70 [get_ports east_srst_n]

# Result chain
set_input_delay  {*}$outside -max 2000 [get_ports west_res_*]
set_input_delay  {*}$outside -min  -30 [get_ports west_res_*]
set_output_delay {*}$outside -max 2000 [get_ports east_res_*]
set_output_delay {*}$outside -min    0 [get_ports east_res_*]

# Round-two relay
set_input_delay  {*}$outside -max 2000 [get_ports east_r2_*]
set_input_delay  {*}$outside -min  -30 [get_ports east_r2_*]
set_output_delay {*}$outside -max 2000 [get_ports west_r2_*]
set_output_delay {*}$outside -min    0 [get_ports west_r2_*]

# Scan chains
set_input_delay  {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$outside -min  -30 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]
