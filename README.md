# Row updater

The row updater is a fused sparse-optimizer block for the embedding unit of a training
accelerator. It takes embedding rows from four gather channels, applies row-wise Adagrad or
partial row-wise Adam to each row's weights, first moments and row state, and sends the
updated rows to write-back on four output channels. Rows that are still being updated when
the next batch brings them again are taken from the partition's staged copy. A 32-bit
AHB-Lite slave holds the rates, decays, epsilon and step. The block is built in ASAP7 for a
900 MHz core clock: four hardened `update_partition` instances, each with eight
`fakeregfile_128x64` macros, stand around a spine in the top level `row_updater`.

![Top level after routing, run top-route-2](runs/images/top_routing.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and
doc/design_review.rst keeps the review findings with the test or run that covers each.

## Targets and results

Figures are from the runs named in the last column, recorded in runs/ (commit of the
figures: the one that adds this README). Sign-off is the machine's `signoff` command. The
partition is signed off (SIGNOFF PASS, run `partition-route-2`). The top is routed to GDS
and has had whole sign-off runs; it is not signed off: static IR drop, one hold endpoint, 56
slew pins and the gate-level runs are open (signoff/pending).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last element in to first element out | 32 cycles | 30 cycles | bench `workload` in sign-off |
| Throughput at 1 lane | a row every 32 cycles | a row every 32 cycles | bench `workload` in sign-off |
| Setup, partition, routed, SS / TT / FF | at least 0 | +0.037 / +0.243 / +0.288 ns | `partition-route-2`, sign-off |
| Hold, partition, routed, SS / TT / FF | at least 0 | +0.0119 / +0.0082 / +0.0068 ns | `partition-route-2`, sign-off |
| Slew, partition | 0.32 ns | no pin over | `partition-route-2`, sign-off |
| Setup, top, routed (worst corner) | at least 0 | +0.025 ns | `top-route-2`, sign-off |
| Hold, top, routed, FF | at least 0 | -0.0034 ns on 1 scan endpoint (open) | `top-route-2`, sign-off |
| Slew, top | 0.32 ns | 56 pins over, worst 0.384 ns (open) | `top-route-2`, sign-off |
| Flat timing over both levels, SS setup / FF hold | at least 0 | +24.6 ps / -3.4 ps (the top's scan path above) | `top-route-2`, flow/flat_timing.tcl |
| Partition utilization | 53% | 53.2% of the scan netlist and macros (56.9% final) | `partition-route-2` |
| Channel between partitions | at most 12 um | 10.0 um | `top-place-2` |
| SLVT share of cells | at most 25% per level | partition 9.2%, top 5.3% | `partition-route-2`, `top-route-2` |
| Insertion delay at SS | at most 600 ps | 458 ps over all levels (partition alone 271 ps) | `top-route-2`, `partition-route-2` |
| Skew at SS | at most 100 ps over all levels | 71.1 ps (partition alone 46.7 ps) | `top-route-2`, `partition-route-2` |
| Tap arrivals at SS | within 15 ps | 17.4 ps (open) | `top-route-2` |
| Clock-pin slew at TT | 60 ps | partition 26.7 ps; top passes sign-off's clocks check | `partition-route-2`, `top-route-2` |
| Hold buffers | under 10% of cell area | partition 4.1%, top 9.1% | `partition-route-2`, `top-route-2` |
| Static IR drop | sign-off's bar of 2% at the top (partition share 1%) | partition 0.41%; top 4.94% VDD, 5.33% VSS at `u_partition_1` (open) | `partition-route-2`, `top-route-2` |
| DRC, LVS | clean | both levels pass sign-off's drc and lvs | `partition-route-2`, `top-route-2` |
| RTL coverage | 90% of lines and branches | 100% and 100% on both levels, exclusions in signoff/ | sign-off `coverage` |
| Mutants caught | the bars of `signoff` | pass at both levels; survivors listed in signoff/pending | sign-off `mutants` |
| Scan shift, four-state reset | every chain shifts; no control output unknown | pass on the final netlists of both levels | `top-route-2`, tests/netlist |

Cell counts at synthesis are off their estimates. With `LANES` at 1, the smallest value
allowed, a partition has 48,827 cells against 24,000 estimated and the top's own logic
40,729 against 14,000 (runs/partition_place.rst gives the reasons). Both are within 1.5
times the specification's cell settings.

## Status

Closed:
- Specification, interface, review table, Murphi models of the slot protocol and of the
  partition pipeline (`make model`), bit-exact reference model and expected vectors.
- Full RTL at `LANES` = 1, and the self-checking testbench with 11 runs.
- Constraints for func and shift at both levels, the flow with the project's hooks (scan
  stitched by clock group, partition clock tree with each macro on its own buffer, the top's
  H-tree with padded groups), and CI through the partition's global placement.
- The partition: routed to GDS and signed off (runs/partition_route.rst).
- The top: routed to GDS with no router violation; whole sign-off runs in which DRC, LVS,
  clocks, equivalence, the RTL and bench checks pass (runs/top_route.rst); scan
  shift and four-state reset pass on both final netlists; skew and insertion delay over all
  levels and the hold-buffer share meet their targets.

Open (each listed in signoff/pending with its figure):
- The top's static IR drop: 4.9% on VDD and 5.3% on VSS at a partition, against 2%, once the
  partitions' own power is counted; the top's M8/M9 mesh over the partitions needs to be
  denser or fed at more points.
- The top's hold miss at FF (3.4 ps, one scan path) and 56 slew pins: the ECO on the routed
  database that is to repair them has not been run (two attempts on the partition failed
  earlier, runs/partition_eco.rst).
- The top's gate-level runs: a partition assertion is live at the first clock edge, before
  the partition's reset reaches it.
- The tap arrivals (17.4 ps against 15 ps): the branch net feeds both branch buffers.
- The project checks `rebuilt`, `frozen` and `faults` have no entries yet, and the outline
  and RTL freeze have not been declared.

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys (with its built-in `read_slang`), Verilator and Icarus Verilog for
the netlist simulations, Python 3 with pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make test` | CI: the sign-off bench on both levels, the vectors against the model, the model's unit tests, the partition through global placement with the floorplan check (and its failure on a bad database), the early sign-off of both levels, the scan shift and four-state reset simulations on the placed partition (and their failures on broken copies), and mutants |
| `make model` | Murphi models with rumur (about five minutes) |
| `make partition-final` | partition from RTL to GDS, restarting at the first step whose inputs changed |
| `make top-record` | top level placed from the partition's views, with its report and picture |
| `make top-final` | top level to GDS |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's scripts (targets, flat timing, scan shift, four-state reset) |
| `make handoff` | GDS, netlists, SPEF, SDC, and the partition's LEF and Liberty under build/handoff |

The build folder holds every result. Stage stamps compare the content of each step's
inputs, so a fresh checkout restarts only the steps whose inputs differ.
