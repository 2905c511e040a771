Spare cells of release 1.2 (``spares-partition-1``, ``spares-top-1``)
=====================================================================

``spares-partition-1`` is ``make spares-partition`` and ``make spares-views`` on the partition
of release 1.0 (run ``release-1``, the partition that release 1.1 also holds), and
``spares-top-1`` is ``make spares-top`` on the top of release 1.1 (run ``top-error-11``,
variant ``ahb_error``) with the partition of ``spares-partition-1``. Both ran in the
development build folder, with the scripts and configurations of commit 46c45f6. The plan, Spare cells, gives the kinds, grid and bound, and the stage's design.

Trials that set the stage
-------------------------

The stage's first form did not route. These trials, all on the partition but the last two,
set its placement rules and its routing, and none of their databases is kept.

* Spares placed by the legalizer around each point, with two sites of padding and every
  other cell locked, came within reach of the wires of 839 nets. The stage now places each
  cell itself, at the site of least cost.
* With every cell held clear of other wires over its whole M1 and M2 footprint, the flop
  found no room within 15 um of some points. A cost of 4 um for each displaced net then
  displaced 45 nets, and the routing of all 189 nets at once took the detailed router to
  40 GB, with 952 violations after its first pass and 462 after its second. It was stopped.
* A batch of 16 clusters with the same placement ended its fifth pass with 30 violations,
  shorts and end-of-line keep-outs on M2 where held wires ran over the spares' pins and
  where a pin abutted a flop's M2 obstruction. Its memory grew to 49 GB before the kernel
  stopped it. With two free sites on each side of a spare, one free M2 track over every
  pin and a cost of 8 um, the same batch routed with no violation in 319 s, at 13.7 GB,
  and its check found no new marker.
* At the top, a flop allowed 25 um from its point went 24.9 um away rather than displace
  three wires, and left cells 28.8 um from the nearest spare flop. The top's cells may now go
  12 um from their point, the partition's 18 um, since a flop in a channel between the
  macro columns found no room within 12 um.
* Every batch spends about two minutes on the pin access of every cell of the level, so
  batches of 12 clusters were made 24, each from one grid entry. The channel's row at the
  top was one grid entry of 11 points across the die instead of two rows of four, which
  also put three clusters in the middle of the spine. A batch of 24 clusters in the top's
  spine still took 25 minutes at 8 threads and two rounds. The whole spine as one batch at
  15 threads routed its first round in 597 s, but its second round reached 41 GB beside
  the partition's sign-off, and the kernel stopped it. The spine now goes in two batches of
  32 clusters at 12 threads.
* In route_touched's default marker mode, a new rule marker between two routed nets has no
  held net to release or guard, and the first batch of the partition came back with the
  same five markers in its second round. The stage now guards every new marker
  (``ROUTE_MARKERS=guard``).

The partition (``spares-partition-1``)
--------------------------------------

The placement step put the 72 clusters within 16.69 um of their points (7.0 um on average),
displaced 39 nets and took 1,284 fill cells out from under the spares. The second search
for wires over them found none. The 183 nets were routed in three batches of 24 clusters.
The first two batches each took a second round for five and six new markers (end-of-line
keep-outs on M2 between routed nets, and one against a held net), which the guards cleared,
and the third routed in one round. Every round's check found the other 54,093 to 54,113
nets unchanged and no routed wire within the clock trees' non-default spacing. Routing took
47 minutes beside the top's routing and a sign-off run. The views written again have the
released abstract exactly (``cmp``), so the top's database keeps its partition master.

.. code-block:: text

   spares: 1152 cells in 72 clusters, every cell within 16.69 um of its cluster's point
   spares: 39 nets displaced
   spares_overlaps: 0 nets added to .../update_partition/nets.txt
   route_touched: .../routed_1.odb written in round 2, 884 s
   route_touched: .../routed_2.odb written in round 2, 1197 s
   route_touched: .../routed_3.odb written in round 1, 737 s
   spares-views: views in .../views_spares, abstract equal to the released one

Sign-off (signoff/update_partition_spares.toml, ``--record``) passed with 29 checks. Its
first run failed on ``frozen`` alone: sign-off counts each spare flop as a register added
to the logic and a sink added to the clock tree (72 changes in each), so the configuration
keeps pins, pin order, outline and placement only. Every goal is met exactly.

.. code-block:: text

   frozen   pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes
   goals    cells_added 1152 (at least 1152, at most 1152); cells_removed 0; cells_moved 0;
            nets_rerouted 183 (at most 183)
   SIGNOFF PASS update_partition_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against the partition of release 1.1 (the same database as release 1.0's, signed off with the
budgets of release 1.1), from the two sign-off runs' reports:

=======================================  ==============  ==============  ========
Figure                                   Release 1.1     Release 1.2     Change
=======================================  ==============  ==============  ========
setup, func, SS / TT / FF (ps)           36.76 / 119.97  36.89 / 119.57  +0.14 /
                                         / 145.70        / 146.87        -0.39 /
                                                                         +1.17
