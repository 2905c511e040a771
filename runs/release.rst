Release 1.0 run (``release-1``)
===============================

``release-1`` is ``make signoff`` at commit 8912300 in a fresh clone of the repository, with
build/ a link to a new, empty folder, 8 threads for the flow, followed by
``signoff run signoff/NAME.toml --release`` at both levels and ``make handoff``.

How it ran
----------

- A first ``make signoff`` at commit 09e8e94 on the empty folder built the partition from
  RTL to GDS and its views (65 minutes), and was stopped during the top's placement, when
  the partition's views were found to carry no wire parasitics (design review C9,
  runs/partition_views.rst). The partition it built has the same netlist as
  ``partition-route-2`` and the same routed wire length (273,418 um).
- Commit 8912300 fixes the view script. ``make signoff`` ran again on the same folder: the
  stage stamps found the partition's inputs unchanged, so its steps were taken as built;
  the views were written again with the SPEF read back; the top was built from
  synthesis (``top-route-5``), its ECO made (``top-eco-9``), and every step of sign-off
  ran. The partition's steps ran while the top was built. Wall time 3 h 32 min, peak
  memory 25.8 GB (the ECO's detailed routing). Result: ``signoff: every step passed``.
- ``signoff run ... --release`` at both levels, each with its own --out, on the same
  databases: SIGNOFF PASS at both.
- ``make handoff``: every one of the 14 compared files matches the sign-off records.

So every result of the release comes from committed files in one build folder that began
empty; the partition's part of it was built by the first invocation, and the two
commits differ in the view script, the Makefile's order of steps and records only.

Steps of ``make signoff``
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-partition`` (``--record``)
     - SIGNOFF PASS, 28 passed
   * - ``targets-partition``
     - pass (utilization 53.2%, hold buffers 4.12%, SLVT 9.19%, insertion 239.7 ps mean,
       skew 46.7 ps)
   * - ``views-bad``
     - the annotation check fails on the view written without the SPEF, as it must
   * - ``scan-shift-partition``, ``scan-shift-bad``
     - pass; the broken chain fails, as it must
   * - ``reset-x-partition``, ``reset-x-bad``
     - pass; the missing reset fails, as it must
   * - ``signoff-top`` (``--record``, variant ``eco``)
     - SIGNOFF PASS, 29 passed
   * - ``targets-top``
     - pass (below)
   * - ``targets-bad``
     - every planted fault fails its check
   * - ``flat-timing``, ``flat-timing-bad``
     - pass at SS and FF in both modes; the left-out SPEF fails
   * - ``scan-shift-top``
     - 12 chains, 47,205 scan flops, every chain shifts
   * - ``reset-x-top``
     - 14 control outputs known for 40 cycles after reset

The top: ``top-route-5`` and its ECO ``top-eco-9``
---------------------------------------------------

===============================  ===============================================
Step                             Result
===============================  ===============================================
clock tree and repair            two padding rounds (68 and 60 groups), 3,533 hold
                                 buffers for 4,498 endpoints (7,209 endpoints and
                                 1,338 buffers in ``top-route-4``)
global route                     no overflow; 572 hold buffers in its repair; the
                                 flow's worst core-clock setup +8.3 ps
                                 (``rin1_valid`` to a south entry gate)
detailed route                   0 violations
ECO on the extraction            hold -4.8 ps over SS and FF, 6 endpoints under
                                 the ECO's 2 ps margin, the worst the scan hop
                                 into ``u_merge_2.gen_entry[3]`` SI (-6.2 ps at
                                 FF and +11.1 ps at SS when each corner is read
                                 alone, ``make hold-classes``); +2.2 ps after
                                 repair without a new buffer; every net routed
                                 again from its guide, 0 violations
===============================  ===============================================

Sign-off of ``top-eco-9`` (``--release``, SIGNOFF PASS, 30 passed):

- Setup +0.0276 ns at SS (``ahb_hrdata[9]``, ``fabric_clk``); the core clock's worst is
  +53.2 ps (``rout0_ready`` to the skid gate of ``u_north_output_0``), TT +0.189 ns,
  FF +0.266 ns.
- Hold +0.0093 / +0.0079 / +0.0046 ns at SS / TT / FF in both modes (FF:
  ``rin2_valid`` to ``u_south_input_2.beat_valid``).
- Slew: no pin over, worst 0.274 ns at SS. Clock-pin slew 35.5 ps at TT (60 ps).
  Port registers 27.5 ps (``core_clk``) and 40.0 ps (``fabric_clk``) from the mean at SS.
- Static IR drop 1.19% VDD, 1.03% VSS. DRC and LVS clean. Mutants 29 of 30 and 19 of 20.
  Gate-level runs 22 of 22. Power 297.2 mW on the workload.
- Cells 49,321, cell area 8,481.6 um2, wire 499,511 um.

The project's target checks on ``top-eco-9``:

- Taps 199.7, 194.5, 198.6 and 194.6 ps at SS, a spread of 5.2 ps (limit 15).
- H-tree layers: trunk 148.3 um on M7, branches 74.2 and 74.5 um on M7, bars 67.5 and
  66.1 um on M6 (with 19.7 and 11.3 um of M7 inside the spine), lower layers only in the
  stacks at the pins.
- Hold buffers 4,108, 4.75% of cell area (6.77% in ``top-route-4``). SLVT 6.18%.
- ``core_clk`` insertion mean 434.8 ps, at most 470.2 ps, skew 68.0 ps over all levels;
  ``fabric_clk`` mean 311.7 ps, skew 79.0 ps.

Flat timing of ``top-eco-9`` with the partition (``make flat-timing``):

- Setup +27.6 ps at SS (``ahb_hrdata[9]``), core clock +41.9 ps; hold +9.3 ps at SS and
  +4.6 ps at FF, the same in shift.
- Spine-to-partition and partition-to-spine crossings at least +140.9 ps setup at SS, and
  +8.9 ps hold at FF (+30.6 ps at SS), the hold on ``u_partition_2``'s partition-to-spine
  paths; 4,657 drivers without parasitics, none with a load.
- The partition budget tables in the document Partition budgets are written from this run.

Pictures
--------

.. figure:: images/release_top.png

   The top of ``top-eco-9``: partitions, the spine's cells and the H-tree's wires.

.. figure:: images/release_htree.png

   The H-tree of ``top-eco-9`` alone: trunk and branches on M7 (magenta), bars on M6
   (cyan), and the short stacks at the pins.

.. figure:: images/release_partition.png

   The partition of the release (the same layout as ``partition-route-2``).
