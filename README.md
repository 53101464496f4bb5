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

![Routed partition](doc/pictures/pcl_search_routed.png)

The picture shows one routed partition (run P10): lane pairs 0 and 1, the
tree column with its channel, and lane pairs 2 and 3, from west to east, under
the M5 and M6 supply straps. The routed top (run T10) is in
`doc/pictures/anshan_pcl_routed.png`.

## Status

Both levels are built from RTL to GDS by make. The search partition is
signed off: its whole sign-off run S6 on layout P10, rebuilt at commit
a2fc209 from an empty build folder with the figures of S3, gives SIGNOFF
PASS. The top's whole sign-off run S7 on layout T10 (commit d14d113) gives
SIGNOFF OPEN: every check passes but IR drop, which stands in
`signoff/pending` as a limit of the sign-off tool's load model, with an own
check in its place (see Open). So the top is not signed off. Flat timing
across both levels, an own check, misses by 2.4 ps on one result output.
Revision 2, the spare-bit ECO on the routed partition, is built and proved
equal to its RTL, and the partition of revision 2 is signed off (S8,
SIGNOFF PASS at 967408d). The top of revision 2 gives SIGNOFF OPEN in its
whole run S9 (at 9541238), on IR drop alone, as revision 1's top does.

### Targets against measured results

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 690 ps at SS, setup, partition | +5.9 ps (sign-off, every mode and corner) | S6 on P10, a2fc209 |
| Hold at FF, partition | +1.3 ps (sign-off) | S6 on P10, a2fc209 |
| Core clock 690 ps at SS, top | +7.2 ps (sign-off, every mode and corner) | S7 on T10, d14d113 |
| Hold at FF, top | +0.0 ps (sign-off; met, 13 fs to spare) | S7 on T10, d14d113 |
| Fabric clock 1250 ps, AHB 600 ps each way | met at the top (sign-off) | S7 on T10, d14d113 |
| Port registers within 5% of the period of the mean clock arrival, top | 18.0 ps from the mean at worst (sign-off, limit 34.5 ps) | S7 on T10, d14d113 |
| Flat timing across the levels | -2.4 ps setup on res_rule[10] at SS (open); every other mode and corner met | P10 and T10, e4591c7 |
| Round-one lookups per 1000 cycles >= 1000 | 1000 | S6, S7, bench run `+test=workload` |
| Round-two lookups per 1000 cycles >= 500 | 500 | S6, S7, bench run `+test=workload` |
| Round-one latency <= 36 cycles | 34 cycles | S6, S7, bench run `+test=workload` |
| Utilization 62% in the partition | 61.7% (cells, taps and macros over the core) | S6 on P10 |
| Channels between partitions <= 10 um | 9.97 um | T10 |
| Outline 5:1 | 1376.1 x 274.9 um (5.01) | T10 |
| SLVT <= 28% of cells | 18.9% partition, 2.3% top (placement, which T10 shares with T7) | P10, T7 |
| Zero global-route overflow in the macro channels | 0 in 31 partition channels, 0 in 7 top channels | P10, T10 |
| Every macro pin reached by the router | 7,504 of 7,504 (partition), 4,372 of 4,372 (top) | P10, T10 |
| Static IR drop 0.75% partition | 0.61% VDD, 0.69% VSS | S6 on P10 |
| Static IR drop 2.25% top, with bump feed points | sign-off 2.45% VDD, 2.66% VSS (open, tool's load model); own check with the partitions' current spread 1.29% VDD, 1.50% VSS | S7 on T10, d14d113; own check on T10 |
| Scan: 16 chains per partition, 17 at the top | shift simulation passes through all 16 and 17 chains | CI run, 967408d |
| No control output unknown after reset | passes at both levels and on the RTL | CI run, 967408d |
| Hold cells after the tree at most 10% (plan) | 6.9% of the partition's cells | CI run, 967408d |
| Netlist equal to the RTL | partition proved register by register; top proved with registers free | CI run, 967408d |
| Revision 2: about 50 gates and up to 8 flops, up to 300 cells added or moved | 40 gates and 8 flops added, none moved | E1, 28d9f2a |
| Revision 2: ECO equal to the patched RTL | proved register by register; sign-off equiv, rtl and frozen pass | E1, 28d9f2a |
| Lane match setup slack >= 60 ps in revision 1 (plan) | 49.9 ps at the worst lane (missed); 20.9 ps after the ECO | E1 |
| Sign-off (`signoff run`) | partition SIGNOFF PASS (S6); top SIGNOFF OPEN (S7, IR pending); revision 2: partition SIGNOFF PASS (S8), top SIGNOFF OPEN (S9, IR pending) | S6, S7, S8, S9 |

Run names refer to `runs/README.rst`, which gives the stage, slack, overflow,
router markers and area of each run, with a record of each. P and T are
layout runs of the partition and the top, E the ECO of revision 2, and S
whole sign-off runs.

### Size

At LANES = 8, the largest accepted setting, synthesis gives 33,694 cells per
partition (43,274 after placement, the tree and repair) and 25,913 at the top
(29,926 placed), about 203,000 placed cells in all against the first estimate
of 290,000 (66,000 a partition and 30,000 at the top). Nothing was added or
cut to reach a size. The specification's limits take twice the first
synthesis as the planned cells (68,000 and 52,000), and hold the outlines
frozen at RTL freeze as goals: at most 73,150 um² for the partition
(286.524 x 255.15 um) and 378,300 um² for the top (1,376.08 x 274.86 um).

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

- Specification, interface, design review and integration notes (`doc/`).
- Reference model with its tests and generated test cases (`model/`,
  `tests/cases/`), revision 2's spare-bit case included.
- RTL of both levels (`rtl/`) and the self-checking top-level testbench
  (`tb/`): all eleven bench runs pass at both levels; coverage is 100% of
  lines and branches at both levels; mutants: partition 28 of 30 and 19 of
  20 (S6), top 30 of 30 and 18 of 20 (S7).
- Constraints of both levels and both modes (`constraints/`), with every
  exception's reason and the derivation of the hop budgets.
- Flow of both levels from RTL to GDS: floorplan, power grid, scan
  insertion and stitching, placement, clock trees, routing, repair on the
  routed database by corner, hand-off netlist, SPEF and GDS, and the
  partition's LEF and timing views, one corner a session.
- The search partition: SIGNOFF PASS (S6, as S3 before it), with setup and
  hold met at every mode and corner, clocks, electrical limits, IR drop,
  power, DRC, LVS, routing, equivalence, RTL match, crossings, gate
  simulation, coverage and mutants.
- The top: every check of the sign-off command but IR drop passes in S7,
  among them setup and hold at every mode and corner, the port registers'
  clock skew, electrical limits, DRC, LVS, power (1.0 W), equivalence, RTL
  match, gate simulation and levels.
- Revision 2 of the partition (`eco/`, `flow/pcl_search_r2/`, run E1),
  signed off in S8 (SIGNOFF PASS, frozen check included): the
  RTL patch, the ECO on the routed database (8 flops and 40 gates, no cell
  moved, no router marker), the proof of the ECO netlist against the patched
  RTL, the bench patch with the run `+test=spare`, which fails on revision
  1's RTL and passes on revision 2's, and the sign-off command's function,
  frozen, equivalence, RTL, structure and slack checks on it. The top of
  revision 2 (`eco/r2_top.mk`): the routed top of revision 1 streamed
  around the revision-2 partition, whose function, frozen, equivalence,
  RTL, structure, slack and electrical checks pass.
- Own checks of both levels, each with a fault case that fails: floorplan and
  scan targets, scan chain trace and shift simulation, four-state reset
  simulation, macro pin access, channel overflow, hold cells, clock skew and
  insertion delay, flat timing, flow slack and router markers, IR drop of the
  top with each partition's current spread over its area, and each level's
  proof of equivalence to its RTL (the partition's register by register, the
  top's with registers free).

## Open

- Top static IR drop, both revisions: sign-off reads 2.45% (VDD) and 2.66%
  (VSS) against 2.25% (S5, S7 and S9 alike). Its analysis takes each partition's 0.24 W in at
  one point on each of the partition's 47 M6 supply pins, on the
  partition's centre line, and the widest legal M8 and M9 cannot carry that
  sideways to the bump columns within the limit
  (`runs/t6_top_grid_and_balance.rst`). The row `anshan_pcl:ir` is pending
  as a tool limitation, and the own check `anshan_pcl_ir_spread` stands in:
  1.29% and 1.50% with each partition's current spread over 26 tiles, 2.53%
  and 2.66% with one tile, close to sign-off's figure.
- Flat timing across the levels misses by 2.4 ps on res_rule[10] at SS
  (`anshan_pcl_flat_timing`, T10). In the flat session the port budgets
  refer to a register near the mean of all registers, partitions included,
  which lies 53 ps ahead of the top's own mean arrival.
- Top hold at FF is met in sign-off with 13 fs to spare (key_data[40] to
  u_key_input.entry_key[0][40]); the flow's 5 ps hold margin at the top's
  inputs is what sign-off's own extraction takes.
- Revision 2 at the top: SIGNOFF OPEN on IR drop, as above (S9). The top
  of revision 2 takes the routed top of revision 1 whole, so its [frozen]
  table can only compare netlists:
  the check refuses a start DEF equal to the final one, and cannot read
  revision 1's database (a newer schema than its reader).
- Hand-off of revision 2: `make handoff` collects revision 1's views only;
  revision 2's are built in `build/pcl_search_r2` and `build/anshan_pcl_r2`.
- Revision 1's lane match path keeps 49.9 to 94.2 ps of setup at SS, under
  the plan's 60 ps on lanes 0, 1 and 4 (`runs/e1_spare_bit_eco.rst`).
- Mutant survivors: the lane-reset terms (seen at no port) and two
  prefix-length count bits (`tb/README.rst`, section 5).

## Building

The flow is driven by make. The tools each step uses, and their versions, are
in `tools/README.rst`; `tools/tools.mk` holds their command lines.

| Command | Result |
|---|---|
| `make pcl_search_final` | partition from RTL to GDS in `build/pcl_search` (`16_final.*`) |
| `make pcl_search_abstract` | partition LEF and timing views, one corner a session |
| `make anshan_pcl_final` | top from RTL to GDS in `build/anshan_pcl` |
| `make pcl_search_r2` | revision 2 of the partition, the ECO on the routed partition, with its patched RTL and bench, netlist, GDS and views, in `build/pcl_search_r2` |
| `make handoff` | GDS, netlist, SPEF and constraints of both levels, and the partition's LEF and timing views, in `build/handoff` |
| `make signoff` | both levels to GDS, the sign-off command on each, and the own checks (outside CI) |
| `make ci` | the test command (below) |

A stage is redone only when the content of its inputs changes.

### Test command

    make ci

`.ci/run` calls it. It runs the lock of the specification's limits, the model
tests, the bench, coverage and mutant checks of each level through the
sign-off command, the flow of both levels at full size to GDS, the early
sign-off on each placed level and the sign-off command's placement, macro,
grid and routing checks on each final layout, the flow reports (negative
slack or router markers not in `signoff/pending` fail), the proof of each
level's last netlist against its RTL, and the project's own checks with their
fault cases. For revision 2 it builds the ECO and the top around it, runs the
function checks of both levels on the patched RTL and bench, the revision-2
bench run on both revisions' RTL, and the ECO's route, scan and equivalence
checks with the equivalence fault case. From a clean clone with an empty
HOME it passed in about 111 minutes at commit 967408d (the commits after it
change only documents, records and pending rows), on this project's 15-core
machine while whole sign-off runs shared it, with the mutant checks on 4
cores (`MUTANT_CORES=4`; CI uses 12).

### Tools needed

The sign-off command `signoff` judges the design (configurations in
`signoff/`, limits copied unchanged from the specification's). The flow also
needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3.11 with pytest,
and the ASAP7 platform under `$FLOW_HOME`.
