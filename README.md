# Anshan-PCL

Anshan-PCL is the packet classification engine of an enterprise firewall ASIC.
It matches a 312-bit packet key (IPv6 source and destination, ports, protocol,
zone and TCP flags) against up to 8,192 rules held as eight decision trees,
and returns the lowest-numbered matching rule and its action at one lookup per
cycle of a 1.45 GHz core clock in ASAP7. The top level `anshan_pcl` holds four
copies of one hardened search partition `pcl_search` in a single row, with key
staging, dispatch and the AHB-Lite table port at the west end and the result
merge, round-two decision and action table at the east end. The design has 132
SRAM macros (32 per partition and 4 action banks).

![Partition floorplan](doc/pictures/pcl_search_floorplan.png)

The picture shows the routed partition (layout P10) without its wires: lane
pairs 0 and 1, the tree column with its node banks, and lane pairs 2 and 3,
from west to east, each lane a column of three rule banks, with the cell rows
in the channels between them. `doc/pictures` also holds the top's floorplan
(layout T11: the west region, four partitions in a row and the east region
with its action banks) and both routed layouts.

## Status

After the runs S20 to S23 the AHB-Lite slave was mended: a staging write
that a fabric reset cut ended with ERROR but still loaded its register. The
mend was made on the routed top by ECO, layout E2, which is T11 with two
gates added and no cell moved, and both revisions take it
(`runs/e2_staging_eco.rst`). Every level and revision was then judged again
by a whole run of the sign-off command, S24 to S27, all four from one `make`
run at commit 745cf29 in a clean clone with an empty build folder, with
`--record` (`runs/signoff.csv`). The synthesis of the top's RTL, which the
top's runs read, was built by its own make rule in that clone before S25,
because at 745cf29 no target of the runs asked for it; 937d6a4 adds the
prerequisite. The partitions' layouts are byte for byte those of release
1.0.

| Level | Revision | Layout | Whole run, commit | Verdict | Run before the mend |
|---|---|---|---|---|---|
| `pcl_search` | 1 | P10 | S24, 745cf29 | SIGNOFF PASS, 28 passed | S20: SIGNOFF PASS |
| `anshan_pcl` | 1 | E2 | S25, 745cf29 | SIGNOFF PASS, 30 passed (frozen among them) | S21: SIGNOFF PASS |
| `pcl_search` | 2 | E1 | S26, 745cf29 | SIGNOFF PASS, 29 passed (frozen among them) | S22: SIGNOFF PASS |
| `anshan_pcl` | 2 | E2 with E1 | S27, 745cf29 | SIGNOFF PASS, 30 passed (levels on S26) | S23: SIGNOFF PASS |

Every level and revision gave SIGNOFF PASS in its own whole run. The design
counts as signed off only when every level and revision gives SIGNOFF PASS
in one run of `make signoff` from a clean clone with an empty build folder,
with `--release`: that is release 1.1, which has not been run yet (see
Open). Release 1.0 below is the release on the old limits, with the top open
on IR drop and the slave not yet mended.

## Release 1.0

Release 1.0 (commit 1ff0b4e) was judged on the limits before the memory-power
correction. Release 1.0 is the commit that added this section. Its design, flow,
constraints and checks are those of commit a50bc1d. `make signoff` ran from
a clean clone with an empty build folder at 1501d63 (`runs/release_1_0.rst`):
it built every level and revision, passed every own check, and gave S15 and
S16; revision 2's partition run S17 then failed, because its synthesis
netlist was not a prerequisite of its make target and had never been built
in that folder. a50bc1d adds the prerequisite and nothing else; make then
went on in the same clone and build folder (no layout was rebuilt) and gave
S18 and S19. The commits after a50bc1d change only records and documents.

| Level | Revision | Release run | Verdict at the release |
|---|---|---|---|
| `pcl_search` | 1 | S15 | SIGNOFF PASS, 29 checks passed |
| `anshan_pcl` | 1 | S16 | SIGNOFF OPEN: 29 passed; open: ir (2.45% VDD, 2.66% VSS against 2.25%, tool row) |
| `pcl_search` | 2 | S18 | SIGNOFF PASS, 30 checks passed (frozen among them: 48 cells added, none moved) |
| `anshan_pcl` | 2 | S19 | SIGNOFF OPEN: 30 passed; open: ir (2.45% VDD, 2.66% VSS against 2.25%, tool row); levels on S18 |

Every own check of `make signoff` passed in the same run: flat timing
across the levels at both revisions, the top's IR drop with the partitions'
current spread at both revisions (0.76% VDD, 0.78% VSS), clock skew and
insertion, macro pin access, channel overflow, hold cells, scan shift,
four-state reset and each level's equivalence to its RTL.

