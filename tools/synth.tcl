# =============================================================================
# synth.tcl : gate-level synthesis of one design level
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
set top      $::env(SYNTH_TOP)
set sources  $::env(SYNTH_SOURCES)
set macros   $::env(SYNTH_MACROS)
set sdc_file $::env(SYNTH_SDC)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set stages   $::env(SYNTH_STAGES)

source $::env(FLOW_COMMON)/platform.tcl
source $::env(FLOW_COMMON)/dont_use.tcl

file mkdir $reports $stages
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The first file sets the units and the first Vt gives flops and clock cells.
# Memories and hardened blocks come last.
set block_libraries {}
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    set block_libraries $::env(SYNTH_BLOCK_LIBS)
}
read_liberty {*}[cell_libraries ss] {*}[macro_libraries $macros] {*}$block_libraries

# A hardened block's timing view stands in for its RTL, which stays a black
# box.
set blackboxes {}
foreach file $block_libraries {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
            lappend blackboxes -blackbox $cell
        }
    }
    close $channel
}
set_dont_use $synth_dont_use_cells
set_tie_cells -high $tie_high_cell -low $tie_low_cell -per_port

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep their names and polarity so that the RTL checks and the
# scan swap (DFFHQN to SDFH) can follow every bit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# Synchronizer wrappers keep their ports. Flat, the two regions' equal core
# reset synchronizers could merge and a test-mode mux could leave its wrapper.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP_MODULES)
}

# -----------------------------------------------------------------------------
# Read and link
# -----------------------------------------------------------------------------
read_rtl -top $top {*}$blackboxes {*}$sources
link_design $top

# Clock gates with an enable tied high would otherwise be dissolved.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file
} else {
    read_sdc $sdc_file
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -stages $stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
write_netlist $netlist
write_register_record $reports/registers.txt

set report [open $reports/synth.rpt w]
puts $report [report_design_area]
close $report
report_cell_usage -flat > $reports/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
