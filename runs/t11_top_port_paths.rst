.. ============================================================================
.. t11_top_port_paths.rst : top port paths, read at their cause
.. ============================================================================

########################################
T11: the top's port paths at their cause
########################################

Layout T10 met the top's port paths with almost nothing in hand. Sign-off
run S7 gave the key inputs +7.2 ps of setup at SS and +0.013 ps of hold at
FF, and the own flat check missed by 2.4 ps on ``res_rule[10]``. T11
(commit c5f35e6) changes the top's flow where those paths spent their
budget. The partition is unchanged.

1 Where the budget went
=======================

The paths were read one by one in a session of the layout tool on T10, one
corner at a time, with the constraints applied after the parasitics, as
sign-off applies them. The key input path below is typical. Its setup at SS
is shown first, its hold at FF second.

========================================  ============  ============
Item                                      SS, setup     FF, hold
========================================  ============  ============
Reference register's clock (late, early)  743.1 ps      375.9 ps
Port register's clock (early, late)       639.0 ps      446.6 ps
Port buffer, BUFx2                        41.0 ps       16.2 ps
Delay cells, HB4 and HB1                  145.0 ps      58.0 ps
Enable mux, AO32                          46.2 ps       12.5 ps
Wire                                      2.8 ps        1.3 ps
========================================  ============  ============

Both registers sit within 5 ps of the mean clock arrival. The 104 ps at SS
and 71 ps at FF between them are the 5% variation over 690 ps (SS) and
410 ps (FF) of clock path, compounded through the slews. A port budget is
measured from a reference register, and the timer gives no common-path
credit between that register and the port register on input paths, so the
whole insertion delay carries the variation. The insertion delay is set by
the partitions, whose own trees are about 390 ps deep at SS, and the top's
registers are balanced against them.

The variation at FF is what the delay cells pay for, and they cost 2.5
times their fast-corner delay at SS. Each input therefore has a window of
setup at SS plus 2.5 times hold at FF of about 25 to 35 ps in sign-off's
timing, and the flow had to place each path inside it. Two faults of the
flow put it in the wrong place:

