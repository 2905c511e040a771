# Row updater

The row updater is a fused sparse-optimizer block for the embedding unit of a training
accelerator. It takes embedding rows from four gather channels, applies row-wise Adagrad or
partial row-wise Adam to each row's weights, first moments and row state, and sends the
updated rows to write-back on four output channels. Rows that are still being updated when
the next batch brings them again are taken from the partition's staged copy. A 32-bit
AHB-Lite slave holds the rates, decays, epsilon and step. The block is built in ASAP7 for a
900 MHz core clock: four hardened `update_partition` instances, each with eight
`fakeregfile_128x64` macros, stand around a spine in the top level `row_updater`.

![Top level after routing, run top-route-3](runs/images/top_routing.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and
doc/design_review.rst keeps the review findings with the test or run that covers each.

## Targets and results

Figures are from the runs named in the last column, recorded in runs/ (commit of the
figures: the one that adds this README). Sign-off is the machine's `signoff` command. The
partition is signed off (SIGNOFF PASS on `partition-route-2`, run again with the current
bench). The top is routed to GDS (`top-route-3`) and its whole sign-off run ends OPEN, so it
is not signed off: one hold endpoint (17 ps at SS) and 20 slew pins stand on pending rows,
with the tap arrivals and flat timing among the project's own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last element in to first element out | 32 cycles | 30 cycles | bench `workload` in sign-off |
| Throughput at 1 lane | a row every 32 cycles | a row every 32 cycles | bench `workload` in sign-off |
| Setup, partition, routed, SS / TT / FF | at least 0 | +0.037 / +0.243 / +0.288 ns | `partition-route-2`, sign-off |
| Hold, partition, routed, SS / TT / FF | at least 0 | +0.0119 / +0.0082 / +0.0068 ns | `partition-route-2`, sign-off |
| Slew, partition | 0.32 ns | no pin over | `partition-route-2`, sign-off |
| Setup, top, routed (worst corner, SS) | at least 0 | +0.0025 ns | `top-route-3`, sign-off |
| Hold, top, routed, SS / TT / FF | at least 0 | -0.0170 / -0.0123 / -0.0110 ns on one scan endpoint, two at FF (open) | `top-route-3`, sign-off |
| Slew, top | 0.32 ns | 20 pins over, worst 0.366 ns (open) | `top-route-3`, sign-off |
| Flat timing over both levels, SS setup / FF hold | at least 0 | -2.8 ps on one port path / -11.0 ps on the paths above (open) | `top-route-3`, flow/flat_timing.tcl |
| Partition utilization | 53% | 53.2% of the scan netlist and macros (56.9% final) | `partition-route-2` |
| Outline (frozen) | aspect 1 to 1.5, channels at most 12 um | partition 128.412 x 142.83 um (1.11), die 331.236 x 300.24 um, channel 10.0 um | `partition-route-2`, `top-route-3` |
| SLVT share of cells | at most 25% per level | partition 9.2%, top 5.4% | `partition-route-2`, `top-route-3` |
| Insertion delay at SS | at most 600 ps | 478 ps over all levels (partition alone 271 ps) | `top-route-3`, `partition-route-2` |
| Skew at SS | at most 100 ps over all levels | 77.7 ps (partition alone 46.7 ps) | `top-route-3`, `partition-route-2` |
| Tap arrivals at SS | within 15 ps | 15.4 ps (open) | `top-route-3` |
| Clock-pin slew at TT | 60 ps | partition 26.7 ps; top passes sign-off's clocks check | `partition-route-2`, `top-route-3` |
| Hold buffers | under 10% of cell area | partition 4.1%, top 9.4% | `partition-route-2`, `top-route-3` |
| Static IR drop | 3% per rail, 2% of it at the top | partition 0.41%; top 1.19% VDD, 1.03% VSS | `partition-route-2`, `top-route-3`, sign-off |
| DRC, LVS | clean | both levels pass sign-off's drc and lvs | `partition-route-2`, `top-route-3` |
| RTL coverage | 90% of lines and branches | 100% and 100% on both levels, exclusions in signoff/ | sign-off `coverage` |
| Mutants caught | the bars of `signoff` | pass at both levels; survivors listed in signoff/pending | sign-off `mutants` |
| Gate-level runs | every bench run on both netlists | 22 of 22 at the top, all at the partition | sign-off `gatesim` |
| Scan shift, four-state reset | every chain shifts; no control output unknown | pass on the final netlists of both levels | `top-route-3`, tests/netlist |

Cell counts at synthesis are off their estimates. With `LANES` at 1, the smallest value
allowed, a partition has 48,827 cells against 24,000 estimated and the top's own logic
40,729 against 14,000 (runs/partition_place.rst gives the reasons). Both are within 1.5
times the specification's cell settings.

## RTL freeze

The RTL is frozen as of commit bc48c91, the last commit that changed rtl/. The outline is
frozen with it (doc/plan.rst, Outline freeze), and the target scripts fail on any other
outline. A later RTL change needs a reason from a report, a review or a failing test. CI
runs RTL coverage at the top from the freeze on.

## Status

Closed:
- Specification, interface, review table, Murphi models of the slot protocol and of the
  partition pipeline (`make model`), bit-exact reference model and expected vectors.
- Full RTL at `LANES` = 1, and the self-checking testbench with 11 runs. The bench holds the
  design's assertions off until the partitions' registered reset has acted, so the
  gate-level runs pass from every start.
- Constraints for func and shift at both levels, the flow with the project's hooks (scan
  stitched by clock group, partition clock tree with each macro on its own buffer, the top's
  H-tree with one centre buffer for each branch and padded groups), and CI through the
  partition's global placement, with coverage.
