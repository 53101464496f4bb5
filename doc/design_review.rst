.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

########################
Anshan-PCL Design Review
########################

1 Method
========

The plan was reviewed before any design work by reading it against the
requirements. Every finding was worked through a concrete case, step by step,
and its budgets were computed again. A second review of the fixed plan was made
in the same way. Each finding below gives the failing case, its severity, the
fix that is now in the specification, and the testbench run or layout run that
covers it. Section numbers refer to *Anshan-PCL Specification*. The results of
those runs are kept with the run records. Any later change to the architecture
is reviewed in the same way and added here.

2 First review
==============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With writes allowed 32 slots apart and R = 35, a lookup whose rounds
       straddle two root rebuilds returned rule 300, where the tables before,
       between and after the writes all give rule 100.
     - high
     - Write slots are kept a write gap of R + 4 apart, so at most one write
       falls between the rounds of a lookup (sections 4.1 and 5.2).
     - ``+test=writes``
   * - DR-02
     - The round-one best was driven into partition 0 with the round-two slot
       and joined a lookup dispatched 24 slots earlier, so rule 80 came back in
       place of rule 60.
     - medium
     - The east end holds the round-one best of every lookup sent to round two
       and takes the best of five when its round-two fields arrive.
     - ``+test=dr02``
   * - DR-03
     - A gated lane register kept lane 7's match of rule 500, and a later
       lookup that reached a three-lane leaf reported it, while a stage gated
       by its own valid bit sent one result twice.
     - medium
     - Valid registers run on the free clock, and the priority select ANDs each
       lane's match with its registered lane-valid bit (section 8.2).
     - ``+test=dr02``, ``+test=random``, mutants of the lane-valid terms
   * - DR-04
     - With two trees of 128 full buckets in a partition, a rebuilt tree has no
       free bucket and its root write can never be made.
     - medium
     - The specification states the occupancy up to which every tree can be
       rebuilt and lets a subtree be replaced by one write of its parent node
       (sections 5.4 and 13.12).
     - ``+test=writes``
   * - DR-05
     - An action write whose handshake had completed was dropped by a core
       reset 20 cycles after its dispatch, and nothing reported the loss.
     - high
     - The acknowledge is raised only after the write's fixed latency has
       passed with the core out of reset (section 5.3).
     - ``+test=core_reset``
   * - DR-06
     - With a commit in flight when the core entered reset, the next staging
       write waited for the core to leave reset, so a core held in reset
       stalled the AHB layer.
     - high
     - The commit is not posted. It ends with OKAY once the write is made or
       with ERROR as soon as the core is seen in reset, and staging writes
       never wait on the core.
     - ``+test=core_held``
   * - DR-07
     - After a two-cycle fabric reset, a commit in the first cycle took the
       old acknowledge as its own, while the core saw a 1.25 ns request pulse
       and could capture a changing command.
     - medium
     - After a fabric reset, staging writes and commits are held until the
       synchronized acknowledge has been low for a whole core-side handshake
       (sections 7.3 and 13.8).
     - ``+test=fabric_reset``
   * - DR-08
     - A key presented at the first reset edge was taken and dropped, and
       results left for about five cycles into the reset while younger
       round-two lookups vanished.
     - medium
     - The east region has its own reset synchronizer, and key_ready and
       res_valid are low while the logic behind them is in reset. The
       asynchronous forcing first chosen was replaced after SR-02.
     - ``+test=core_reset``
   * - DR-09
     - A compare and select on the result chain at every hop put 190 to 270 ps
       of logic after a full pitch of wire (296.5 um) in one cycle.
     - high
     - The chain only shifts fields, and the east end takes the best of four
       in one added cycle (latency 34, R = 36).
     - trial placement timing of the result chain hops
   * - DR-10
     - Neighbouring partitions share only the clock root, so a hop lost about
       40 ps to variation on at least 0.4 ns of unshared latency, and a gated
       west-edge register added an enable path at the end of the wire.
     - high
     - No logic on a hop, 60 ps kept for skew and variation, west-edge
       registers ungated, and a fallback register in all three buses
       (section 13.11).
     - trial placement timing of the slot bus, result chain and relay hops
   * - DR-11
     - One reset register at the west edge drove at least 11,000 flops up to
       270 um away and missed timing by about 250 ps.
     - high
     - The reset is registered again for every region of about 150 um, and
       only control and valid registers are reset.
     - trial placement timing of the reset paths
   * - DR-12
     - The bucket address ran 290 to 303 um from a tree channel at the west
       side to 24 macro pins and missed timing by about 120 ps.
     - medium
     - The tree column sits in the middle of the partition, with the level-7
       bank beside the middle row of rule banks (sections 9.2 and 11.4).
     - trial placement timing of the bucket address paths
   * - DR-13
     - Macro power alone is 1.27 W/mm² over a partition, so the top would
       drop 1.4% to 1.6% against a share of 1.5%.
     - medium
     - The IR-drop limit is split as 0.75% in the partition and 2.25% at the
       top (section 13.9).
     - early IR run of the top with bump sources
   * - DR-14
     - Five delay cells on each of 3,896 SRAM inputs come to 19,480 cells,
       30% of a partition, where 10% was planned.
     - medium
     - The write-data register is stable while a write is in flight, so the
       wd_in paths carry a hold exception backed by an RTL assertion, and
       repair covers the address and enable pins (section 13.10).
     - hold-buffer count after clock tree synthesis, and the assertion in
       every testbench run

