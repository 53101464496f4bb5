.. ============================================================================
.. interface.rst : ports, registers and outcomes of meeting requests
.. ============================================================================

####################
Anshan-PCL Interface
####################

1 Top-level ports
=================

``anshan_pcl`` takes keys on its west edge and returns results on its east
edge, both on core_clk. Software writes the tables through an AHB-Lite slave
on fabric_clk. The ports are listed below. Their timing budgets are given in
*Anshan-PCL Specification*, section 11.2, and the parameter ``LANES`` in
section 1 of that document.

==============  ===  =====  ============================  ==========================================================
Port            Dir  Width  Clock                         Description
==============  ===  =====  ============================  ==========================================================
core_clk        in   1                                    core clock
fabric_clk      in   1                                    fabric clock, asynchronous to core_clk
core_rst_n      in   1      asynchronous                  core reset, active low
fabric_rst_n    in   1      asynchronous                  fabric reset, active low
key_valid       in   1      core_clk                      a key is offered
key_ready       out  1      core_clk                      the block takes the key at this edge if key_valid is high
key_data        in   312    core_clk                      key (*Anshan-PCL Specification*, section 3.1)
key_tag         in   16     core_clk                      tag returned with the result
res_valid       out  1      core_clk                      a result leaves in this cycle
res_tag         out  16     core_clk                      key_tag of the lookup
res_hit         out  1      core_clk                      a rule matched
res_rule        out  13     core_clk                      matching rule number, zero on a miss
res_action      out  39     core_clk                      action of res_rule, or the default action on a miss
ahb_hsel        in   1      fabric_clk                    slave selected
ahb_haddr       in   8      fabric_clk                    byte address
ahb_htrans      in   2      fabric_clk                    transfer type
ahb_hwrite      in   1      fabric_clk                    write
ahb_hsize       in   3      fabric_clk                    transfer size
ahb_hwdata      in   32     fabric_clk                    write data
ahb_hready      in   1      fabric_clk                    previous transfer complete on the bus
ahb_hreadyout   out  1      fabric_clk                    this slave's transfer complete
ahb_hresp       out  1      fabric_clk                    ERROR response
ahb_hrdata      out  32     fabric_clk                    read data
scan_en         in   1      static in func                scan shift enable and clock-gate test enable
test_mode       in   1      static                        reset pins drive the resets directly, SRAMs disabled
scan_in         in   17     core_clk, bit 16 fabric_clk   scan chain inputs, bit 16 for the fabric chain
scan_out        out  17     as scan_in                    scan chain outputs
==============  ===  =====  ============================  ==========================================================

2 Keys and results
==================

2.1 Keys
--------

A key is taken at a rising edge of core_clk at which key_valid and key_ready
are both high. key_ready is low while the two-entry input FIFO is full and
while the core is in reset. The block sets no other condition on key_valid,
key_data or key_tag. Keys are dispatched in the order they were taken, each in
the first slot that no round-two lookup, table write or older key takes.

2.2 Results
-----------

res_valid is high for one cycle per result, and the other res_* outputs are
meaningful only in that cycle. The consumer must take a result in every cycle.
The result is defined in *Anshan-PCL Specification*, section 2. On a miss
res_hit is 0, res_rule is zero and res_action is the default action.

The timing of a result is shown below. T is the edge that took the key, and w
is the number of slots by which its dispatch was delayed by round-two lookups,
table writes and older keys.

======================================  ==================================
Lookup                                  res_valid in the cycle after edge
======================================  ==================================
decided in round one                    T + 34 + w
needs round two                         T + 70 + w
======================================  ==================================

Results leave in completion order, at most one per cycle. A lookup that needs
round two can finish after up to 35 lookups that were taken later. When no
table write is made and every lookup is decided in round one, key_ready stays
high and a key can be taken in every cycle. When every lookup needs round two,
keys are taken at one per two cycles on average.

3 AHB-Lite slave
================

3.1 Transfers
-------------

The slave takes an address phase when ahb_hsel, ahb_hready and ahb_htrans[1]
are high, so NONSEQ and SEQ transfers are handled alike. IDLE and BUSY get the
usual zero-wait OKAY, except as section 3.5 states. The address phase is only registered, and it is
decoded in a first data-phase cycle with ahb_hreadyout low, because the 600 ps
input and output budgets leave too little of the 1250 ps cycle to decode from
the bus and drive read data in the same cycle. Every transfer therefore has at
least one wait state. Responses are shown below.