What stayed open at release 1.0: the top's static IR drop under the
sign-off tool's load model (both revisions; closed by S21 and S23 on the
corrected limits), the key inputs' narrow window, revision 1's lane match
slack against the plan, the lane-reset mutant survivors, and the action
banks' power as the sign-off command counted it (gone with the corrected
limits).

The hand-off views are rebuilt from a clean checkout by these targets:

| Command | Result |
|---|---|
| `make handoff` | `build/handoff`: `r1_pcl_search`, `r1_anshan_pcl`, `r2_pcl_search`, `r2_anshan_pcl`, each with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone SDC by mode and corner, and `manifest.txt` with the commit and each file's SHA-256 |
| `make pcl_search_abstract`, `make pcl_search_r2_abstract` | the partition's LEF and timing views of each revision |
| `make anshan_pcl_abstract`, `make anshan_pcl_r2_abstract` | the top's own LEF and timing views of each revision |
| `make check-handoff-sdc` | the stand-alone constraints against the project's, port by port |
| `make signoff` | every level and revision to GDS, the four whole sign-off runs and the own checks |

`doc/integration.rst` gives the chip team the revisions, pins, clocks,
resets, scan chains, bumps, stacked IR drop, views and what is not signed
off.

### Targets against measured results

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 690 ps at SS, setup, partition | +5.9 ps (sign-off, every mode and corner); revision 2 +7.3 ps | S24 and S26 on P10 and E1, 745cf29 |
| Hold at FF, partition | +1.3 ps (sign-off), both revisions | S24 and S26, 745cf29 |
| Core clock 690 ps at SS, top | +5.2 ps (sign-off, every mode and corner; +5.3 on T11 before the ECO), both revisions | S25 and S27 on E2, 745cf29 |
| Hold at FF, top | +2.9 ps (SRAM address pin) (sign-off), both revisions | S25 and S27 on E2, 745cf29 |
| Fabric clock 1250 ps, AHB 600 ps each way | met at the top (sign-off) | S25 on E2, 745cf29 |
| Port registers within 5% of the period of the mean clock arrival, top | 13.9 ps from the mean at worst in mode func, 21.4 ps in shift (sign-off, limit 34.5 ps) | S25 on E2, 745cf29 |
| Flat timing across the levels | met at every mode and corner: +2.6 ps setup (func SS), +5.3 ps hold (func FF); revision 2: +4.8 and +5.3 ps | own check on P10 and E2, 745cf29 |
| Round-one lookups per 1000 cycles >= 1000 | 1000 | S24, S25, bench run `+test=workload` |
| Round-two lookups per 1000 cycles >= 500 | 500 | S24, S25, bench run `+test=workload` |
| Round-one latency <= 36 cycles | 34 cycles | S24, S25, bench run `+test=workload` |
| Outline at RTL freeze, partition <= 73,150 um² | 73,106.6 um² (286.524 x 255.15 um) | S24 |
| Outline at RTL freeze, top <= 378,300 um² | 378,229.9 um² (1,376.08 x 274.86 um) | S25 |
| Utilization 62% in the partition | 61.7% (cells, taps and macros over the core) | S11 on P10 |
| Channels between partitions <= 10 um | 9.97 um | T11 |
| Outline 5:1 | 1376.1 x 274.9 um (5.01) | T11 |
| SLVT <= 28% of cells | 8.9% partition, 1.3% top (E2 adds two regular-threshold cells) | P10, T11 |
| Zero global-route overflow in the macro channels | 0 in 31 partition channels, 0 in 7 top channels | P10, T11 |
| Every macro pin reached by the router | 7,504 of 7,504 (partition), 4,372 of 4,372 (top) | P10, T11 |
| Power on the workload (no limit; memories at their Liberty power) | 142.6 mW a partition, 599.1 mW the block | S24, S25 |
| Static IR drop 0.75% partition | 0.609% VDD, 0.689% VSS, both revisions | S24 and S26, 745cf29 |
| Static IR drop 2.25% top, with bump feed points | sign-off 1.465% VDD, 1.590% VSS (the partitions drawn at one node a supply pin); own check with the partitions' current spread and the workload's cell and bank power 0.76% VDD, 0.78% VSS, at both revisions | S25 and S27 on E2, 745cf29; own check on E2 |
| Static IR drop 3% in all, stacked | sign-off at both levels 2.075% VDD and 2.280% VSS; partition's sign-off with the top's own check 1.37% VDD and 1.47% VSS | S24 and S25; own check on S25's power |
| Scan: 16 chains per partition, 17 at the top | shift simulation passes through all 16 and 17 chains | CI run, f491ebe |
| No control output unknown after reset | passes at both levels and on the RTL | CI run, f491ebe |
| Hold cells after the tree at most 10% (plan) | 6.9% of the partition's cells | CI run, f491ebe |
| Netlist equal to the RTL | partition proved register by register; top proved with registers free, and its netlist before the ECO shown not equal | own checks after S27, 745cf29 |
| Revision 2: about 50 gates and up to 8 flops, up to 300 cells added or moved | 40 gates and 8 flops added, none moved | E1, 28d9f2a |
| Revision 2: ECO equal to the patched RTL | proved register by register; sign-off equiv, rtl and frozen pass | E1, 28d9f2a; S13 |
| Lane match setup slack >= 60 ps in revision 1 (plan) | 49.9 ps at the worst lane (missed); 20.9 ps after the ECO | E1 |
| Staging write cut by a fabric reset ends with ERROR and leaves its register (interface, 3.1 and 3.5) | the bench's staging sweep passes 75 of 75 (12 of 75 failed before the mend); ECO of 2 gates, none moved, equal to the RTL; sign-off frozen and equiv pass | E2, 30c40b4; S25 and S27 |
| Mutants (85% of all, 70% of control) | partition 30 of 30 and 19 of 20 at both revisions; top 30 of 30 and 17 of 20, revision 2's top 29 of 30 and 17 of 20 (survivors in `tb/README.rst`, section 5) | S24 to S27 |
| CI within 30 minutes (aim), 180 (limit) | 74 minutes from a clean clone with an empty HOME at 938259c, at low priority beside the whole runs S25 to S27; 49 minutes at 71ab552 with the machine to itself | CI runs, 938259c and 71ab552 |

