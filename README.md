# Row updater

The row updater is a fused sparse-optimizer block for the embedding unit of a training
accelerator. It takes embedding rows from four gather channels, applies row-wise Adagrad or
partial row-wise Adam to each row's weights, first moments and row state, and sends the
updated rows to write-back on four output channels. Rows that are still being updated when
the next batch brings them again are taken from the partition's staged copy. A 32-bit
AHB-Lite slave holds the rates, decays, epsilon and step. The block is built in ASAP7 for a
900 MHz core clock: four hardened `update_partition` instances, each with eight
`fakeregfile_128x64` macros, stand around a spine in the top level `row_updater`.

![Top level of release 1.2 (run release-1.2, the layout of run spares-top-1, drawn by make spare-pictures): the white marks are the spare clusters on the spine's grid and along the channel](runs/images/spares_top.png)

Release 1.3, the release to integrate, is the top of release 1.2 with the register slave's
`CTRL` wait made in metal from four of its spare cells (Release 1.3 below), and holds the
partition of release 1.2, whose spare cells let a later fix be made in metal alone. The
layout of release 1.3 differs from the picture above only in 11 routed nets
(runs/images/ctrl_wait_after.png). The top of release 1.1 is drawn in
runs/images/release11b_top.png.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst,
doc/integration.rst gives what a chip team needs to place, clock, supply and test the
block, doc/budgets.rst the partition budgets, and doc/design_review.rst keeps the review
findings with the test or run that covers each.

## Release 1.3

In release 1.2 a `CTRL` write in the AHB cycle right after a commit completes with no wait
state and overwrites the holding set before the core has captured it, so two commits written
back to back reach the core as one and a flush with the first is lost. The same holds in the
cycle in which `CORE_READY` rises with the holding set valid and in the next one
(doc/design_review.rst, H1). Release 1.3 counts a set that waits to be sent to a ready core
as a busy transfer, so such a write waits (doc/interface.rst, Registers and commits). The
frozen RTL stays as it is: the change is eco/ctrl_wait.patch, which `make ctrl-src` applies
after the ERROR response patch to a copy of the sources, and `make ctrl-top` makes it on the
top of release 1.2 in metal alone, from a NAND2, a NAND2, an INV and an AOI21 of the nearest
spare cluster (flow/scripts/eco_ctrl_wait.tcl). Its sign-off configuration,
signoff/row_updater_ctrl_wait.toml, has the top's locked limits, keeps `base_layers`, the
clock tree, pins, pin order and outline under `[frozen]`, and allows no cell added, removed,
moved or resized and at most 11 nets routed again. The partition is that of release 1.2.

The bench run `commits` of the patched copy fails on the crossing of release 1.2 and passes
with the change at one and two lanes (`make test-ctrl-bad`, `make test-ctrl`, both in CI),
and the configuration's coverage and mutants pass (runs/ctrl_wait.rst).

The top of release 1.3 is run `ctrl-top-1` (runs/ctrl_wait.rst), built by `make ctrl-top`
with the scripts of commit c009ed5 on the development build folder in 7 minutes. The edit
took its four spares from cluster `spare_x174_y141`, 11.5 um from the sender's idle gate,
and routed the 11 nets that it touches in one round, with every other net's wires
unchanged. `signoff run signoff/row_updater_ctrl_wait.toml --record` passed (SIGNOFF PASS, 30
checks): `equiv` proves the routed netlist against the synthesis of the patched copy,
`frozen` finds no change of base layers, clock tree, pins, pin order or outline, and every
target is met (0 cells added, removed, moved or resized, 11 nets routed again). Setup is
release 1.2's (+35.6 ps at SS, `ahb_hrdata[7]`), and the hold at FF too (+3.7 ps). The hold
at SS and TT reads +7.9 ps, 1.4 and 0.9 ps less than release 1.2, on a path whose cells and
wires are unchanged: sign-off now counts the core clock's port budgets from another
reference register, whose early arrival is 1.4 ps earlier. The project's scripts pass on the
1.3 top (`make ctrl-checks`): target checks, flat timing with the partition budgets of release
1.1 (setup +35.6 ps at SS, hold +3.7 ps at FF), scan shift through all 12 chains, four-state
reset, the spare map with the four used spares, and the non-default spacing check, each with
its planted fault. On the flow's extraction every AHB read data port and both responses keep
their release 1.2 slack within -0.11 and +0.48 ps (`make ctrl-ports`). The partition of
release 1.2 passed its sign-off again on the same build folder (SIGNOFF PASS, 29 checks,
`--record`, its figures equal to those of runs/signoff.csv).

Release 1.3 was then made by run `release-1.3-dev`: `make release` at commit 4b9b943 on the
development build folder, in which every earlier database was up to date by its content
stamps. In 36 min 40 s it signed off the partition (SIGNOFF PASS, 30 checks) and the 1.3 top
(31) with `--release`, whose record checks find the figures that the `--record` runs wrote,
ran the project's scripts on both levels and wrote the hand-off under build/handoff_1.3, whose
14 compared files match the two sign-off records. Every step passed. No release run has
rebuilt release 1.3 from an empty build folder (Status).

## Release 1.2

Release 1.2 places 72 clusters of 16 spare cells in the partition and 75 at the top, each
cluster a scan flop of the design's `SDFHx1` family, XOR2, XNOR2, AOI22, OAI22, AOI21,
OAI21, a `BUFx4`, two each of NAND2, NOR2 and INV, and its own tie cells, on a regular grid
that puts every standard cell within 25 um of a spare of each kind (doc/plan.rst, Spare
cells). They add 1.73% and 1.65% to the levels' cell area and change no function. A
metal-only change can use them with wires and vias from V1 up (doc/integration.rst,
Metal-only ECOs). The spares are added by a scripted stage on each released database, so
that releases 1.0 and 1.1 stay buildable as they are: `make spares-partition` on the
partition of release 1.0, and `make spares-top` on the top of release 1.1 (`top-error-11`)
with the partition of release 1.2 (runs/spares.rst). Each stage places the spares in the
fill where they displace the fewest wires, routes their tie nets and the displaced nets
alone, and keeps every other cell and wire. Each level has its own sign-off configuration,
signoff/update_partition_spares.toml and signoff/row_updater_spares.toml, with the level's
locked limits, a `[frozen]` table and its own targets.

Both levels of release 1.2 were first built and signed off in the development build, with
the scripts and configurations of commit 46c45f6: the partition as run `spares-partition-1`
and the top as run `spares-top-1` (runs/spares.rst), each SIGNOFF PASS with `--record` (29
and 30 checks). Their `[frozen]` checks find no change of pins, pin order, outline or
placement, and every target is met exactly: 1,152 and 1,200 cells added, none removed or
moved, and 183 and 177 nets routed again, the spares' tie nets and the nets whose wires they
displaced. Sign-off counts each spare flop against the clock tree and the logic, although
its clock is tied low, so neither is kept. Against release 1.1 every worst setup and hold is
within 1 ps but two paths with their reasons: the partition's shift setup at FF (-1.4 ps of
3,085 ps) and the top's functional setup at FF (-1.5 ps of 266 ps, `rout0_ready`), both from
a reference clock arrival about 1 ps later. Slew, IR drop and the hold-buffer share are as
before, the SLVT share rises to 10.7% and 8.0%, and the spares add 10.3 and 10.7 uW of
leakage. The project's scripts pass on both levels: target checks, flat timing with the
partition budgets of release 1.1 (setup +35.6 ps at SS, hold +3.7 ps at FF), scan shift with
the spare flops left out, four-state reset, the spare map (worst distance 24.3 um in the
partition and 23.6 um at the top) and the non-default spacing check (since commit 1ddded3
with 6 and 18 pairs of pin access waived by name, runs/ndr_spacing.rst). doc/budgets.rst is
written from these databases (review finding G3).

