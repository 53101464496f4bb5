.. ============================================================================
.. release_1_0.rst : make signoff from a clean clone, for release 1.0
.. ============================================================================

##########################################################
Release 1.0: make signoff from a clean clone (S15 to S19)
##########################################################

This record gives the run of ``make signoff`` on which release 1.0 rests:
every level and revision rebuilt from the committed files in an empty build
folder, judged whole by the sign-off command, and the project's own checks.

1 What was run
==============

At commit 1501d63, in a fresh clone whose ``build`` folder was empty::

    make -j 3 --output-sync=target signoff THREADS=4 SIGNOFF_FLAGS="-j 8"

It started at 01:51 UTC. make built the partition, the top and revision 2 of
both to GDS (by 02:14), ran every own check of the target, and then the
whole sign-off runs one after the other, as the Makefile orders them: S15
(partition), S16 (top) and S17 (partition, revision 2). The runs were made
without ``--record``, so that the command's record check compared every
main figure with ``runs/signoff.csv`` as committed (the figures of S11 to
S14).

S17 failed at 04:48: size, equiv, gatesim and record could not run, because
``build/pcl_search_r2/1_synth.v``, the run's ``files.synth``, did not exist.
No make target of ``make signoff`` built it; in earlier build folders it had
come from CI's equivalence check of revision 2. Commit a50bc1d makes it a
prerequisite of ``pcl_search_r2`` and of the run's target, and changes
nothing else. The clone was brought to a50bc1d and make went on in the same
build folder::

    make -j 3 --output-sync=target -o signoff-pcl_search -o signoff-anshan_pcl \
        signoff THREADS=4 SIGNOFF_FLAGS="-j 8"

``-o`` keeps make from repeating S15 and S16. make synthesised revision 2's
RTL (the same netlist, byte for byte, as the one S13 judged), rebuilt no
layout, ran the own checks again, and then S18 (partition, revision 2) and
S19 (top, revision 2). It ended at 07:11 UTC, with the target's closing line
("signoff: both levels of both revisions and the own checks have run").

``make -j 2 handoff THREADS=4`` ran in the same clone at 1501d63 between S15
and S16 (3 minutes). CI ran from a clean clone with an empty HOME at 1501d63
(54.5 minutes) and at a50bc1d (55 minutes), each while whole runs shared the
machine.

2 Layouts
=========

The four final layouts built from the empty folder are the same files, byte
for byte, as those that runs S11 to S14 judged: ``cmp`` finds no difference
in the top's DEF or in any of the four GDS files. The GDS files' SHA-256
(first 16 digits), as in the hand-off manifest:

==============  ==========  ==================
Level           Revision    GDS SHA-256
==============  ==========  ==================
pcl_search      1           cc8d683f455fddd0
anshan_pcl      1           c914ae9426ab832d
pcl_search      2           be72306e1cb96fcf
anshan_pcl      2           60ae0c7b4999022c
==============  ==========  ==================

3 Whole sign-off runs
=====================

Each run was compared, figure by figure, with the closure run of the same
level and revision (``report.json`` of both).

==========  ==========  =======  =================  ===============================================
Release     Level       Rev.     Closure run        Result
run
==========  ==========  =======  =================  ===============================================
S15         pcl_search  1        S11                SIGNOFF PASS, 29 passed (record among them);
                                                    every figure equal to S11's but the bench's
                                                    simulation time: setup +5.9 ps, hold +1.3 ps,
                                                    IR 0.69%, 238.63 mW, mutants 30 of 30 and
                                                    19 of 20, die 73,106.6 um²
S16         anshan_pcl  1        S12                SIGNOFF OPEN, 29 passed; open: ir (2.4511% VDD,
                                                    2.6609% VSS, the tool row); every figure equal
                                                    to S12's but the simulation time: setup
                                                    +5.3 ps, hold +2.9 ps, port skew 21.4 ps, clock
                                                    skew 29.6 ps, 999.11 mW, mutants 30 of 30 and
                                                    18 of 20, die 378,229.9 um²
S17         pcl_search  2        S13                FAIL: size, equiv, gatesim and record could not
                                                    run (no files.synth); 26 passed
S18         pcl_search  2        S13                SIGNOFF PASS, 30 passed; frozen with 48 cells
                                                    added and none moved; setup +7.3 ps, hold
                                                    +1.3 ps, 238.63 mW; mutants 30 of 30 and 19 of
                                                    20, where S13 read 28 of 30 (see below); every
                                                    other figure equal to S13's but the
                                                    simulation time
S19         anshan_pcl  2        S14                SIGNOFF OPEN, 30 passed; open: ir (the figures
                                                    of S16); levels passing on S18; every figure
                                                    equal to S14's but the simulation time, the
                                                    power of 999.13 mW among them
==========  ==========  =======  =================  ===============================================

Mutants of revision 2's partition: S13 read 28 of 30 over all modules, S18
30 of 30, on the same RTL and draw. The two mutants that survived in S13
(numbers 15 and 34, both in the prefix-length count of lane 3 and lane 5)
are caught in S18 by the run ``+test=compares``. S13 was started by hand
from a clone that shared an earlier build folder, in which revision 2's
patched bench dated from before the bench's prefix-length sweep and
threshold-bit keys; only make patches the bench again, and make was not run
for it before S13. From the empty folder make patched the current bench,
which is what S18 judged. S13's figure was therefore that of the older
bench, not of the committed one. S14, the top of revision 2, read the same stale
bench; S19, on the current one, gives every figure of S14 (the workload's
power included), so the IR own check's summary of revision 2, written from
S13 and S14, stands.

4 Own checks
============

Every own check in ``make signoff`` passed, at 1501d63 and again at a50bc1d,
with the figures that the README gives:

- Flat timing across the levels: revision 1 +2.6 ps setup (func SS) and
  +5.3 ps hold (func and shift FF); revision 2 +4.8 ps and +5.3 ps.
- Top IR drop with each partition's current spread over 26 tiles, revision 1
  and revision 2: 0.76% VDD and 0.78% VSS (lumped: 2.53% and 2.66%).
- Clock skew among registers: partition 40.6 ps at SS, top 25.6 ps (limit
  60 ps); the top's port registers within -12.0 to +6.1 ps of the mean.
- Macro pin access 7,504 of 7,504 (partition) and 4,372 of 4,372 (top);
  channel overflow 0 in 31 and 7 channels; hold cells 6.9% of the
  partition's cells.
- Scan shift through 16 and 17 chains; no control output unknown after
  reset on the RTL and both netlists.
- Equivalence of each level's final netlist with its RTL (the partition's
  register by register, the top's with registers free).

5 Not run
=========

- The command's release bars (``--release``) were not applied: with them an
  open item fails the run, and the top's IR row is open at both revisions.
- Revision 2's own equivalence, route and scan checks are not part of
  ``make signoff``; they ran in CI at both commits.
- ``make signoff`` did not run again from an empty folder at a50bc1d (it
  takes about four hours); the layouts and every other input of S18 and S19
  are the ones built from the empty folder at 1501d63, and a50bc1d changes
  only a make prerequisite.
