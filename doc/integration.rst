.. ============================================================================
.. integration.rst : notes for placing the block on the chip
.. ============================================================================

##############################
Anshan-PCL Integration Notes
##############################

1 Block
=======

``anshan_pcl`` is a hard block of 1,376.08 x 274.86 um that classifies one
packet key per core clock cycle, and its LEF gives the exact outline. The chip
places it twice, once per packet pipeline, from one master. Its function,
floorplan and budgets are given in *Anshan-PCL Specification*, and its ports,
registers and protocols in *Anshan-PCL Interface*. Run names (S, T, P, E) refer
to the block's runs table.

2 Revisions
===========

Two revisions are handed over. They differ only inside the search partition,
as shown below.

==========================  ==================================  ==================================
Item                        Revision 1                          Revision 2
==========================  ==================================  ==================================
Spare bit of the rule word  ignored                             a TCP rule with it set matches
                                                                only keys with ACK or RST set
                                                                (*Anshan-PCL Specification*,
                                                                section 12)
Partition layout            run P10                             revision 1 with an ECO of 8 flops
                                                                and 40 gates, no cell moved (E1)
Top layout                  run E2: layout T11 with an ECO of   E2, with the revision-2
                            2 gates in the AHB-Lite slave, no   partition in its GDS
                            cell moved
Pins, outline, LEF          as below                            equal to revision 1
Timing views                from the final stage                written anew from the ECO layout
Sign-off                    see section 10                      see section 10
==========================  ==================================  ==================================

3 Placement
===========

Both copies use the same views, with no tie-off, strap or parameter that
differs between them. The block decodes only ahb_haddr[7:0], so the chip's AHB
decoder selects each copy through its own ahb_hsel. Nothing in the block
depends on which copy it is or on a north-south mirror. A copy may be placed
in R0 or MX, and in MX the pins listed below as south are on the north edge.

The origin of each copy must lie on the chip's 50 um bump grid, so that every
bump lands on its M9 strap in both copies. The block routes signals on M1 to
M7 and its power grid on M8 and M9 over its whole area, so no chip signal may
cross it.

The block sits between the session table on the north and the statistics
block on the south, which set its height. The north edge has no pins. The
south edge has three pin groups, which the chip must reach either through a
channel between the block and the statistics block or through feedthroughs in
that block. The parser connects on the west edge and the result consumer on
the east edge.

4 Pins
======

The pins are grouped by edge as shown below. The LEF gives the layer and
position of every pin.

================  ================================================  ================  =====
Edge              Pins                                              Position          Count
================  ================================================  ================  =====
West              key_valid, key_ready, key_data, key_tag           whole edge        330
South, west end   ahb_* (82), fabric_clk, core_rst_n,               within 100 um of  105
                  fabric_rst_n, scan_en, test_mode, scan_in[16:0],  the west end
                  scan_out[16]
South, middle     core_clk                                          middle            1
South, east end   scan_out[15:0]                                    east end          16
East              res_valid, res_tag, res_hit, res_rule,            y = 56.7 to       70
                  res_action                                        138.9 um
North             none                                                                0
================  ================================================  ================  =====

5 Clocks, budgets and resets
============================

