Release 1.1, first run (``release-1.1``)
========================================

This run's ECO's top, ``top-error-8``, was replaced after the run: its routing left the
fabric read data paths with less setup than in release 1.0 and broke the clock trees'
non-default spacing (doc/design_review.rst, F6; runs/top_error.rst). Release 1.1 is built
again from commit 4eb46e6 as run ``release-1.1b`` (runs/release11b.rst). This record is kept
as it was written, for the run at eed2abf.

``release-1.1`` is ``make signoff`` at commit eed2abf in a fresh clone of the repository,
with build/ a link to a new, empty folder and 8 threads for the flow, followed by
``signoff run signoff/NAME.toml --release`` on the partition, on the ECO's top and on the
top of release 1.0, each with its own --out, and ``make handoff-eco``.

How it ran
----------

- ``make signoff`` built the partition from RTL to GDS and its views (53 minutes), then
  ran the partition's steps while it built the top of release 1.0 from synthesis
  (``top-route-5``) and its ECO (``top-eco-9``). Once that top was built, the 1.0 top's
  steps and the ERROR response ECO's steps ran side by side, each sign-off run on 7 cores:
  ``eco-top`` (the ECO on ``top-eco-9``, as the flow variant ``ahb_error``),
  ``signoff-eco`` and ``eco-checks``. Wall time 4 h 33 min, peak
  memory 26.0 GB (a detailed routing of the top). Result: ``signoff: every step passed``.
- ``signoff run ... --release`` on the same databases: SIGNOFF PASS on the partition
  (29 passed), on the ECO's top (31 passed) and on the top of release 1.0 (30 passed). The
  partition's ran while the top was built, the other two after the 1.0 top's and the
  ECO's ``--record`` runs, on 4 to 6 cores each.
- ``make handoff-eco``: 27 files under build/handoff_1.1, and every one of the 14
  compared files matches the sign-off records of the ECO's top and of the partition.

.. code-block:: text

   signoff: every step passed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 4:32:46
   SIGNOFF PASS update_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS row_updater_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS row_updater: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff: 27 files in build/handoff_1.1/MANIFEST.csv
   handoff: every file matches the sign-off records

Every result of release 1.1 therefore comes from committed files at one commit in one
build folder that began empty.

The same design as the development runs
---------------------------------------

The flow runs at a fixed thread count, so the release run rebuilt the design of the
development runs exactly. Files that carry no date or path were compared by SHA-256 with
those of the development build folder, which holds release-1's partition and top and the
ECO's run ``top-error-8``:

