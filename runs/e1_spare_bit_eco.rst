.. ============================================================================
.. e1_spare_bit_eco.rst : revision 2 ECO on the routed partition
.. ============================================================================

##########################################
E1: the spare-bit change as a routed ECO
##########################################

Run E1 (28d9f2a) made revision 2 of the search partition on the routed
database of P10, by ``make pcl_search_r2`` with THREADS = 4. The RTL change
is ``eco/r2/rtl.patch`` on a copy of the frozen RTL (specification,
section 12.1), and ``flow/pcl_search_r2/eco.tcl`` makes the same change in
the database (section 12.2).

1 Change
========

Each lane got one SDFHx1 beside its bit-126 field-word flop, on the same
clock leaf (the script checks that the leaf hangs below the lane's own
field-word clock gate) and scan enable, and five RVT gates. The 48 cells
were legalized with every other cell locked, each within 1.4 um of its
target, and 168 nets were routed again. The router left no marker. The
ECO stage took 27 to 42 s and the final stage 12 to 37 s on this machine.

The eight flops went into eight chains, where each adds the least wire
(46 um at the most). To keep the chains within one flop of each other, one
flop (``u_root.u_walk.q[107]``) moved from chain 8 to chain 0 by rewiring
alone. The chains now hold 819 or 820 flops, and the scan shift simulation
passes through all 16 on the ECO netlist.

2 Figures
=========

The table compares the flow's figures of P10 and E1.

=========================================  ==========  ==========
Figure                                     P10         E1
=========================================  ==========  ==========
Setup, SS (final stage, SS alone)          +3.4 ps     +3.4 ps
Hold, FF (routed stage, SS and FF)         +5.1 ps     +5.1 ps
Cells added, moved, resized, removed       n/a         48, 0, 0, 0
Router markers                             0           0
Equivalence to the RTL                     proved      proved (patched RTL)
=========================================  ==========  ==========

The setup slack of each lane's match path (``u_fields_ok.q[29]``) at SS, in
the ECO session with both corners loaded, went as follows.

======  =========  =========
Lane    Before     After
======  =========  =========
0       51.9 ps    21.7 ps
1       55.3 ps    23.3 ps
2       64.5 ps    35.4 ps
3       69.4 ps    41.7 ps
4       49.9 ps    20.9 ps
5       94.2 ps    65.6 ps
6       64.0 ps    36.2 ps
7       60.9 ps    31.1 ps
======  =========  =========

The specification asks revision 1 to keep at least 60 ps on this path.
Lanes 0, 1 and 4 of P10 had 49.9 to 55.3 ps, so that target was missed in
revision 1; the change still fits with over 20 ps to spare. The spare
registers have at least 364 ps of setup and 136 ps of hold slack.

3 Proof and checks
==================

The ECO netlist was proved equal to the patched RTL register by register,
with scan enable held low, in 109 s (``make check-equivalence-r2``). With
the last AND of lane 3's term made an OR, the proof ended without an answer
(exit 2, a register whose next state differs finds no partner), which the
check counts as a failure, as it must.

``signoff run signoff/pcl_search_r2.toml --only frozen,equiv,rtl,structure,slack``
(output folder of its own) passed all five: frozen 6 of 6 (the clock tree
item lists the eight new sinks under ``except``), equiv, rtl, structure and
slack 36 of 36, with sign-off setup +7.3 ps and hold +1.3 ps. A copy of the
configuration without ``except`` failed ``frozen`` on exactly the eight new
flops. The function checks (lock, design, bench with the run
``+test=spare``, coverage) passed on the patched RTL and bench.

4 Sign-off run S8
=================

Run S8 (``signoff run signoff/pcl_search_r2.toml --record -j 11``, at
967408d) judged revision 2 of the partition whole in 33 minutes::

    SIGNOFF PASS pcl_search-r2: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

==============================  ==============  ==============
Figure (sign-off)               S6 (rev. 1)     S8 (rev. 2)
==============================  ==============  ==============
Setup, worst mode and corner    +5.9 ps         +7.3 ps
Hold, worst mode and corner     +1.3 ps         +1.3 ps
Port registers from the mean    20.2 ps         20.2 ps
Power on the workload           238.6 mW        238.6 mW
IR drop                         0.69%           0.69%
Utilization                     61.7%           61.8%
Cells added, moved              n/a             48, 0
Nets routed again               n/a             176
Mutants caught                  93% and 95%     93% and 95%
==============================  ==============  ==============

The frozen check passed all six items: ports, pins, outline, placement and
the clock tree (with the eight new sinks under ``except``) are those of
revision 1, and both goals on the cell counts hold. The bench ran all twelve
runs on the patched RTL, ``+test=spare`` among them, and the gate-level
simulation passed on the ECO netlist.

5 Sign-off run S9 (top of revision 2)
=====================================

The top of revision 2 is the routed top of revision 1 (T10) with its GDS
streamed around the revision-2 partition. Run S9 (``signoff run
signoff/anshan_pcl_r2.toml --record -j 11``, at 9541238) took 87 minutes::

    SIGNOFF OPEN anshan_pcl-r2 (not signed off): 29 passed; open: ir;
    not applicable: antenna, rebuilt, faults, record

Levels passed on S8, frozen passed on the netlist items (ports, netlist and
clock tree against revision 1's routed netlist), and the bench ran all
twelve runs with ``+test=spare``. Setup (+7.2 ps), hold (+0.013 ps), the port
registers' skew (18.0 ps), power (1.0 W) and IR drop (2.45% VDD, 2.66% VSS)
are those of S7. IR drop is open under the same tool row as revision 1.