Run names refer to `runs/README.rst`, which gives the stage, slack, overflow,
router markers and area of each run, with a record of each. P and T are
layout runs of the partition and the top, E the ECOs on routed layouts (E1
revision 2 of the partition, E2 the top's slave), and S whole sign-off
runs.

### Size

At LANES = 8, the largest accepted setting, the sign-off command's size
check reads 33,673 synthesized cells per partition and 27,234 at the top
(S24 and S25; the top's synthesis of the RTL before the slave's mend gave
27,505 in S21); the first synthesis gave 33,694 and 25,913 (runs P1 and
T1). The final layouts hold 44,037 standard cells per partition and 34,565
at the top, not counting fillers, taps and decaps (layouts P10 and E2,
counted in the final DEF that S24 and S25 judged),
about 211,000 in all, against the first estimate of 290,000 (66,000 a
partition and 30,000 at the top); at placement in P2 and T2 they were
43,274 and 29,926. Nothing was added or cut to reach a size. The
specification's limits take twice the first synthesis as the planned cells
(68,000 and 52,000), and hold the outlines frozen at RTL freeze as goals: at
most 73,150 um² for the partition (286.524 x 255.15 um) and 378,300 um² for
the top (1,376.08 x 274.86 um).

## RTL freeze

The RTL is frozen at commit bd115ff. The runs of this pass called for no
change of logic; that commit only made seven assertions wait for a reset
before they judge, because they fired from the random starts of the netlist
simulations. Later RTL changes need a reason from a report, a review or a
failing test.

The partition outline at the specification's 62% utilization is a die of
286.524 x 255.15 um (core 285.444 x 254.07 um), whose height the stack of
three rule banks sets; the signed-off partition fills it to 61.7% (S3). The
top's die follows as 1,376.08 x 274.86 um, four partitions at a 296.5 um
pitch with 9.97 um channels, between the west and east regions.

## Closed

- Specification, interface, design review and integration notes (`doc/`),
  the integration notes with both revisions, their views and corners, the
  pins, bumps and stacked IR drop, clocks, resets, scan chains, port budgets
  and each item not signed off.
- Reference model with its tests and generated test cases (`model/`,
  `tests/cases/`), revision 2's spare-bit case included.
- RTL of both levels (`rtl/`) and the self-checking top-level testbench
  (`tb/`): all eleven bench runs pass at both levels; coverage is 100% of
  lines and branches at both levels; mutants: partition 30 of 30 and 19 of
  20 (S24), top 30 of 30 and 17 of 20 (S25). The compares run sweeps every prefix
  length in every lane and sets keys under each threshold bit, which caught
  the two prefix-length count survivors.
- Constraints of both levels and both modes (`constraints/`), with every
  exception's reason and the derivation of the hop budgets.
- Flow of both levels from RTL to GDS: floorplan, power grid, scan
  insertion and stitching, placement, clock trees, routing, repair on the
  routed database by corner, hand-off netlist, SPEF and GDS, and the
  partition's LEF and timing views, one corner a session. The GDS stream
  writes no timestamps, so a new checkout gives the files that sign-off
  judged.
- The search partition: SIGNOFF PASS (S24, as S20; S11 on the limits of 1.0),
  with setup and hold met at every mode and corner, clocks, electrical
  limits, IR drop, power, DRC, LVS, routing, equivalence, RTL match,
  crossings, gate simulation, coverage, mutants and the outline goal.
- The top's port paths (T11, `runs/t11_top_port_paths.rst`): output
  registers beside their pins, port budgets referred to each corner's
  register on the routed wires, the partitions' registers balanced to the
  top's mean on the routed wires, and a second hold round. Flat timing
  across both levels is met at every mode and corner at both revisions.
- The top E2: SIGNOFF PASS in S25 (30 passed), among them setup and hold
  at every mode and corner, the port registers' clock skew, electrical
  limits, static IR drop (1.465% VDD, 1.590% VSS against 2.25%), DRC, LVS,
  power, equivalence, RTL match, frozen against the routed T11, gate
  simulation, levels and the outline goal. Revision 2's top:
  SIGNOFF PASS in S27 (30 passed, levels on S26, frozen with no change
  against E2's netlist), with the figures of S25.
- Memory power as the specification states it: each bank at its Liberty
  power on the workload, 4.03 mW, at or above the specification's 3.5, 1.5
  and 4 mW (specification, section 13.9, with the table of every bank type
  from S24 to S27); the limits no longer add those figures on top, and the
  IR own check takes the action banks at their run power.
- Revision 2 of the partition (`eco/`, `flow/pcl_search_r2/`, run E1): the
  RTL patch, the ECO on the routed database (8 flops and 40 gates, no cell
  moved, no router marker), the proof of the ECO netlist against the patched
  RTL, the bench patch with the run `+test=spare`, which fails on revision
  1's RTL and passes on revision 2's, signed off in S8. The top of revision
  2 (`eco/r2_top.mk`): the routed top of revision 1 streamed around the
  revision-2 partition, with its flat timing. The partition of revision 2
  is signed off again in S13 (SIGNOFF PASS, frozen with 48 cells added and
  none moved; setup +7.3 ps, hold +1.3 ps), on the reproducible GDS, in
  the release run S18 with the current bench (mutants 30 of 30, where S13's
  stale patched bench read 28 of 30; `runs/release_1_0.rst`), in S22 on
  the corrected limits (SIGNOFF PASS, 142.6 mW), and in S26 with the
  mended slave's bench (SIGNOFF PASS, the figures of S22).
- Hand-off (`make handoff`, `flow/handoff.mk`): both revisions and both
  levels, each with GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
  stand-alone constraints by mode and corner, and a manifest. The top has
  its own LEF and timing views. `make check-handoff-sdc` shows the
  stand-alone constraints give every port the slack of the project's own
  within 1 ps.
- Own checks of both levels, each with a fault case that fails: floorplan and
  scan targets, scan chain trace and shift simulation, four-state reset
  simulation, macro pin access, channel overflow, hold cells, clock skew and
  insertion delay, flat timing, flow slack and router markers, IR drop of the
  top with each partition's current spread over its area and the top's cells
  and action banks at their workload power (both revisions), the hand-off constraints, and each level's proof
  of equivalence to its RTL (the partition's register by register, the top's
  with registers free).
- CI runs the layout chain, the two levels' mutant checks and the rest side
  by side (`make -j 4`), in 49 minutes at 71ab552 and 74 at 938259c beside
  whole sign-off runs (111 at 967408d).
- The AHB-Lite slave's staging and read-data loads held at the edge at
  which its reset asserts (E2, `runs/e2_staging_eco.rst`): a staging write
  that a fabric reset cuts ends with ERROR and leaves its register. The
  bench's staging sweep, which ends the `fabric_reset` run, failed 12 of 75
  cases before the mend and passes after it. The mend was made on the
  routed top by ECO: two AND2x4 gates beside the enables' drivers, five nets
  routed again, no cell moved, no router marker; the final netlist is
  proved equal to the RTL, the netlist before the ECO is shown not equal,
  and sign-off's frozen check compares E2 with the routed T11. Both
  revisions' tops were signed off again on it (S25, S27).
- Release 1.0: `make signoff` from a clean clone with an empty build folder
  rebuilt all four layouts byte for byte and gave the verdicts and figures of
  the closure runs (S15 to S19, `runs/release_1_0.rst`); the hand-off was
  rebuilt in the same clone.

## Open

- Release 1.1: `make signoff` from a clean clone with an empty build folder
  and `--release` has not been run. S24 to S27 ran from a clean clone with
  an empty build folder, but with `--record` and without the own checks in
  the same make run (they ran after it in the same clone, and in CI).
- Revision 2: the top of revision 2 takes the routed top of revision 1 whole,
  so its [frozen] table can only compare netlists: the check refuses a start
  DEF equal to the final one, and cannot read revision 1's database (a newer
  schema than its reader).
- The key inputs are the top's tightest paths, with 3.8 ps of hold (S21)
  and 5.2 ps of setup (S25) in sign-off. Clock-gating the two key entries would take their
  enable mux off the port path and widen the window by about 15 ps; it was
  not made, because it reopens the top's RTL (`runs/t11_top_port_paths.rst`).
- Revision 1's lane match path keeps 49.9 to 94.2 ps of setup at SS, under
  the plan's 60 ps on lanes 0, 1 and 4 (`runs/e1_spare_bit_eco.rst`).
- Mutant survivors: the lane-reset terms and the read-data load enable of
  the AHB-Lite slave stuck at 1, which no port shows in a cycle that the
  interface defines (`tb/README.rst`, section 5).
- The top's sign-off IR analysis still draws each partition's current
  through one node on each of its 47 M6 supply pins, on its centre line
  (`runs/ir_stack.rst`); it is within 2.25% now that the memories are taken
  at their Liberty power, but its worst points are those nodes, not the
  grid's, and the own check `anshan_pcl_ir_spread` (each partition's current
  spread over 26 tiles) stays beside it.

