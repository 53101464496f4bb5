.. ============================================================================
.. specification.rst : function, pipeline, layout and budgets
.. ============================================================================

########################
Anshan-PCL Specification
########################

1 Design
========

Anshan-PCL classifies 312-bit packet keys against up to 8,192 rules and
returns the matching rule of highest priority with its action. It accepts one
key per core clock cycle. The top level ``anshan_pcl`` contains four copies of
one hardened search partition, ``pcl_search``, placed in a single row. The west
end of the top stages keys, dispatches work to the partitions and contains the
AHB-Lite slave through which software writes the tables. The east end merges
the partition results, decides whether a second round is needed and reads the
action table.

Software splits the rule set into up to eight subsets that sort cleanly and
builds each subset as a tree, two trees per partition. A node splits on a
32-bit slice of the key, and a leaf points at a bucket of up to ``LANES``
rules. The rule number is both the priority, where the lower number wins, and
the index of the rule's action. Every tree carries a tag, which is the lowest
rule number in it.

``LANES`` is the number of rule lanes per bucket. It is 8 in this design and
may be set from 2 to 8. Both levels take it as a parameter, and the top
instantiates the partition without overriding it. The memories are listed below.

============  ================  =================  ===========================================
Memory        Macro             Count              Organization
============  ================  =================  ===========================================
Tree nodes    fakeram7_128x64   8 per partition    one bank per level, 128 nodes shared by the
                                                   two trees
Rule buckets  fakeram_256x128   3 x LANES per      256 buckets, lane l in three banks holding
                                partition          rule bits 127:0, 255:128 and 383:256
Actions       fakeram7_2048x39  4 at the top       rule number bits 12:11 select the bank
============  ================  =================  ===========================================

At LANES = 8 a partition contains 32 macros and the design 132. The first
estimate was 66,000 instances per partition and 30,000 at the top, about
290,000 in all. At LANES = 8, the largest accepted setting, the first
synthesis gave 33,694 cells per partition and 25,913 at the top; the
synthesis that sign-off judges gives 33,673 and 27,234 (whole runs S24 and
S25). The final layouts hold 44,037 standard cells per partition and 34,565
at the top, fillers, taps and decaps aside, so the design holds about
211,000 placed cells. Nothing was added or cut to reach a size. The planned cell
counts of the limits are twice the first synthesis, 68,000 per partition and
52,000 at the top, and the outlines frozen at RTL freeze are limits too: at
most 73,150 um² for the partition (286.524 x 255.15 um) and 378,300 um² for
the top (1,376.08 x 274.86 um).

2 Function
==========

2.1 Lookup rounds
-----------------

Each tree has a root register with a valid bit, a root child and a tag. In
round one every partition searches one of its trees, chosen as shown below.

==================================  =============  ===============================
Root registers                      Tree searched  Other-tree fields
==================================  =============  ===============================
both valid, tag of tree 1 lower     tree 1         ovalid = 1, otag = tag of tree 0
both valid, otherwise               tree 0         ovalid = 1, otag = tag of tree 1
only tree t valid                   tree t         ovalid = 0
neither valid                       none           ovalid = 0, hit = 0
==================================  =============  ===============================

A search starts at the root child and walks down at most eight node levels.
At each node the key goes to the left child when the node's slice of the key
is below its threshold (unsigned) and to the right child otherwise. The walk
ends at a leaf, which names a bucket and its number of valid lanes, or at an
empty child, which is a miss. The valid lanes of the bucket are compared with
the key, and the partition reports the lowest matching rule number. Section 3
gives the formats and the treatment of every child kind.

Each partition reports one field per lookup, as shown below.

======  ====  ===============================================================
Field   Bits  Meaning
======  ====  ===============================================================
hit     1     a rule matched
rule    13    lowest matching rule number, meaningful only with hit
tree    1     the tree searched
otag    13    tag of the other tree
ovalid  1     the other tree is valid and was not searched (always 0 in
              round two)
======  ====  ===============================================================

The east end takes the best field, the one with the lowest rule number among
those with a hit. Partition p needs round two when ovalid[p] is set and either
no field has a hit or otag[p] is below the best rule number. When no partition
needs it, the result is final. Otherwise the east end holds the round-one best
and sends a round-two request, which names the partitions that need it (the
mask) and the tree each of them is to search (its other tree). In round two
every masked partition searches the named tree, reading its root register
again, and every other partition reports no hit. The final result is the best
of the held round-one best and the four round-two fields. Two hits with equal
rule numbers may be resolved either way, because they carry the same action.

2.2 Result
----------

A hit returns the rule number and the action stored for it. A miss returns the
default action, a 39-bit core register that software writes like a table. Each
result carries the tag of its key. Results leave in completion order, at most
one per cycle, and the consumer cannot hold them back. The result port is
described in *Anshan-PCL Interface*, section 2.

2.3 Throughput
--------------

A lookup that round one decides takes one slot of the pipeline, and a lookup
that needs round two takes a second slot exactly R slots after the first
(section 4.1). When every lookup needs round two the slots alternate in blocks
of R, and the rate is one lookup per two cycles. When round one decides every
lookup the rate is one per cycle. A table write takes one slot.

3 Table formats
===============

3.1 Key
-------

The key holds the fields shown below.

=========  ========================================
Bits       Field
=========  ========================================
311:184    source address
183:56     destination address
55:40      source port
39:24      destination port
23:16      protocol
15:8       zone
7:0        TCP flags (bit 4 ACK, bit 2 RST)
=========  ========================================

A node compares one of ten 32-bit slices of the key, listed below. Slice s for
s from 0 to 8 is key[311 - 32s -: 32]. A node slice field of 10 to 15 selects
slice 9.

