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
P3     93be472  pcl_search  GDS              +0.4     0          +4.1    0         0      see record
P4     4597703  pcl_search  GDS              +3.1     0          +4.6    0         0      see record
P5     4597703  pcl_search  GDS              -73.3    n/a        +1.7    0         0      see record
P6     73c2c96  pcl_search  GDS              -0.9     -1.3       +1.4    0         0      see record
P7     c51de53  pcl_search  GDS              +3.5     0          +4.1    0         0      7,781 um²
P9     80df9fa  pcl_search  GDS              +3.5     0          +5.1    0         0      n/a
P10    c719b53  pcl_search  GDS              +3.4     0          +5.1    0         0      7,783 um²
T3     0c2fb4a  anshan_pcl  GDS              -1.4     n/a        +5.3    0         0      +3,040 hold
T4     80df9fa  anshan_pcl  GDS              +9.3     0          -6.5    0         0      see record
T5     c719b53  anshan_pcl  GDS              -0.9     -0.9       +1.2    0         0      see record
T6     f2b2eac  anshan_pcl  GDS              +0.7     0          +0.5    0         0      see record
T7     0bf22c0  anshan_pcl  GDS              +1.4     0          +3.0    0         0      see record
T8     bcee522  anshan_pcl  GDS              +1.5     0          +5.1    0         0      see record
T9     a2fc209  anshan_pcl  GDS              +4.0     0          +3.4    0         0      see record
T10    e4591c7  anshan_pcl  GDS              +2.2     0          +3.1    0         0      see record
E1     28d9f2a  pcl_search  ECO (rev. 2)     +3.4     0          +5.1    0         0      +48 cells
T11    c5f35e6  anshan_pcl  GDS              +4.7     0          +4.8    0         0      see record
E2     30c40b4  anshan_pcl  ECO (slave)      +4.8     0          +4.8    0         0      +2 cells
=====  =======  ==========  ===============  =======  =========  ======  ========  =====  ============

From P4 on, WNS is read with SS alone in the final stage, as sign-off reads
it, and hold with both corners in the routed hold stage. T5 was built again
at f0d4493 with its clock feed nets renamed, and its figures did not move.
P8 repeated P7 with a change that did not act; it is not listed.

Records:

* ``p1_partition_trial.rst``: first full pass of the partition, placement
  within target and the hold cost after the tree.
* ``t1_top_trial_placement.rst``: first top placement, the relay and the east
  end's write decode.
* ``p2_relay_and_hold.rst``: relay registers moved west, hop hold budgets,
  chains reordered by clock leaf.
* ``p3_first_partition_signoff.rst``: first whole sign-off of the partition
  (run S1) and the fixes that followed.
* ``p4_routed_repair_by_corner.rst``: P4 to P7, repair on the routed
  database by corner, the hop hold split and the tree's skew bound.
* ``t3_top_clock_and_route.rst``: the top's clock structure, first routing
  and GDS.
* ``s4_first_top_signoff.rst``: first whole sign-off run of the top.
* ``t6_top_grid_and_balance.rst``: T6 to T8, the top's grid against the
  sign-off analysis's partition load, port buffers, the last hold ends and
  the tree balance after routing; whole sign-off run S5.
* ``t9_port_clock_and_outputs.rst``: T9 and T10, the east region's early
  clock leaves and the delay cells on the result outputs; whole sign-off
  runs S6 (partition, again) and S7 (top).
* ``e1_spare_bit_eco.rst``: revision 2 as an ECO on the routed partition.
* ``t11_top_port_paths.rst``: T11, where the top's port paths spent their
  budget, and the changes to the top's flow that followed.
* ``ir_stack.rst``: the top's IR drop, the sign-off analysis's partition
  load, the own check's cell power and the drop stacked across the levels.
* ``release_1_0.rst``: ``make signoff`` from a clean clone with an empty
  build folder for release 1.0 (runs S15 to S19).
* ``s20_memory_power.rst``: memory power at the Liberty views alone, whole
  runs S20 to S23 with ``--record``, IR drop before and after, and the
  stacked drop.
* ``e2_staging_eco.rst``: the AHB-Lite slave's staging and read-data loads
  held at its reset edge, as an ECO on the routed top T11 that both
  revisions take, and the whole runs S24 to S27 on it.

The function checks of the sign-off command were run as shown below.

=====  =======  ==========  ==============================================
Run    Commit   Level       Result
=====  =======  ==========  ==============================================
F1     1f0718e  both        bench: all nine runs pass; figures 1000 and 500
                            lookups per 1000 cycles, latency 34 cycles
F2     1f0718e  anshan_pcl  mutants: 27 of 30 caught over all modules (85%
                            needed), 16 of 20 in control logic (70% needed)
=====  =======  ==========  ==============================================

Whole sign-off runs (``signoff run``, every check) are listed below. The
figures of the last recorded run stand in ``runs/signoff.csv``, which the
sign-off command writes with ``--record``.

=====  =======  ==========  ======  ====================================================
Run    Commit   Level       Layout  Verdict and failures
=====  =======  ==========  ======  ====================================================
S1     93be472  pcl_search  P3      FAIL: structure, electrical, slack (-6.6 ps), gatesim,
                                    record; 23 passed
S2     c51de53  pcl_search  P7      FAIL: electrical (3 pins over the slew limit); 26
                                    passed, setup +5.3 ps, hold +1.1 ps, IR 0.69%
