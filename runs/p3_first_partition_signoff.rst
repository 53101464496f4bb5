.. ============================================================================
.. p3_first_partition_signoff.rst : first whole sign-off run of the partition
.. ============================================================================

####################################
P3: first whole partition sign-off
####################################

Run P3 took the partition to GDS with the changes that followed P2: the
near side of the result chain and relay got 30 ps more of the hop, the
registers beside near-side pins became SLVT scan flops, a repair stage on the
extracted routed database was added, and the routed DEF was streamed to GDS.
The flow's own timer then read +0.4 ps setup and +4.1 ps hold. The working
tree was that of commits 3ec2e9b and 93be472, and ``signoff run`` was made
in full (``-j 6``, 66 minutes while other jobs shared the machine).

The verdict was SIGNOFF FAIL, with 23 checks passed, among them lvs, drc,
routing, grid, ir, power, clocks, sdc, constrained, exceptions, equiv, rtl,
coverage and mutants. The failures were::

    FAIL  structure    fail constant_output: east_slot_part[3], east_slot_tree[3]
    FAIL  electrical   fail slew/func/SS: 29 pins over; worst rebuffer15350/A 0.3655 ns (at most 0.32)
                       fail port_buffers: 11 ports meet logic with no buffer or pad between:
                       core_srst_n, east_r2_mask[0], ...
    FAIL  slack        fail setup/func/SS: -0.006611 ns, west_slot_data[225] to edge_data[225];
                       102 of 30529 endpoints miss
    FAIL  gatesim      fails from seed3, ones: pcl_key_buffer.sv:80: pointer_one_hot
    ERROR record       runs/signoff.csv has no row for pcl_search

Diagnosis and fixes:

* The top bit of the shifted per-partition vectors is 0 by design. It is
  listed under ``[[allow]]`` with its reason.
* The slew misses are on a key fan-out tree that routing lengthened. The
  routed repair stage now runs ``repair_design`` first.
* Inputs were not buffered, only outputs. Every input that switches now gets
  a port buffer at global placement.
* The setup miss is on near-side slot inputs. Hold repair before routing had
  made their port buffers delay cells (76 ps at SS), and the flow's session,
  with both corners loaded, chose a reference register 7 ps earlier than
  sign-off, which loads one corner a session. The repair on the routed
  database was split into a setup stage with only SS loaded and a hold stage
  with only FF loaded, and the setup stage makes such port buffers plain
  again where setup needs it.
* The assertions judged registers before the first reset. Each now waits
  until the reset was high ten samples earlier.
* Of the 571 registers swapped to SLVT, repair had sized 387 back to RVT,
  because flops are RVT in its cell list. They are now kept by
  ``set_dont_touch``.

==========================  =============  ==================================
Item                        P3             Following runs
==========================  =============  ==================================
setup at SS (sign-off)      -6.6 ps        P4 to P6 in the runs table
hold (sign-off)             +5.3 ps
SLVT port registers kept    184 of 571     571 of 571
slew misses at SS           29             0 expected after repair_design
==========================  =============  ==================================

Not judged in P3: levels and goals (nothing to judge at this level). The
build folder was rewritten for a few minutes by a second make of stages 2
to 12 at another thread count, so the database may mix two runs; the
figures above are those that sign-off read.