=======  =======================  ==========================================
Slice    Key bits                 Content
=======  =======================  ==========================================
0 to 3   311:280 to 215:184       source address, most significant first
4 to 7   183:152 to 87:56         destination address, most significant first
8        55:24                    source and destination ports
9        {8'b0, 23:0}             protocol, zone and TCP flags
=======  =======================  ==========================================

3.2 Node word
-------------

A node word has 64 bits, laid out as shown below.

=======  ======================================
Bits     Field
=======  ======================================
63:50    right child
49:36    left child
35:32    slice
31:0     threshold
=======  ======================================

A child has 14 bits. Bits 13:12 give its kind and bits 11:0 its pointer. The
kinds and their effect are shown below.

=====  ===============  ====================================  ===========================================
Bits   Kind             Pointer                               Effect
=====  ===============  ====================================  ===========================================
00     empty            unused                                the walk ends with a miss
01     node             6:0 node index in the next level      the next level reads that node, and a node
                                                              child out of level 7 is treated as empty
10     leaf             7:0 bucket, 11:8 lane count           lanes 0 to count - 1 are compared, a count
                                                              of 0 is a miss and a count above LANES
                                                              reads every lane
11     empty            unused                                treated as empty
=====  ===============  ====================================  ===========================================

A leaf reached above level 7 passes the remaining levels without reads. A root
child of kind node points at a level-0 node, and one of kind leaf points
straight at a bucket.

3.3 Root register
-----------------

A root register holds a valid bit, a root child and a 13-bit tag. Its write
data is laid out as shown below.

=======  ======================================
Bits     Field
=======  ======================================
27:15    tag
14:1     root child
0        valid
=======  ======================================

3.4 Rule word
-------------

A rule word has 384 bits, {bank 2, bank 1, bank 0}. Bank 0 holds the source
address and bank 1 the destination address, in the bit order of the key. Bank
2 holds the fields shown below, and a rule matches when all of them match.

========  ===========================  =========================================
Bits      Field                        Match
========  ===========================  =========================================
7:0       source prefix length L       the top L bits of the source addresses
                                       are equal (0 matches every address and
                                       a length above 128 none)
15:8      destination prefix length    the same for the destination address
31:16     source port low              low <= port <= high
47:32     source port high
63:48     destination port low         low <= port <= high
79:64     destination port high
87:80     protocol                     equal, or any
88        protocol any
96:89     zone                         equal, or any
97        zone any
105:98    flags value                  (flags & mask) == (value & mask)
113:106   flags mask
126:114   rule number                  priority and action index
127       spare (rule bit 383)         ignored in revision 1 (section 12)
========  ===========================  =========================================

3.5 Actions
-----------

An action word has 39 bits. Rule number bits 12:11 select the action bank and
bits 10:0 the entry. The default action is a 39-bit register at the east end.

4 Pipeline
==========

4.1 Dispatch
------------

Keys enter a two-entry FIFO whose ready output is registered. In every cycle
dispatch fills one slot, taking the first of the following that is present.

1. A round-two lookup, which must go exactly R = 36 slots after its round one.
2. A table write, when at least 40 slots have passed since the last write
   slot. After a core reset the count starts at the edge at which the west
   region leaves reset, one edge before key_ready rises.
3. The oldest key in the FIFO.

Otherwise the slot is idle. A key buffer holds the key and tag of the last R
slots in R entries, indexed by the slot count modulo R and written in every
slot. A round-two slot takes its key and tag from the entry that its round one
wrote.

The dispatch register drives the slot bus into partition 0. A slot carries its
kind (round-one lookup, round-two lookup or write), the partition vectors, the
tag, and for a write its target, index and data. A lookup carries its key in
the data field. The encodings are given in *Anshan-PCL Interface*, section 5.

4.2 Cycle budget
----------------

The edges of a lookup are listed below. D is the edge at which the dispatch
register takes the slot, and E = D + 1 + k is the edge at which the west-edge
register of partition k takes it.

================  ================================================================
Edge              Stage
================  ================================================================
D - 1             key taken into the input FIFO, at the earliest
D                 dispatch register
D + 1 + k         west-edge register of partition k (E)
E + 1             root registers read, level-0 address
E + 2 + 2i        level i node bank samples its address (i = 0 to 7)
E + 3 + 2i        level i node register, followed by the branch decision
E + 18            rule banks sample the bucket address
E + 19            rule registers
E + 20            field compare
E + 21            lane combine
E + 22, E + 23    priority select over the lanes
E + 24            chain register (east_res_* outputs)
D + 28            chain register of partition 3
D + 29            east input register
D + 30            best of four
D + 31            round-two request register and action address register
D + 32            action banks sample, relay register of partition 3
D + 33            result register (res_* outputs)
D + 33 to 35      relay registers of partitions 2, 1 and 0
D + 36            dispatch register takes the round-two slot
================  ================================================================

A round-two slot dispatched at D + 36 passes the same edges, with the best of
five in place of the best of four, so its result register is loaded at D + 69.
The partition latency LP, from the west-edge register to the chain register,
is 24 edges. Stages may move inside a partition as long as LP stays 24.

4.3 Partition order
-------------------

Partitions carry no identity. Vectors with one field per partition (the
round-two mask and tree and the write target) are used at field 0 and passed
east shifted down by one field, so partition k uses bit k as dispatch sent it.
The result chain shifts the other way. Each partition puts its own field in
place 0 and moves the fields from the west up by one, so at the east end field
f belongs to partition 3 - f. A partition does no compare on the chain, and a
hop is wire and one register. Every partition output comes from a register.

5 Table writes
==============

5.1 Write path
--------------

Software stages up to 384 data bits and a target in fabric registers and then
writes the commit register (*Anshan-PCL Interface*, section 3). The command
crosses to the core over a four-phase handshake, with its data held stable, in
the steps shown below.

=====  =========================================================================
Step   Action
=====  =========================================================================
1      The fabric raises the request, with the staged data and target held.
2      The core synchronizes the request and captures the command.
3      Dispatch puts the write in a slot.
4      The slot writes its memory at the stage where a lookup in the same slot
       would read it.
5      The core raises the acknowledge after a fixed latency (section 5.3) and
       holds it until the request falls.
6      The fabric ends the commit with OKAY, drops the request and waits for the
       acknowledge to fall before it starts the next commit.
=====  =========================================================================

Each target is written at the edge shown below.

================  ==================================  ============
Target            Memory                              Edge
================  ==================================  ============
root register     root register of the tree           E + 1
node              node bank of the level              E + 2 + 2i
rule              the three rule banks of the lane    E + 18
action            action bank                         D + 32
default action    default action register             D + 32
================  ==================================  ============

Write data comes from one 384-bit register per partition, loaded from the
west-edge register on a write slot only, and from one register at the east end
for action data. These registers drive the write data pins of the memories
directly and hold their value until the next write slot. An assertion in the
RTL checks that the partition's register does not change while a write is in
flight, which is the reason for the hold exception of section 13.10.

5.2 Ordering
------------

Writes travel the lookup pipeline in slot order and write where lookups read.
Every lookup dispatched before a write therefore reads the old contents, and
every lookup dispatched after it reads the new. A rule write sets the three
banks of its lane at one edge, so no lookup sees part of a rule. The write gap
of section 4.1 keeps at most one write between the two rounds of a lookup, and
a two-round lookup sees the tables either as before that write or as after it,
never a mix. This holds while every tag is the lowest rule number of its tree,
which software must keep true, because the round-two decision then never drops
a rule that could win. The outcome of each case at the ports
is given in *Anshan-PCL Interface*, section 4.

5.3 Acknowledge
---------------

The core raises the acknowledge ACK_LATENCY = 40 cycles after the write's
dispatch edge, and only if the west region was not in reset at any time since
it captured the command. An acknowledged write has therefore been made. The
commit is not posted. Its bus transfer is held with wait states until the
acknowledge arrives (OKAY) or until the core is seen in reset (ERROR, with the
request withdrawn).

ERROR from a core reset leaves the outcome of the write unknown, because the
reset can arrive after the write has reached its memory and before the
acknowledge. Software must repeat such a write until it ends with OKAY before
it relies on the table state, restores a root or reuses entries of either
version. A commit that starts while the core is already seen in reset is never
written.

5.4 Rebuilding a tree
---------------------

A rebalance writes the nodes and buckets of the new tree into free entries and
then commits it with one write of the root register. A subtree is replaced in
the same way by one write of its parent node. The entries of the old version
may be reused once that write has ended with OKAY, because any later write is
at least a write gap behind it and so behind both rounds of every lookup that
can still read the old version. Section 13.12 gives the occupancy up to which
every tree can still be rebuilt.

6 Clocks and modes
==================

The two clocks are asynchronous to each other, as shown below.

============  ==========  ===========  =============================================
Clock         func        shift        Logic
============  ==========  ===========  =============================================
core_clk      690 ps      10 ns        everything except the bus slave
fabric_clk    1,250 ps    10 ns        AHB-Lite slave, staging and status registers
============  ==========  ===========  =============================================

Either clock may run slower than its rated period, as long as the period of
core_clk is no longer than that of fabric_clk, because the post-reset hold and
the commit bound count 119 core cycles within 128 fabric cycles (section
13.8).

The mode is set by two pins, as shown below.

=====  ========  ==========  ====================================================
Mode   scan_en   test_mode   Use
=====  ========  ==========  ====================================================
func   0         0           operation
shift  1         1           scan shift through every chain, both clocks at 10 ns
=====  ========  ==========  ====================================================

Signals cross between the clock domains only at the points listed below. The
synchronizers are the ``pcl_sync`` and ``pcl_reset_sync`` wrappers.

===========================  ==========  ==========  ======================================
Signal                       From        To          Crossing
===========================  ==========  ==========  ======================================
core_rst_n                   pin         core_clk    reset synchronizer and two flops, once
                                                     in the west and once in the east region
fabric_rst_n                 pin         fabric_clk  reset synchronizer and two flops
commit request               fabric_clk  core_clk    two-flop synchronizer
staged data, target,         fabric_clk  core_clk    held stable while the request is high,
partition and index                                  captured after the synchronized
                                                     request rises
acknowledge                  core_clk    fabric_clk  two-flop synchronizer
west region reset            core_clk    fabric_clk  two-flop synchronizer (core ready)
===========================  ==========  ==========  ======================================

7 Resets
========

7.1 Synchronization
-------------------

Each reset pin is captured by a reset synchronizer, whose flops are asserted
asynchronously, and then passes through two ordinary flops. Assertion and
release of the reset that the logic sees therefore both happen at clock edges.
Only control and valid registers are reset. Data registers and the memories
keep their contents. In test mode the synchronizer output follows the pin.

7.2 Core reset
--------------

The core logic has three reset regions, as shown below.

=============  ===============================================================
Region         Reset
=============  ===============================================================
West region    Own synchronizer on core_rst_n. The reset stays asserted until
               at least 16 cycles after the synchronized pin is released and
               until the synchronized commit request is low.
Partition k    The west reset, travelling with the slot bus. core_srst_n enters
               one register at the west edge, whose output is east_srst_n for
               the next partition. Every region of about 150 um takes its reset
               from one or more further registers behind that one.
East region    Own synchronizer on core_rst_n, stretched by 16 cycles, ORed
               with east_srst_n of partition 3.
=============  ===============================================================

A core reset alone drops every lookup in flight, invalidates the root
registers, clears the default action and cancels the acknowledge of any write
in flight. The memories keep their contents. The travelling reset moves one
partition per cycle like the slot bus, so each partition leaves reset no later
than the first slot that can reach it. The east region stays in reset until
every partition has been in reset and released, so no field of an old lookup
reaches the result. The west stretch makes sure that the fabric sees every core
reset and that the core never takes a request left from before the reset as a
new one (section 13.7).

``key_ready`` is low in every cycle in which the west region's reset is
asserted, so no key is taken at an edge that clears the input FIFO.
``res_valid`` is cleared with the east region's logic. Both change only at
core_clk edges.

7.3 Fabric reset
----------------

A fabric reset alone returns the slave to idle and leaves lookups running.
While the slave is in reset ``ahb_hreadyout`` is low, so no transfer is
accepted. On leaving reset the slave ends a data phase that was open with a
two-cycle ERROR response, and a transfer whose address phase falls before the
slave is ready gets a complete ERROR response of its own (*Anshan-PCL
Interface*, section 3.5). Staging writes and commits are then held with wait
states until the synchronized acknowledge has been low for HOLD_CYCLES = 128
consecutive fabric cycles, which covers a whole core-side handshake (section
13.8). Without this hold, a command that the core took just before the fabric
reset could pair with the next commit or be captured while its data changed.
The staging registers are not reset.

8 Test
======

8.1 Scan
--------

Every register is a muxed-D scan flop, except the flops inside the
synchronizer and reset-synchronizer wrappers. The chains are listed below.

===========  ======  ==========  ==============================================
Level        Chains  Clock       Order
===========  ======  ==========  ==============================================
pcl_search   16      core_clk    west to east by location, chain i through the
                                 i-th band of flops from the south
anshan_pcl   16      core_clk    west region, partitions 0 to 3, east region,
                                 with partition k's scan outputs feeding
                                 partition k + 1's scan inputs
anshan_pcl   1       fabric_clk  AHB slave, staging and status registers
===========  ======  ==========  ==============================================

The top uses scan_in[15:0] and scan_out[15:0] for the core chains and bit 16
for the fabric chain. test_mode forces ce_in of every SRAM low, so shifting
never reads or writes a memory.

8.2 Clock gates
---------------

Every clock gate is the ``pcl_clock_gate`` wrapper around the kit's ICG cell,
with scan_en as its test enable. The registers are clocked as shown below.

===================================  ==========================================
Registers                            Clock
===================================  ==========================================
data registers of a rule lane        gated by the lane-valid term
data registers of a pipeline stage   gated by the stage's slot-valid bit
key buffer entries                   gated by the buffer's write pointer
valid registers                      free clock
west-edge registers                  free clock
===================================  ==========================================

Valid registers run on the free clock, so an idle cycle always clears them.
The priority select ANDs every lane's match with its registered lane-valid
bit, so a gated register never shows a stale match. The west-edge registers
are not gated, to keep a clock-gate enable off the end of a hop.

9 Floorplan
===========

9.1 Top
-------

The block is a strip between the session table on the north and the
statistics block on the south, which set its height of 275 um. The partitions
sit in one row between a west and an east region, as shown below, with x
measured from the west edge.

============  ==========  ==========  ==========  ==================================
Region        x from      x to        Width       Contents
============  ==========  ==========  ==========  ==================================
West region   0           70          70          key FIFO, key buffer, dispatch,
                                                  AHB slave, reset synchronizers
Channel       70          80          10
Partition 0   80          366.48      286.48
Channel       366.48      376.48      10
Partition 1   376.48      662.96      286.48
Channel       662.96      672.96      10
Partition 2   672.96      959.44      286.48
Channel       959.44      969.44      10
Partition 3   969.44      1,255.92    286.48
Channel       1,255.92    1,265.92    10
East region   1,265.92    1,375.92    110         best select, round-two decision,
                                                  action banks in two facing pairs,
                                                  result register
============  ==========  ==========  ==========  ==================================

The outline is 1,376.08 x 274.86 um, a ratio of 5.0 to 1, with the
partitions at a pitch of 296.5 um and centred between the north and south
edges. The west region takes the key
pins on the west edge and the AHB, fabric clock, reset and scan input pins on
the south edge within 100 um of the west end. The east region takes the result
pins on the east edge and the core scan outputs on the south edge near the east
end. The fabric chain never leaves the west region, so scan_out[16] sits with
the scan inputs near the west end. core_clk enters at the middle of the south edge. The top routes signals
on M1 to M7.

9.2 Partition
-------------

A partition is 286.524 x 255.15 um (section 13.1), and routes signals on M1
to M6. From west to east it contains the
columns shown below, with x measured from its west edge.

=======================  =======  =======  =======  ====================================  ======
Column                   x from   x to     Width    Contents                              Orient
=======================  =======  =======  =======  ====================================  ======
Input strip              0        8        8        west-edge registers of the slot bus
                                                    and the reset, relay registers
Lane pair 0, west        8        24.72    16.72    rule banks of lane 0                  MY
Lane pair 0, channel     24.72    44.72    20       rule registers and compares of lanes
                                                    0 and 1, first priority stage
Lane pair 0, east        44.72    61.44    16.72    rule banks of lane 1                  R0
Gap                      61.44    63.44    2
Lane pair 1              63.44    116.88   53.44    lanes 2 and 3, arranged as pair 0
Gap                      116.88   118.88   2
Tree column              118.88   135.60   16.72    node banks                            MY
Tree channel             135.60   165.60   30       key pipeline, branch logic beside
                                                    each node bank, write-data
                                                    register, second priority stage
Lane pair 2              165.60   219.04   53.44    lanes 4 and 5
Gap                      219.04   221.04   2
Lane pair 3              221.04   274.48   53.44    lanes 6 and 7
East strip               274.48   286.48   12       chain registers
=======================  =======  =======  =======  ====================================  ======

The tree sits in the middle so that the bucket address and the key reach every
rule bank within one cycle. A lane pair is two columns of three rule banks that
face a 20 um channel with their pins, the west column in MY and the east column
in R0. Lane 2p is in the west column of pair p and lane 2p + 1 in the east
column. At LANES below 8 the unused columns are left out and the outline is
derived again. The rule banks are stacked in rows, as shown below.

==============  =======  =======  =============================================
Row             y from   y to     Contents
==============  =======  =======  =============================================
South margin    0        6        rows only
Bank 0          6        90       source address banks, source address key
                                  field and write data bits 127:0
Bank 1          90       174      destination address banks, destination key
                                  field and write data bits 255:128
Bank 2          174      258      bank 2 of every lane, remaining key fields and
                                  write data bits 383:256, lane combine and
                                  first priority stage
North margin    258      264      rows only
==============  =======  =======  =============================================

The node banks are stacked in the tree column from the south without gaps,
level 0 lowest, with their pins facing the tree channel. This puts the level-7
bank beside the address pins of the bank 1 row, so the bucket address reaches
the other two rows within one bank height (section 11.4). Key fields and write
data cross the macros on M6 at the height of the bank that uses them. Columns
whose backs face each other have no pins between them and stand 2 um apart,
and no cell is placed in that gap. Placement beside bank 2 in each pair channel
stops at 80% density to keep sites free for revision 2.

9.3 Partition pins
------------------

The pins of a partition are placed on its edges as shown below. The west and
east pins of one bus sit on the same track, so neighbouring partitions join
straight across the channel. Edge pins are on M4 and south pins on M5.

======  ============================================================  =====
Edge    Pins                                                          Count
======  ============================================================  =====
West    west_slot_*, core_srst_n, west_res_*, west_r2_*,              540
        scan_in[15:0]
East    east_slot_*, east_srst_n, east_res_*, east_r2_*,              587
        scan_out[15:0]
South   core_clk at the middle, scan_en and test_mode beside it       3
North   none                                                          0
======  ============================================================  =====

Key bits enter at the height of the bank row that compares them, and the
result chain and relay share the bank 2 row with the rest of the slot bus.

10 Power grid
=============

The grid uses the layers shown below.

======  ==========  ==========  ================================================
Layer   Direction   Level       Use
======  ==========  ==========  ================================================
M1, M2  along rows  both        cell rails
M5      vertical    partition   straps, and dense straps over every macro to
                                reach its M4 supply bars
M6      horizontal  partition   straps, which are the partition's supply pins
M7      vertical    top         straps over the partitions and regions, joined
                                to the partitions' M6 straps where they cross
M8      horizontal  top         straps
M9      vertical    top         straps under the bumps, fed at every bump
======  ==========  ==========  ================================================

The top regions use the partition's arrangement on M1 to M6. The top's
straps above M6 are sized as shown below. M8 and M9 are as wide as the layers
allow, at the 1 um spacing that straps of 1 um and more need. Over each
partition the M7 straps are paired closer, and one VSS and VDD pair stands
astride the partition's centre line.

============================  ========  =========  ========================
Straps                        Width     Spacing    Pitch for each rail
============================  ========  =========  ========================
M7 over the top regions       0.544 um  4.856 um   10.8 um
M7 over the partitions        0.544 um  0.100 um   5.4 um
M8                            2.0 um    1.0 um     6.0 um
M9                            2.0 um    1.0 um     6.0 um
============================  ========  =========  ========================

Each bump feeds every M9 strap of its rail that runs under its 16 um pad, at
points 2 um apart along the pad. The IR-drop limit
of 3% per rail is shared between the levels, because their drops add, as shown
below. The split is derived in section 13.9.

============  ======  ====================================================
Level         Share   Measured from
============  ======  ====================================================
pcl_search    0.75%   its M6 pins, where the top's M7 straps cross them
anshan_pcl    2.25%   the bumps to the partition pins and the top's cells
============  ======  ====================================================

11 Timing budgets
=================

11.1 Corners
------------

Timing is met under the conditions shown below.

=====================  ==========================================================
Item                   Value
=====================  ==========================================================
Setup                  SS, 0.63 V, 100 C
Hold                   SS, and FF at 0.77 V, 0 C
Clock uncertainty      20 ps for setup, 8 ps for hold
On-chip variation      5% on cells and wires
SRAM derate            10%, because the SRAM views are typical only
Threshold voltages     flops and clock buffers RVT, SLVT at most 28% of cells
=====================  ==========================================================

Figures that rest on the SRAM views are estimates.

11.2 Top ports
--------------

The ports of the top are budgeted as shown below. Every input is driven by a
BUFx2_ASAP7_75t_R and every output loads 10 fF.

=================================  ===========  ===========  ============
Ports                              Clock        Input delay  Output delay
=================================  ===========  ===========  ============
key_valid, key_data, key_tag       core_clk     280 ps
key_ready                          core_clk                  280 ps
res_*                              core_clk                  310 ps
ahb_*                              fabric_clk   600 ps       600 ps
every port, shift mode             both         2 ns         2 ns
=================================  ===========  ===========  ============

The reset pins reach only reset synchronizers and have no input delay.

11.3 Partition ports
--------------------

Every partition output comes from a register, and every bus between
partitions is a one-cycle hop of one pitch. The hop budget of section 13.11
is split between the two partitions, and the port delays that follow are
shown below.

=========================  =====  ======  ==================================================
Ports                      Dir    Delay   Path inside the partition
=========================  =====  ======  ==================================================
west_slot_*, core_srst_n   in     520 ps  west pins to the west-edge register
east_slot_*, east_srst_n   out    220 ps  west-edge register across the partition to the
                                          east pins
west_res_*                 in     250 ps  west pins across the partition to the chain
                                          register
east_res_*                 out    490 ps  chain register to the east pins
east_r2_*                  in     250 ps  east pins across the partition to the relay
                                          register
west_r2_*                  out    490 ps  relay register to the west pins
=========================  =====  ======  ==================================================

The result chain and the relay give 30 ps more to the side at the pin than
the slot bus does, because after routing their far side had time to spare
and their near side did not. The minimum delays, which split the hold
guarantee of a hop, are derived in the constraints' README, section 4.

11.4 Paths inside the partition
-------------------------------

The paths that set the pipeline are budgeted as shown below. The usable cycle
is 670 ps after setup uncertainty.

============================================  ================================================
Path                                          Budget
============================================  ================================================
Rule, node or action SRAM output (218 ps      straight into a register beside the pins,
typical, 240 ps derated) to its register      about 430 ps for wire and setup
Node register, slice select, 32-bit           500 ps target
compare, child select, address pins of
the next level
Level-7 node register, decision and           about 315 ps for the decision (see below)
bucket address to 24 rule banks
Key register in the tree channel to the       about 445 ps for the compare
field compare beside each bank
Reset register to the registers of its        one cycle, one register per region of
region                                        about 150 um
============================================  ================================================

The level-7 decision shares its cycle with the bucket address. The address
pins of the three rule rows lie up to one bank height (84 um) above and below
the level-7 bank and up to about 118 um to the side, about 205 um of wire to
the farthest of the 24 pins and about 190 ps at the wire delay of section
13.11. With 85 ps of clock-to-output, 55 ps of derated SRAM setup and about
25 ps of fan-out buffering, about 315 ps remain for the decision, against
about 415 ps at the other levels. The trial placement measures this path. If
it misses, the level-7 compare result is sent to the lane pairs with both
children's bucket fields and the choice is made beside the banks, or a
register is added after level 7 and a stage is taken from the lane combine so
that LP stays 24.

12 Revision 2
=============

In revision 2 the spare bit of the rule word has a meaning. A TCP rule, one
whose protocol is 6 with protocol-any clear, whose spare bit is set matches
only if the key's ACK or RST flag is set. Revision 1 ignores the bit.

The change is made as an ECO on the routed partition. Each lane gains a
register for bank 2 bit 127, on that lane's gated clock and scan chain, and
about five gates in its match term, within the 50 gates and eight flops that
the change may add. At most 300 cells are added or moved, and the macros, the
clock tree and the existing placement stay frozen. Revision 1 keeps at least
60 ps of setup slack on the lane match path and the free sites of section 9.2
for it. The RTL change is a patch applied to a copy of the frozen RTL, and the
ECO netlist must be proven equivalent to the patched RTL. Both revisions are
signed off at partition and top level.

12.1 RTL change
---------------

The patch widens each lane's field-word register to the whole of bank 2, so
bit 127 is registered with the other fields, and the field compare gains the
term below. A key with ACK or RST set matches such a rule as in revision 1.

    tcp_rule    = ~protocol_any & (protocol == 6)
    spare_match = ~(spare & tcp_rule) | flags[4] | flags[2]

``fields_match`` is the AND of the revision-1 terms and ``spare_match``.

12.2 ECO on the routed partition
--------------------------------

The ECO adds the cells below to each lane and moves no existing cell. The
flops of the field word hold their complement on QN, so the term is built
from QN.

===============  ============  ==================================================
Cell             Type          Function
===============  ============  ==================================================
spare flop       SDFHx1        bank 2 ``rd_out[127]``, beside the bit-126 flop, on
                               its clock leaf and scan enable
spare_bits       NOR3x1        spare and protocol bits 2 and 1
protocol_clear   AND5x1        protocol-any and protocol bits 7 to 4 clear
tcp_spare        AND4x1        the two above with protocol bits 3 and 0 clear
spare_match      NAND3x1       not (tcp_spare with ACK and RST clear)
match            AND2x2        the lane's field match and spare_match, into the
                               ``fields_ok`` register
===============  ============  ==================================================

Each spare flop joins a different scan chain, between the two chain flops
where it adds the least wire, and one flop of chain 8 moves to chain 0 by
rewiring, so the 16 chains hold 819 or 820 flops. The touched nets are routed
again on the routed database, and the result is proved equal to the patched
RTL register by register.

13 Derived sizes and margins
============================

13.1 Partition outline
----------------------

The plan's height is three rule banks plus a 6 um band of rows at the south
and north edges, 3 x 84 + 12 = 264 um, and its width the sum of the columns
of section 9.2, 286.48 um. The macro areas are shown below.

=======================  ==============  ==========  =====  ===========
Macro                    Size (um)       Area (um²)  Count  Total (um²)
=======================  ==============  ==========  =====  ===========
fakeram_256x128          16.72 x 84.0    1,404.48    24     33,707.52
fakeram7_128x64          16.72 x 21.6    361.15      8      2,889.22
Partition                                            32     36,596.74
fakeram7_2048x39 (top)   20.33 x 166.6   3,386.98    4      13,547.91
=======================  ==============  ==========  =====  ===========

Utilization counts standard cells and macros over the partition core. The
partition can be no narrower than its columns (286.48 um) and no lower than a
stack of three rule banks with the two 0.96 um gaps that keep their M4 pins
apart, plus a row band at each edge. Within those bounds the core height H at
62% follows from the standard-cell area A as

    H = (36,596.74 um² + A) / (0.62 x 285.44 um)

The columns and the plan's 264 um height meet 62% when A = 10,294 um², about
0.156 um² for each of the 66,000 estimated instances. First synthesis gave far
less area, so the bank stack sets the height, as shown below (run P2 of the
runs table).

==================================  ======================================
Quantity                            Value
==================================  ======================================
Cells at synthesis                  33,694 (13,101 flops)
Standard-cell area A, placed        about 7,400 um² with taps
Core height H at 62%                248.6 um, below the bank stack
Die                                 286.524 x 255.15 um
Core                                285.444 x 254.07 um
Utilization                         61.0% placed, 61.9% after global route
Macros in the core                  50.5%
==================================  ======================================

The partition therefore sits just under 62%. A larger cell area first fills
the height to 62% and then widens the pair and tree channels by 6.35 um for
every 1,000 um². The top's height of 275 um, which its neighbours set, leaves
about 20 um above and below the partitions for the top's rows and straps.

13.2 Channel widths
-------------------

The cell areas below use the kit's scan flop (0.3645 um²) and XNOR2
(0.131 um²) and are estimates until first synthesis. The widths and what sets
them are shown below.

===================  ==========  ===============================  ==============================
Channel              Width (um)  Cells                            Width set by
===================  ==========  ===============================  ==============================
Input strip          8           437 west-edge and relay flops,   540 west pins and their
                                 about 160 um²                    buffers (the flops need under
                                                                  1 um at 62%)
Pair channel         20          per bank row, 256 rule-register  pin access and routes (about
                                 flops and their compares,        3.3 um would hold the cells at
                                 about 170 um²                    62%)
Gap                  2           none                             macro spacing only
Tree column          16.72       node banks                       bank width
Tree channel         30          key pipeline of 19 x 312 flops   about 18 um of cells at 62%,
                                 (2,161 um²) with node            plus the buffers that drive
                                 registers, branch logic,         the key fields west and east
                                 write-data register and second
                                 priority stage, about
                                 3,000 um²
East strip           12          134 chain flops,                 587 east pins and the drivers
                                 49 um²                           of the slot bus leaving east
Between partitions   10          none                             the requirement's maximum
===================  ==========  ===============================  ==============================

In a pair channel the two columns face each other in MY and R0, so pin n of
both banks lies on the same M4 track, 267 signal pins per bank edge at a
0.288 um pitch. Each of the 256 rd_out pins of a bank row needs its register
beside it, and the channel also takes the key and write-data drops from M6,
the first priority stage and the free sites for revision 2. The width is
therefore set by pin access and routing rather than by area, and zero
global-route overflow in the macro channels is the check.

13.3 Latency and R
------------------

The cycle budget of section 4.2 gives the round-one latency and R as the sums
shown below.

=====================================================  ===========  =============
Step                                                   To result    To round two
=====================================================  ===========  =============
input FIFO to dispatch register                        1
dispatch register to partition 3's west edge           4            4
partition latency LP                                   24           24
east input, best of four, request or action address    3            3
action bank sample, result register                    2
relay through partitions 3 to 0                                     4
dispatch register                                                   1
Total                                                  34           36
=====================================================  ===========  =============

The round-one latency is 34 cycles from the edge that takes the key, two under
the requirement's 36. A lookup that needs round two leaves R = 36 cycles
later, 70 cycles after its key was taken.

13.4 Key buffer
---------------

The entry written for slot s is read for the round-two slot s + R. The R - 1
slots in between write other entries, so R = 36 entries are enough and 35 are
not. Each entry holds the key and tag, 328 bits, 11,808 flops in the west
region. An entry is overwritten only after the round-two slot has read it.

13.5 Write gap
--------------

Between the rounds of a lookup dispatched in slot s lie slots s + 1 to
s + R - 1. Two writes fit there only if they are at most R - 2 slots apart, so
a gap of R - 1 = 35 is the least that keeps one write between the rounds. The
gap is R + 4 = 40, which leaves five slots of margin. It also covers the
longest time a write-data register must hold, 27 slots from its load at the
east end to the action write. At the highest write rate, writes take 2.5% of
the slots.

13.6 Acknowledge latency
------------------------

The last memory that a write reaches is the action bank or the default action
register, at D + 32. A core reset that stops this write must have reached the
east region's logic before that edge. Both regions synchronize the same pin
through the same depth, and the east region adds one register, so the west
region is in reset by D + 33 at the latest. Any acknowledge latency of 33 or
more, gated by the west region's reset, therefore means that the write was
made. ACK_LATENCY = 40 leaves seven cycles of margin and equals the write gap.

13.7 Reset stretch
------------------

The fabric sees the west region's reset through a two-flop synchronizer, which
needs at most three fabric cycles (3.75 ns, about six core cycles). A waiting
commit is withdrawn only if the fabric sees the reset, and the west region
stays in reset until the withdrawn request has fallen. The stretch of 16
core cycles (11.04 ns) leaves a factor of about three.

The east region's own reset must last until the travelling reset arrives,
which takes five registers after the west region's reset (the four partition
edge registers and the east region's own). core_rst_n reaches the east
region's synchronizer up to 3 ns after the west region's, the bound that the
constraints set on that pin, so the east region's reset can begin up to five
edges later, and one edge earlier only when its first synchronizer flop
resolves sooner than the west region's. A later start only lengthens the
overlap with the travelling reset. In the earliest case the travelling reset
arrives six cycles after the east region's own reset begins, so the 16-cycle
stretch leaves ten. res_valid therefore falls between the fourth and the
eighth edge after core_rst_n falls, the eighth being the travelling reset's
(the west region at the third edge, four partition edge registers and the east
end's reset register).

13.8 Post-reset hold
--------------------

The hold after a fabric reset must outlast the longest time from the core
seeing a request to the acknowledge reaching the fabric, which is summed
below.

=================================================  ==================
Step                                               Time
=================================================  ==================
request synchronizer and capture                   3 core cycles
wait for a slot (write gap and a block of R        76 core cycles
round-two slots)
acknowledge latency                                40 core cycles
core side                                          119 core cycles,
                                                   82.1 ns
acknowledge synchronizer                           2 fabric cycles,
                                                   2.5 ns
Total                                              84.6 ns, 68 fabric
                                                   cycles
=================================================  ==================

Once the synchronized acknowledge has been low for longer than this, no
command taken before the reset can still raise it. HOLD_CYCLES = 128 fabric
cycles (160 ns) leaves 60 cycles of margin. The same sum bounds the wait
states of a commit to a core that stays out of reset, at about 70 fabric
cycles with the slave's own cycles.

13.9 IR split
-------------

The requirements take the memories at the power shown below for IR
analysis.

==================  ========  ===============  ===============
Macro               Power     Per partition    Block
==================  ========  ===============  ===============
fakeram_256x128     3.5 mW    24, 84 mW        336 mW
fakeram7_128x64     1.5 mW    8, 12 mW         48 mW
fakeram7_2048x39    4 mW                       4, 16 mW
Total                         96 mW            400 mW
==================  ========  ===============  ===============

The 96 mW of a partition over its 0.0756 mm² is 1.27 W/mm² from macros alone.
An ASAP7 grid to M9 fed from bumps at a 50 um pitch is estimated to drop about
1.3% at 1.6 W/mm², so the top's grid is expected to drop about 1.0% from macro
power and 1.4% to 1.6% with the standard cells. The partition's own grid, M1
to M6 fed at every crossing of the top's M7 straps, is expected to drop a few
tenths of a percent. The 3% is therefore split as 0.75% in the partition and
2.25% at the top. The standard-cell power comes from the activity of the
testbench's workload run, so both figures are estimates until the first IR
runs.

Analysis condition. Every IR figure of this specification, those of the
sign-off runs and those of the project's own check, takes each memory at the
power of its own Liberty view on the workload: the sign-off power run
(bench run ``+test=workload``, mode func, corner TT), with nothing added to
any memory. The figures above are the least that a bank may be taken at. The
table below gives, for each memory type, the power of the banks in the
power runs of the four whole sign-off runs. A bank below its figure above
would be a miss, listed here; there is none. Each bank draws about 4.03 mW,
so the 256x128 and 2048x39 banks stand at or above their figures, and the
128x64 banks at well above theirs.

.. include:: macro_power.inc

Measured on this condition, a partition takes 142.6 mW (run S24), of which
129.0 mW is its 32 banks, about 1.9 W/mm², and its own grid drops 0.61% on
VDD and 0.69% on VSS from its M6 pins; the worst points are clock leaf
buffers, whose drop is mostly their own current, so the memories' power
barely moves it. The whole block takes 599.1 mW (S25). The
sign-off analysis of the top powers each partition as one block and draws
its current (203.8 mA) through one node on each of its 47 M6 supply pins,
on the partition's centre line, so the top's M8 carries it sideways to the
nearest bump column. With M8 and M9 as wide as the layers allow, that model
drops 1.47% on VDD and 1.59% on VSS at the top (S25), within 2.25%. The
project's own check draws each partition's current over its area, as a
partition draws it, and takes the top's cells and banks at their power in
the sign-off power run on the workload. It reads 0.76% and 0.78% at the
top. The stacked figures are shown below, from sign-off at both levels and
from the partition's sign-off figure with the top's own check (partition:
run S24; top: run S25 and the own check on layout E2). Revision 2 gives
the same figures (S26, S27).

======  =========  =============  ======  ==============  ======  =====
Rail    Partition  Top, sign-off  Sum     Top, own check  Sum     Limit
======  =========  =============  ======  ==============  ======  =====
VDD     0.609%     1.465%         2.075%  0.76%           1.37%   3%
VSS     0.689%     1.590%         2.280%  0.78%           1.47%   3%
======  =========  =============  ======  ==============  ======  =====

Both sums are within 3% on both rails. Both add worst points that lie in
different places, so they are upper bounds. Before this condition, the
sign-off runs added the requirements' figures on top of each memory's
Liberty power (S11 to S19): a partition then took 238.6 mW and the top's
sign-off drop read 2.45% on VDD and 2.66% on VSS.

13.10 Hold repair
-----------------

SRAM inputs need 50 ps of hold at every corner, about five delay cells per
pin. The SRAM inputs of a partition are counted below.

==========================================  =====  ==============================
Pins                                        Count  Treatment
==========================================  =====  ==============================
rule bank wd_in, 24 x 128                   3,072  hold exception
node bank wd_in, 8 x 64                     512    hold exception
rule bank addr_in, we_in, ce_in, 24 x 10    240    repaired
node bank addr_in, we_in, ce_in, 8 x 9      72     repaired
All SRAM inputs                             3,896
==========================================  =====  ==============================

Repairing every SRAM input would take about 19,500 delay cells, 30% of the
partition. The wd_in pins are driven by the write-data register, which changes
only on a write slot and then holds for at least 40 slots, while the write
that uses it comes within 18 slots of the load. Their paths carry a hold
exception with that reason, and the RTL assertion of section 5.1 checks it in
every testbench run. Repair then covers the 312 address and enable pins and
the enables of the clock gates, about 360 pins and 1,800 to 2,000 delay cells,
3% of the partition. At the top the action banks' 156 wd_in pins are treated
the same way and their 52 address and enable pins are repaired.

13.11 Hop budget
----------------

Each bus crosses one partition pitch, 286.48 + 10 = 296.48 um, per cycle on
buffered M6 with no logic. The budget of a hop is shown below.

=================================================================  ==========
Item                                                               ps
=================================================================  ==========
Clock period                                                       690
Setup uncertainty                                                  20
Skew and on-chip variation on unshared clock paths                 60
Left for the data path                                             610
Wire, five segments of about 60 um at about 55 ps each             about 300
(BUFx4_ASAP7_75t_R driving M6 at SS) and pin access
Clock-to-output and setup of the kit's scan flop at SS             about 115
Margin                                                             about 195
=================================================================  ==========

Neighbouring partitions share only the clock root, so each side of a hop has
at least 0.4 ns of clock latency of its own. 5% variation on launch and
capture gives 40 ps, and 20 ps is kept for skew. The partition port budgets of
section 11.3 split the 610 ps as 150 ps on the side whose register sits at the
pin, 10 ps for the channel and 450 ps on the side that crosses the partition
(180, 10 and 420 ps on the result chain and the relay).

The trial placement measures the hops first. If one misses, a register goes
into the middle of each partition on all three buses. That adds three cycles
to round one and seven to R, so one partition stage must be removed (latency
36, R = 42), and the key buffer, write gap, acknowledge latency and post-reset
hold are then derived again. This is the feedback from layout to pipeline
depth described in *Processor Design Methodology* (处理器设计的方法论), section
"Physical design and timing closure" (物理设计与时序收敛).

13.12 Rebuild occupancy
-----------------------

A rebuilt tree is written beside the old one, so both versions occupy entries
until the root write. With trees of A and B buckets in one partition,
rebuilding the larger one needs max(A, B) free buckets, so every tree can be
rebuilt while

    A + B + max(A, B) <= 256

Nodes obey the same rule at each level, with 128 in place of 256. Two equal
trees can therefore use up to 85 buckets and 42 nodes per level each, and a
partition with one tree up to 128 buckets and 64 nodes per level. A rebuilt
tree that is larger than its old version needs its own size free, and
replacing a subtree needs only the size of the new subtree.
