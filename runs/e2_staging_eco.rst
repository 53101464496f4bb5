.. ============================================================================
.. e2_staging_eco.rst : staging loads held in fabric reset, routed ECO
.. ============================================================================

################################################
E2: staging and read-data loads by routed ECO
################################################

Run E2 (30c40b4) mended the AHB-Lite slave on the routed top T11, by
``make anshan_pcl_final`` with THREADS = 4. Both revisions take it, because
the top of revision 2 is the routed top of revision 1 around the revision-2
partition.

1 Fault
=======

A staging write whose address phase the slave took after fabric_rst_n fell,
but before the reset had passed the slave's synchronizer and two flops,
ended with the post-reset ERROR and still loaded its register. The write
enable was decoded from the state and the post-reset hold alone. At the
edge at which the slave's reset was already low, a DECODE state holding a
staging write (or a HOLD state about to complete one) loaded DATAn or
TARGET while the state went to RESET. Software that believes the ERROR keeps
a wrong copy of the staging registers, which survive the reset by design.

The bench's staging sweep (``+test=fabric_staging``, 178e5b1) moves the fall
of fabric_rst_n across a staging write's address phase in quarter cycles,
for DATA3, DATA10 and TARGET. Since 745cf29 the ``fabric_reset`` run ends
with it, because the sign-off command allows at most 12 runs and revision
2 already has 12. On the RTL before the mend the sweep failed 12 of 75
cases, all with the fall 1.15 to 1.90 fabric cycles before the address
phase, as below, and the ``fabric_reset`` run fails with the same 12.

.. code-block:: text

   ERROR 2652.312 ns [fabric_staging] DATA3 reads 71460f9a after a write of 71460f9a over
     8eb9f065 that ended in ERROR, expected 8eb9f065, reset at -1.90 fabric cycles from
     the planned address phase, 2 cycles long
   STAGING 75 cut writes: ERROR with the data phase open 16 DATA and 8 TARGET, OKAY 34
     DATA and 17 TARGET, 24 held
   BENCH FAIL 12 errors

2 Mend
======

In ``rtl/pcl_ahb_slave.sv`` the staging write enable and the load of hrdata
are gated with the slave's synchronized reset. These are the two loads of
registers without a reset that leave a state that the reset ends. The
address register is left as it is, because nothing reads it before the next
address phase loads it again. With the mend the sweep passes (the same 75
cases, 24 ERROR and 51 OKAY), and so does every run of the bench.

The mutant check of the top (CI run of 4b83ce1) drew the new read-data load
condition stuck at 1, and it survived. ahb_hrdata then loads in every cycle,
but it is defined only in the last cycle of a read that ends with OKAY,
where it holds the same value, so no test at the ports can see it. It is
listed with the other survivors in ``tb/README.rst``, section 5. The srst_n
term of that condition is equally invisible: a read that the reset cuts ends
with ERROR, and its data are not defined.

3 Change on the routed top
==========================

The layout keeps T11. Its synthesis reads a copy of the RTL with
``eco/t11/rtl.patch``, which takes the slave back to its state before the
mend, and this reproduced T11 exactly (the DEF of 15_eco_hold is unchanged).
The stage ``15_1_eco_staging`` (``flow/anshan_pcl/eco_staging.tcl``) then
finds each load enable in the database as the one net that lies in the data
cone of every register of the group, reaches no other register, and is not a
copy of another such net. It ANDs that net with srst_n from the slave's own
inverter of the reset flop, which stands 7.6 um away, and moves every load
behind the new gate. The log shows what was found.

.. code-block:: text

   u_ahb.stage_*: 402 registers, load enable _18536_ from _30798_
   u_ahb.hrdata*: 32 registers, load enable _18201_ from _30463_
   srst_n: _19336_ from _31598_, 7.614 um from the staging enable
   staging: 13 loads of _18536_ moved behind eco_staging_staging_gate
   read: 5 loads of _18201_ moved behind eco_staging_read_gate
   15_1_eco_staging: 2 cells new, moved or resized, 5 nets to route again

A first version placed a new inverter beside the reset flop, 53 um from the
gates. Its long wire through the west region changed the extracted clock
arrival of the port reference register by 0.6 ps and cost the key inputs
1.5 ps of setup in the final stage (+3.3 against +4.7 ps). Taking srst_n
from the existing inverter left the key inputs as they were. The staging
gate is an AND2x4, because an AND2x2 drove its 13 loads with 145 ps of slew.

The table compares the flow's figures of T11 and E2.