S3     c719b53  pcl_search  P10     SIGNOFF PASS: 27 passed; setup +5.9 ps, hold +1.3 ps,
                                    IR 0.69%, 238.6 mW, utilization 61.7%
S4     f0d4493  anshan_pcl  T5      FAIL (run not ended when recorded): structure, equiv,
                                    rtl, electrical, slack (hold -2.1 ps), ir (7.40%);
                                    20 passed
S5     19df5c8  anshan_pcl  T7      FAIL: slack (hold -1.3 ps at FF), clocks (port
                                    registers 38 ps from the mean); open: ir (2.66%,
                                    tool); 26 passed, DRC and LVS among them
S6     a2fc209  pcl_search  P10     SIGNOFF PASS: 27 passed; the figures of S3, from
                                    an empty build folder
S7     d14d113  anshan_pcl  T10     SIGNOFF OPEN: 28 passed; open: ir (2.66%, tool);
                                    setup +7.2 ps, hold +0.013 ps, port skew 18.0 ps
S8     967408d  pcl_search  E1      SIGNOFF PASS (revision 2): 29 passed; setup +7.3 ps,
                                    hold +1.3 ps, frozen with 48 cells added, none moved
S9     9541238  anshan_pcl  T10+E1  SIGNOFF OPEN (revision 2): 29 passed; open: ir
                                    (2.66%, tool); setup +7.2 ps, hold +0.013 ps
S10    c5f35e6  anshan_pcl  T11     stopped at the start: the partition's GDS had been
                                    streamed again with new timestamps since S6, so the
                                    levels check could not have matched it
S11    3dadb98  pcl_search  P10     SIGNOFF PASS: 28 passed; setup +5.9 ps, hold +1.3 ps,
                                    IR 0.69%, mutants 30 of 30 and 19 of 20, on the
                                    reproducible GDS
S12    d720179  anshan_pcl  T11     SIGNOFF OPEN: 28 passed; open: ir (2.66%, tool);
                                    setup +5.3 ps, hold +2.9 ps, port skew 21.4 ps,
                                    mutants 30 of 30 and 18 of 20, die 378,229.9 um²
S13    13e8920  pcl_search  E1      SIGNOFF PASS (revision 2): 29 passed; setup +7.3 ps,
                                    hold +1.3 ps, frozen with 48 cells added, none moved,
                                    on the reproducible GDS
S14    f491ebe  anshan_pcl  T11+E1  SIGNOFF OPEN (revision 2): 29 passed; open: ir
                                    (2.66%, tool); setup +5.3 ps, hold +2.9 ps, levels on
                                    S13, mutants 30 of 30 and 18 of 20
S15    1501d63  pcl_search  P10     SIGNOFF PASS: 29 passed (record among them); the
                                    figures of S11, release run of make signoff
S16    1501d63  anshan_pcl  T11     SIGNOFF OPEN: 29 passed; open: ir (2.66%, tool); the
                                    figures of S12, release run of make signoff
S17    1501d63  pcl_search  E1      FAIL (revision 2): size, equiv, gatesim, record;
                                    files.synth not built by make signoff; 26 passed
S18    a50bc1d  pcl_search  E1      SIGNOFF PASS (revision 2): 30 passed; the figures
                                    of S13 but mutants 30 of 30 (S13 judged a stale
                                    patched bench), release run of make signoff
S19    a50bc1d  anshan_pcl  T11+E1  SIGNOFF OPEN (revision 2): 30 passed; open: ir
                                    (2.66%, tool); the figures of S14, levels on S18,
                                    release run of make signoff
S20    ac26bfe  pcl_search  P10     SIGNOFF PASS: 28 passed; limits without
                                    power.macro_mw: 142.6 mW, IR 0.609% / 0.689%; other
                                    figures those of S15; --record
S21    ac26bfe  anshan_pcl  T11     SIGNOFF PASS: 29 passed; 599.1 mW, IR 1.465% VDD /
                                    1.590% VSS against 2.25%; other figures those of
                                    S16; --record
S22    ac26bfe  pcl_search  E1      SIGNOFF PASS (revision 2): 29 passed; 142.6 mW;
                                    other figures those of S18; --record
S23    ac26bfe  anshan_pcl  T11+E1  SIGNOFF PASS (revision 2): 30 passed; 599.1 mW, IR
                                    1.465% / 1.590%; levels on S22; other figures
                                    those of S19; --record
S24    745cf29  pcl_search  P10     SIGNOFF PASS: 28 passed; the figures of S20 (bench
                                    with the staging sweep in fabric_reset); --record
S25    745cf29  anshan_pcl  E2      SIGNOFF PASS: 30 passed, frozen among them (2 cells
                                    added, none moved, 5 nets rerouted); setup +5.2 ps,
                                    hold +2.9 ps, 599.1 mW, IR 1.465% / 1.590%, synth
                                    27,234 cells, mutants 30 of 30 and 17 of 20;
                                    --record
S26    745cf29  pcl_search  E1      SIGNOFF PASS (revision 2): 29 passed; the figures of
                                    S22; --record
S27    745cf29  anshan_pcl  E2+E1   SIGNOFF PASS (revision 2): 30 passed; levels on S26;
                                    the figures of S25 but mutants 29 of 30 and 17 of
                                    20; --record
=====  =======  ==========  ======  ====================================================
