# Row updater

The row updater is a fused sparse-optimizer block for the embedding unit of a training
accelerator. It takes embedding rows from four gather channels, applies row-wise Adagrad or
partial row-wise Adam to each row's weights, first moments and row state, and sends the
updated rows to write-back on four output channels. Rows that are still being updated when
the next batch brings them again are taken from the partition's staged copy. A 32-bit
AHB-Lite slave holds the rates, decays, epsilon and step. The block is built in ASAP7 for a
900 MHz core clock: four hardened `update_partition` instances, each with eight
`fakeregfile_128x64` macros, stand around a spine in the top level `row_updater`.

![Top level after routing, run top-route-4 (its ECO top-eco-8 adds 4 hold buffers)](runs/images/top_route4.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst,
doc/integration.rst gives what a chip team needs to place, clock, supply and test the
block, doc/budgets.rst the partition budgets, and doc/design_review.rst keeps the review
findings with the test or run that covers each.

## Targets and results

Figures are from the runs named in the last column, recorded in runs/ (commit of the
figures: the one that adds this README). Sign-off is the machine's `signoff` command. Both
levels are signed off on their final databases: the partition on `partition-route-2` (run
again with the current bench and limits) and the top on `top-eco-8`, the ECO of the routed
top `top-route-4`, each with SIGNOFF PASS in its whole run. `make signoff` has not yet been
run in one piece from a clean checkout, and no release run has been made (Status).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last element in to first element out | 32 cycles | 30 cycles (26 at two lanes) | bench `workload` in sign-off, `make test-lanes2` |
| Throughput at 1 lane | a row every 32 cycles | a row every 32 cycles | bench `workload` in sign-off |
| Setup, partition, routed, SS / TT / FF | at least 0 | +0.037 / +0.243 / +0.288 ns | `partition-route-2`, sign-off |
| Hold, partition, routed, SS / TT / FF | at least 0 | +0.0119 / +0.0082 / +0.0068 ns | `partition-route-2`, sign-off |
| Slew, partition | 0.32 ns | no pin over | `partition-route-2`, sign-off |
| Setup, top, routed (worst corner, SS) | at least 0 | +0.0090 ns | `top-eco-8`, sign-off |
| Hold, top, routed, SS / TT / FF | at least 0 | +0.0162 / +0.0128 / +0.0053 ns (-0.0167 ns on one scan hop before the ECO) | `top-eco-8`, `top-route-4`, sign-off |
| Slew, top | 0.32 ns | no pin over | `top-eco-8`, sign-off |
| Flat timing over both levels, setup and hold at SS and FF, both modes | at least 0 | setup +9.0 ps at SS, hold +5.3 ps at FF; crossings at least +138.4 ps setup (SS) and +34.6 ps hold (FF); every unannotated driver drives no load | `top-eco-8` with `partition-route-2`, `make flat-timing` |
| Partition utilization | 53% | 53.2% of the scan netlist and macros (56.9% final) | `partition-route-2` |
| Outline (frozen) | aspect 1 to 1.5, channels at most 12 um | partition 128.412 x 142.83 um (1.11), die 331.236 x 300.24 um, channel 10.0 um | `partition-route-2`, `top-eco-8` |
| SLVT share of cells | at most 25% per level | partition 9.2%, top 5.9% | `partition-route-2`, `top-eco-8` |
| Insertion delay at SS | at most 600 ps | 455 ps over all levels (partition alone 271 ps) | `top-eco-8`, `partition-route-2` |
| Skew at SS | at most 100 ps over all levels | 67.4 ps (partition alone 46.7 ps) | `top-eco-8`, `partition-route-2` |
| Tap arrivals at SS | within 15 ps | 3.9 ps (184.5, 180.9, 184.8, 180.9 ps) | `top-eco-8` |
| H-tree layers | M7, and M6 inside the spine | trunk and branches on M7, bars on M6, lower layers only in stacks at the pins | `top-eco-8`, target `htree_layers` |
| Clock-pin slew at TT | 60 ps | partition 26.7 ps; top 31.2 ps, sign-off's clocks check | `partition-route-2`, `top-eco-8` |
| Hold buffers | under 10% of cell area | partition 4.1%, top 6.8% | `partition-route-2`, `top-eco-8` |
| Static IR drop | 3% per rail, 2% of it at the top | partition 0.41%; top 1.19% VDD, 1.03% VSS | `partition-route-2`, `top-eco-8`, sign-off |
| DRC, LVS | clean | both levels pass sign-off's drc and lvs | `partition-route-2`, `top-eco-8` |
| RTL coverage | 90% of lines and branches | 100% and 100% on both levels, exclusions in signoff/ | sign-off `coverage` |
| Mutants caught | the bars of `signoff` | pass at both levels; survivors listed in signoff/pending | sign-off `mutants` |
| Gate-level runs | every bench run on both netlists | 22 of 22 at the top, all at the partition | sign-off `gatesim` |
| Scan shift, four-state reset | every chain shifts; no control output unknown | pass on the final netlists of both levels (top: 12 chains, 47,205 scan flops) | `top-eco-8`, tests/netlist |

Cell counts at synthesis are off their estimates. With `LANES` at 1, the smallest value
allowed, a partition has 48,827 cells against 24,000 estimated and the top's own logic
40,729 against 14,000 (runs/partition_place.rst gives the reasons). Both are within the
specification's cell settings.

## RTL freeze

The RTL is frozen as of commit bc48c91, the last commit that changed rtl/. The outline is
frozen with it (doc/plan.rst, Outline freeze), and the target scripts fail on any other
outline. A later RTL change needs a reason from a report, a review or a failing test. CI
runs RTL coverage at the top from the freeze on.

## Status

Closed:
- Specification, interface, integration notes, review table (with the closure findings C1
  to C8), Murphi models of the slot protocol and of the partition pipeline (`make model`),
  bit-exact reference model and expected vectors.
- Full RTL at `LANES` = 1, and the self-checking testbench with 11 runs and directed
  arithmetic rows. Every run also passes at `LANES` = 2 in CI (`make test-lanes2`), with the
  two-lane row rate as a listed miss. The latency budget is traced edge by edge
  (`make latency-trace`) and sums to the measured 30 cycles.
- Constraints for func and shift at both levels, and the flow with the project's hooks:
  scan stitched by clock group, the partition's clock tree with each macro on its own
  buffer, the top's H-tree on guides of its own on M7 and M6 with padded groups, hold
  repair with the kit's hold buffers, and global-route estimates with wire RC fitted to the
  extraction. CI runs through the partition's global placement, with coverage.
- The partition: routed to GDS and signed off (runs/partition_route.rst), run again with
  the current bench and the renewed limits (SIGNOFF PASS, 28 passed).
- The top (`top-route-4` and its ECO `top-eco-8`, runs/top_route.rst): routed with no
  router violation; the H-tree on M7 and M6 and its taps within 3.9 ps; no slew pin over;
  setup and hold met at every corner in both modes; hold buffers 6.8%. The ECO repairs the
  one scan hop that missed hold after routing and routes every net again from its guide.
- Flat timing at SS and FF in both modes passes on the final databases, with every driver
  traced, and the partition budgets are written from it (doc/budgets.rst). The H-tree script runs on another outline
  (runs/htree_outline.rst).
- `make handoff` writes both levels' views with a manifest and checks them against the files
  that sign-off read.

Open (each listed in signoff/pending with its figure):
- The top's worst setup path, from `rout0_ready` to the enable of a clock gate in
  `u_north_output_0`, keeps 9.0 ps at SS: the gate's clock arrives about 100 ps ahead of
  its registers, and the port's 500 ps outside leaves the enable logic little time. It is
  met but not reworked (doc/design_review.rst, C6).
- Mutant survivors that stand in sign-off, each with its test or argument (signoff/pending).
- At two lanes the block gives a row every 20 to 22.5 cycles against 16 (two data credits at
  a partition's input); `LANES` is 1.
- Fed from 45 um bumps in place of its M9 pins, the top's grid reads 3.1% of drop in a
  scratch analysis (doc/plan.rst, Power grid); the package is not known.
- `make signoff` has not been run in one piece from a clean checkout (about four hours):
  each of its steps was run on its own on these databases. The release run has not been
  made. The project checks `rebuilt`, `frozen` and `faults` have no entries.

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys (with its built-in `read_slang`), Verilator and Icarus Verilog for
the netlist simulations and the bench, SymbiYosys for `make test-proofs`, Python 3 with
pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make test` | CI: the sign-off bench on both levels and RTL coverage at the top, the vectors against the model, the model's unit tests, every bench run at two lanes, the partition through global placement with the floorplan check (and its failure on a bad database), the early sign-off of both levels, the scan shift and four-state reset simulations on the placed partition (and their failures on broken copies), and mutants |
| `make model` | Murphi models with rumur (about five minutes) |
| `make test-long-count`, `make test-proofs`, `make latency-trace` | the event counter past 65,536 events (5 minutes), the mutant equivalence proofs, and the edge-by-edge latency trace; outside CI |
| `make partition-final` | partition from RTL to GDS, restarting at the first step whose inputs changed |
| `make top-record` | top level placed from the partition's views, with its report and picture |
| `make top-final` | top level to GDS |
| `make top-eco` | the ECO on the routed top (flow/scripts/eco.tcl), as the flow variant `eco`; `ECO_ROUTE_ALL=1` routes every net again from its guide |
| `make targets-top`, `make targets-bad` | the project's target checks (tap spread, H-tree layers, hold-buffer and SLVT shares, insertion delay, skew, outline) and their failures on planted faults |
| `make flat-timing`, `make flat-budgets` | flat timing of both levels at SS and FF in both modes, and the partition budget tables |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's scripts (targets, flat timing, scan shift, four-state reset); `TOP_SIGNOFF_VARIANT=eco` signs off the ECO |
| `make handoff` | both levels' database, DEF, GDS, netlists, SPEF, SDC, and the partition's LEF and Liberty under build/handoff, with a manifest checked against the sign-off records |

The build folder holds every result. Stage stamps compare the content of each step's
inputs, so a fresh checkout restarts only the steps whose inputs differ.
