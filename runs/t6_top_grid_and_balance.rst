.. ============================================================================
.. t6_top_grid_and_balance.rst : top grid, port buffers, hold ends, balance
.. ============================================================================

##########################################
T6 and T7: top grid, hold ends and balance
##########################################

Runs T6 (f2b2eac) and T7 (0bf22c0) rebuilt the top from its floorplan with
the signed-off partition of P10. They answer the failures of run S4 and the
flat-timing miss of T5.

1 Power grid
============

The sign-off analysis gives each partition its own run's 238.6 mW and
injects that current at one node on each of the partition's 47 M6 supply
pins, at the partition's centre line. Its current report shows the nodes at
x = 223.326 um for ``u_part0`` and the M6 segments next to them carrying
4 to 6 mA each. In S4 the M6 stretch from that node to the nearest M7 strap
alone cost about 20 mV of the 51.8 mV on VSS.

The grid was changed step by step in scratch runs of the same static solver,
set up as the sign-off run was (its feed points, layer resistances and
instance powers of S4), on the grid stage's database with the partitions and
banks powered. The table below gives the worst VSS drop. Runs marked with an
asterisk placed M8 or M9 straps closer than the 1 um that straps of 1 um and
more need, and only show the trend.

=======  ======================================================  =========
Variant  Change                                                  VSS drop
=======  ======================================================  =========
v0       grid of T5                                              7.39%
v1       M7 pairs over the partitions at 10.8 um, 1.7 um off     6.04%
         the centre line
v2*      and M8 at 5 um a rail                                   4.34%
v3*      and M9 at 5 um a rail                                   3.87%
v4*      and feed points every 2 um along each pad               3.84%
v5*      and M7 pairs at 5.4 um                                  3.41%
v6*      and a pair astride the centre line                      2.69%
v9*      and M8 and M9 2.0 um wide at 5 um                       2.26%
g1       M8 and M9 2.0 um wide at 6.0 um, M7 as v6, feed as v4   2.67%
g2       M8 and M9 1.5 um wide at 5.0 um                         2.79%
g3       g1 with the bump array moved 5.55 um east               2.52%
=======  ======================================================  =========

The remaining drop follows from the load model. Each partition's 0.34 A
enters on one vertical line, and the nearest VSS bump column of ``u_part0``
is 23 um away, so the current crosses that distance on M8, the only
horizontal layer above the partitions. At the densest legal M8 (a third of
the layer for each rail) that costs roughly 15 to 20 mV of the 15.75 mV
allowed.
Moving the bump array (g3) only moves the worst case to another partition.
A real partition draws its current over its whole area and enters the top
at every crossing of its M6 pins with the M7 straps.

Grid g1 was taken (specification, section 10), and the own check
``anshan_pcl_ir_spread`` was written to stand in. It solves the same drop
with each partition replaced by its M6 straps and 26 tiles that share its
power, and it reports the single-tile case beside it. The sign-off row
``anshan_pcl:ir`` is pending with a reason that starts with ``tool:``.

=====================================  ========  ========
Analysis on T7                         VDD       VSS
=====================================  ========  ========
scratch run as sign-off (T6)           2.46%     2.67%
own check, one tile a partition        2.53%     2.66%
own check, 26 tiles a partition        1.29%     1.50%
=====================================  ========  ========

The own check's worst point with the current spread is a clock buffer of the
west region, not a partition. Its cell power is an estimate at TT with an
activity of 0.1.

2 Port buffers
==============

In S4, ``ahb_hwdata[1]``, ``[5]``, ``[22]`` and ``core_rst_n`` met logic with
no buffer. The timing-driven placer had rebuffered those inputs before the
port buffers went in, after placement. The buffers now go in ahead of global
placement, every input that still meets logic gets one by name, and the port
nets are held.

3 Hold ends left short
======================