- The port budgets were applied before any parasitics were loaded, so the
  reference register was chosen from arrivals without wires. With the wires
  it was another register, 2.7 ps away at FF (``key_data[201]``: +5.2 ps in
  the flow's session, +2.5 ps in a new session of the same database).
- The hold stage loads SS and FF together, and took one reference register
  for both corners, a few ps from either corner's own.

The result outputs spent their budget on the launching side. The registers
stood 25 to 60 um inside the east edge, where the action bank nearest the
edge leaves a strip of about 4 um beside the pins, and the smallest scan
flop drove that wire: ``u_east.res_rule[10]`` took 123.5 ps from clock to
output at SS. The flat view then referred the outputs to the mean of all
registers, the partitions' included, which T10 put 7.5 ps ahead of the top's
own mean.

2 Changes
=========

- Registers that drive an output through buffers and inverters alone are
  fixed beside their pins until global placement is done, then released
  for legalization and repair (69 registers).
- Where both corners are loaded, the maximum port delays take the slow
  corner's reference register and the minimum delays the fast corner's.
  Sessions with one corner, sign-off's among them, are unchanged.
- Every top stage reads the constraints again once its parasitics are
  loaded or estimated.
- The routed setup stage resizes the buffers that the four partition clock
  pins share until the partitions' registers are within 3 ps of the top's
  mean at SS. In T11 one swap (``clock_delay3549`` to BUFx12f) took them
  from +8.7 ps to +0.3 ps.
- The hold stage repairs once more when the routed wires leave an end under
  its margin. A bank address end went from +5.2 ps to -6.3 ps at FF once its
  new pad was routed.
- The hold margin is 4 ps, and SRAM inputs and key inputs are padded to 7 ps
  where a pin of their path has setup room, because sign-off's extraction
  and reference took about 2 ps from them in a trial build (54 ends).

3 Results
=========

Sign-off's own figures come from ``signoff run signoff/anshan_pcl.toml
--only slack,clocks,electrical`` on T11 (its own output folder, 3 of 3
checks passed) and from run S7 on T10. The whole run S12 on T11 gave the
same figures. The table gives the worst figure of each kind.

====================================  ==============  ==============
Figure                                T10 (S7)        T11
====================================  ==============  ==============
Setup, worst mode and corner          +7.2 ps         +5.3 ps
Hold, worst mode and corner           +0.013 ps       +2.9 ps
Port registers from the mean          18.0 ps         21.4 ps
Register clock skew                   34.9 ps         29.6 ps
Flat setup, func SS (own check)       -2.4 ps         +2.6 ps
Flat hold, func FF (own check)        +2.4 ps         +5.3 ps
====================================  ==============  ==============

The worst hold at FF in T11 is an SRAM address pin of the east end
(``u_east.bank_addr[6]`` to bank 2, +2.9 ps), where the bank needs 50 ps.
The five worst key input paths of each kind, from sign-off's timing report,
are these.

====================================  =========  ====================================  =========
T10 (S7), setup at SS                 Slack      T11, setup at SS                      Slack
====================================  =========  ====================================  =========
key_data[36] to entry_key[0][36]      +7.2 ps    key_data[114] to entry_key[0][114]    +5.3 ps
key_data[36] to entry_key[1][36]      +7.8 ps    key_data[114] to entry_key[1][114]    +6.4 ps
key_tag[8] to entry_tag[0][8]         +7.9 ps    key_data[120] to entry_key[0][120]    +7.1 ps
key_data[294] to entry_key[1][294]    +9.6 ps    key_data[122] to entry_key[1][122]    +7.1 ps
key_data[294] to entry_key[0][294]    +10.1 ps   key_data[77] to entry_key[0][77]      +7.1 ps
====================================  =========  ====================================  =========

====================================  =========  ====================================  =========
T10 (S7), hold at FF                  Slack      T11, hold at FF                       Slack
====================================  =========  ====================================  =========
key_data[40] to entry_key[0][40]      +0.0 ps    key_data[224] to entry_key[0][224]    +3.8 ps
key_data[30] to entry_key[1][30]      +1.1 ps    key_data[221] to entry_key[0][221]    +3.9 ps
key_data[30] to entry_key[0][30]      +1.6 ps    key_data[223] to entry_key[1][223]    +4.5 ps
key_valid to count[1]                 +1.7 ps    key_data[223] to entry_key[0][223]    +4.6 ps
key_data[40] to entry_key[1][40]      +2.5 ps    key_data[119] to entry_key[1][119]    +4.7 ps
====================================  =========  ====================================  =========

Sign-off's timing report lists no output port as an end. The outputs were
therefore timed in a session of the layout tool with sign-off's own
parasitics of each run and the project's constraints, one corner at a time.
That session differs from sign-off's timing by up to 4 ps on the input
paths, so these figures are close to sign-off's but not its own.

====================================  =========  ====================================  =========
T10, setup at SS                      Slack      T11, setup at SS                      Slack
====================================  =========  ====================================  =========
res_rule[10]                          +26.4 ps   res_tag[8]                            +24.6 ps
res_rule[9]                           +32.9 ps   res_tag[4]                            +31.0 ps
res_valid                             +33.9 ps   res_action[36]                        +32.0 ps
res_rule[8]                           +37.4 ps   res_action[32]                        +32.6 ps
res_action[22]                        +38.0 ps   res_action[1]                         +32.7 ps
====================================  =========  ====================================  =========

====================================  =========  ====================================  =========
T10, hold at FF                       Slack      T11, hold at FF                       Slack
====================================  =========  ====================================  =========
res_tag[4]                            +5.9 ps    res_rule[7]                           +13.8 ps
res_action[14]                        +7.1 ps    res_tag[3]                            +14.5 ps
res_action[15]                        +7.3 ps    res_rule[8]                           +14.7 ps
res_tag[11]                           +7.7 ps    res_action[16]                        +14.9 ps
res_tag[13]                           +7.9 ps    res_rule[12]                          +15.6 ps
====================================  =========  ====================================  =========

The outputs gained 8 ps of hold for 2 ps of setup at the worst, and now
hold at least 13.8 ps either way. The key inputs have both ends between 3.8
and 5.3 ps: their window did not widen, it is now spent evenly. The flat
check passes at every mode and corner, and its pending row was removed.

4 Whole runs S10 to S12
=======================

The whole run of the top on T11 was first started as S10 at c5f35e6 and
stopped within minutes: the T11 build had streamed the partition's GDS again,
and the stream wrote the time into the file, so its bytes no longer matched
the GDS that S6 had passed, and the top's levels check needs the
partition's run on the same GDS. The stream now writes no timestamps and is
stamped by content (c37701d), and the partition was judged again on it.

====  ========  ==========  ============================================================
Run   Commit    Level       Verdict
====  ========  ==========  ============================================================
S11   3dadb98   pcl_search  SIGNOFF PASS: 28 passed; setup +5.9 ps, hold +1.3 ps, IR 0.69%,
                            mutants 30 of 30 and 19 of 20
S12   d720179   anshan_pcl  SIGNOFF OPEN: 28 passed, open: ir; setup +5.3 ps, hold +2.9 ps,
                            port skew 21.4 ps, DRC and LVS clean, mutants 30 of 30 and
                            18 of 20
====  ========  ==========  ============================================================

S12's verdict line reads::

    SIGNOFF OPEN anshan_pcl (not signed off): 28 passed; open: ir;
    not applicable: frozen, antenna, rebuilt, faults, record

IR drop is open at 2.4511% (VDD) and 2.6609% (VSS), the figures of S7, under
the tool row of ``signoff/pending`` (record ``ir_stack.rst``).

5 What was not done
====================

The key inputs stay the tightest paths of the top. The one change that
would widen their window is in the RTL: the two key entries of
``pcl_key_input`` load through an enable mux, the AO32 above, which costs
46.2 ps at SS for 12.5 ps at FF. Clock-gating the entries, as the
partition's gated registers do, would take it off the port path and widen
the window by about 15 ps. It was not made, because it reopens the RTL
freeze of the top, with its proofs, bench and mutants, and the paths now
close with a few ps at both ends.

The result registers of T11 still sit up to 88 um from their pins in y,
beside the action bank that faces the pins; moving the result pins below
and above that bank was not tried.
