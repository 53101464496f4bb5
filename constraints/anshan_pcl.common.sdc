# ==============================================================================
# anshan_pcl.common.sdc : top environment, derates and exceptions
# ==============================================================================

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The action banks have a typical view only, so their delays carry 10 %.
set action_cells [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 0.90 -cell_delay $action_cells
set_timing_derate -late  1.10 -cell_delay $action_cells

# ------------------------------------------------------------------------------
# core_clk and fabric_clk crossings
# ------------------------------------------------------------------------------
# The clocks are asynchronous. Commands cross with their data held and
# qualified by a synchronized request, and the acknowledge and status bits
# enter synchronizers, so each crossing is bounded to one core period instead
# of being timed against the other clock.
set_max_delay 690 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Asynchronous crossing, bounded above; no hold relation between the clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The same bound on the way back, for the acknowledge and the status bits.
set_max_delay 690 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Asynchronous crossing, bounded above; no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# ------------------------------------------------------------------------------
# Action bank write data
# ------------------------------------------------------------------------------
set action_instances  [get_cells -hierarchical -filter "ref_name == fakeram7_2048x39"]
set action_write_data [get_pins -of_objects $action_instances -filter "direction == input && name =~ wd_in*"]

# Every wd_in pin is driven by the east end's write-data register, which loads
# only on a write slot and then holds for at least 40 slots, so wd_in never
# changes near an edge that writes. The assertion write_data_stable in
# pcl_east_end checks this. Hold repair is left to the address and enable pins.
set_false_path -hold -to $action_write_data
