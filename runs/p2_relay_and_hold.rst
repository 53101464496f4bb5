.. ============================================================================
.. p2_relay_and_hold.rst : relay move, hop hold budgets, chain reorder
.. ============================================================================

############################################
P2: relay move, hop hold budgets and chains
############################################

Run P2 (commit 778855f) took the fixes of P1 and T1 into the partition:

* relay registers beside the west_r2 pins (LR-01);
* hop minimum input delays of 70 ps on the near side and -100 ps on far-side
  outputs, the least that the driving partition guarantees;
* each chain reordered by clock leaf after the tree, keeping its flops and
  ends (leaf changes along the chains 7,331 to 1,524);
* hold repair only on endpoints that miss hold (a repair pass had spent 4,013
  cells on 437 endpoints that already met it);
* a setup-only false path from scan_in in the functional mode, where scan_en
  holds SI out of use. Hold stays checked there.

==================  ================  ================
Stage               P1 setup / hold   P2 setup / hold
==================  ================  ================
clock tree          -39.7 / -56.8     -32.3 / +10.1
global route        -68.9 / -47.7     -31.4 / +5.2
detailed route      -72.6 / -47.5     -17.6 / -9.6
hold cells          10,600            2,452
==================  ================  ================

The partition now has 43,274 cells, 13% SLVT, 61.0% utilization placed and
61.9% after global routing, no overflow and no router markers. The remaining
setup miss (138 endpoints) is on the east_res outputs: the gated chain
registers' clock arrives about 35 ps late at SS, and the 150 ps near-side
budget must cover clock-to-output, an inverter and the port buffer (117 ps).
The hold miss (9 endpoints) is on far-side east_slot and west_res paths, 10
to 15 ps worse after extraction than at global routing. Both stand in
signoff/pending. The top placed at +30.1 ps (T2). The early sign-off of both
levels passes (lock, placement, sdc, constrained, exceptions).

Not run: the full sign-off, IR drop, scan shift simulation, timing views from
the routed partition.
