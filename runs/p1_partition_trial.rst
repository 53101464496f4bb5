.. ============================================================================
.. p1_partition_trial.rst : first partition placement and routing
.. ============================================================================

#######################################
P1: first partition placement and route
#######################################

The partition was synthesized at full size (LANES = 8: 33,694 cells, 13,101
flops), placed on the planned floorplan and taken through the clock tree and
routing at commit 4a4d1ec.

At placement, with ideal clocks and 5% OCV at SS, the worst slack was +11.8 ps
against the target of -35 ps. The paths of the review were all positive:

================================  ==========
Path                              Slack (ps)
================================  ==========
dispatch bus in / out             +54.4 / +29.3
result chain in / out             +60.6 / +13.7
relay in / out                    +71.8 / +50.1
reset in / out                    +58.3 / +60.1
bucket address (DR-12)            +69.0
branch decision                   +85.2
node read                         +25.7
================================  ==========

Two placement causes were found on the way and fixed in the floorplan: hop
registers left up to 140 um from their pins inside strip fences (-130 to
-190 ps), and output nets without a port buffer (550 ps edges). Abutted rule
banks left 24 M4 spacing markers at their joins; a 0.96 um gap in each stack
removed them.

After the tree, timing fell to -72.6 ps setup and -47.5 ps hold at detailed
routing, and hold repair added 10,856 cells against a budget of about 2,000
(DR-14). Reading the hold paths showed two causes. The hop inputs had a
minimum input delay of 0, so the west-edge registers needed delay cells inside
a setup window of about 54 ps. About 5,100 cells sat on scan SI pins, because
the chains were stitched by location before the tree existed and crossed clock
leaves 7,331 times. Both were addressed in run P2. Routing ended with no
markers and no global-route overflow.
