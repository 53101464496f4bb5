# =============================================================================
# clock_tree.tcl : clock tree options of the layout tool
# =============================================================================

# The tree builder spends skew on data paths unless a limit bounds it, and
# copies large clock gates only when asked, so that each copy sits lower in
# the tree and its enable keeps more of the cycle.
lappend clock_tree_options -max_skew $clock_max_skew -clone_clock_gates