## Building

The flow is driven by make. The tools each step uses, and their versions, are
in `tools/README.rst`; `tools/tools.mk` holds their command lines.

| Command | Result |
|---|---|
| `make pcl_search_final` | partition from RTL to GDS in `build/pcl_search` (`16_final.*`) |
| `make pcl_search_abstract` | partition LEF and timing views, one corner a session |
| `make anshan_pcl_final` | top to GDS in `build/anshan_pcl`: layout T11 from the RTL before the slave's mend (`eco/t11/rtl.patch` on a copy), then the mend by ECO on the routed database (stage `15_1_eco_staging`) |
| `make pcl_search_r2` | revision 2 of the partition, the ECO on the routed partition, with its patched RTL and bench, netlist, GDS and views, in `build/pcl_search_r2` |
| `make anshan_pcl_r2_final` | revision 2 of the top: revision 1's routed top (E2) streamed around the revision-2 partition, in `build/anshan_pcl_r2` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and stand-alone constraints of both levels and both revisions, in `build/handoff` with a manifest |
| `make signoff` | every level and revision to GDS, the four whole sign-off runs one at a time in the order the levels check needs (`SIGNOFF_FLAGS` passes options such as `-j 8`), and the own checks (outside CI, about four hours) |
| `make ci` | the test command (below) |

