.. ============================================================================
.. t9_port_clock_and_outputs.rst : east clock leaves, output delay cells
.. ============================================================================

###############################################
T9 and T10: east clock leaves and output paths
###############################################

Runs T9 (a2fc209) and T10 (e4591c7) add two steps to the routed setup stage
of the top. They answer the port-register skew that run S5 failed and the
flat-timing miss on the result outputs. Both were built on an empty build
folder with the partition of P10, rebuilt from the same commit, whose GDS
gave the same figures again in run S6.

1 Early clock leaves (T9)
=========================

In S5 the east region's registers arrived up to 38 ps ahead of the mean
clock arrival at SS (``u_east.res_rule[7]`` at 651.5 ps, mean 689.5 ps),
against the 34.5 ps that the port registers may stand from it. The tree
stage's estimates had these leaves at the mean. Once routed, the long
branch east is faster than its estimate.

The routed setup stage now groups the register arrivals at SS by the clock
leaf that drives them. A leaf whose registers average more than 20 ps ahead
of the mean gets a BUFx12 at its input, placed beside it. In T9 that took
40 of 712 leaves, all in the east region, 20.5 to 30.8 ps ahead of the mean
of 687.0 ps. The own clock check then read the port registers within
-17.2 to +7.5 ps of the mean at every corner (func mode).

2 Output delay cells (T10)
==========================

The delayed leaves launch the result outputs later, and flat timing at SS
failed by -4.9 ps on ``res_action[13]`` in T9. Its path held an HB3 delay
cell of 77 ps at SS, which hold repair before routing had put in against the
early clock. With the leaves delayed, the fast corner showed 11 to 48 ps of
hold on every result output.

The routed setup stage now makes every larger delay cell on the path of an
output with less than 20 ps of setup an HB1 (73 cells in T10). The hold stage
that follows pads again only where the fast corner misses. The margin is
wider than the setup stage's 10 ps because the flat session refers the
output budgets to a mean arrival that includes the partitions' registers,
about 5 to 10 ps earlier than the top's own.

The table gives the flow's figures (the top's setup at SS in the final
stage, hold with both corners in the routed hold stage) and the own flat
timing check.

==================================  =========  =========  =========
Figure                              T8         T9         T10
==================================  =========  =========  =========
Top setup, SS                       +1.5 ps    +4.0 ps    +2.2 ps
Top hold, SS and FF                 +5.1 ps    +3.4 ps    +3.1 ps
Flat setup, func SS                 -7.1 ps    -4.9 ps    -2.4 ps
Flat hold, func FF                  +3.0 ps    +3.5 ps    +2.4 ps
Port registers from the mean, SS    38.0 ps    n/a        18.0 ps
==================================  =========  =========  =========

The T8 column's flat figures and port skew are those of T7 (S5), whose
clock tree T8 shares. T10's port skew is sign-off's, from run S7.
The flat miss left in T10 is one path, ``u_east.res_rule[10]`` to
``res_rule[10]`` (TNS -2.4 ps), which has no delay cell. Its reference in
the flat session is a partition register, 53 ps ahead of the top's mean
arrival. It stays pending as ``anshan_pcl_flat_timing``.

A scratch build of T10 with the tree balance aiming for the partitions 90 ps
behind the top on the estimates, in place of 63 ps, took one more delay
buffer and moved the flat session's reference later. The result outputs then
met setup, but missed hold at FF by 3.8 ps (``res_action[10]``), and the key
inputs missed setup at SS by 11.6 ps (``key_data[304]``, TNS -409.6 ps).
The flat miss is therefore not one of balance alone: both port sides of the
top keep under 5 ps of setup in its own timing, and the flat reference moves
the budget from one side to the other. That build was not kept.

3 Sign-off timing of T10
========================

``signoff run --only slack,clocks,electrical`` on T10 (output folder of its
own, -j 4) passed slack (39 of 39) and electrical. Hold at FF is met with
0.0 ps to spare on ``key_data`` to ``u_key_input.entry_key[0][40]``, so the
margin of the flow's hold stage (5 ps) is what sign-off's extraction takes
from these paths at the top's inputs.

4 Sign-off runs S6 and S7
=========================

The build folder was empty at the start of this work, and the top's levels
check needs the partition's own whole run on the same GDS, so the partition
was judged again first. Run S6 (``signoff run signoff/pcl_search.toml
--record -j 8``, at a2fc209, whose partition files are those of c719b53)
gave SIGNOFF PASS with every figure of S3 unchanged, so ``runs/signoff.csv``
did not move for the partition.

Run S7 (``signoff run signoff/anshan_pcl.toml --record -j 10``, at d14d113,
layout T10) took 96 minutes; the DRC deck on 773 windows finished last. Its
verdict::

    SIGNOFF OPEN anshan_pcl (not signed off): 28 passed; open: ir;
    not applicable: frozen, antenna, rebuilt, faults, record

A first start of S7 was stopped after 53 minutes: the command reads
``signoff/pending`` when it starts, and the row for the port skew, removed
after the ``--only`` run above, was still in it, so clocks failed on that
row alone.

==============================  ==============  ==============
Figure (sign-off)               S5 on T7        S7 on T10
==============================  ==============  ==============
Setup, worst mode and corner    +5.9 ps         +7.2 ps
Hold, worst mode and corner     -1.3 ps         +0.013 ps
Port registers from the mean    38.0 ps         18.0 ps
Register clock skew             n/a             34.9 ps
Power on the workload           999.7 mW        999.9 mW
IR drop VDD, VSS                2.45%, 2.66%    2.45%, 2.66%
DRC                             pass            pass
==============================  ==============  ==============

IR drop is the only item left, at the same figures as in S5, and stays
pending as a limit of the command's load model (record T6). Hold at FF is
met by 13 fs on ``key_data[40]`` to ``u_key_input.entry_key[0][40]``. The
mutants gave 30 of 30 and 18 of 20 again, and levels passed on S6.