setup, shift, SS / FF (ps)               2,860.1 /       2,863.4 /       +3.3 /
                                         3,085.3         3,083.9         -1.4
hold, SS / TT / FF, both modes (ps)      20.62 / 14.98   20.31 / 14.74   -0.31 /
                                         / 6.78          / 6.62          -0.24 /
                                                                         -0.16
worst slew at SS (ns)                    0.2814          0.2815          +0.0001
clock-pin slew at TT (ps)                26.73           26.74           +0.01
static IR drop (VDD / VSS)               0.394% /        0.394% /        0
                                         0.405%          0.405%
cells, cell area (um^2)                  54,116,         55,268,         +1,152,
                                         7,748.7         7,883.1         +134.4
SLVT share (cells)                       9.19%           10.69%          +1.50
hold buffers (cell area)                 4.12%           4.05%           -0.07
utilization (sign-off, final)            56.88%          57.64%          +0.76
utilization (plan: scan netlist, taps    53.2%           53.9%           +0.7
and macros, with the spares)
leakage at TT (mW)                       1.1231          1.1334          +0.0103
power on the workload at TT (mW)         72.467          72.480          +0.013
=======================================  ==============  ==============  ========

Every worst setup and hold is within 1 ps of release 1.1 but the shift mode's setup at FF,
which loses 1.4 ps of its 3,085 ps. Its path runs from ``scan_en`` to the test enable of a
clock gate, and its arrival counts from the partition's mean clock arrival at the port
registers. The spares' wires beside the clock tree raised the load on ``clk`` from 10.20 to
10.23 fF, and the reference register's clock arrived 1.3 ps later (174.3 to 175.6 ps), which
is most of the change. The spares add 10.3 uW of leakage, 0.9% of the partition's, and
13 uW to the power on the workload. The project's scripts passed on the partition of
release 1.2: target checks (utilization 53.9%, insertion delay 239.9 ps mean, skew 46.7 ps),
scan shift through both chains with the 72 spare flops left out, four-state reset, each with
its bad input, ``make spare-map`` and its 13 planted faults, and the non-default spacing
check (the same 886 exempt and 890 taper pairs as release 1.0's partition, no violation; with
the check of commit 1ddded3, 884 taper pairs and the same 6 waived pairs as release 1.0's
partition, runs/ndr_spacing.rst).

.. figure:: images/spares_partition.png
   :width: 60%

   The partition of release 1.2 (``spares-partition-1``, drawn by ``make spare-pictures``),
   spares in red: the 72 clusters on their grid, the four columns in the channels east of
   the macro columns.

.. figure:: images/spares_partition_window.png
   :width: 60%

   The partition around the cluster ``spare_x106_y063`` (97 to 115 um by 54 to 72 um), its
   16 cells in red among the released cells and fill.

The top (``spares-top-1``)
--------------------------

The placement step put the 75 clusters within 11.97 um of their points (4.3 um on average)
and displaced 27 nets, and the second search found no other. The 177 nets were routed in
three batches at 12 threads: the spine's two batches of 32 clusters each took a second round
for four new markers (1,527 s and 1,236 s, the router at 25.9 GB at most), and the channel's
row routed in one round (291 s). Routing took 51 minutes, of which the checks of the
routed windows took more than half. Every round's check found the other 50,163 to 50,221
nets unchanged and no routed wire within the clock trees' non-default spacing. With its flow
extraction the top reads +35.7 ps of setup and +0.5 ps of hold, as the top of release 1.1
did with the same extraction.

.. code-block:: text

   spares: 1200 cells in 75 clusters, every cell within 11.97 um of its cluster's point
   spares: 27 nets displaced
   route_touched: .../row_updater/routed_1.odb written in round 2, 1527 s
   route_touched: .../row_updater/routed_2.odb written in round 2, 1236 s
   route_touched: .../row_updater/routed_3.odb written in round 1, 291 s
   spares: row_updater with its flow extraction: setup 35.7224, hold 0.5144 (ps)

Sign-off (signoff/row_updater_spares.toml, ``--record``, 12 threads) passed with 30 checks in
34 minutes. Its ``levels`` check reads the partition's sign-off of ``spares-partition-1`` as
PASS, and every goal is met exactly.

.. code-block:: text

   frozen   pins 0 changes; pin_order 0 changes; outline 0 changes; placement 0 changes
   goals    cells_added 1200 (at least 1200, at most 1200); cells_removed 0; cells_moved 0;
            nets_rerouted 177 (at most 177)
   levels   update_partition: build/signoff/update_partition_spares/report.json says PASS
   SIGNOFF PASS row_updater_spares: 30 passed; not applicable: antenna, rebuilt, faults, record

Against the top of release 1.1 (``top-error-11``), from the two sign-off runs' reports and
the target checks:

=======================================  ==============  ==============  ========
Figure                                   Release 1.1     Release 1.2     Change
=======================================  ==============  ==============  ========
setup, func, SS / TT / FF (ps)           34.92 / 188.97  35.60 / 189.22  +0.68 /
                                         / 266.31        / 264.80        +0.25 /
                                                                         -1.51