A stage is redone only when the content of its inputs changes.

### Test command

    make -j 4 ci THREADS=4 MUTANT_CORES=5

`.ci/run` calls it, with the mutant cores set from the machine's (half of
what the four layout threads leave). It runs the lock of the
specification's limits, the model tests, the bench, coverage and mutant
checks of each level through the sign-off command, the flow of both levels
at full size to GDS, the early sign-off on each placed level and the
sign-off command's placement, macro, grid and routing checks on each final
layout, the flow reports (negative slack or router markers not in
`signoff/pending` fail), the proof of each level's last netlist against its
RTL (and that the top's netlist before its ECO is not equal to it), and the
project's own checks with their fault cases. For revision 2 it
builds the ECO and the top around it, runs the function checks of both
levels on the patched RTL and bench, the revision-2 bench run on both
revisions' RTL, and the ECO's route, scan and equivalence checks with the
equivalence fault case.

make starts the layout chain first, since it sets the run time, and the two
levels' mutant checks beside it; every layout session keeps four threads,
so a stage gives the same database as a build by hand. From a clean clone
with an empty HOME it passed in 49 minutes at commit 71ab552, on this
project's 15-core machine with nothing beside it, and in 74 minutes at
938259c at low priority beside the whole sign-off runs S25 to S27; one step
at a time it had taken 111 minutes at 967408d.

### Tools needed

The sign-off command `signoff` judges the design (configurations in
`signoff/`, limits copied unchanged from the specification's). The flow also
needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3.11 with pytest,
and the ASAP7 platform under `$FLOW_HOME`.