=========================================  ================  ================
Figure                                     T11               E2
=========================================  ================  ================
Setup, SS (final stage, SS alone)          +4.7 ps           +4.8 ps
Hold, FF (last routed stage, SS and FF)    +4.8 ps           +4.8 ps
Staging registers, setup and hold          357.4, 16.1 ps    357.4, 16.1 ps
Read-data registers, setup and hold        372.5, 44.9 ps    372.3, 44.9 ps
Cells added, moved, resized, removed       n/a               2, 0, 0, 0
Nets routed again                          n/a               5
Router markers                             0                 0
Gate output slew (staging, read data)      n/a               78.6, 43.6 ps
=========================================  ================  ================

4 Proof and checks
==================

The final netlist of E2 was proved equal to the RTL with the top's registers
free, in 11 s (``make check-equivalence-top``). The netlist from which T11
was laid out is not equal to the RTL (``make check-equivalence-base``, 67 s),
so the proof tells the two apart. ``signoff run signoff/anshan_pcl.toml
--only frozen,equiv`` (output folder of its own) passed both: frozen 5 of 5
against the routed T11 (2 cells added, none moved or removed, 5 nets
rerouted), and equiv with 15,127 of 15,127 registers equal to the synthesis
of the mended RTL.

The own checks on E2 passed with the figures of T11: flat timing at both
revisions (+2.6 ps setup at func SS and +5.3 ps hold at func FF, revision 2
+4.8 and +5.3 ps), the IR drop with the partitions' current spread (0.76% VDD,
0.78% VSS at both revisions), clock skew and insertion, the scan chains (17
chains, 15,115 scan flops) with their shift simulation, and the four-state
reset simulation of the netlist.

5 Sign-off
==========

S24 to S27 ran as one ``make -j 3 --output-sync=target signoff-anshan_pcl_r2
THREADS=4 SIGNOFF_FLAGS="-j 10 --record"`` at 745cf29, in a clean clone with
an empty build folder. The clean build gave E2's final DEF exactly (SHA-256
7deac7e1b74576fe) and the partitions' GDS of release 1.0. At 745cf29 no
make target of the sign-off runs built the synthesis of the RTL itself,
which the top's configuration reads as ``files.synth``. It was built by its
own rule (``make build/anshan_pcl/1_synth.v``) in the same clone while S24
ran, before S25 started, and 937d6a4 makes it a prerequisite of the top's
final target. It is byte for byte the netlist of the development build.

=====  ==========  ========  ===================================================
Run    Level       Revision  Verdict and figures
=====  ==========  ========  ===================================================
S24    pcl_search  1         SIGNOFF PASS, 28 passed; the figures of S20
S25    anshan_pcl  1         SIGNOFF PASS, 30 passed; frozen 2 cells added, none
                             moved or removed, 5 nets rerouted; setup +5.2 ps,
                             hold +2.9 ps, 599.1 mW, IR 1.465% / 1.590%
S26    pcl_search  2         SIGNOFF PASS, 29 passed; the figures of S22
S27    anshan_pcl  2         SIGNOFF PASS, 30 passed; levels on S26, frozen with
                             no change against E2's netlist; the figures of S25,
                             mutants 29 of 30 and 17 of 20
=====  ==========  ========  ===================================================

Against S21 (T11) the top's setup slack went from +5.32 to +5.22 ps on the
same key input end (key_data[114]), and hold, port skew, power and IR drop
did not move. The size check reads 27,234 synthesized cells, where the
synthesis of the RTL before the mend gave 27,505. The mutant draw of the
RTL changed with it: the top caught 30 of 30 and 17 of 20 control mutants
(18 of 20 in S21), the read-data load condition being one of the three
survivors (section 2).

After S27, ``make signoff`` with the four whole runs left out (``-o``) ran
the own checks in the same clone, with the IR power summaries and the
memory power table written again from S24 to S27, and all passed with the
figures of section 4 (flat timing, IR drop with the partitions' current
spread, clock skew and insertion, pin access, channel overflow, hold cells,
scan shift, four-state reset, both levels' proofs and the pre-ECO netlist
shown not equal).

CI runs of 4b83ce1 and 745cf29, on the machine that the whole runs shared,
found three faults of the project, each mended in a commit of its own: revision 2's design files held 13 bench runs
where the command takes at most 12 (745cf29), the missing prerequisite above
(937d6a4), and the partition's changed-gate proof ending as no answer with a
differing point on the loaded machine, which its fault check did not accept
(938259c). CI then passed at 938259c from a clean clone with an empty HOME
in 74 minutes, at low priority beside S25 to S27.
