.. ============================================================================
.. s20_memory_power.rst : whole runs on memory power at its Liberty views
.. ============================================================================

###############################################################
S20 to S23: memory power as the specification states it
###############################################################

The specification takes each 256x128 bank at 3.5 mW, each 128x64 bank at
1.5 mW and each 2048x39 bank at 4 mW for IR analysis. Its limits of release
1.0 set these figures as ``power.macro_mw``, which the sign-off command's
power run adds to each memory's own Liberty power, so runs S11 to S19 took
every rule bank at 7.53 mW, every node bank at 5.53 mW and every action bank
at 8.03 mW. The memories' Liberty views alone give about 4.03 mW per bank on
the workload, at or above each of the specification's figures. The limits
of both levels now set no ``power.macro_mw`` and are otherwise unchanged
(commit ac26bfe); the specification states the analysis condition in its
IR section (section 13.9), with the table of bank power that
``make macro-power-summary`` writes from these runs.

1 What was run
==============

At commit ac26bfe, in a fresh clone whose ``build`` folder was empty::

    make -j 3 --output-sync=target signoff-anshan_pcl_r2 THREADS=4 \
        SIGNOFF_FLAGS="-j 10 --record"

That target builds every level and revision to GDS and runs the four whole
runs one after the other, each top after its own revision's partition, as
the levels check needs; it leaves out the own checks, which read the IR
power summaries that these runs rewrite. make started at 13:05 UTC; the
partition's GDS was written at 13:09 and the top's at 13:18. The runs, by
the times of their folders' first file and of ``report.json``: S20
(partition, 13:10 to 13:36, beside the top's build), S21 (top, 13:37 to
15:01), S22 (partition of revision 2, 15:01 to 15:36) and S23 (top of
revision 2, 15:36 to 16:49); a CI run shared the machine from 15:10 to
16:05. The four GDS files are byte for byte those of
release 1.0 (SHA-256 cc8d683f455fddd0, c914ae9426ab832d, be72306e1cb96fcf,
60ae0c7b4999022c), so every change of figure below comes from the limits.
The pending row ``anshan_pcl*:ir`` was removed before the runs (commit
ac26bfe), because the top's drop under the command's load model is linear
in the partitions' current, which was to fall by two fifths.

2 Power and IR drop, before and after
=====================================

Before: S15 and S16 (release 1.0, revision 1) and S18 and S19 (revision 2),
on the limits with ``power.macro_mw``. After: S20 to S23.

==========================  ===============  ===============  ===============  ===============
Figure                      Rev. 1 before    Rev. 1 after     Rev. 2 before    Rev. 2 after
==========================  ===============  ===============  ===============  ===============
Partition power             238.63 mW (S15)  142.63 mW (S20)  238.64 mW (S18)  142.64 mW (S22)
Partition IR, VDD           0.61%            0.609%           0.61%            0.609%
Partition IR, VSS           0.69%            0.689%           0.69%            0.689%
Top power                   999.11 mW (S16)  599.1 mW (S21)   999.13 mW (S19)  599.13 mW (S23)
Top IR, VDD                 2.4511%          1.4651%          2.4511%          1.4651%
Top IR, VSS                 2.6609%          1.5904%          2.6609%          1.5904%
Top verdict                 OPEN (ir)        PASS             OPEN (ir)        PASS
==========================  ===============  ===============  ===============  ===============

A partition's 32 banks draw 129.0 mW of its 142.6 mW; the top's four action
banks 16.1 mW, and its cells 12.5 mW. The top's total is its own 28.6 mW
and four partitions at their own run's power. The top's drop fell by 40.2%
(VDD) and 40.2% (VSS), the fall of the partitions' power, 40.2%: the
analysis is linear, and its worst points are still the partitions' centre
line nodes (``u_part3`` at 1112.81, 138.62 um on VDD, ``u_part0`` at
223.33, 138.24 um on VSS). The partition's own drop did not move: its worst
points are clock leaf buffers (``clkbuf_leaf_126_core_clk`` on VDD,
``clkbuf_leaf_169_core_clk`` on VSS), where the drop is mostly the buffer's
own current in the rails.

