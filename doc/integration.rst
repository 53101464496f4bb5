.. ============================================================================
.. integration.rst : notes for placing the block on the chip
.. ============================================================================

##############################
Anshan-PCL Integration Notes
##############################

1 Block
=======

``anshan_pcl`` is a hard block of about 1,376 x 275 um that classifies one
packet key per core clock cycle, and its LEF gives the exact outline. The chip
places it twice, once per packet pipeline, from one master. Its function,
floorplan and budgets are given in *Anshan-PCL Specification*, and its ports,
registers and protocols in *Anshan-PCL Interface*.

2 Placement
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

3 Pins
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
East              res_valid, res_tag, res_hit, res_rule,            whole edge        70
                  res_action
North             none                                                                0
================  ================================================  ================  =====

4 Clocks
========

core_clk enters at the middle of the south edge and fabric_clk in the group at
the west end of that edge. The two are asynchronous and need no phase
relation, and the copies need no relation between their clocks. The block
contains its own clock trees. Inside it, core_clk feeds the four partitions
through a short balanced feed of their own, and the top's registers through
a separate tree delayed to the partitions' registers, about 0.64 ns at SS
from the pin (run T5 in the block's runs). Its timing takes each clock as
ideal at its pin with the uncertainty of *Anshan-PCL Specification*, section
11.1, which must also cover the jitter of the chip's clock sources.

The key and result ports of a copy are synchronous to its core_clk and the AHB
ports to its fabric_clk, with the port budgets of *Anshan-PCL Specification*,
section 11.2. The consumer must take a result in every cycle, because the
result port has no back-pressure.

5 Bumps and power
=================

The block is fed from flip-chip bumps at a 50 um pitch for each rail over its
whole area, about 150 bumps per rail. Its M9 straps lie under the bumps, and
its IR analysis places a source at every bump, so the top level's share of the
IR-drop limit (*Anshan-PCL Specification*, section 10) holds only with every
bump present. The macro power used for that analysis is given in section 13.9
of the same document. The standard-cell power follows from the first synthesis
and the workload activity and is not known yet.

6 Resets
========

core_rst_n and fabric_rst_n are active low. They may be asserted at any time
and for any length, including a single cycle, and released at any time,
because each is synchronized inside the block for both assertion and release.
The logic resets on clock edges, so both clocks must run while a reset is
asserted and when it is released. The core leaves reset only when the fabric's
commit request is low, so fabric_clk must run for the core to leave reset. At
power up both resets must be asserted together.

A core reset alone leaves the AHB slave running, and a fabric reset alone
leaves lookups running. After a core reset software must write the root
registers and the default action again, while the other tables keep their
contents.

7 Test
======

The chip's test controller drives scan_en, test_mode and the 17 scan chains of
each copy, which are described in *Anshan-PCL Specification*, sections 6 and
8. In operation scan_en and test_mode must be 0. Functional operation and scan
shift are the only timed modes, so capture is not timed at speed. In test mode
the reset pins drive the resets directly, so the tester controls them, and
every SRAM enable is forced low. The block contains no memory test logic, and
its SRAMs are reached only through the functional path.

8 Hand-off views
================

The views handed over for each revision are listed below. Revision 2, the
``r2`` variant, adds the meaning of the rule word's spare bit to revision 1.
The Makefile builds every view from a clean checkout.

===============  ==========================================  ===========================
View             anshan_pcl                                  pcl_search
===============  ==========================================  ===========================
GDS              merged layout, partitions included          contained in the top's GDS
LEF              abstract with pins and blockages            abstract
Liberty          timing model at the SS and FF corners       timing model
Netlist          routed Verilog netlist                      routed Verilog netlist
SPEF             extracted parasitics                        extracted parasitics
SDC              constraints for func and shift              constraints for func and
                                                             shift
===============  ==========================================  ===========================

The views of revision 2 are built by ``make pcl_search_r2`` and ``make
anshan_pcl_r2_final``. The partition's LEF is the same as in revision 1, since
the change moves no pin and no existing cell, and its timing views are written
anew from the ECO database. The top of revision 2 has revision 1's placement,
routing, netlist and SPEF, and its GDS holds the revision-2 partition.

The SRAM views are typical only and carry a 10% derate, so timing figures that
depend on them are estimates. The sign-off status of each level is stated in
the README.
