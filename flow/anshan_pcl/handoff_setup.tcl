# =============================================================================
# handoff_setup.tcl : final netlist and parasitics of either level
# =============================================================================

# The top reads its partitions as hard macros with their own views, as in its
# own flow. The parasitics are read before any constraints, because the port
# budgets are measured on the clock tree once the constraints are read.
set level $::env(LEVEL)

if {$level eq "anshan_pcl"} {
    source [file dirname [info script]]/setup.tcl
    open_top_netlist $::env(NETLIST)
} else {
    source $::env(FLOW_COMMON)/setup.tcl
    source flow/$level/settings.tcl
    open_netlist $::env(NETLIST) $design_top $design_macros
}

if {[llength $corners] != 1} {
    error "the hand-off sessions load one corner, not $corners"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
