# ==============================================================================
# pcl_search.func.sdc : search partition, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 690 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: the scan muxes take D, the clock gates follow their enables
# and the SRAM enables follow the pipeline.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] pcl_search.common.sdc]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Near-side ports have their register beside the pin, far-side ports the
# wire across the partition between pin and register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Slot bus, registered at the west edge of the receiving partition
set_input_delay  {*}$outside -max  520 [get_ports west_slot_*]
set_input_delay  {*}$outside -min   40 [get_ports west_slot_*]
set_output_delay {*}$outside -max  220 [get_ports east_slot_*]
set_output_delay {*}$outside -min  -70 [get_ports east_slot_*]

# Travelling reset, registered at the west edge beside the slot bus
set_input_delay  {*}$outside -max  520 [get_ports core_srst_n]
set_input_delay  {*}$outside -min   40 [get_ports core_srst_n]
set_output_delay {*}$outside -max  220 [get_ports east_srst_n]
set_output_delay {*}$outside -min  -70 [get_ports east_srst_n]

# Result chain, registered at the east edge of the receiving partition. Its
# near side takes 30 ps more than the slot bus, moved from the far side.
set_input_delay  {*}$outside -max  250 [get_ports west_res_*]
set_input_delay  {*}$outside -min  -30 [get_ports west_res_*]
set_output_delay {*}$outside -max  490 [get_ports east_res_*]
set_output_delay {*}$outside -min    0 [get_ports east_res_*]

# Round-two relay, registered at the west edge of the receiving partition
set_input_delay  {*}$outside -max  250 [get_ports east_r2_*]
set_input_delay  {*}$outside -min  -30 [get_ports east_r2_*]
set_output_delay {*}$outside -max  490 [get_ports west_r2_*]
set_output_delay {*}$outside -min    0 [get_ports west_r2_*]

# Scan chains, idle in this mode, registered near both edges
set_input_delay  {*}$outside -max  520 [get_ports scan_in*]
set_input_delay  {*}$outside -min  -30 [get_ports scan_in*]
set_output_delay {*}$outside -max  520 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]

# SI is not captured while scan_en is 0, and shift mode times these paths
# against its own budget. Their hold checks stay, so that repair in this mode
# also serves shift.
set_false_path -setup -from [get_ports scan_in*]
# scan_out reaches only the SI of the next partition's first flop, which is
# not captured in this mode either.
set_false_path -setup -to [get_ports scan_out*]