Release 1.2 is commit 8795823 (tag v1.2), built and signed off by run `release-1.2`
(runs/release12.rst): `make release` in one invocation, in a fresh clone on an empty build
folder with no other run on the machine. It rebuilt the partition and the top of release
1.0, the ECO of release 1.1 and the spare stages of both levels, signed off both 1.2 levels
with `--release` (SIGNOFF PASS, 30 and 31 checks, whose record checks find the figures
of runs/signoff.csv that the development runs wrote), ran the project's scripts on them
and wrote the hand-off under build/handoff_1.2, whose 14 compared files match the two
sign-off records. Every step passed and none was run again, in 6 h 02 min, its largest process at 25.2 GB and 41.5 GB in use on the machine at most
(review finding G1), 2 min 24 s over the six hours that the release was to end within (Status). Commit 8795823 has the build inputs of commit 1ddded3: the commits
between change only documents and records. The development build folder was not on the machine of the release run, so its layouts were compared with the development runs by their figures and pictures, not file by file: both record checks find the recorded figures (16 and 17) equal, the spare stages print the same placement, displacement and extraction figures as `spares-partition-1` and `spares-top-1`, and both levels' spare pictures are byte-equal to those of runs/images.

Two earlier release runs of 1.2 did not pass. The first, `release-1.2-first` at commit
2da6ce4 (runs/release12_first.rst), was stopped after 2 h 53 min when `ndr-check-bad` had
failed: the non-default spacing check passed the copy with planted wires, because its taper
class took a whole rule segment when one end was near a pin. Commit 1ddded3 judges the taper
at the pair and waives by name, with the reason, the 6 and 18 pairs of pin access that it
then finds on both releases' databases (runs/ndr_spacing.rst). A second start of
`make release` at commit 8795823 ended after about one hour, when the machine that it ran on
was shut down; nothing of it is on record.