.. list-table::
   :header-rows: 1

   * - File
     - Release run against the development build
   * - partition ``6_final.odb``, ``6_final.v``, ``6_final.def``
     - equal (release-1's partition)
   * - partition views ``update_partition_{WC,TC,BC}.lib``, ``update_partition.lef``
     - equal (release-1's views)
   * - top of release 1.0 (``top-eco-9``) ``6_final.def``, ``6_final.v``
     - equal (release-1's top)
   * - ECO's cone (``cone.txt``) and its 51 touched nets
     - equal to ``top-error-8``'s
   * - ECO's top (variant ``ahb_error``) ``6_final.def``, ``6_final.v``
     - equal to ``top-error-8``'s

The ECO's timing before repair reads the same as in ``top-error-8`` (setup +27.0074 ps,
hold +0.5177 ps on the flow's extraction, nothing to repair), and every figure of the three
sign-off reports equals that of the development sign-off runs but the bench's run time. So
the figures that the README, the integration notes and the run record of the ECO give for
``top-error-8`` are those of release 1.1.

The GDS files differ only in the date fields of their library and structure headers (a
byte comparison puts every difference there). The databases from global routing on differ
in bytes that were not traced, while the DEF and the netlist written from each final
database are equal.

Steps of ``make signoff``
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff-partition`` (``--record``)
     - SIGNOFF PASS, 28 passed, with the budgets of release 1.1
   * - ``targets-partition``
     - pass (utilization 53.2%, hold buffers 4.12%, SLVT 9.19%, insertion 239.7 ps mean,
       skew 46.7 ps)
   * - ``views-bad``, ``scan-shift-partition``, ``scan-shift-bad``, ``reset-x-partition``,
       ``reset-x-bad``
     - pass; each planted fault fails, as it must (2 chains, 8,493 scan flops)
   * - ``signoff-top`` (``--record``, variant ``eco``)
     - SIGNOFF PASS, 29 passed
   * - ``targets-top``, ``targets-bad``
     - pass; every planted fault fails its check
   * - ``flat-timing``, ``flat-timing-bad``
     - pass at SS and FF in both modes; the left-out SPEF fails
   * - ``scan-shift-top``, ``reset-x-top``
     - 12 chains, 47,205 scan flops, every chain shifts; 14 control outputs known for 40
       cycles after reset
   * - ``eco-top``
     - 51 touched nets routed in one round with no new marker; nothing to repair on the
       extraction; finished as the variant ``ahb_error``
   * - ``signoff-eco`` (``--record``)
     - SIGNOFF PASS, 30 passed
   * - ``eco-checks``: ``targets-top``, ``flat-timing-signoff``, ``scan-shift-top``,
       ``reset-x-top`` on the ECO's top
     - pass; flat timing with the budgets of release 1.1 at SS and FF in both modes;
       12 chains, 47,207 scan flops; 14 control outputs known

The partition
-------------

Sign-off with the budgets of release 1.1 (``--release``, SIGNOFF PASS, 29 passed). Every
figure of the report equals that of the development sign-off but the bench's run time.

- Setup +36.8 / +120.0 / +145.7 ps at SS / TT / FF, hold +20.6 / +15.0 / +6.8 ps.
- Clock latency 288.4 ps at SS, skew 45.9 ps; clock-pin slew 26.7 ps at TT.
- Static IR drop 0.41%. DRC and LVS clean. Mutants 93% and 100% of control mutants.

The ECO's top
-------------

Sign-off of the variant ``ahb_error`` (signoff/row_updater_eco.toml):

- Frozen against ``top-eco-9``: pins, pin order, outline and placement unchanged but the
  tie cell of ``ahb_hresp`` (listed under ``except``). Goals: 20 cells added (at most 120),
  1 removed (at most 100), none moved (at most 0), 50 nets rerouted (at most 70).
- Setup +26.9 / +189.2 / +265.4 ps at SS / TT / FF (``ahb_hrdata[9]`` at SS, +27.6 ps in
  release 1.0), hold +7.9 / +8.0 / +3.6 ps, the same in shift.
- Slew: no pin over; the worst is 0.310 ns at SS on ``eco_ahb_54963_/A``, the ECO's
  inverter on the ``ahb_hready`` input net (0.274 ns in release 1.0). Clock-pin slew
  35.5 ps at TT (60 ps).
- Static IR drop 1.19% VDD, 1.03% VSS. DRC, LVS and routing clean. Mutants 27 of 30 and
  20 of 20. Gate-level runs 24 of 24, with run ``ahb_error``. Power 297.2 mW on the
  workload.
- Cells 49,340, cell area 8,483.8 um2, wire 499,897 um.

The project's scripts on it: taps within 5.2 ps at SS, hold buffers 4.75%, SLVT 6.18%,
``core_clk`` insertion 434.9 ps mean and skew 67.9 ps, ``fabric_clk`` 1,793 registers with a
skew of 79.0 ps; flat timing with the partition at +26.9 ps setup (SS) and +3.6 ps hold
(FF).

The top of release 1.0
----------------------

Sign-off of ``top-eco-9`` (signoff/row_updater.toml), which must still pass: every figure
equals release-1's. Setup +27.6 / +189.0 / +266.3 ps at SS / TT / FF, hold +9.3 / +7.9 /
+4.6 ps, IR drop 1.19%, mutants 29 of 30 and 19 of 20, gate-level runs 22 of 22.

Pictures
--------

The layouts of the release equal those of the development runs by DEF, so the pictures of
``top-error-8`` show the release's top.

.. figure:: images/release11_top.png

   The top of release 1.1 (``top-error-8``): partitions, the spine's cells and the
   H-tree's wires, with the ECO's cells at the register slave.

.. figure:: images/eco_slave_after.png

   The register slave's window after the ECO, its new cells marked (``top-error-8``);
   images/eco_slave_before.png shows the same window in ``top-eco-9``.