setup, shift, SS / TT / FF (ps)          3,308.5 /       3,308.3 /       -0.2 /
                                         4,273.6 /       4,273.1 /       -0.5 /
                                         4,812.6         4,812.0         -0.6
hold, SS / TT / FF, both modes (ps)      9.29 / 7.90     9.28 / 8.79     -0.01 /
                                         / 4.57          / 3.69          +0.88 /
                                                                         -0.88
worst slew at SS (ns)                    0.2744          0.2744          0
clock-pin slew at TT (ps)                35.50           35.51           +0.02
static IR drop (VDD / VSS)               1.189% /        1.190% /        +0.0003 /
                                         1.027%          1.027%          +0.0002
top cells, cell area (um^2)              49,340,         50,540,         +1,200,
                                         8,483.8         8,623.8         +140.0
SLVT share (cells)                       6.18%           7.96%           +1.78
hold buffers (cell area)                 4.75%           4.67%           -0.08
core clock insertion, mean / max (ps)    434.8 / 470.2   435.0 / 470.3   +0.2 / +0.1
core clock skew, tap spread (ps)         67.9, 5.2       68.4, 5.2       +0.5, 0
leakage of the top's own cells, TT (mW)  0.0898          0.1005          +0.0107
power on the workload at TT (mW)         297.248         297.313         +0.065
flat timing, setup SS / hold FF (ps)     34.9 / 4.6      35.6 / 3.7      +0.7 /
                                                                         -0.9
=======================================  ==============  ==============  ========

Every worst setup and hold is within 1 ps of release 1.1 but the functional setup at FF,
which loses 1.5 ps of its 266 ps. Its path is the C6 class's worst, ``rout0_ready`` to the
skid clock gate of ``u_north_output_0``. The input's external delay counts from the mean
arrival at the port registers, whose reference register now clocks 0.9 ps later (279.3 to
280.2 ps), and the spares' wires beside the ready net's buffer ``wire3257`` raised its load
from 27.17 to 27.28 fF, which adds 0.5 ps more. The spares add 10.7 uW of leakage at the
top, 12% of its own cells' (the partitions' are counted in their own power), and 65 uW to
the power on the workload.

The project's scripts passed on the top of release 1.2: target checks with their planted
faults, flat timing with the partition budgets of release 1.1 at SS and FF in both modes
(doc/budgets.rst is written from it) and its bad input, scan shift through all 12 chains
(47,207 scan flops, with the 363 spare flops of both levels left out), four-state reset,
``make spare-map`` (worst distance 23.6 um, from a cell to an AOI21) with its 13 planted
faults, and the non-default spacing check (the same 1,618 exempt and 1,701 taper pairs as
release 1.1's top, no violation; with the check of commit 1ddded3, 1,683 taper pairs and the
same 18 waived pairs as release 1.1's top).

.. figure:: images/spares_top.png
   :width: 60%

   The top of release 1.2 (``spares-top-1``, drawn by ``make spare-pictures``): the spares'
   clusters are the white marks on the spine's grid and along the channel.

.. figure:: images/spares_top_window.png
   :width: 60%

   The top around the register slave and the middle of the spine (130 to 168 um by 136 to
   166 um), spares in red: clusters in open rows stay within a few micrometres of their
   point, those among the spine's cells spread to the nearest clear room.

``make handoff-spares`` then wrote the hand-off of release 1.2 from these two runs under
build/handoff_1.2: 27 files, and all 14 that it compares match the files that the two
sign-off runs read (``handoff: every file matches the sign-off records``).

What was not run
----------------

The first release run of 1.2, ``release-1.2-first`` at commit 2da6ce4
(runs/release12_first.rst), rebuilt the partition of this record equal by DEF, netlist and
views, and its ``--release`` sign-off passed, before ``ndr-check-bad`` failed and the run was
stopped in the top's routing. The release run ``release-1.2`` at commit 8795823
(runs/release12.rst) rebuilt both levels of this record and signed them off with
``--release``.

The earlier releases' configurations were signed off again on this build folder at commit
1ddded3, whose build inputs the release of 1.2 keeps, with ``--record`` and their recorded
figures unchanged: release 1.0's partition (``make signoff-partition``, SIGNOFF PASS, 28
checks) and top (``make signoff-top`` with the variant ``eco``, SIGNOFF PASS, 29), and
release 1.1's top (``make signoff-eco``, SIGNOFF PASS, 30). These are the steps of
``make signoff-1.0`` and ``make signoff-1.1``, run without their build prerequisites, which
the folder already held. Release 1.1's top was first run beside release 1.0's partition, whose
sign-off empties its own report folder first: it read no partition report, counted the
partitions' power as nothing (7.38 mW in place of 297.25 mW) and failed ``levels`` (``no run
of its own has judged this GDS``). Its figures were not kept, and it was run again alone.

The partition's placement and routing in this record were done before the stage's final
scripts, which differ from them only in the batch size and thread count that the make
variables now pass (24 clusters and 8 threads, as the run used), so its stage stamp was
written again by hand rather than the stage run a second time. ``release-1.2-first`` then
made the stage from nothing with the final scripts and came to the same layout.