- The partition: routed to GDS and signed off (runs/partition_route.rst).
- The top: routed to GDS with no router violation (runs/top_route.rst). In its whole
  sign-off run DRC, LVS, IR drop, clocks, gate-level runs, equivalence, crossings and the
  RTL and bench checks pass. The top's grid over the partitions was rebuilt for the drop
  (doc/plan.rst, Power grid).
- Scan shift and four-state reset pass on both final netlists; skew, insertion delay,
  hold-buffer share, SLVT share, outline, aspect and channel meet their targets.
- `make handoff` writes the hand-off views from the routed databases.

Open (each listed in signoff/pending with its figure):
- The top's hold misses (17 ps at SS on one scan path, 11 and 7 ps on two paths at FF) and
  20 slew pins. The ECO script (flow/scripts/eco.tcl, `make top-eco`) finds and repairs
  them in its session, but six attempts have not yet given a routed database
  (runs/top_route.rst), so sign-off reads the database before it.
- The tap arrivals: 15.4 ps against 15 ps. The south branch and bar route longer than the
  north ones through the crowded south end of the spine.
- Flat timing: the two hold paths above, and 2.8 ps of setup on one port path whose budget
  is referred, in the flat netlist, to a register inside a partition.
- The H-tree runs on M4 and M5, not on M7 and M6 as planned (doc/plan.rst, H-tree).
- Fed from 45 um bumps in place of its M9 pins, the top's grid reads 3.1% of drop in a
  scratch analysis (doc/plan.rst, Power grid); the package is not known.
- `make signoff` has not been run in one piece: each of its steps was run on its own on
  these databases. The project checks `rebuilt`, `frozen` and `faults` have no entries.

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys (with its built-in `read_slang`), Verilator and Icarus Verilog for
the netlist simulations, Python 3 with pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make test` | CI: the sign-off bench on both levels and RTL coverage at the top, the vectors against the model, the model's unit tests, the partition through global placement with the floorplan check (and its failure on a bad database), the early sign-off of both levels, the scan shift and four-state reset simulations on the placed partition (and their failures on broken copies), and mutants |
| `make model` | Murphi models with rumur (about five minutes) |
| `make partition-final` | partition from RTL to GDS, restarting at the first step whose inputs changed |
| `make top-record` | top level placed from the partition's views, with its report and picture |
| `make top-final` | top level to GDS |
| `make top-eco` | the ECO on the routed top (flow/scripts/eco.tcl), as the flow variant `eco`; not yet a routed result |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's scripts (targets, flat timing, scan shift, four-state reset) |
| `make handoff` | GDS, netlists, SPEF, SDC, and the partition's LEF and Liberty under build/handoff |

The build folder holds every result. Stage stamps compare the content of each step's
inputs, so a fresh checkout restarts only the steps whose inputs differ.