=============================================  =====================================
Transfer                                       Response
=============================================  =====================================
read of a mapped register                      OKAY after one wait state
write of DATA0 to DATA11 or TARGET             OKAY after one wait state, or more
                                               while the post-reset hold is active
write of COMMIT                                wait states, then OKAY or ERROR
                                               (section 3.4)
write of STATUS                                ERROR after one wait state, also
                                               while the post-reset hold is active
ahb_hsize other than 3'b010, ahb_haddr[1:0]    ERROR after one wait state, also
not zero, or address 0x3C and above            while the post-reset hold is active
=============================================  =====================================

ERROR is the two-cycle response of AHB-Lite, ahb_hreadyout low with ahb_hresp
high and then both high (*AMBA 3 AHB-Lite Protocol Specification*, chapter
"Slave Response Signaling"). A transfer that ends with ERROR has no effect
other than that on STATUS bit 1.
ahb_hrdata is meaningful only in the last cycle of a read that ends with OKAY.
A read in the data phase that follows a write to the same register returns the
new value.

3.2 Register map
----------------

The registers are listed below. The staging registers are not reset. They
keep their contents through both resets and hold no defined value after power
up.

==============  ==========  ======  ===========================================
Address         Register    Access  Content
==============  ==========  ======  ===========================================
0x00 + 4n       DATAn       RW      staging data bits 32n + 31:32n, n = 0 to 11
0x30            TARGET      RW      target, partition and index (section 3.3)
0x34            COMMIT      WO      any write commits the staged write, and a
                                    read returns zero
0x38            STATUS      RO      status (section 3.3)
==============  ==========  ======  ===========================================

3.3 Fields
----------

TARGET holds the fields shown below. Other bits read as zero.

=======  ==========  ============================================================
Bits     Field       Values
=======  ==========  ============================================================
2:0      target      0 node, 1 rule, 2 root register, 3 action, 4 default
                     action, 5 to 7 reserved
5:4      partition   partition of a node, rule or root register target
28:16    index       depends on the target, below
=======  ==========  ============================================================

The index and the staged data are used as shown below. DATA0 bit 0 is data
bit 0, and the formats are those of *Anshan-PCL Specification*, section 3.

================  ===========================  ====================================
Target            Index                        Data
================  ===========================  ====================================
node              9:7 level, 6:0 node          63:0 node word
rule              10:3 bucket, 2:0 lane        383:0 rule word, all three banks
root register     0 tree                       27:0 root register write data
action            12:0 rule number             38:0 action word
default action    unused                       38:0 action word
================  ===========================  ====================================

Index and data bits that a target does not use are ignored. A commit with a
reserved target, or with a lane at or above LANES, changes no table and ends
like any other commit.

STATUS holds the fields shown below. The value after a fabric reset is given
for each.

=======  ============  ==========  ==================================================
Bits     Field         After       Meaning
                       reset
=======  ============  ==========  ==================================================
0        core ready                the core's west region is out of reset, seen
                                   through a two-flop synchronizer
1        commit error  0           set by a commit that ends with ERROR under
                                   section 3.4, and cleared by one that ends with
                                   OKAY and by a fabric reset. Other transfers
                                   leave it.
2        hold          1           the post-reset hold is active (section 3.5)
15:3                   0           zero
31:16    okay count    0           commits that ended with OKAY, modulo 65,536
=======  ============  ==========  ==================================================

3.4 Commit
----------

A commit writes the staged data to the target in TARGET. Its data phase is
held with wait states until the outcome is known, as shown below.

=============================================  ====================  ==============
Condition                                      Response              Write
=============================================  ====================  ==============
post-reset hold active                         wait states until it  as below
                                               ends
core seen in reset when the commit starts      ERROR after two wait  not made
                                               states
acknowledge seen                               OKAY                  made
core seen in reset while the commit waits      ERROR                 unknown
=============================================  ====================  ==============

Before it raises its request, a commit also waits for the acknowledge of the
previous commit to fall. When the acknowledge and the core reset are seen in
the same cycle, the commit ends with OKAY. A commit to a core that stays out
of reset ends with OKAY within 128 fabric cycles, not counting the post-reset
hold. The commit ends with OKAY from the third rising edge of fabric_clk after
the acknowledge rises (the fourth if the first synchronizer flop resolves
late). A write whose outcome is unknown must be repeated (*Anshan-PCL
Specification*, section 5.3). A write is never made in part.

3.5 After a fabric reset
------------------------

While fabric_rst_n holds the slave in reset, ahb_hreadyout and ahb_hresp are
low. The cycles after the slave leaves reset are shown below.

