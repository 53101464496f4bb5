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
the M5 and M6 supply straps. The routed top is in
`doc/pictures/anshan_pcl_routed.png`.

## Status

The design is **not signed off**. Both levels are built from RTL to GDS by
make. The search partition is signed off: its whole sign-off run S3 on layout
P10 (commit c719b53) gives SIGNOFF PASS. The top is routed and streamed to
GDS (T5); its first whole sign-off run S4 fails on IR drop (7.40% against
2.25%), 2.1 ps of hold at FF, four unbuffered ports and the partitions'
scan pins in the equivalence checks, and passes the rest that it reached.
What is closed and what is open is listed below; every open item stands in
`signoff/pending`.

### Targets against measured results

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 690 ps at SS, setup, partition | +5.9 ps (sign-off, every mode and corner) | S3 on P10, c719b53 |
| Hold at FF, partition | +1.3 ps (sign-off) | S3 on P10, c719b53 |
| Core clock 690 ps at SS, top | met in sign-off; -0.9 ps in the flow's timer (open) | S4 on T5, f0d4493 |
| Hold at FF, top | -2.1 ps on key_valid (sign-off, open) | S4 on T5, f0d4493 |
| Fabric clock 1250 ps, AHB 600 ps each way | met at the top, flow's timer | T5, c719b53 |
| Flat timing across the levels | -1.8 ps on key_ready at SS (open); every other mode and corner met | P10 and T5, c719b53 |
| Round-one lookups per 1000 cycles >= 1000 | 1000 | S3, bench run `+test=workload` |
| Round-two lookups per 1000 cycles >= 500 | 500 | S3, bench run `+test=workload` |
| Round-one latency <= 36 cycles | 34 cycles | S3, bench run `+test=workload` |
| Utilization 62% in the partition | 61.7% (cells, taps and macros over the core) | S3 on P10, c719b53 |
| Channels between partitions <= 10 um | 9.97 um | T2, 778855f |
| Outline 5:1 | 1376.1 x 274.9 um (5.01) | T2, 778855f |
| SLVT <= 28% of cells | 18.9% partition, 1.1% top | P10, T5, c719b53 |
| Zero global-route overflow in the macro channels | 0 in 31 partition channels, 0 in 7 top channels | CI run, c719b53 |
| Every macro pin reached by the router | 7,504 of 7,504 (partition), 4,372 of 4,372 (top) | CI run, c719b53 |
| Static IR drop 0.75% partition | 0.61% VDD, 0.69% VSS | S3 on P10, c719b53 |
| Static IR drop 2.25% top, with bump feed points | 5.98% VDD, 7.40% VSS (open) | S4 on T5, f0d4493 |
| Scan: 16 chains per partition, 17 at the top | shift simulation passes through all 16 and 17 chains | CI run, c719b53 |
| No control output unknown after reset | passes at both levels and on the RTL | CI run, c719b53 |
| Hold cells after the tree at most 10% (plan) | 6.9% of the partition's cells | CI run, c719b53 |
| Sign-off (`signoff run`) | partition SIGNOFF PASS (S3); top FAIL (S4, see Open) | S3, S4 |

Run names refer to `runs/README.rst`, which gives the stage, slack, overflow,
router markers and area of each run, with a record of each. P and T are
layout runs of the partition and the top, S are whole sign-off runs.

### Size

At LANES = 8, the largest accepted setting, synthesis gives 33,694 cells per
partition (43,274 after placement, the tree and repair) and 25,913 at the top
(29,926 placed). The plan's estimates were 66,000 and 30,000. The partition
stays about a third under its estimate at the largest setting; nothing was
added to reach it.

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
  `tests/cases/`).
- RTL of both levels (`rtl/`) and the self-checking top-level testbench
  (`tb/`): all eleven bench runs pass at both levels; coverage is 100% of
  lines and branches at both levels; mutants: partition 28 of 30 and 19 of
  20 (S3), top 30 of 30 and 18 of 20.
- Constraints of both levels and both modes (`constraints/`), with every
  exception's reason and the derivation of the hop budgets.
- Flow of both levels from RTL to GDS: floorplan, power grid, scan
  insertion and stitching, placement, clock trees, routing, repair on the
  routed database by corner, hand-off netlist, SPEF and GDS, and the
  partition's LEF and timing views, one corner a session.
- The search partition: SIGNOFF PASS (S3), with setup and hold met at every
  mode and corner, clocks, electrical limits, IR drop, power, DRC, LVS,
  routing, equivalence, RTL match, crossings, gate simulation, coverage and
  mutants.
- Own checks of both levels, each with a fault case that fails: floorplan and
  scan targets, scan chain trace and shift simulation, four-state reset
  simulation, macro pin access, channel overflow, hold cells, clock skew and
  insertion delay, flat timing, flow slack and router markers, and the
  partition's proof of equivalence to its RTL.

## Open

- Top, sign-off run S4 (`runs/s4_first_top_signoff.rst`): static IR drop
  5.98% and 7.40% against 2.25%, the grid over the partitions not yet sized
  for their current; hold -2.1 ps at FF on key_valid; four ports without a
  buffer; the partitions' scan_in pins, joined to the chains at layout, in
  the equivalence and RTL checks. DRC and mutants had not ended when it was
  recorded.
- Top: setup -0.9 ps at SS in the flow's timer on the key tag inputs
  (`anshan_pcl_final_setup`), met in sign-off.
- Flat timing across the levels misses by 1.8 ps on key_ready at SS
  (`anshan_pcl_flat_timing`).
- The top's register tree is balanced against the partitions' registers on
  the clock tree stage's wire estimates; after routing it lags them by about
  48 ps at SS (`runs/t3_top_clock_and_route.rst`).
- Equivalence of the top's netlist gives no answer
  (`anshan_pcl_equivalence`); the partition's is proved.
- Mutant survivors: the lane-reset terms (seen at no port) and two
  prefix-length count bits (`tb/README.rst`, section 5).
- Revision 2 (the spare-bit ECO).

## Building

The flow is driven by make. The tools each step uses, and their versions, are
in `tools/README.rst`; `tools/tools.mk` holds their command lines.

| Command | Result |
|---|---|
| `make pcl_search_final` | partition from RTL to GDS in `build/pcl_search` (`16_final.*`) |
| `make pcl_search_abstract` | partition LEF and timing views, one corner a session |
| `make anshan_pcl_final` | top from RTL to GDS in `build/anshan_pcl` |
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
fault cases. From a clean clone with an empty HOME it passed in 88 minutes at
commit c719b53, on this project's 15-core machine while two sign-off runs
shared it and with the mutant checks on 4 cores (`MUTANT_CORES=4`; CI uses
12).

### Tools needed

The sign-off command `signoff` judges the design (configurations in
`signoff/`, limits copied unchanged from the specification's). The flow also
needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3.11 with pytest,
and the ASAP7 platform under `$FLOW_HOME`.
