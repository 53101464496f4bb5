.. ============================================================================
.. ir_stack.rst : top IR drop, sign-off's load model and the stacked budget
.. ============================================================================

##############################################
Top IR drop: partition load and stacked budget
##############################################

This record reads the outputs of the top's whole sign-off run S7 (layout
T10) again, to check the cause given for its open IR-drop row, and adds the
partition's drop of run S6 (layout P10) to the top's. The own check
``anshan_pcl_ir_spread`` now takes the top's cell power from the sign-off
power run on the workload instead of an estimate.

Every figure of this record was read on the limits of release 1.0, which
added the specification's memory power to each memory's Liberty power. On
the corrected limits (record ``s20_memory_power.rst``) a partition takes
142.6 mW, and sign-off's top drop reads 1.465% on VDD and 1.590% on VSS, at
the same centre-line nodes, within 2.25%.

1 Partition load in the sign-off analysis
=========================================

The analysis powers each partition instance as one block of 238.63 mW, the
figure of the partition's own run. Its input script for VDD holds, among the
instance powers::

    "u_part0" "0.23863075982954648"

The current report has no rows for current sources, only the current of each
resistor of the grid. Each M6 supply pin of a partition has a node on the
partition's centre line (x = 223.326 um for ``u_part0``), with one M6 segment
to each side and no via. Two such rows for VDD of ``u_part0``::

    M6,218.2480,14.4240,M6,223.3260,14.4240,1.322e-03
    M6,223.3260,14.4240,M6,223.6480,14.4240,6.937e-03

The pins run from 0.54 um to 285.984 um of the 286.524 um wide partition, so
the centre of each pin is the centre of the partition. The rows that meet at
these nodes add up as shown below, for both nets.

==========  ===========  =====  ==============  ==============
Instance    Centre line  Nodes  VDD current     VSS current
==========  ===========  =====  ==============  ==============
u_part0     223.326 um   47     340.90 mA       340.90 mA
u_part1     519.822 um   47     340.90 mA       340.90 mA
u_part2     816.318 um   47     340.90 mA       340.90 mA
u_part3     1112.814 um  47     340.90 mA       340.90 mA
==========  ===========  =====  ==============  ==============

A sum of current magnitudes can only reach the injected current if none of
it passes through a node, so all of 238.63 mW / 0.7 V = 340.90 mA enters at
these 47 nodes and none elsewhere on the pins. The share of each node
follows the grid and is not equal (4.4 to 11.1 mA on VDD of ``u_part0``).
The worst points of the run are these nodes::

    drop/VDD  2.4513 % (at most 2.25), 17.2 mV at u_part3 (1112.81, 138.624)
    drop/VSS  2.6609 % (at most 2.25), 18.6 mV at u_part0 (223.326, 138.24)

The cause stated in ``signoff/pending`` is therefore true as written. Two
points are added here. The analysis gives each action bank 8.03 mW, its
Liberty power of 4.03 mW plus the 4 mW of ``power.macro_mw``, where the
specification takes 4 mW. Its top cells draw 13.30 mW on the workload
(``power/instances.tsv``).

2 Cell power of the own check
=============================

The own check took the top's cells from the timing engine at TT with every
net toggling 0.1 times a cycle, which gave 57.8 mW. The sign-off run gives
13.30 mW on the workload. The estimate is about four times as high in every
group: registers 28.9 against 6.5 mW, clock tree 25.0 against 5.8 mW and
logic 4.0 against 1.0 mW.

CI runs the check from a clean clone, where no sign-off output exists, so
``checks/ir_power.txt`` now holds a summary of that run: each partition's
power, the 330 cells of 2 uW or more by name (5.24 mW, 285 of them clock
buffers), and the rest of the cells summed over squares of 10.8 um.
``make ir-power-summary IR_POWER_RUN="S7 (layout T10)"`` writes it from
``build/signoff``. The check shares a square's power over the cells in it by
area, and fails if more than 5% of the cell power finds no cell of its name
or square in the database it reads. The action banks stay at the
specification's 4 mW.

A scratch run that gave every cell its own power from the sign-off run
showed how much the summary loses. Sharing every square by area, without
the named cells, had read 0.60% on VDD and 0.68% on VSS, because the drop
at a clock buffer is mostly its own current in the rails. The figures on
T10 are shown below.