## Release 1.1

Release 1.1 adds the two-cycle ERROR response of AHB-Lite to the register slave: an access
to an unlisted word address and a write to `STATUS`, `ROWS<c>` or `HITS<c>` end with it
(doc/interface.rst, Responses). It is made as an ECO on the released top, so that release
1.0 stays buildable as it was. The RTL and bench change is a patch, eco/ahb_error.patch,
that `make eco-src` applies to a copy under build/eco/src, and `make eco-top` changes the
top of release 1.0 (`top-eco-9`) by script: it copies the new decode from the synthesis of
the patched RTL, adds the response and the output buffer of `ahb_hresp`, stitches the two
new flops into the fabric clock's chain, and routes only the nets that it touches
(runs/top_error.rst). The partition is release 1.0's database, and its sign-off now reads
the partition budgets of release 1.1 (doc/plan.rst, Timing budgets).

The ECO's top of release 1.1 is run `top-error-11` (runs/top_error.rst), at commit 4eb46e6.
It passes its own sign-off configuration (signoff/row_updater_eco.toml, SIGNOFF PASS, 30
checks with `--record`). Its `[frozen]` check holds pins, pin order, outline and placement to
the top of release 1.0 with only the tie cell of `ahb_hresp` excepted, and its targets are
met (20 cells added, one removed, two resized in place, none moved, 55 nets routed again).
Setup at SS is +34.9 ps (`ahb_hrdata[7]`; `ahb_hrdata[9]`, the worst path of release 1.0 at
+27.6 ps, now reads +41.2 ps), and hold is release 1.0's at every corner (+9.3 / +7.9 /
+4.6 ps at SS / TT / FF). The project's scripts pass on it: target checks, flat timing with
the budgets of release 1.1, scan shift through every chain (chain 11 now 1,791 flops) and
four-state reset. The partition passes its sign-off with the new budgets. The integration
notes are read on `top-error-11`.

