# =============================================================================
# setup.tcl : libraries, parasitics and derates for layout sessions
# =============================================================================

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/dont_use.tcl

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# One corner (ss) times placement. Abstracts load one corner per session.
set corners $::env(CORNERS)

proc read_libraries {macros} {
    global corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [concat [cell_libraries $corner] [macro_libraries $macros]] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [concat [cell_libraries $corners] [macro_libraries $macros]] {
            read_liberty $file
        }
    }
}

# -----------------------------------------------------------------------------
# Opening a design
# -----------------------------------------------------------------------------
proc open_netlist {netlist top macros} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [macro_lefs $macros]] {
        read_lef $lef
    }
    read_libraries $macros
    read_verilog $netlist
    link_design $top
}

proc open_stage {database macros} {
    read_libraries $macros
    read_db $database
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
proc apply_constraints {sdc_file} {
    global platform_dir dont_use_cells
    read_sdc $sdc_file
    source $::env(FLOW_COMMON)/derates.tcl
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

# -----------------------------------------------------------------------------
# Tool hooks
# -----------------------------------------------------------------------------
# Options that only one layout tool takes live with that tool's files. A hook
# runs in the caller's scope, so it can add to the caller's option lists.
proc tool_hook {name} {
    if {[info exists ::env(TOOL_HOOKS)]} {
        set hook $::env(TOOL_HOOKS)/$name.tcl
        if {[file exists $hook]} {
            uplevel 1 [list source $hook]
        }
    }
}

# -----------------------------------------------------------------------------
# Saving a stage
# -----------------------------------------------------------------------------
proc save_stage {name} {
    set folder $::env(RESULTS)
    write_db  $folder/$name.odb
    write_def $folder/$name.def
}