The ir check's report lines::

    S20  drop/VDD  0.60943 % (at most 0.75), 4.27 mV at clkbuf_leaf_126_core_clk (27.432, 83.97)
    S20  drop/VSS  0.68943 % (at most 0.75), 4.83 mV at clkbuf_leaf_169_core_clk (255.042, 254.34)
    S21  drop/VDD  1.4651 % (at most 2.25), 10.3 mV at u_part3 (1112.81, 138.624)
    S21  drop/VSS  1.5904 % (at most 2.25), 11.1 mV at u_part0 (223.326, 138.24)

S22 and S23 read the same lines as S20 and S21, to the last digit.

3 Stacked drop
==============

The partition is signed off against 0.75% and the top against 2.25%, so
that the two add within the 3% of each rail (specification, section 10).
The sums below add each level's worst point, which lie in different places,
so they are upper bounds.

==========  =========  =========  ========  =========  ========  =====
Rail, rev.  Partition  Top,       Sum (a)   Top, own   Sum (b)   Limit
            sign-off   sign-off             check
==========  =========  =========  ========  =========  ========  =====
VDD, 1      0.609%     1.465%     2.075%    0.76%      1.37%     3%
VSS, 1      0.689%     1.590%     2.280%    0.78%      1.47%     3%
VDD, 2      0.609%     1.465%     2.075%    0.76%      1.37%     3%
VSS, 2      0.689%     1.590%     2.280%    0.78%      1.47%     3%
==========  =========  =========  ========  =========  ========  =====

Sum (a) adds the two sign-off figures (S20 and S21, S22 and S23); sum (b)
adds the partition's sign-off figure and the top's own check. Both are
within 3% on both rails. On the limits of 1.0, sum (a) was 3.06% and 3.35%
and sum (b) 1.37% and 1.47% (``ir_stack.rst``). The own check's figure did
not move, because its worst point is a top cell beside the action banks,
under which no partition current flows.

4 Own IR check
==============

The own check ``anshan_pcl_ir_spread`` took the action banks at the 4 mW
of ``power.macro_mw`` from the limits, which no longer hold it. It now takes
each bank at its own power in the sign-off run: ``make ir-power-summary``
writes a ``bank`` row for each of the four with its box and power, and the
check's session powers the bank of that name and fails on a bank with no
row (seen: a summary with ``u_east.g_bank[2]`` renamed stopped both
sessions with "has no row in the power summary", and the check failed).
Written again from S20 and S21, and from S22 and S23 for revision 2, the
check reads 0.76% on VDD and 0.78% on VSS at both revisions, as before: its
worst point is the clock buffer of action bank 1 (1297.3, 220.9 um), whose
drop is its own current. Lumped over one tile a partition it reads 1.51%
and 1.59%, beside sign-off's 1.47% and 1.59%. The fault case (bumps of the
west 50 um alone) still fails.

5 Flat timing, read with these runs
===================================

The own flat-timing check times every view, the levels alone included, on
the flow's own extraction of the final layouts, not on sign-off's. Its
revision-2 line at func SS reads "partition alone -0.2" on
``east_res_tag[2]``, where S22 gives the partition +7.3 ps of setup: that
column is the flow's SPEF, and the flat view, +4.8 ps, is met. The check
now prints a NOTE line naming the parasitics of its views and labels the
levels' figures "alone" (commit 8fd7d6d; its output above was read in a CI
run from a clean clone of 1c1bfef).

6 Not run
=========

The own checks of ``make signoff`` were not run as part of this target.
They ran afterwards in the same clone and build folder, with the two IR
power summaries written from these runs (section 4) and the memory-power
make target copied in, by ``make -j 3 -o signoff-pcl_search -o
signoff-anshan_pcl -o signoff-pcl_search_r2 -o signoff-anshan_pcl_r2
signoff THREADS=4``, which held the four whole runs back: every own check
passed (flat timing at both revisions, IR with the partitions' current
spread at both revisions, clock skew and insertion, macro pin access,
channel overflow, hold cells, scan shift, four-state reset, and each
level's equivalence), and the target printed its closing line. The flat
check's NOTE line came later (8fd7d6d) and was not in that clone; CI ran
it. Release 1.1, ``make signoff`` from a clean clone with ``--release``,
has not been run.
