# =============================================================================
# derates.tcl : on-chip variation derates
# =============================================================================

# -----------------------------------------------------------------------------
# Cells and nets
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
# The SRAM views are typical only, so they take twice the cell derate.
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $memories] > 0} {
    set_timing_derate -early 0.90 -cell_delay $memories
    set_timing_derate -late  1.10 -cell_delay $memories
}