=====  =============  =========  ===============================================
Cycle  ahb_hreadyout  ahb_hresp  Address phase taken at the end of the cycle
=====  =============  =========  ===============================================
1      0              0          ends with the ERROR of cycles 2 and 3
2      0              1          gets its own ERROR, cycle 2 repeating once
3      1              1          handled normally
4      1              0          handled normally
=====  =============  =========  ===============================================

From the fall of fabric_rst_n to the end of cycle 2 the slave must not be
selected with IDLE or BUSY (a decoder can gate ahb_hsel with ahb_htrans[1]).
Such a data phase gets the response of the table, not the zero-wait OKAY.

A data phase that was open when the reset began, or that opened during it,
ends with the ERROR of cycles 2 and 3. Every transfer whose address phase is
taken before the end of cycle 3 therefore gets a complete two-cycle ERROR and
has no effect. STATUS bit 2 is then set until the synchronized acknowledge has
been low for 128 consecutive fabric cycles. During this hold, reads are
answered after their one wait state, while staging writes and commits wait
and then complete.

4 Requests that meet
====================

The outcome wherever requests meet on one address or resource is given below.
A lookup sees a write when its result is that of the tables after the write.
The last column names the testbench run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Case
     - Outcome
     - Run
   * - A write and one-round lookups
     - There is one point in the order of taken keys such that the lookups
       before it do not see the write and those after it do. Every key whose
       result left before the commit's address phase lies before that point,
       and every key taken after the commit's OKAY lies after it.
     - ``+test=writes``
   * - A two-round lookup and a write between its rounds
     - The result is that of the tables as a whole, either before or after the
       write. At most one write can fall between the rounds.
     - ``+test=writes``
   * - Two commits in a row
     - They take effect in bus order, with their write slots at least the
       write gap apart. Each ends with OKAY only after its own write has been
       made.
     - ``+test=writes``
   * - Staging writes and a commit
     - A held commit stalls the bus, so no other transfer reaches the slave
       and the staged command cannot change under it.
     - by the bus protocol
   * - Lookups and writes after a core reset
     - The memories keep their contents. The root registers are invalid, so
       every lookup misses and returns the default action, which is zero,
       until software writes them again.
     - ``+test=core_reset``
   * - A commit while the core is in reset
     - A commit that starts while STATUS bit 0 reads 0 ends with ERROR after
       two wait states and is not made. Staging writes and reads are answered
       as usual, so a core held in reset never stalls the bus.
     - ``+test=core_held``
   * - A core reset while a commit waits
     - The commit ends with ERROR and its write may or may not have been made.
     - ``+test=core_reset``
   * - A commit as the core leaves reset
     - A commit that starts while STATUS bit 0 reads 0 ends with ERROR and is
       not made. One that starts after STATUS bit 0 reads 1 ends with OKAY.
     - ``+test=core_reset``
   * - A core reset alone in mid-traffic
     - key_ready is low from the third rising edge of core_clk after
       core_rst_n falls (the fourth if the first synchronizer flop resolves
       late). res_valid is low from the fourth to the eighth edge, depending
       on the delay of core_rst_n to the east region (one edge later if a
       first synchronizer flop resolves late). Results that leave
       before then are correct results of keys taken earlier. No key taken
       before the reset gives a result after res_valid has fallen. The bus
       goes on as in the two cases above.
     - ``+test=core_reset``
   * - key_valid held high across a core reset
     - A key taken before key_ready falls is dropped. While key_ready is low
       nothing is taken, and the key still offered is taken at the first edge
       at which key_ready is high again.
     - ``+test=core_reset``
   * - A one-cycle pulse on core_rst_n
     - It is a full core reset. key_ready stays low for at least 16 core_clk
       cycles after the pulse, a waiting commit always ends with ERROR, and
       no later commit is acknowledged by a command from before the pulse.
     - ``+test=core_reset``
   * - The first cycle after a core reset
     - The key taken at the first edge at which key_ready is high gives its
       result with the timing of section 2.2. A commit that starts in the
       first cycle in which STATUS bit 0 reads 1 ends with OKAY and is made.
     - ``+test=core_reset``
   * - A fabric reset alone in mid-traffic
     - Keys and results are not affected. A commit whose data phase was open
       ends with ERROR (section 3.5), and its write may or may not have been
       made. A staging write whose data phase was open also ends with ERROR
       and leaves its register as it was. STATUS bits 1 and 31:16 are
       cleared, and the staging registers keep their contents.
     - ``+test=fabric_reset``
   * - The first cycle after a fabric reset
     - As in section 3.5. An address phase taken in the first two cycles gets
       ERROR and has no effect. From the third cycle a read returns its
       register, and a staging write or commit waits for the hold and then
       completes.
     - ``+test=fabric_reset``
   * - Both resets together
     - The core stays in reset until the fabric's commit request is low, and
       each side then behaves as after its own reset.
     - every run (start)
   * - A round-two lookup, a write and a key in one slot
     - The round-two lookup takes the slot, then the write, then the key. The
       others wait, which shows as a later result (section 2.2) or as more
       wait states on the commit.
     - ``+test=random``
   * - Two matching rules with equal rule numbers
     - Either may be reported. The rule number and the action are the same.
     - ``+test=random``