core_clk enters at the middle of the south edge and fabric_clk in the group at
the west end of that edge. The two are asynchronous and need no phase
relation, and the copies need no relation between their clocks. Either clock
may run slower than its rated period, as long as the period of core_clk is no
longer than that of fabric_clk, because the post-reset hold and the commit
bound count 119 core cycles within 128 fabric cycles (*Anshan-PCL
Specification*, section 13.8). The block
contains its own clock trees. core_clk feeds the four partitions through a
short balanced feed of their own, and the top's registers through a separate
tree delayed to the partitions' registers. The insertion delays at the port
registers are shown below (run S12 on T11, mean of the level's registers).

==========  ==========  ==========  ==========
Clock       SS          TT          FF
==========  ==========  ==========  ==========
core_clk    664.3 ps    491.1 ps    391.4 ps
fabric_clk  174.0 ps    128.9 ps    102.8 ps
==========  ==========  ==========  ==========

The port budgets of *Anshan-PCL Specification*, section 11.2, are measured
from those mean arrivals: an input's delay counts from the clock edge at the
port plus the mean arrival, and an output's budget ends there. The key and
result ports of a copy are synchronous to its core_clk and the AHB ports to
its fabric_clk. The consumer must take a result in every cycle, because the
result port has no back-pressure. The worst port paths of T11 hold a few ps
at both ends on the key inputs and at least 13.8 ps on the results, as
recorded in the block's run record T11.

core_rst_n and fabric_rst_n are active low. They may be asserted at any time
and for any length, including a single cycle, and released at any time,
because each is synchronized inside the block for both assertion and release.
The logic resets on clock edges, so both clocks must run while a reset is
asserted and when it is released. The core leaves reset only when the fabric's
commit request is low, so fabric_clk must run for the core to leave reset.
Outside reset either clock may stop while no commit is in progress: lookups
need only core_clk, and reads and staging writes only fabric_clk. From the
fall of fabric_rst_n to the end of the second cycle after the slave leaves
reset, the bus must not select the slave with IDLE or BUSY, which would get
the post-reset response rather than the zero-wait OKAY (*Anshan-PCL
Interface*, section 3.5). At power up both resets must be asserted together. A
core reset alone leaves the AHB slave running, and a fabric reset alone leaves
lookups running. After a core reset software must write the root registers and
the default action again, while the other tables keep their contents.

6 Test
======

The chip's test controller drives scan_en, test_mode and the 17 scan chains of
each copy (*Anshan-PCL Specification*, section 8). The chains of T11, which
the ECO of E2 left as they were, are listed below.

=====================  ==========  ==========================  ==============
Chain                  Clock       Ports                       Flops
=====================  ==========  ==========================  ==============
0 to 15                core_clk    scan_in[15:0],              914 or 915
                                   scan_out[15:0]              each
16                     fabric_clk  scan_in[16], scan_out[16]   480
=====================  ==========  ==========================  ==============

In operation scan_en and test_mode must be held at 0. Functional operation and
scan shift are the only timed modes, so capture is not timed at speed. In test
mode the reset pins drive the resets directly, so the tester controls them,
and every SRAM enable is forced low. The block contains no memory test logic,
and its SRAMs are reached only through the functional path.

7 Bumps, power and IR drop
==========================

The block is fed from flip-chip bumps at a 50 um pitch for each rail over its
whole area. Its supply pins are the M9 straps under the bumps, and
``signoff/anshan_pcl.bumps.toml`` lists the feed point of every bump that its
IR analysis assumes, so the top's share of the IR-drop limit holds only with
every bump present. On the workload a partition takes 142.6 mW (run S24) and
the whole block 599.1 mW (S25), each memory at the power of its Liberty view
on the workload (specification, section 13.9): about 4.03 mW per bank, 129.0
mW of each partition's power and 16.1 mW of the top's.

The drop per rail, stacked across the levels, is shown below, from the
sign-off runs of both levels (partition S24, top S25 on E2) and from the
partition's run with the top's own check, which spreads each partition's
current over its area and takes the top's cells and banks at their power in
S25's workload run.

======  ==========  ==================  ======  ==================  =====  =====
Rail    Partition   Top, sign-off       Sum     Top, own check      Sum    Limit
======  ==========  ==================  ======  ==================  =====  =====
VDD     0.609%      1.465%              2.075%  0.76%               1.37%  3%
VSS     0.689%      1.590%              2.280%  0.78%               1.47%  3%
======  ==========  ==================  ======  ==================  =====  =====

Revision 2 reads the same: its partition takes 142.6 mW (S26) and drops
0.609% and 0.689%, its top 599.1 mW with 1.465% and 1.590% (S27), and the
own check with revision 2's partition LEF and the power of S26 and S27
gives 0.76% VDD and 0.78% VSS.

Each sum adds two worst points that lie in different places, so it is an
upper bound. Sign-off's analysis of the top draws each partition's current
through one node on each of its M6 supply pins, on its centre line, so its
top figure is the higher of the two; it is within the top's 2.25% share.

8 Hand-off views
================

``make handoff`` collects the views of both revisions and both levels in
``build/handoff``, one folder for each: ``r1_pcl_search``, ``r1_anshan_pcl``,
``r2_pcl_search`` and ``r2_anshan_pcl``. Every file is named after its design,
so the folders of the two revisions hold the same names. The Makefile builds
every view from a clean checkout. Each folder contains the files below.

===========================  ====================================================
File                         Contents
===========================  ====================================================
``NAME.gds``                 layout, in the top's case with its partitions
``NAME.lef``                 abstract with pins and blockages
``NAME_ss.lib``, ``_tt``,    timing model at SS, TT and FF
``_ff``
``NAME.v``                   routed netlist
``NAME.spef``                extracted parasitics
``NAME.MODE.CORNER.sdc``     stand-alone constraints for func and shift at SS,
                             TT and FF
===========================  ====================================================

``manifest.txt`` lists every file with its SHA-256 checksum, together with
the commit that the views were collected at, whether the tree had
uncommitted changes, and each level's workload power from its last recorded
whole sign-off run (``runs/signoff.csv``: 142.6 mW a partition and 599.1 mW
the block at revision 1, from S24 to S27); the drop by rail is in section 7.

The top's LEF and timing models are written as the partition's are, from the
final stage, with one corner loaded in each session and from the constraints
without their driving cells. The partitions enter as hard macros with the
timing models of the same revision. The top of revision 2 is the routed top
of revision 1 around the revision-2 partition, so its LEF equals that of
revision 1, and its timing models differ only as the partitions' do (area,
and a few hundredths of a ps). The models leave out path exceptions that name
a -through or -to point, which can only make them tighter.