================================  ==============  ==============  ==============
Own check, 26 tiles a partition   Estimate        Summary         Each cell
================================  ==============  ==============  ==============
Top cell power                    57.8 mW         13.3 mW         13.3 mW
VDD                               1.29%           1.05%           1.07%
VSS                               1.50%           1.07%           1.07%
Worst VSS point                   west, leaf      east, leaf      east, leaf
                                  buffer          buffer          buffer
Drop at the partition pins        0.42%, 0.42%    0.42%, 0.41%    0.42%, 0.41%
Lumped, one tile                  2.53%, 2.66%    2.53%, 2.66%    2.53%, 2.66%
================================  ==============  ==============  ==============

With the summary the worst points are ``clkbuf_leaf_127_core_clk`` (VDD,
7.37 mV) and ``clkbuf_leaf_141_core_clk`` (VSS, 7.48 mV), both at x =
1297.1 um in the east region beside the action banks. With the banks at the
8.03 mW that sign-off takes, the check reads 1.10% and 1.11%.

3 Stacked drop
==============

The partition is signed off against 0.75% and the top against 2.25%, so that
the two add to within the 3% of each rail (specification, section 10). The
table adds the partition's worst drop of S6 to the top's worst drop, once
from the own check on T10 and once from S7. Revision 2 gives the same
figures (S8, S9).

======  =========  ==========  ========  ==========  ========  =====
Rail    Partition  Top, own    Sum       Top,        Sum       Limit
        (S6)       check       (a)       sign-off    (b)
                                         (S7)
======  =========  ==========  ========  ==========  ========  =====
VDD     0.61%      1.05%       1.66%     2.45%       3.06%     3%
VSS     0.69%      1.07%       1.76%     2.66%       3.35%     3%
======  =========  ==========  ========  ==========  ========  =====

Sum (a) is within 3% on both rails, sum (b) is not. Both are upper bounds,
because the partition's worst point and the top's lie in different places.
In sum (a) the top's worst is a top cell, under which no partition drop
adds. At the partition pins the own check reads 0.42% (VDD) and 0.41%
(VSS), which gives 1.03% and 1.10% with the partition's own drop. In sum (b)
the top's worst is the node that stands in for the whole partition, so the
sum holds only under sign-off's load model.

The partition's analysis holds the whole length of its M6 pins at the
supply, while the own check feeds each tile within 2.7 um of one M7
crossing. The M6 between crossings 5.4 um apart is counted in neither. Every
figure here rests on the SRAMs' Liberty power and the specification's macro
power, so all of them are estimates.

4 Layout T11
============

The top's layout T11 (record ``t11_top_port_paths.rst``) was judged whole in
run S12, with the partition of run S11. Sign-off's drop is that of S7 to
the last digit, 2.4511% on VDD and 2.6609% on VSS, at the same partition
nodes, because the top's grid and the partitions' load are unchanged. The
summary was written again from S12 (12.48 mW of top cells, 252 of them by
name), and the own check on T11 reads as shown below.

======  =========  ==========  ========  ==========  ========  =====
Rail    Partition  Top, own    Sum       Top,        Sum       Limit
        (S11)      check       (a)       sign-off    (b)
                   (T11)                 (S12)
======  =========  ==========  ========  ==========  ========  =====
VDD     0.61%      0.76%       1.37%     2.45%       3.06%     3%
VSS     0.69%      0.78%       1.47%     2.66%       3.35%     3%
======  =========  ==========  ========  ==========  ========  =====

The own check's worst point on T11 is the clock buffer of action bank 1
(1297.3, 220.9 um); with the summary of S7, the check refused T11, because
1.17 of 13.30 mW of cell power found no cell or square in it, which is the
case it is meant to refuse. The fault case still fails on T11.

5 Not run
=========

No sign-off run was made for this record. The own check ran on the T10
database in ``build/anshan_pcl`` with ``make check-ir-spread`` and
``make check-ir-faults`` (the fault case still fails, at 364% on VDD), with
the layout and abstract targets held back by ``-o``. Every content stamp of
both levels matched, but the checkout's file dates are newer than the GDS
of both levels, so make would have streamed them again. Two bad summaries
were seen to fail: one with the named cells renamed (4.53 of 13.30 mW found
no cell) and one with ``u_part1`` moved by 5.4 um. The check has not run
from a clean clone, where the database is rebuilt and the summary is matched
to it by cell name and square.
