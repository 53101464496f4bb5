# =============================================================================
# setup.tcl : top level sessions with the partition's views
# =============================================================================

source $::env(FLOW_COMMON)/setup.tcl
source [file dirname [info script]]/settings.tcl

# The partition enters as a hard macro: its LEF after the kit's, its timing
# view after the libraries of the session's corner.
proc read_partition_views {} {
    global corners
    foreach corner $corners {
        set view $::env(PART_LIB_[string toupper $corner])
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $view
        } else {
            read_liberty $view
        }
    }
}

proc open_top_netlist {netlist} {
    global tech_lef cell_lefs design_top design_macros
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [macro_lefs $design_macros]] {
        read_lef $lef
    }
    read_lef $::env(PART_LEF)
    read_libraries $design_macros
    read_partition_views
    read_verilog $netlist
    link_design $design_top
}

proc open_top_stage {name} {
    global design_macros
    read_libraries $design_macros
    read_partition_views
    read_db $::env(RESULTS)/$name.odb
}