5 Search partition
==================

5.1 Ports
---------

``pcl_search`` has the ports listed below. Every output comes from a register,
so no path passes combinationally through a partition. The pin sides are given
in *Anshan-PCL Specification*, section 9.3.

================  ===  =====  ==============  ========================================================================
Port              Dir  Width  Clock           Description
================  ===  =====  ==============  ========================================================================
core_clk          in   1                      core clock
core_srst_n       in   1      core_clk        synchronous reset from the west, active low
east_srst_n       out  1      core_clk        core_srst_n after one register, to the next partition or the east region
scan_en           in   1      static in func  scan shift enable and clock-gate test enable
test_mode         in   1      static          SRAMs disabled
scan_in           in   16     core_clk        scan chain inputs
scan_out          out  16     core_clk        scan chain outputs
west_slot_valid   in   1      core_clk        slot bus from the west (section 5.2)
west_slot_kind    in   2      core_clk
west_slot_part    in   4      core_clk
west_slot_tree    in   4      core_clk
west_slot_tag     in   16     core_clk
west_slot_target  in   3      core_clk
west_slot_index   in   13     core_clk
west_slot_data    in   384    core_clk
east_slot_*       out         core_clk        slot bus to the east, widths as west_slot_*
west_res_hit      in   3      core_clk        three result fields from the west (section 5.3)
west_res_rule     in   39     core_clk
west_res_tree     in   3      core_clk
west_res_otag     in   39     core_clk
west_res_ovalid   in   3      core_clk
east_res_hit      out  4      core_clk        four result fields to the east
east_res_rule     out  52     core_clk
east_res_tree     out  4      core_clk
east_res_otag     out  52     core_clk
east_res_ovalid   out  4      core_clk
east_res_valid    out  1      core_clk        the partition's own slot is a lookup
east_res_round2   out  1      core_clk        that lookup is in round two
east_res_tag      out  16     core_clk        tag of that lookup
east_r2_valid     in   1      core_clk        round-two request from the east
east_r2_mask      in   4      core_clk        partitions that search in round two
east_r2_tree      in   4      core_clk        tree each of them searches
west_r2_valid     out  1      core_clk        round-two request to the west, after one register
west_r2_mask      out  4      core_clk
west_r2_tree      out  4      core_clk
================  ===  =====  ==============  ========================================================================

5.2 Slot bus
------------

A slot is taken by the west-edge register at edge E and leaves on east_slot_*
straight from that register, with the partition vectors shifted as given
below. The fields are shown below.

=======  ======================================================================
Field    Content
=======  ======================================================================
valid    the slot is in use
kind     0 round-one lookup, 1 round-two lookup, 2 write, 3 unused
part     bit 0 for this partition: 4'b1111 in round one, the round-two mask,
         or for a write the one-hot target partition (zero for action and
         default action targets). Sent east as {1'b0, part[3:1]}.
tree     round two, bit 0 the tree this partition searches. Sent east as
         {1'b0, tree[3:1]}.
tag      key tag
target   write target, coded as in TARGET
index    write index, coded as in TARGET
data     a lookup's key in bits 311:0 with zero above, or a write's data
=======  ======================================================================

5.3 Result chain and relay
--------------------------

A result field is hit, rule, tree, otag and ovalid (*Anshan-PCL
Specification*, section 2.1). On west_res_* field f uses bit f of hit, tree and
ovalid and bits 13f + 12:13f of rule and otag, and east_res_* has the same
layout with four fields. The chain register takes the partition's own field
for the slot taken at E into field 0 at edge E + 24, and at the same edge the
west fields 0 to 2 into east fields 1 to 3. The header east_res_valid,
east_res_round2 and east_res_tag comes from the partition's own slot pipeline.
A masked-out partition in round two reports hit 0, and ovalid is 0 in round
two. Partition 0's west_res_* are tied to zero at the top.

The relay takes east_r2_* into one register in the east strip, which drives
west_r2_*. Bit k of the mask and tree belongs to partition k.
