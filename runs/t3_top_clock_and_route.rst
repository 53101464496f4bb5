.. ============================================================================
.. t3_top_clock_and_route.rst : top clock structure, first routing and GDS
.. ============================================================================

##############################################
T3: top clock structure, first routing and GDS
##############################################

The first clock tree of the top (working tree ahead of 3ec2e9b) put the
top's 14,641 registers and the four partition clock pins on one tree. The
partition views carry the partitions' own latency (about 380 ps at SS,
from their ``max_clock_tree_path`` tables), and the tree builder balanced
the partitions' registers against the top's by making the whole tree deep::

    [INFO CTS-0901]  Latency 425.1 - 846.6 ps, skew 421.4 ps
    partition pin u_part0/core_clk arrival 446.4
    top registers 15131 ... median 883.2
    worst slack min -95.55, tns min -38518.27

At 855 ps of insertion the 5 % derates gave up to 90 ps between branches
that split near the root, and hold repair stopped at its buffer limit after
9,745 cells. The worst hold path also ended on an action bank, whose clock
pin had been joined to a register's leaf net 157 ps away at FF.

The clock structure was changed (commit 0c2fb4a, ``flow/anshan_pcl/cts.tcl``):

* the partition clock pins and the action bank clock pins leave the clock
  net, and the tree builder builds the register trees alone;
* the partitions get a feed of their own from a root buffer at the clock
  pin, a trunk buffer each way and one buffer between each pair of
  partitions;
* delay buffers go in at the root of whichever side is earlier until the
  top's mean register arrival is within half a buffer of the partitions'
  (757.3 against 770.5 ps at SS, read from the view and the pin arrivals);
* each action bank gets a clock buffer beside its pin;
* the top's chain segments are reordered by clock leaf, which cut the shift
  paths between leaves from 11,287 to 2,421.

Hold repair after the tree then added 3,040 cells. After detailed routing
setup was -63.7 ps; the routed repair at SS brought it to +11.2 ps, and the
hold stage with both corners read -1.4 ps setup and +5.3 ps hold. The top
was streamed to GDS with the partition's own GDS.

Runs T4 and T5 followed with the partitions of P9 and P10. In T4 the routed
hold stage left two action bank ``we_in`` pins 6.5 ps short of hold after
its wires were extracted; a hold margin of 15 ps at the top made it worse
(-7.2 ps, and setup -4.7 ps), so the margin stayed at 5 ps. T5 (commit
c719b53) reads -0.9 ps setup at SS on the key tag inputs and +1.2 ps hold.
The own checks on T5, in the CI run of that commit, gave:

=================================  ===============================================
Check                              Result
=================================  ===============================================
macro pin access                   4,372 of 4,372 pins (banks and partitions)
channel overflow                   0 in the 7 channels
scan shift simulation              17 chains, 480 to 4,191 flops, pass
four-state reset simulation        no control output unknown after reset
register clock at SS               632.9 / 642.1 / 657.1 ps, skew 24.2 ps
partition clock pins at SS         206.0 to 221.4 ps
action bank clock pins at SS       721.9 to 727.2 ps
flat timing                        -1.8 ps on key_ready at SS, all else met
=================================  ===============================================

The balance was struck on the clock tree stage's wire estimates (722.2 ps
for the top's registers against 731.7 ps for the partitions'). After
routing the top's registers read 642.1 ps and the partitions' about 594 ps
(pin arrival and the view's 380 ps), so the top's registers now lag by
about 48 ps at SS. The hops into and out of the partitions still meet
timing, but the balance should be checked on extracted wires.

The action banks are clocked about 80 ps after the registers at SS, since
each bank's buffer is fed from a leaf net up to 90 um away; setup into the
banks gains and their hold inputs are padded. The top's whole sign-off run
is S4.
