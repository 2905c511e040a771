# Row updater

The row updater is a fused sparse-optimizer block for the embedding unit of a training
accelerator. It takes embedding rows from four gather channels, applies row-wise Adagrad or
partial row-wise Adam to each row's weights, first moments and row state, and sends the
updated rows to write-back on four output channels. Rows that are still being updated when
the next batch brings them again are taken from the partition's staged copy. A 32-bit
AHB-Lite slave holds the rates, decays, epsilon and step. The block is built in ASAP7 for a
900 MHz core clock: four hardened `update_partition` instances, each with eight
`fakeregfile_128x64` macros, stand around a spine in the top level `row_updater`.

![Top level after placement](runs/images/top_place.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, and
doc/design_review.rst keeps the review findings with the test or run that covers each.

## Targets and results

Figures are from the runs named in the last column, recorded in runs/ (commit of the
figures: the one that adds this README). Sign-off is the machine's `signoff` command. The
partition has had a whole sign-off run; the top has not. Nothing here is signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last element in to first element out | 32 cycles | 30 cycles | bench `workload` in sign-off |
| Throughput at 1 lane | a row every 32 cycles | a row every 32 cycles | bench `workload` in sign-off |
| Setup, partition, routed, SS / TT / FF | at least 0 | +0.028 / +0.232 / +0.279 ns | `partition-route-1`, sign-off |
| Hold, partition, routed, FF | at least 0 | -0.0018 ns, 7 scan-path endpoints (open) | `partition-route-1`, sign-off |
| Slew, partition | 0.32 ns | 40 pins over, worst 0.360 ns (open) | `partition-route-1`, sign-off |
| Setup at SS, top, placed | WNS at least -0.056 ns | WNS 0 (+0.094 ns, ideal clock) | `top-place-2` |
| Top clock tree, routing, sign-off | met | tree built, setup +0.006 ns, hold -0.087 ns (placement parasitics); global routing stops at a partition pin | `top-cts-6` |
| Partition utilization | 53% | 53.2% of the scan netlist and macros (58.1% with the tree and repair) | `partition-route-1` |
| Channel between partitions | at most 12 um | 10.0 um | `top-place-2` |
| SLVT share of cells | at most 25% per level | partition 8.7% (routed), top 8.1% (placed) | `partition-route-1`, `top-place-2` |
| Insertion delay at SS | at most 600 ps | partition 304 ps (sign-off); all levels 645 ps (placement parasitics) | `partition-route-1`, `top-cts-5` |
| Skew at SS | at most 100 ps over all levels | partition alone 73 ps; all levels 141 ps (placement parasitics) | `partition-route-1`, `top-cts-5` |
| Tap arrivals at SS | within 15 ps | 300.1 to 301.1 ps (placement parasitics) | `top-cts-5` |
| Clock-pin slew at TT | 60 ps | partition 39.7 ps | `partition-route-1`, sign-off |
| Hold buffers | under 10% of cell area | partition 6.9%, top 14.3% | `partition-route-1`, `top-cts-5` |
| Static IR drop | 3% per rail (partition share 1%) | partition 0.41% | `partition-route-1`, sign-off |
| DRC, LVS, antenna | clean | partition clean (DRC 0 judged) | `partition-route-1`, sign-off |
| RTL coverage | 90% of lines and branches | 100% and 100% on both levels, exclusions in signoff/ | sign-off `coverage` |
| Mutants caught | the bars of `signoff` | top 29/30 and 19/20, partition 28/30 and 20/20 | sign-off `mutants` |

Cell counts at synthesis are off their estimates. With `LANES` at 1, the smallest value
allowed, a partition has 48,835 cells against 24,000 estimated and the top's own logic
40,738 against 14,000 (runs/partition_place.rst gives the reasons). Both are within 1.5
times the specification's cell settings.

## Status

Closed:
- Specification, interface, review table, Murphi models of the slot protocol and of the
  partition pipeline (`make model`), bit-exact reference model and expected vectors.
- Full RTL at `LANES` = 1, and the self-checking testbench with 11 runs. The lock, design,
  bench, coverage and mutant checks of `signoff` pass on both levels.
- Constraints for func and shift at both levels, the flow with the project's hooks, both
  levels placed with timing met at SS, and the early sign-off of both levels.
- The partition routed to GDS, with a whole sign-off run (runs/partition_route.rst), and
  the scan shift and four-state reset simulations passing on its final netlist.

Open (each listed in signoff/pending with its figure):
- The partition's 7 hold endpoints at FF (at most 1.8 ps) and 40 slew pins. Two ECO
  attempts on the routed database did not finish (runs/partition_eco.rst).
- The top's clock tree: the H-tree holds the four taps within 1 ps, but skew over all
  levels (141 ps), insertion delay (645 ps) and the hold-buffer share (14.3%) miss (run
  `top-cts-5`), hold misses by 0.087 ns on scan paths after repair, and global routing
  stops at one pin of the south partitions (runs/top_cts.rst). Routing, GDS and a
  whole sign-off run of the top follow.
- Flat timing across both levels (flow/flat_timing.tcl, written and run only on estimated
  parasitics), skew over all levels, and the project checks `rebuilt`, `frozen` and
  `faults`.
- The outline freeze and RTL freeze.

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