Release 1.1 is commit 4eb46e6, built and signed off by run `release-1.1b`
(runs/release11b.rst): `make signoff` in a fresh clone on an empty build folder rebuilt the
partition, the top of release 1.0 and the ECO, each equal by DEF and netlist to its
development run, so that the ECO's top is the layout of `top-error-11`. Sign-off passed on
every level, with `--record` and with `--release`: the partition (28 and 29 checks passed),
the ECO's top (30 and 31) and the top of release 1.0 (29 and 30). `make
handoff-eco` wrote the views of release 1.1 under build/handoff_1.1, and every file that it
compares matches the sign-off records. The later commits change documents, records and
targets that report on the databases, and no input of the build.

A first release run of 1.1, `release-1.1` at commit eed2abf (runs/release11.rst), signed off
an earlier ECO, `top-error-8`, whose routing made the fabric read data paths worse: the ports
launched from the fabric clock leaf that the new registers join read about 6 ps less than in
release 1.0, `ahb_hrdata[9]` 0.7 ps less, and 12 routed wires broke the clock trees'
non-default spacing (doc/design_review.rst, F6). Commit 4eb46e6 fixes the ECO's routing and
resizes two cells in place; `release-1.1` is replaced by `release-1.1b`. The tag v1.1 names
commit 4eb46e6, and v1.1-first-run the commit of the replaced run.

## Release 1.0

Release 1.0 is commit 8912300, built and signed off by run `release-1` (runs/release.rst):
`make signoff` in a fresh clone on an empty build folder (every step passed), then
`signoff run signoff/update_partition.toml --release` and
`signoff run signoff/row_updater.toml --release` (SIGNOFF PASS at both levels, 29 and 30
checks passed), then `make handoff` (every compared file matches the sign-off records).
The partition's part of that build folder was made by a first `make signoff` at commit
09e8e94, stopped during the top's placement when the partition's timing views were found
without wire parasitics (runs/partition_views.rst); the second run found its inputs
unchanged by their content stamps.

## Targets and results

These are the figures of release 1.3. The top's come from run `ctrl-top-1`: its sign-off
with `--record` and the project's scripts on it (runs/ctrl_wait.rst). The partition is that
of release 1.2, and its figures come from run `release-1.2` (its `--release` sign-off and the
project's scripts), which the partition's sign-off on the 1.3 build folder repeats. The
figures are those of commit 4b9b943. runs/ctrl_wait.rst compares the top with release 1.2,
runs/spares.rst compares release 1.2 with release 1.1, and runs/release.rst gives release
1.0's figures. Where a row names `release-1.2` for a figure of the top, the figure was read
again on `ctrl-top-1` and is the same. Sign-off is the machine's `signoff` command.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Latency, last element in to first element out | 32 cycles | 30 cycles (26 at two lanes) | bench `workload` in sign-off, `make test-lanes2` |
| Throughput at 1 lane | a row every 32 cycles | a row every 32 cycles | bench `workload` in sign-off |
| Setup, partition, routed, SS / TT / FF | at least 0 | +0.0369 / +0.120 / +0.147 ns | `release-1.2`, sign-off with the budgets of release 1.1 |
| Hold, partition, routed, SS / TT / FF | at least 0 | +0.0203 / +0.0147 / +0.0066 ns | `release-1.2`, sign-off |
| Slew, partition | 0.32 ns | no pin over, worst 0.2815 ns | `release-1.2`, sign-off |
| Setup, top, routed, SS / TT / FF | at least 0 | +0.0356 / +0.188 / +0.265 ns (`ahb_hrdata[7]` at SS; release 1.2 +0.0356 ns, release 1.1 +0.0349 ns, release 1.0 +0.0276 ns) | `ctrl-top-1`, sign-off |
| Hold, top, routed, SS / TT / FF | at least 0 | +0.0079 / +0.0079 / +0.0037 ns (release 1.2 +0.0093 / +0.0088 / +0.0037 ns, another reference register of the core clock's port budgets) | `ctrl-top-1`, sign-off |
| Slew, top | 0.32 ns | no pin over, worst 0.2744 ns | `ctrl-top-1`, sign-off |
| Flat timing over both levels, setup and hold at SS and FF, both modes | at least 0 | setup +35.6 ps at SS, hold +3.7 ps at FF, with the partition budgets of release 1.1; every unannotated driver drives no load | `ctrl-top-1`, `make ctrl-checks` |
| Partition budgets | every side within its share | met but the spine's update-out hold at FF, 2.1 ps short with its reason | doc/budgets.rst (from `spares-top-1`), `make flat-budgets-signoff` |
| Partition utilization | 53% | 53.9% of the scan netlist, taps, macros and spares (53.2% without the spares; 57.6% final) | `release-1.2`, target checks |
| Outline (frozen) | aspect 1 to 1.5, channels at most 12 um | partition 128.412 x 142.83 um (1.11), die 331.236 x 300.24 um, channel 10.0 um | `release-1.2`, sign-off `frozen` |
| SLVT share of cells | at most 25% per level | partition 10.7%, top 8.0% | `release-1.2`, target checks |
| Insertion delay at SS | at most 600 ps | 435.0 ps mean, 470.3 ps at most, over all levels (partition alone 239.9 ps mean) | `release-1.2`, target checks |
| Skew at SS | at most 100 ps over all levels | 68.4 ps (partition alone 46.7 ps) | `release-1.2`, target checks |
| Tap arrivals at SS | within 15 ps | 5.2 ps | `release-1.2`, target checks |
| H-tree layers | M7, and M6 inside the spine | trunk 148.3 um and branches 74.2 / 74.5 um on M7, bars on M6 in the spine, lower layers only in stacks at the pins | `release-1.2`, target `htree_layers` |
| Clock-pin slew at TT | 60 ps | partition 26.7 ps; top 35.5 ps | `release-1.2`, sign-off `clocks` |
| Hold buffers | under 10% of cell area | partition 4.05%, top 4.67% | `release-1.2`, target checks |
| Static IR drop | 3% per rail, 2% of it at the top | partition 0.41%; top 1.19% VDD, 1.03% VSS | `release-1.2`, sign-off |
| DRC, LVS | clean | both levels pass sign-off's drc and lvs | `release-1.2` |
| Spares, frozen and targets | pins, pin order, outline, placement kept; cells added equal to the plan's count, none removed or moved, nets rerouted at most the plan's count | kept; partition 1,152 added, 0 removed, 0 moved, 183 rerouted; top 1,200 added, 0 removed, 0 moved, 177 rerouted | `release-1.2`, sign-off `frozen` and `goals` |
| CTRL wait ECO, frozen and targets | base layers, clock tree, pins, pin order and outline kept; no cell added, removed, moved or resized; at most 11 nets rerouted | kept; 0 added, 0 removed, 0 moved, 0 resized, 11 rerouted | `ctrl-top-1`, sign-off `frozen` and `goals` |
| Spare map | every standard cell within 25 um of a spare of each kind | worst 24.25 um in the partition, 23.62 um at the top; on the 1.3 top the four used spares are joined to the logic and every other one is tied off | `release-1.2`, `make spare-map` |
| RTL coverage | 90% of lines and branches | 100% and 100% on both levels and on the patched RTL, exclusions in signoff/ | sign-off `coverage` |
| Mutants caught | the bars of `signoff` | pass on the partition (28 of 30 caught, 2 others proved equivalent by sign-off, control 20 of 20) and on the 1.3 top (27 of 30, control 20 of 20, drawn from the configuration crossing, the register slave and the top's glue); survivors listed in signoff/pending | the partition's `--release` sign-off on the 1.3 build folder, `ctrl-top-1`, sign-off `mutants` |
| Gate-level runs | every bench run on both netlists | 22 of 22 on the 1.2 partition, 24 of 24 on the 1.3 top (with ahb_error and the new `commits` phases) | `release-1.2` and `ctrl-top-1`, sign-off `gatesim` |
| Scan shift, four-state reset | every chain shifts; no control output unknown | pass on the final netlists of both levels (top: 12 chains, 47,207 scan flops, spare flops left out) | `release-1.2`, tests/netlist |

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
- Specification, interface (with the ERROR response of release 1.1), integration notes,
  review table (with the closure findings C1 to C9 and the release review's F1 to F5),
  Murphi models of the slot protocol and of the partition pipeline (`make model`),
  bit-exact reference model and expected vectors.
- Full RTL at `LANES` = 1, and the self-checking testbench with 11 runs and directed
  arithmetic rows (12 runs in the patched copy of release 1.1, with run `ahb_error`). Every
  run also passes at `LANES` = 2 in CI (`make test-lanes2`), with the two-lane row rate as a
  listed miss. The latency budget is traced edge by edge (`make latency-trace`) and sums to
  the measured 30 cycles.
- Constraints for func and shift at both levels, and the flow with the project's hooks:
  scan stitched by clock group, the partition's clock tree with each macro on its own
  buffer, the top's H-tree on guides of its own on M7 and M6 with padded groups, hold
  repair with the kit's hold buffers, and global-route estimates with wire RC fitted to the
  extraction. CI runs through the partition's global placement, with coverage, and the
  ECO's bench on the patched copy.
- Release 1.0: both levels built and signed off in one `make signoff` from a fresh clone,
  and `--release` at both levels (run `release-1`). The partition's timing views carry the extraction, and
  their script fails on a timed driver without parasitics (`make views-bad`).
- The ERROR response: specification, RTL patch, bench run `ahb_error` and the ECO's
  mutants, the ECO script on the released top (`make eco-top`) with the synthesis of the
  patched RTL, and its own sign-off configuration with a `[frozen]` table and targets
  (runs/top_error.rst), signed off on `top-error-11`. The ECO's routing keeps the clock
  trees' non-default spacing and checks it, and the fabric read data paths keep their
  release 1.0 timing (review finding F6).
- Release 1.1: `make signoff` in one invocation from a fresh clone at commit 4eb46e6 on an
  empty build folder, `--record` and `--release` sign-off of the partition, the ECO's top
  and the top of release 1.0, and `make handoff-eco` (run `release-1.1b`,
  runs/release11b.rst). The first run at eed2abf (`release-1.1`, runs/release11.rst) signed
  off the replaced ECO `top-error-8`.
- Integration notes, hold classes and H-tree slew read on `top-error-11` (review findings
  F2, F4 and F5).
- Partition budgets derived again (review finding F3) and signed off on the released
  partition; every side meets its budget but one, which carries its reason (doc/budgets.rst).
- Flat timing at SS and FF in both modes passes on the release databases, with every driver
  traced. The H-tree script runs on another outline (runs/htree_outline.rst). Hold classes
  and H-tree slew are read on any database (`make hold-classes`, `make htree-slew`).
- `make handoff` writes both levels' views with a manifest and checks them against the
  files that sign-off read.
- Spare cells of release 1.2: the plan, the scripted stage on both released databases, both
  levels' sign-off configurations with `[frozen]` and targets, the spare map and its planted
  faults, and the integration notes' section on metal-only ECOs. The clock trees'
  non-default spacing is checked over every rule net of a database (review finding G4).
  `make release` makes a release in one invocation with one top-level sign-off at a time
  (G1), `make signoff` signs off the 1.2 levels and each earlier release has targets of its
  own (G2).
- The earlier releases' configurations pass at commit 1ddded3, whose build inputs the
  release of 1.2 keeps, on the development build folder with `--record` and their recorded
  figures unchanged: release 1.0's partition (SIGNOFF PASS, 28 checks) and top (29) by the
  steps of `make signoff-1.0`, and release 1.1's top (30) by that of `make signoff-1.1`
  (G2; runs/spares.rst tells of a first 1.1 run that was started beside the partition's
  sign-off and failed `levels`).
- The non-default spacing check judges its taper at the pair, and both levels' planted
  copies fail it (G4, commit 1ddded3).
- Release 1.2: `make release` in one invocation from a fresh clone at commit 8795823 (the
  build inputs of 1ddded3) on an empty build folder, in which every step passed and none was
  run again: the build, `--release` sign-off of both 1.2 levels, the project's scripts on them
  and `make handoff-spares` (run `release-1.2`, runs/release12.rst; review finding G1).
- The `CTRL` wait of release 1.3 (review finding H1): the RTL and bench patch with its
  failing run on release 1.2 (`make test-ctrl-bad`), the change in metal on the top of
  release 1.2 (`make ctrl-top`, run `ctrl-top-1`), its sign-off configuration with
  `[frozen]` and targets (SIGNOFF PASS with `--record`), the project's scripts on it
  (`make ctrl-checks`), the partition's sign-off again on the same build folder, and the
  hand-off (`make handoff-ctrl`).
- Documents: the two-lane worst rates and the port rules that the design meets, with the
  rates measured over whole rotations (runs/tests.rst, Two lanes).
- Documents: how old a read of `ROWS<c>`, `HITS<c>` or `CONFIG_VALID` can be in the windows
  after each reset, counted edge by edge on the status transfer (doc/interface.rst,
  Registers and Resets; doc/plan.rst, Configuration). The design is unchanged.
- Documents: the limit on the ratio of the two clocks, `fabric_clk` at most 4 times slower
  than `core_clk` and `core_clk` less than 2.5 times slower than `fabric_clk` (the interface
  description, Ports), derived edge by edge on both transfers after a reset (the
  specification, Configuration). The limit follows from counting edges, and the bench runs
  only the block's clocks. The design is unchanged.

Open (each listed in signoff/pending with its figure, or here):
- Release 1.3 has not been rebuilt by a release run from an empty build folder in a fresh
  clone. Such a run of `make release` rebuilds every released database first and takes
  about six hours (6 h 02 min for release 1.2), to which `make ctrl-top` adds about 7
  minutes. Release 1.3 was signed off on its development build folder (run
  `release-1.3-dev`), in which the same scripts had rebuilt the databases of releases 1.0 to
  1.2 the same day from an empty folder, with the slack figures of runs/signoff.csv.
- The top's hold at SS and TT is 1.4 and 0.9 ps less in release 1.3 than in release 1.2,
  on paths whose cells and wires are unchanged, because sign-off takes another register as
  the reference of the core clock's port budgets. The two registers' arrivals at SS differ by
  4 fs, and a change of 1 fs moved the choice (runs/ctrl_wait.rst, Sign-off). The figures
  stand as signed off.
- The release run `release-1.2` took 6 h 02 min 24 s, over the six hours within which the
  release of 1.2 was to end. Its critical path is the top's chain: the partition (57 min),
  the top of release 1.0 to GDS (1 h 49 min), the ECO of release 1.0 with its full detailed
  route (1 h 22 min), the ECO of release 1.1 (19 min), the top's spares (59 min) and the top's
  sign-off (35 min) with the hand-off (2 min). Nothing was shortened, since each step rebuilds
  a released database at its fixed thread count (runs/release12.rst).
- Two read data ports of the ECO's top keep less setup than in release 1.0, because nets
  that the ECO routes again now run beside theirs: `ahb_hrdata[1]` +123.3 ps (+137.2 ps in
  release 1.0) and `ahb_hrdata[6]` +140.9 ps (+145.8 ps) at SS on the flow's extraction
  (runs/top_error.rst).
- The spine's hold on the update outputs at FF stays 2.1 ps short of its share of the new
  budget on the layouts of release 1.2 (2.3 ps on those of release 1.1); every whole path
  keeps at least +8.9 ps (doc/budgets.rst).
- Twelve clock gates take their enable from a row port, and their gates' clocks arrive
  about 170 ps before the registers that the port budgets refer to. On the top of release
  1.2 the worst of them (`rout0_ready` to the skid gate of `u_north_output_0`) keeps +52.4 ps
  at SS, the core clock's worst path (+53.1 ps on the top of release 1.1, `top-error-11`, and
  +53.2 ps in release 1.0); on the earlier
  `top-eco-8` it kept +9.0 ps. One
  attempt (the skid gate without the ready) did not help and was not adopted
  (doc/design_review.rst, C6; runs/top_c6.rst).
- Mutant survivors that stand in sign-off, each with its test, proof or argument
  (signoff/pending). Three are in the ECO's draw: survivor 5 is proved equivalent by the
  project's own proof, and survivors 0 and 4 change only clock gates' test enables. In the
  review draw, survivor 94 of the top and survivor 24 of the partition are proved equivalent
  (`make test-proofs`, in CI); sign-off's own prover decides none of these.
- At two lanes the block gives a row every 20.0 cycles at best against 16, because the two
  data credits at a partition's input allow a data beat every 2.5 cycles, and at worst every
  35.75 cycles, when two row IDs alternate in the two slots of one bank, since a row waits
  for the write-back of the row before it in the other slot of its bank (25.25 to 28.1 at
  hit distances 3 to 8 and with misses only; doc/plan.rst, Latency and throughput). `LANES`
  is 1.
- Fed from 45 um bumps in place of its M9 pins, the top's grid reads 3.1% of drop in a
  scratch analysis on `top-route-2` (doc/plan.rst, Power grid); the package is not known.
- The project checks `rebuilt` and `faults` have no entries.

## Use

The project needs the machine's `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`
with OpenROAD and Yosys (with its built-in `read_slang`), Verilator and Icarus Verilog for
the netlist simulations and the bench, SymbiYosys for `make test-proofs`, Python 3 with
pytest, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make test` | CI: the sign-off bench on both levels and RTL coverage at the top, the bench of the ECO's and of both 1.2 configurations on the patched copy, the bench of the 1.3 configuration on its patched copy and its failure on the crossing of release 1.2 (`make test-ctrl`, `make test-ctrl-bad`), the vectors against the model, the model's unit tests, every bench run at two lanes, the mutant equivalence proofs (`make test-proofs`, about 30 s), the partition through global placement with the floorplan check (and its failure on a bad database), the early sign-off of both levels, the scan shift and four-state reset simulations on the placed partition (and their failures on broken copies), and mutants |
| `make model` | Murphi models with rumur (about five minutes) |
| `make test-long-count`, `make latency-trace` | the event counter past 65,536 events (5 minutes) and the edge-by-edge latency trace; outside CI |
| `make partition-final` | partition from RTL to GDS, restarting at the first step whose inputs changed |
| `make top-record` | top level placed from the partition's views, with its report and picture |
| `make top-final` | top level to GDS |
| `make top-eco` | the ECO on the routed top (flow/scripts/eco.tcl), as the flow variant `eco`; `ECO_ROUTE_ALL=1` routes every net again from its guide |
| `make targets-top`, `make targets-bad` | the project's target checks (tap spread, H-tree layers, hold-buffer and SLVT shares, insertion delay, skew, outline) and their failures on planted faults |
| `make flat-timing`, `make flat-budgets` | flat timing of both levels at SS and FF in both modes, and the partition budget tables |
| `make signoff` | every level to GDS, the ERROR response ECO of release 1.1, the spares of release 1.2 and the CTRL wait of release 1.3, `signoff run --record` on the 1.2 partition and the 1.3 top, and the project's scripts on their databases (target checks, flat timing with the budgets of release 1.1, scan shift, four-state reset, the spare map and the non-default spacing check, each with its planted fault); the partition's chain runs while the top is built, at a lower priority, and one top-level sign-off runs at a time, on 12 cores. Before release 1.2 it also signed off the earlier releases: 5 h 02 min for release 1.1 (run `release-1.1b`), 26 GB at most. A top-level sign-off run takes up to about 21 GB, so run at most two beside each other on a 47 GB machine |
| `make release` | the release in one invocation: the chain of `make signoff` with `--release` at the partition and the 1.3 top, then `make handoff-ctrl`; 6 h 02 min for release 1.2 from an empty build folder (run `release-1.2`), with no other run on the machine, its largest process at 25.2 GB and 41.5 GB in use at most |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2`, `make checks-1.0` | sign-off of release 1.0's partition and top, of release 1.1's top and of release 1.2's top on the same build folder, and release 1.0's scripts (release 1.1's are `make eco-checks`). A top's sign-off reads the report of the partition's: start it only once no sign-off of that partition is running, since a run empties its folder first |
| `make spares-partition`, `make spares-views`, `make spares-top` | the spare stage on the partition of release 1.0, its views, and the stage on the top of release 1.1 with the partition of release 1.2, each as the flow variant `spares` (eco/spares.mk) |
| `make signoff-spares-partition`, `make signoff-spares-top`, `make spares-checks`, `make handoff-spares` | sign-off of the 1.2 levels, the project's scripts on them, and the hand-off of release 1.2 under build/handoff_1.2 |
| `make ctrl-src`, `make ctrl-synth`, `make test-ctrl`, `make test-ctrl-bad` | the copy of the sources with the ERROR response and CTRL wait patches under build/ctrl_wait/src, its synthesis, the lock, design and bench of signoff/row_updater_ctrl_wait.toml on it, and the `commits` run on the crossing of release 1.2, which must fail |
| `make ctrl-top` | the CTRL wait in metal on the top of release 1.2, as the flow variant `ctrl_wait`: the edit from four spares (flow/scripts/eco_ctrl_wait.tcl), routing of the touched nets alone, timing on the flow's extraction (a miss stops the stage), and the finishing steps (about 7 minutes on 8 threads) |
| `make signoff-ctrl-top`, `make ctrl-checks`, `make handoff-ctrl` | sign-off of the 1.3 top (signoff/row_updater_ctrl_wait.toml), the project's scripts on it with their planted faults, and the hand-off of release 1.3 under build/handoff_1.3 |
| `make ctrl-ports`, `make ctrl-pictures` | every AHB read data port's and both responses' worst setup and hold on the tops of release 1.2 and 1.3, and the layout pictures of the change (runs/images/ctrl_wait_before.png, ctrl_wait_after.png) |
| `make spare-map`, `make spare-map-bad`, `make spare-pictures` | the list of every spare with its place and tie nets and the worst distance from a cell to each kind (bound 25 um), its 13 planted faults, and the layout picture with the spares marked, on the database SPARE_MAP_ODB |
| `make ndr-check`, `make ndr-check-bad` | the clock trees' non-default spacing over every rule net of the database NDR_ODB, with the pairs that NDR_WAIVERS names (flow/ndr_waivers_partition.txt, flow/ndr_waivers_top.txt) counted apart, and its failure on planted wires (runs/ndr_spacing.rst) |
| `make handoff` | both levels' database, DEF, GDS, netlists, SPEF, SDC, and the partition's LEF and Liberty under build/handoff, with a manifest checked against the sign-off records |
| `make eco-src`, `make eco-synth` | the patched copy of the sources under build/eco/src with its design.json, and its synthesis, which the ECO copies its decode from and its sign-off proves the ECO against |
| `make eco-top` | the ERROR response ECO on the top of release 1.0, as the flow variant `ahb_error`: the edit, the nets that run over its cells, routing of the touched nets alone, timing and repair on the extraction, and the finishing steps (about 20 minutes on 8 threads) |
| `make signoff-eco`, `make eco-checks`, `make handoff-eco` | sign-off of the ECO's top (signoff/row_updater_eco.toml), the project's scripts on it (targets, flat timing with the budgets of release 1.1, scan shift, four-state reset), and the hand-off of release 1.1 under build/handoff_1.1 |
| `make eco-ports`, `make eco-pictures`, `make eco-pin-map` | every read data port's worst setup and hold before and after the ECO, the layout pictures of runs/images, and the pin map and partition places of the ECO's top compared with release 1.0's (doc/integration.rst) |
| `make eco-paths` | the worst fabric read data path, both responses, the new registers and the register slave's scan hops on any database (ECO_PATHS_ODB, ECO_PATHS_SPEF) |
| `make hold-classes`, `make htree-slew` | hold endpoints and buffers by class, and every H-tree buffer's and tap's slew, at SS and FF on any database |
| `make flat-timing-signoff`, `make flat-budgets-signoff` | flat timing against the partition budgets of release 1.1, and their tables (doc/budgets.rst) |

The build folder holds every result. Stage stamps compare the content of each step's
inputs, so a fresh checkout restarts only the steps whose inputs differ.