``key_valid`` to ``u_key_input.count[1]`` stayed 4.1 ps short at FF after the
routed hold repair of T6. The repair's last pad sat at the register's D pin,
where setup had 17 ps of room, while the branch pin ``_41988_/B1`` further up
the same path had 57 ps. The routed hold stage now gives each end still under
its 5 ps margin a plain buffer at the pin of its hold path with the most
setup room, if that is at least 35 ps. In T6 one end was padded, and three
others had no such pin. With FF alone the worst hold slack was then +4.5 ps
(T6) and +6.1 ps (T7).

4 Tree balance
==============

T6 left the top's registers 74 ps behind the partitions' registers at SS
after routing, although the tree stage had balanced them within 11 ps. The
tree's estimates had put the partition feed 115 ps and the register tree
52 ps later than the routed database did. Flat timing then failed by
-47.7 ps (setup, ``res_action``) and -22.1 ps (hold, ``key_valid``), because
in a flat session the port budgets refer to the mean of all registers,
partitions included. The balance now aims for the partitions 63 ps behind on
the estimates. Two delay buffers went in, and after routing the partitions'
registers lead by 17 ps (T7).

=============================  =========  =========
Flat timing (own check)        T6         T7
=============================  =========  =========
func, SS, setup                -47.7 ps   -7.1 ps
func, FF, hold                 -22.1 ps   +3.0 ps
func, SS, hold                 -18.1 ps   +7.8 ps
=============================  =========  =========

The delay buffer is 26 ps at the tree stage, so the balance cannot come
closer than about 13 ps, and the flat port paths keep most of the remainder.

5 Hold on sign-off's extraction (T8)
====================================

Run S5 found ``key_valid`` to ``u_key_input.count[1]`` 1.3 ps short at FF,
where this flow read +6.8 ps with FF alone. The capture clock was 5 ps later
and the reference register 2.4 ps earlier on sign-off's own extraction, and
the path had no pin with room for a buffer (setup at SS was 7 to 17 ps on its
branches). T8 (bcee522) adds a step to the routed hold stage: each end under
10 ps steps cells of its hold path, from the end backwards, from SLVT or LVT
to RVT, where the cell has 8 ps of setup, and any swap that leaves under 4 ps
is undone. A first version without that undo swapped 146 cells and ended at
-7.7 ps setup; the kept one swapped 135.

==========================  =========  =========
Sign-off timing             T7 (S5)    T8
==========================  =========  =========
Setup, SS                   +5.9 ps    +5.6 ps
Hold, FF                    -1.3 ps    +0.8 ps
==========================  =========  =========

T8 was judged with ``signoff run --only slack,clocks`` on a copy of the
configuration that points at its build folder; it has had no whole run.

6 Sign-off run S5
=================

Run S5 (``signoff run signoff/anshan_pcl.toml --record -j 9``, commit
19df5c8, layout T7) took about 2 hours 10 minutes, most of it the DRC deck on
773 of the die's 3,864 windows. Its verdict::

    SIGNOFF FAIL anshan_pcl (not signed off): 26 passed; failed: slack,
    clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The failures were:

* slack: ``hold/func/FF`` and ``hold/shift/FF`` -1.3 ps on ``key_valid`` to
  ``u_key_input.count[1]`` (section 5).
* clocks: ``port_skew/func/SS/core_clk`` 38.0 ps against 34.5 ps,
  ``u_east.res_rule[7]`` at 651.5 ps against a mean of 689.5 ps; 69 of 732
  port registers over. The flow's own extraction puts the east region's
  leaves 30 ps ahead of the mean as well, while the tree stage's estimates
  had them at it. The long branch east is faster once routed. This is open.
* ir: 2.45% on VDD and 2.66% on VSS, pending as a tool limitation
  (section 1).

DRC passed with only the rules that stock blocks break too (1,031,778
markers, not judged), and LVS passed with the metal traced to every pin.
Power on the workload is 999.7 mW. Levels passed on the partition's run S3
with the same GDS, and mutants gave 30 of 30 and 18 of 20 again.
