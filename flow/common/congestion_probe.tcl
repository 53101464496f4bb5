# =============================================================================
# congestion_probe.tcl : global route of a saved stage for reports
# =============================================================================

# A level with a setup of its own (the top, with the partition's views)
# keeps its settings beside it.
set level_setup [file join [file dirname $::env(SETTINGS)] setup.tcl]
if {[file exists $level_setup]} {
    source $level_setup
} else {
    source $::env(FLOW_COMMON)/setup.tcl
    source $::env(SETTINGS)
}
source $::env(FLOW_COMMON)/gcell_usage.tcl

read_libraries $design_macros
if {[llength [info procs read_partition_views]] > 0} {
    read_partition_views
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
apply_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists clock_wire_layer]} {
    set_wire_rc -clock -layer $clock_wire_layer
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
# The router writes a marker file only when overflow remains, so an old one
# is removed first and an empty one is written in its place.
set markers $::env(OUT)/congestion_markers.rpt
file delete -force $markers
global_route -verbose -allow_congestion -congestion_report_file $markers
if {![file exists $markers]} {
    set out [open $markers w]
    puts $out "# Written by flow/common/congestion_probe.tcl: the router left no overflow markers."
    close $out
}

# -----------------------------------------------------------------------------
# Usage per gcell
# -----------------------------------------------------------------------------
write_gcell_usage $::env(OUT)/gcell_usage.rpt $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER
puts "congestion probe: reports in $::env(OUT)"
