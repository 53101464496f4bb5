.. ============================================================================
.. p4_routed_repair_by_corner.rst : routed repair, hop hold split, tree skew
.. ============================================================================

##############################################################
P4 to P7: routed repair by corner, hop hold split, tree skew
##############################################################

After P3 the flow's slack and sign-off's differed by 7 ps on the near-side
slot inputs. The flow's stages load both corners in one session, and the
port budgets then count from one reference register chosen over both
corners, while sign-off loads one corner a session and chooses the register
nearest the mean at that corner. Four runs followed, each from an empty
partition build at THREADS = 4.

* P4 (working tree of 4597703, first form): the routed repair in one
  session with both corners, every input buffered, SLVT port registers held.
  The flow read +3.1 ps setup, but a session with SS alone read -4.4 ps on
  ``west_slot_data[365]``, whose port buffer hold repair had made an HB3
  delay cell (76 ps at SS) that FF did not need (+55 ps hold there).
* P5 (4597703): the repair split into a setup stage with SS alone, which
  makes such port buffers plain again where setup needs it (87 of them), and
  a hold stage with FF alone. The FF stage padded the far-side slot outputs
  for the 100 ps guarantee and broke their setup at SS by up to 73 ps, since
  a delay cell is about twice as slow there.
* P6 (73c2c96): the far-side slot guarantee lowered to 70 ps and the
  near-side minimum to 40 ps (constraints README, section 4.2). With FF alone
  the hold stage then padded ``east_res_hit`` and left it 30 ps short of
  setup at SS, so the hold stage went back to both corners (4597703 as
  committed). Result -0.9 ps setup at SS.
* P7 (c51de53): the partition tree's skew bound lowered from 50 to 30 ps,
  since a register beside a pin pays its skew against the reference register
  for setup at SS and again for hold at FF.

=====  ===============  =================  =================  ================
Run    Setup stage, SS  Hold stage (both)  Final, SS setup    Final, SS hold
=====  ===============  =================  =================  ================
P4     n/a              +3.1 / +4.6        +3.1 (both)        +4.6 (both)
P5     +8.9             +64.3 / +1.7 (FF)  -73.3              +2.8
P6     +0.04            -1.0 / +1.4        -0.9               +5.5
P7     +3.3             -1.0 / +4.1        +3.5               +7.4
=====  ===============  =================  =================  ================

In the hold stage column the pair is setup and hold as that stage's session
read them. With both corners loaded, its setup reading of -1.0 ps is the
shared reference register again; the final stage, with SS alone, reads
+3.5 ps. P7 is the partition that the sign-off run S2 judges.

Not done: the flow's stage reports still come from sessions with both
corners for the clock tree and global routing stages, where the same
reference effect moves port slack by a few ps.
