# ==============================================================================
# pcl_search.common.sdc : partition environment, derates and SRAM exception
# ==============================================================================

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------
# Timing views are written with these drivers replaced by set_drive 0, because
# the driver on core_clk would otherwise be counted into every arc.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10 %.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# SRAM write data
# ------------------------------------------------------------------------------
set sram_instances  [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set sram_write_data [get_pins -of_objects $sram_instances -filter "direction == input && name =~ wd_in*"]

# Every wd_in pin is driven by the partition's write-data register, which loads
# only on a write slot and then holds for at least 40 slots, so wd_in never
# changes near an edge that writes. The property write_data_held in pcl_search
# asserts this. Hold repair is left to the address and enable pins.
set_false_path -hold -to $sram_write_data