3 Second review
===============

The second review found the four cases listed below in the fixed plan. The fix
of each is now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-01
     - A fabric reset during a commit's wait states returned the slave to
       idle with ahb_hreadyout high, so the open data phase ended with OKAY
       whether or not the write was made.
     - high
     - ahb_hreadyout is low while the slave is in reset, and the slave ends
       the open data phase with a two-cycle ERROR on leaving it. A transfer
       whose address phase falls before the slave is ready gets its own
       complete ERROR (section 7.3).
     - ``+test=fabric_reset``
   * - SR-02
     - The fix of DR-08 forced key_ready and res_valid low straight from the
       asynchronously asserted synchronizer outputs, so both ports could
       change between core_clk edges and break the parser's and consumer's
       setup and hold.
     - medium
     - Every reset is synchronized for assertion as well, through a reset
       synchronizer and two flops, and both ports change only at core_clk
       edges (section 7.1).
     - ``+test=core_reset``
   * - SR-03
     - A write reached its memory and a core reset arrived before the
       acknowledge, so the commit ended with ERROR, and software that took
       ERROR as not written reused the new tree's entries and corrupted
       lookups.
     - medium
     - The specification states that ERROR from a core reset leaves the
       outcome unknown, and that the write must be repeated until it ends
       with OKAY before the table state is relied on (section 5.3).
     - ``+test=core_reset``, which accepts both outcomes and checks that the
       tables follow the one taken
   * - SR-04
     - After a one-cycle core reset, the east region left reset before the
       travelling reset arrived and sent results of old lookups, and the west
       region, released while the fabric still held its request, took the old
       command again and acknowledged it as the next commit.
     - high
     - The west region stays in reset for at least 16 cycles and until the
       synchronized commit request is low, and the east region stays in reset
       until the travelling reset has passed (sections 7.2 and 13.7).
     - ``+test=core_reset`` with one-cycle pulses

4 Changes from trial placement and specification
================================================

The changes below were made after the trial placement of both levels and
while the specification was written. Each was worked through a concrete case
in the same way as the reviews above, and the cycle counts were computed
again.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 29 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-01
     - Partition 0's relay register sat at its east edge, so its output
       crossed the whole partition and then fed the slot selection in
       dispatch. The top's trial placement timed this path at -136 ps.
     - high
     - The relay register is placed beside the west_r2 pins of each
       partition. Each relay hop is then one partition pitch of wire into a
       register with no logic after it, and partition 0's output is beside
       dispatch. The number of relay registers is unchanged, so the round-two
       slot still lands at D + 36.
     - trial placement timing of the relay path at both levels
   * - LR-02
     - The east end decoded action and default writes straight from
       partition 3's slot outputs, at the end of a whole pitch of wire
       (-117 ps at the top's trial placement).
     - medium
     - The east end registers the slot first and decodes it a cycle later.
       The write waits for the action stage anyway, so it still reaches the
       banks at D + 32.
     - top placement timing, ``+test=writes``
   * - LR-03
     - key_ready was a register that was still high in the cycle before the
       key FIFO was reset, so a key offered then was taken on the resetting
       edge and lost. res_valid was high in the first reset cycle in the same
       way.
     - high
     - Both ports are gated by the synchronous reset register, which changes
       only on a core_clk edge, so no key is taken and no result leaves from
       the edge that starts a reset.
     - ``+test=core_reset``
   * - LR-04
     - Decoding an address phase straight from the bus and driving read data
       in the next cycle left the 600 ps budgets each way about 77 ps short at
       the fabric clock.
     - low
     - The slave registers the address phase and decodes it in a wait
       state, so every transfer has one wait state (*Anshan-PCL Interface*,
       section 3.1).
     - ``+test=bus_errors``, ``+test=core_held``
