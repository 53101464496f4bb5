.. ============================================================================
.. t1_top_trial_placement.rst : first top placement
.. ============================================================================

###########################
T1: first top placement
###########################

The top was placed at commit 885c379 with the partitions as hard macros from
their placed views. Worst setup slack at SS was -136.2 ps. The failing paths,
from the flow's path report:

==============================  ===============  ===============
Path                            T1 (ps)          T2 (ps)
==============================  ===============  ===============
relay into dispatch             -136.2           +66.5
east end write decode           -117             +163.0
chain into the east end         -31.5            +33.9
slot hop (partition views)      -61.1            +238.5
chain hop (partition views)     -26.3            +224.9
key input                       +97              +74.6
result output                   +76              +60.9
AHB in / out                    +259 / +383      +329.3 / +323.8
==============================  ===============  ===============

Both main failures had logic right after a whole partition pitch of wire.
Partition 0's relay register sat at its east edge, so its output crossed the
partition and then drove the slot selection in dispatch. The east end decoded
action writes straight from partition 3's slot wires. The fixes were to place
the relay register beside the west_r2 pins (LR-01, R unchanged) and to
register the slot at the east end before decoding (LR-02, the write still
reaches the action stage at D + 32). Run T2 was made with both. The hop
figures of T1 used older partition views, so that row of the comparison is
rough.
