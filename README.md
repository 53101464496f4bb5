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

![Placed partition](doc/pictures/pcl_search_placed.png)

The picture shows one partition after placement: lane pairs 0 and 1, the tree
column with its channel, and lane pairs 2 and 3, from west to east.

## Status

The design is **not signed off**. RTL, testbench, reference model,
constraints and the flow are in place. The partition routes with no router
markers and misses timing by a few ps after detailed routing; the top is
placed. No full sign-off run has been made. What is closed and what is open
is listed below; every open item stands in `signoff/pending` or `tb/pending`.

### Targets against measured results

| Target (specification) | Measured | Run, commit |
|---|---|---|
| Core clock 690 ps at SS, setup, partition | -17.6 ps after detailed route (open) | P2, 778855f |
| Hold at FF, partition | -9.6 ps after detailed route (open) | P2, 778855f |
| Core clock 690 ps at SS, top placement | +30.1 ps (ideal clock) | T2, 778855f |
| Fabric clock 1250 ps, AHB 600 ps each way | +329 / +324 ps at top placement | T2, 778855f |
| Key input 280 ps, result output 310 ps | +74.6 / +60.9 ps at top placement | T2, 778855f |
| Round-one lookups per 1000 cycles >= 1000 | 1000 | bench run `+test=workload`, 28e6b5b |
| Round-two lookups per 1000 cycles >= 500 | 500 | bench run `+test=workload`, 28e6b5b |
| Round-one latency <= 36 cycles | 34 cycles | bench run `+test=workload`, 28e6b5b |
| Utilization 62% in the partition | 61.0% placed, 61.9% after global route | P2, 778855f |
| Channels between partitions <= 10 um | 9.97 um | T2, 778855f |
| Outline 5:1 | 1376.1 x 274.9 um (5.01) | T2, 778855f |
| SLVT <= 28% of cells | 13% partition, 2.2% top | P2, T2, 778855f |
| Zero global-route overflow in the partition | 0 | P2, 778855f |
| Every macro pin reached by the router | no router markers; pin-access check not written yet (open) | P2, 778855f |
| Static IR drop 0.75% partition, 2.25% top | not run (open) | |
| Scan: 16 chains per partition, 17 at the top | 16 x 818-819 flops; 17 chains at the top | P2, T2, 778855f |
| Sign-off (`signoff run`) at both levels | not run in full (open) | |

Run names refer to `runs/README.rst`, which gives the stage, slack, overflow,
router markers and area of each run, with a record of each.

### Size

At LANES = 8, the largest accepted setting, synthesis gives 33,694 cells per
partition (43,274 after placement, the tree and repair) and 25,913 at the top
(29,926 placed). The plan's estimates were 66,000 and 30,000. The partition
stays about a third under its estimate at the largest setting; nothing was
added to reach it.

## Closed

- Specification, interface, design review and integration notes (`doc/`).
- Reference model with its tests and generated test cases (`model/`,
  `tests/cases/`).
- RTL of both levels (`rtl/`) and the self-checking top-level testbench
  (`tb/`): all nine bench runs pass at both levels.
- Constraints of both levels and both modes (`constraints/`), with every
  exception's reason.
- Partition flow through detailed routing and the top through placement,
  with the floorplan of the plan, scan chains stitched by location, and the
  partition's LEF and timing views for the top.
- The early sign-off (constraints and taps) of both levels passes.

## Open

- Partition timing after detailed routing (-17.6 ps setup, -9.6 ps hold).
- Mutant survivors of the top's mutant check (27 of 30 caught over all
  modules and 16 of 20 in control logic, both above their bars; mutant run at
  commit 1f0718e): a slice-compare bit, a prefix-length bit, a test_mode
  term of the action banks, two lane-reset terms, a post-reset hold term and
  one bus ready term still want better tests.
- Two RTL assertions (`pointer_one_hot` in the key buffer, `write_data_held`
  in the partition) fire at time 0 when registers start at random, because
  their disable term is itself a register; runs from reset pass.
- Clock tree, routing and GDS of the top; GDS of the partition.
- Full sign-off runs, IR drop, power, DRC and LVS.
- Own scripts still to write: macro pin access, channel overflow, skew and
  insertion delay, flat timing across levels, scan shift simulation,
  four-state reset simulation.
- Revision 2 (the spare-bit ECO).

## Building

The flow is driven by make. The tools each step uses, and their versions, are
in `tools/README.rst`; `tools/tools.mk` holds their command lines.

| Command | Result |
|---|---|
| `make pcl_search_route` | partition from RTL to detailed routing in `build/pcl_search` |
| `make pcl_search_abstract` | partition LEF and timing views |
| `make anshan_pcl` | top through placement in `build/anshan_pcl` |
| `make ci` | the test command (below) |

A stage is redone only when the content of its inputs changes.

### Test command

    make ci

`.ci/run` calls it. It runs the lock of the specification's limits, the model
tests, the bench and the mutant check of each level through the sign-off
command, the partition
flow to detailed routing and the top to placement, the early sign-off of both
levels, and the project's own checks of the floorplan, scan chains and flow
results, with a fault case for each own check. From a clean clone it took 28
minutes at commit 745e453 on this project's 15-core machine.

### Tools needed

The sign-off command `signoff` judges the design (configurations in
`signoff/`, limits copied unchanged from the specification's). The flow also
needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD for pictures, Verilator, Python 3.11 with pytest,
and the ASAP7 platform under `$FLOW_HOME`.
