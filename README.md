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
the M5 and M6 supply straps. The routed top (run T7) is in
`doc/pictures/anshan_pcl_routed.png`.

## Status

The design is **not signed off**. Both levels are built from RTL to GDS by
make. The search partition is signed off: its whole sign-off run S3 on layout
P10 (commit c719b53) gives SIGNOFF PASS. The top has a new power grid, port
buffers and tree balance (layouts T6 to T8). Its whole sign-off run S5 on T7
(commit 19df5c8) passed 26 checks, DRC and LVS among them, and failed three:
hold at FF (-1.3 ps on key_valid, answered in T8, whose timing passes in
sign-off), the port registers' clock skew (the east region 38 ps early
against 34.5 ps) and IR drop (2.66% against 2.25%, pending as a limit of the
tool's load model, see Open). What is closed and what is open is listed
below; each open item that the current flow still misses stands in
`signoff/pending`.

### Targets against measured results

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 690 ps at SS, setup, partition | +5.9 ps (sign-off, every mode and corner) | S3 on P10, c719b53 |
| Hold at FF, partition | +1.3 ps (sign-off) | S3 on P10, c719b53 |
| Core clock 690 ps at SS, top | +5.6 ps (sign-off, `--only slack`) | T8, bcee522 |
| Hold at FF, top | +0.8 ps (sign-off, `--only slack`); -1.3 ps on T7 in S5 | T8, bcee522; S5 on T7, 19df5c8 |
| Fabric clock 1250 ps, AHB 600 ps each way | met at the top (sign-off) | S5 on T7, 19df5c8 |
| Port registers within 5% of the period of the mean clock arrival, top | east region 38 ps early against 34.5 ps (open) | S5 on T7, 19df5c8 |
| Flat timing across the levels | -7.1 ps setup on res_action[26] at SS (open); every other mode and corner met | P10 and T7, 0bf22c0 |
| Round-one lookups per 1000 cycles >= 1000 | 1000 | S3, bench run `+test=workload` |
| Round-two lookups per 1000 cycles >= 500 | 500 | S3, bench run `+test=workload` |
| Round-one latency <= 36 cycles | 34 cycles | S3, bench run `+test=workload` |
| Utilization 62% in the partition | 61.7% (cells, taps and macros over the core) | S3 on P10, c719b53 |
| Channels between partitions <= 10 um | 9.97 um | T7, 0bf22c0 |
| Outline 5:1 | 1376.1 x 274.9 um (5.01) | T7, 0bf22c0 |
| SLVT <= 28% of cells | 18.9% partition, 2.3% top | P10, T7 |
| Zero global-route overflow in the macro channels | 0 in 31 partition channels, 0 in 7 top channels | P10, T7 |
| Every macro pin reached by the router | 7,504 of 7,504 (partition), 4,372 of 4,372 (top) | P10, T7 |
| Static IR drop 0.75% partition | 0.61% VDD, 0.69% VSS | S3 on P10, c719b53 |
| Static IR drop 2.25% top, with bump feed points | sign-off 2.45% VDD, 2.66% VSS (open, tool's load model); own check with the partitions' current spread 1.29% VDD, 1.50% VSS | S5 on T7, 19df5c8; own check on T7 |
| Scan: 16 chains per partition, 17 at the top | shift simulation passes through all 16 and 17 chains | CI run, bcee522 |
| No control output unknown after reset | passes at both levels and on the RTL | CI run, bcee522 |
| Hold cells after the tree at most 10% (plan) | 6.9% of the partition's cells | CI run, bcee522 |
| Netlist equal to the RTL | partition proved register by register; top proved with registers free | P10; T7 |
| Sign-off (`signoff run`) | partition SIGNOFF PASS (S3); top FAIL (S5, see Open) | S3, S5 |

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
- The top's sign-off checks other than those listed under Open: lock,
  design, bench, coverage, mutants (top 30 of 30 and 18 of 20), size,
  structure, crossings, equivalence, RTL match, gate simulation, placement,
  macros, grid, routing, DRC, LVS, parasitics, corners, power (1.0 W),
  electrical limits (every port buffered), constraints, exceptions, levels
  and goals (S5 on T7).
- Own checks of both levels, each with a fault case that fails: floorplan and
  scan targets, scan chain trace and shift simulation, four-state reset
  simulation, macro pin access, channel overflow, hold cells, clock skew and
  insertion delay, flat timing, flow slack and router markers, IR drop of the
  top with each partition's current spread over its area, and each level's
  proof of equivalence to its RTL (the partition's register by register, the
  top's with registers free).

## Open

- Top static IR drop: sign-off reads 2.45% (VDD) and 2.66% (VSS) against
  2.25% (S5). Its analysis takes each partition's 0.24 W in at one point on
  each of the partition's 47 M6 supply pins, on the partition's centre line,
  and the widest legal M8 and M9 cannot carry that sideways to the bump
  columns within the limit (`runs/t6_top_grid_and_balance.rst`). The row
  `anshan_pcl:ir` is pending as a tool limitation, and the own check
  `anshan_pcl_ir_spread` stands in: 1.29% and 1.50% with each partition's
  current spread over 26 tiles, 2.53% and 2.66% with one tile, close to
  sign-off's figure.
- Top port registers: the east region's registers arrive 38 ps before the
  mean at SS in sign-off (limit 34.5 ps, S5). The clock tree stage's wire
  estimates put them at the mean; the long branch east is faster once
  routed.
- Top hold at FF: -1.3 ps on key_valid in S5 on T7; the routed hold stage now
  moves hold paths to regular-threshold cells (T8), and sign-off's timing
  check passes on T8 (+0.8 ps), which has had no whole sign-off run yet.
- Flat timing across the levels misses by 7.1 ps on res_action[26] at SS
  (`anshan_pcl_flat_timing`): the partitions' registers lead the top's by
  17 ps after routing, and the flat session's port budgets refer to the mean
  of all registers.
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
fault cases. From a clean clone with an empty HOME it passed in 98 minutes at
commit bcee522 (the commits after it change only documents and pending rows),
on this project's 15-core machine while a whole sign-off run shared it, with
the mutant checks on 4 cores (`MUTANT_CORES=4`; CI uses 12).

### Tools needed

The sign-off command `signoff` judges the design (configurations in
`signoff/`, limits copied unchanged from the specification's). The flow also
needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3.11 with pytest,
and the ASAP7 platform under `$FLOW_HOME`.
