# =============================================================================
# hold_repair.tcl : hold repair options of the layout tool
# =============================================================================

# By default the repair keeps padding ends that already meet the hold margin.
# At global routing it took 4,013 cells to lift 437 ends over a 10 ps margin,
# and about 2,400 of them went in after every end had met it.
lappend hold_repair_options -hold_missed_only
