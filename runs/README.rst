.. ============================================================================
.. README.rst : table of layout and sign-off runs
.. ============================================================================

####
Runs
####

Every run below was made with ``make`` at THREADS = 4 from the commit named,
on an empty build folder unless the record says otherwise. Slack is the worst
at the slow corner for setup and at the fast corner for hold, in ps, from the
flow's own timer (5% OCV, propagated clocks after the tree, extracted
parasitics after detailed routing). A record in this folder explains each run
that decided something. In the last column, "+N hold" is the number of cells
that hold repair added.

=====  =======  ==========  ===============  =======  =========  ======  ========  =====  ============
Run    Commit   Level       Stage reached    WNS      TNS        Hold    Overflow  DRC    Cell area
=====  =======  ==========  ===============  =======  =========  ======  ========  =====  ============
P1     4a4d1ec  pcl_search  placement        +11.8    0          n/a     0         n/a    7,400 um²
P1     4a4d1ec  pcl_search  detailed route   -72.6    -24,977    -47.5   0         0      +10,856 hold
T1     885c379  anshan_pcl  placement        -136.2   n/a        n/a     n/a       n/a    25,913 cells
P2     778855f  pcl_search  placement        +14.5    0          n/a     0         n/a    61.0% util.
P2     778855f  pcl_search  global route     -31.4    -2,916     +5.2    0         n/a
P2     778855f  pcl_search  detailed route   -17.6    -1,701     -9.6    0         0      +2,452 hold
T2     778855f  anshan_pcl  placement        +30.1    0          n/a     n/a       n/a    29,926 cells
=====  =======  ==========  ===============  =======  =========  ======  ========  =====  ============

Records:

* ``p1_partition_trial.rst``: first full pass of the partition, placement
  within target and the hold cost after the tree.
* ``t1_top_trial_placement.rst``: first top placement, the relay and the east
  end's write decode.
* ``p2_relay_and_hold.rst``: relay registers moved west, hop hold budgets,
  chains reordered by clock leaf.

The function checks of the sign-off command were run as shown below.

=====  =======  ==========  ==============================================
Run    Commit   Level       Result
=====  =======  ==========  ==============================================
F1     1f0718e  both        bench: all nine runs pass; figures 1000 and 500
                            lookups per 1000 cycles, latency 34 cycles
F2     1f0718e  anshan_pcl  mutants: 27 of 30 caught over all modules (85%
                            needed), 16 of 20 in control logic (70% needed)
=====  =======  ==========  ==============================================

No sign-off run has been made in full yet. The early sign-off of both levels
(constraints and taps on the placed DEF) passes at T2/P2.