The project's constraints count each port budget from the register nearest
the mean clock arrival of the level's registers, which they find on the clock
tree. The hand-off files give the same budgets as plain numbers against the
clock edge at the clock port, one file for each mode and corner, written from
the final netlist and SPEF. Each delay is the budget plus the reference
register's arrival at that corner (the late arrival for input maximum and
output minimum, the early one otherwise). Where that register shares part of
its clock path with a port's own registers, the delay also carries the credit
that the timing gives for the shared part. Each file names its reference
registers, their arrivals, the stage and the commit in its header.

Plain delays against the real clocks keep every clock name, exception and
clock pair of the project's constraints, so only the port delays change. A
virtual clock would have moved the port paths into clock pairs that the
crossing exceptions do not name, and it would still have needed one latency
for each corner. ``make check-handoff-sdc`` times every port of each level and
revision in both modes at SS and FF with both sets of constraints and fails
if any worst setup or hold slack differs by more than 1 ps.

The SRAM views are typical only and carry a 10% derate, so timing figures that
depend on them are estimates.

9 Hand-off by level
===================

The views of each level are built by the targets below.

============================  ==================================================
Target                        Result
============================  ==================================================
``make pcl_search``           revision 1 partition with its views
``make anshan_pcl_final``     revision 1 top
``make pcl_search_r2``        revision 2 partition, ECO on the routed partition
``make anshan_pcl_r2_final``  revision 2 top
``make handoff``              all four folders and the manifest
============================  ==================================================

10 Sign-off status
==================

The status of each level and revision is shown below. The README gives the
same table with its commits.

==============  ==========  ======================  ==========================================
Level           Revision    Whole sign-off runs     Verdict
==============  ==========  ======================  ==========================================
pcl_search      1           S24 (P10)               SIGNOFF PASS
anshan_pcl      1           S25 (E2)                SIGNOFF PASS
pcl_search      2           S26 (E1)                SIGNOFF PASS
anshan_pcl      2           S27 (E2)                SIGNOFF PASS
==============  ==========  ======================  ==========================================

S24 to S27 ran from one ``make`` run in a clean clone with an empty build
folder, on the top E2, in which the AHB-Lite slave's staging and read-data
loads are held at the edge at which its reset asserts (section 2). The
partitions' layouts are byte for byte those of release 1.0, whose runs S15
to S19 were made on earlier limits and left the top open on static IR drop.
Release 1.1, the run of ``make signoff`` with
``--release`` on which the block counts as signed off, has not been made
yet.
