Top-level routing and sign-off
==============================

``top-route-1``
---------------

``make top-final FLOW_CORES=7 SKIP_PARTITION=1`` from the clock tree of ``top-grt-1``
(views written from the clock-tree database of ``partition-route-2``), with the padding
that counts no buffer under 18 ps:

.. code-block:: text

   Clock tree: round 2 padded 66 groups with 96 buffers; means 458.5 to 489.8 ps
   [INFO RSZ-0032] Inserted 7976 hold buffers.
   [ERROR DRT-0255] Maze Route cannot find path of net core_clk in worker of routeBox ( 163590 0 ) ( 167580 3990 ).

Detailed routing stopped 15 minutes in, at 60% of its first pass. The ``core_clk`` pin
(flow/scripts/top_pins.tcl) was 0.024 x 0.048 um on M5, centred on the south edge, so half
of it lay outside the die, and its centre stood 12 nm off the M5 track (the track grid
starts at 12 nm; the script rounded to a multiple of the pitch). The pin now lies on the
nearest M5 track and inside the outline.

``top-route-2``
---------------

``make top-final FLOW_CORES=8`` from synthesis, on the views of the routed partition
(``partition-route-2``, written one corner a session), with the core clock pin on its track
(commit 1bab1d6 and the two after it, which add the final report's M8 and M9 resistance and
merge the partition's GDS).

.. figure:: images/top_routing.png

   The top after routing, run ``top-route-2`` (the flow's routing picture).

===============================  ===============================================
Step                             Result
===============================  ===============================================
clock tree and repair (3:49)     75 groups padded to means of 444.2 to 471.5 ps;
                                 10,156 hold buffers (6,915 endpoints), setup
                                 +1.7 ps, hold +10.0 ps (placement parasitics)
global route (7:36)              no overflow, 607,573 um, setup -0.5 ps on one
                                 endpoint, no hold violation, no antenna violation
detailed route (1:08:53)         21,533 violations after the first pass, 0 after
                                 the 8th, 516,957 um and 568,032 vias, 25 GB
fill, report and GDS             the flow's report: setup +21.8 ps, 56 slew pins
                                 and 176 hold endpoints over (the flow's own
                                 constraints and extraction)
===============================  ===============================================

The project's scripts on this database:

.. code-block:: text

   PASS hold_buffers: 10794 hold buffers, 786.9 of 8655.9 um2 (9.09%), limit under 10%
   PASS slvt_share: 2941 of 55194 cells SLVT (5.33%), limit 25%
   PASS insertion_delay_core_clk: mean 416.9 ps, max 458.1 ps over 45418 registers, limit 600 ps
   PASS skew_core_clk: 71.1 ps (spine 11446 registers, 401.0 to 458.1 ps, partition pins at u_partition_0 180.5 ps, u_partition_1 163.3 ps, u_partition_2 179.9 ps, u_partition_3 163.1 ps, plus 223.8 to 270.5 ps inside), limit 100 ps
   PASS insertion_delay_fabric_clk: mean 315.6 ps, max 350.4 ps over 1791 registers, limit 600 ps
   PASS skew_fabric_clk: 74.5 ps (1791 registers, 275.9 to 350.4 ps), limit 100 ps
   FAIL tap_spread: 17.4 ps (u_partition_0 180.5, u_partition_1 163.3, u_partition_2 179.9, u_partition_3 163.1), limit 15 ps
   PASS scan shift of row_updater: 12 chains, 47205 scan flops, 8558 cycles
   PASS reset of row_updater: 14 control outputs known for 40 cycles after release
   PASS scan shift of update_partition: 2 chains, 8493 scan flops, 8558 cycles
   PASS reset of update_partition: 3 control outputs known for 40 cycles after release
   PASS setup_WC: worst slack 24.6 ps, TNS 0.0 ps
   FAIL hold_BC: worst slack -3.4 ps, TNS -3.4 ps

The last two lines are the flat timing of both final netlists with each level's extracted
parasitics (``make flat-timing``); the boundary paths between the spine and the partitions
have +103.6 ps of setup and +44.3 ps of hold, and the one hold miss is the top-level scan
path that sign-off reports too. The run names 4,657 drivers without parasitics, which
were not traced. The taps miss their 15 ps because the south bar arrives 17 ps after the
north one: a single branch net from the centre buffer feeds both branch buffers, and its
routed halves differ. Two centre buffers, one for each branch, are the next change.

Sign-off of ``top-route-2``
---------------------------

Three whole runs of ``signoff run signoff/row_updater.toml --record`` on the same database:

* The first failed on ``structure`` (the register slave's unread address, size and
  transfer-type bits and its constant ``ahb_hresp``, which had no ``[[allow]]`` entry) and
  ``crossings`` (no ``[[crossing]]`` entry); both entries were written and pass. It also
  failed ``levels``: a make run had rebuilt the partition's GDS after the partition's own
  sign-off run, so a new partition run was started.
* The second started while that partition run was still writing its report. It passed 25
  checks, DRC (0 judged markers on 211 windows of the deck), LVS, IR drop, clocks, equiv, rtl
  and mutants among them, and failed ``levels`` again, which it judged at its start. A
  ``--only levels`` run after the partition's run had ended passes.
* The third, with the partition's report in place, passed ``levels``, counted the partitions' own power and
  failed ``ir``: 4.94% on VDD and 5.33% on VSS at ``u_partition_1``, against sign-off's bar of
  2%. The first two had read no partition power. This is the top's real drop. Its verdict:
  ``SIGNOFF FAIL row_updater (not signed off): 25 passed; failed: ir; open: gatesim, slack,
  electrical``. Its figures are in runs/signoff.csv.

Open in every run, each on its pending row: hold at FF misses by 3.4 ps on one scan path,
56 pins over the slew limit (worst 0.384 ns at SS), and all 22 gate-level runs stop at the
first clock edge on an assertion inside a partition, whose reset comes from
``partition_reset_n_q`` at the spine edge one edge later.

``top-route-3``
---------------

``make top-final SKIP_PARTITION=1 FLOW_CORES=8``, restarting at the power grid (commit
3b3e718): the M8 and M9 mesh at 10.8 um and M7 straps 0.576 um wide every 5.4 um over the
partitions, straddling each partition's centre line (Plan, Power grid); one centre buffer
for each branch of the H-tree; a slew margin of 40% in repair at the top; the partition
latency for the padding at 240 ps (``partition-route-2``). The views and GDS of the
partition are those of ``partition-route-2``.

===============================  ===============================================
Step                             Result
===============================  ===============================================
global placement (8:01)          as before
clock tree and repair (3:47)     71 and 41 groups padded in two rounds to means of
                                 444.5 to 471.4 ps; 10,667 hold buffers; setup
                                 +0.45 ps, hold +10.0 ps (placement parasitics)
global route (11:31)             no overflow, 617,559 um
detailed route (1:10:18)         21,073 violations after the first pass, 0 after
                                 the last, 582,148 vias, 26.2 GB
fill, report and GDS             the flow's report: 20 slew pins over (worst
                                 0.366 ns at SS)
===============================  ===============================================

``signoff run signoff/row_updater.toml --only slack,electrical`` on this database: setup
+2.47 ps; hold -17.0 ps at SS on one endpoint, a scan input
(``u_north_output_0.rout_data[169]`` to ``u_merge_2.gen_entry[3].data_q[5]/SI``), and two at
FF; 20 pins over the slew limit at SS (worst ``_55025_/Y`` 0.366 ns), each an ``INVx2`` at
the spine's south end that drives a partition input at the north end over about 150 um.

ECO of ``top-route-3``
----------------------

``make top-eco SKIP_PARTITION=1 FLOW_CORES=8`` runs flow/scripts/eco.tcl on the routed top
and finishes the result as the flow variant ``eco``, which sign-off reads. The script times
the database with the top's functional constraints, repairs hold with 5 ps in hand,
upsizes each driver over the slew limit, takes the wires off the nets of every new, resized
or moved instance and routes those nets again.

* ``top-eco-1`` timed with a net of 150 um at 0.00 fF of wire: the script extracted but did
  not read the result back, so the timer had pin loads only (hold -69 ps, 703 endpoints
  within the margin, no slew miss). Stopped.
* ``top-eco-2`` read the extraction back and then matched sign-off (hold -17.04 ps, the same
  20 slew pins), inserted 7 hold buffers and stopped in ``replace_cell``, which takes a
  timer instance, not a database one.
* ``top-eco-3`` upsized the 20 drivers (``INVx2`` to ``INVx4``) and gave 89 nets to route
  again, but the detailed router took every net's guide and passed 806,572 violations in its
  first pass. Stopped.
* ``top-eco-4`` kept only the touched nets' guides (track assignment on 737 wires) and still
  passed 806,843 violations in the first pass. Both runs had extracted in the session, which
  drops the router's patches from the database. Stopped.
* ``top-eco-5`` timed the database with the flow's own SPEF of it and gave the hold margin in
  ps (the earlier runs gave 5e-12). With 5 ps in hand it inserted 65 hold buffers (126
  endpoints); legalization then moved cells on 1,947 nets, and the router, with every net's
  guide, went from 11,350 violations after its first pass to 932 after the second and then
  stopped on a pin without an access point (DRT-1231), 50 minutes in.
* ``top-eco-6`` locked every unchanged cell while legalizing, kept 2 ps in hand (13 hold
  buffers, the 20 upsized drivers, 66 nets to route again) and kept only those nets' guides.
  The router stayed at 699 violations from its 5th to its 64th pass, and it wrote back only
  the wires of nets that had guides: the result's database is 75.8 MB against 119.7 MB and
  its SPEF 4.7 MB against 95 MB. It is not routed, and was deleted.

The ECO therefore does not yet give a routed database, and sign-off reads ``top-route-3``
itself.

Sign-off of ``top-route-3``
---------------------------

``signoff run signoff/row_updater.toml -D variant=base --record`` (the routed database
before the ECO), after the partition's own whole run with the current bench (SIGNOFF PASS,
27 checks):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 245 s
   OPEN  slack        30 of 36 items passed, 257 s
   PASS  gatesim      22 of 22 items passed, 508 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  drc          3 of 3 items passed, 1485 s
   SIGNOFF OPEN row_updater (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Static drop is 1.19% on VDD and 1.03% on VSS (4.94% and 5.33% in ``top-route-2``), as the
scratch analysis of the new grid gave. All 22 gate-level runs pass. Setup is +10.3 ps at SS
in func (``rout0_ready`` to the clock gate of ``u_north_output_0``) and +2.5 ps in all. The
open items are the hold endpoints and slew pins above.

The project's scripts on this database (``make targets-top targets-bad flat-timing`` and the
scan and reset simulations):

.. code-block:: text

   PASS outline: die 331.236 x 300.240 um, frozen 331.236 x 300.24 um
   PASS channel: 2 partition columns, widest channel 10.00 um, limit 12 um
   PASS hold_buffers: 11492 hold buffers, 837.8 of 8884.6 um2 (9.43%), limit under 10%
   PASS slvt_share: 3047 of 56545 cells SLVT (5.39%), limit 25%
   PASS insertion_delay_core_clk: mean 439.1 ps, max 477.8 ps over 45418 registers, limit 600 ps
   PASS skew_core_clk: 77.7 ps (spine 11446 registers, 400.1 to 464.9 ps, partition pins at u_partition_0 207.3 ps, u_partition_1 192.4 ps, u_partition_2 206.7 ps, u_partition_3 191.9 ps, plus 223.8 to 270.5 ps inside), limit 100 ps
   PASS insertion_delay_fabric_clk: mean 316.5 ps, max 357.4 ps over 1791 registers, limit 600 ps
   PASS skew_fabric_clk: 81.5 ps (1791 registers, 275.8 to 357.4 ps), limit 100 ps
   FAIL tap_spread: 15.4 ps (u_partition_0 207.3, u_partition_1 192.4, u_partition_2 206.7, u_partition_3 191.9), limit 15 ps
   targets-bad: every check failed its bad input, as it must
   FAIL setup_WC: worst slack -2.8 ps, TNS -2.8 ps
   FAIL hold_BC: worst slack -11.0 ps, TNS -17.9 ps
   PASS scan shift of row_updater: 12 chains, 47205 scan flops, 8558 cycles
   PASS reset of row_updater: 14 control outputs known for 40 cycles after release

The taps still miss by 0.4 ps. The two branches are now nets of their own, but the south
branch and the south bar route longer through the crowded south end of the spine (10.4
against 6.2 fF and 14.8 against 8.2 fF of wire), so the south taps arrive 15 ps after the
north ones. Flat timing misses setup by 2.8 ps on the ``rout0_ready`` path, whose budget is
referred to the register at the mean arrival: in the flat netlist that is a register inside
``u_partition_2`` at 484.7 ps, later than in sign-off's view of the top. Its hold misses are
the two top-level paths that sign-off reports.

``top-route-4``
---------------

``make top-final SKIP_PARTITION=1 FLOW_CORES=8`` from the clock tree of the placement of
``top-route-3`` (commits a2f9344 to 34c8b66), with these changes, each taken from a finding
on ``top-route-3``:

* H-tree (C1): the six nets of the H-tree get guides of their own on M7 (trunk, branches)
  and M6 (bars, centre net) before detailed routing (flow/scripts/top_htree_route.tcl),
  repair leaves them alone, and the trunk runs 2.3 um west of the branches.
* Slew (C3): global routing estimates each layer with RC fitted to the extraction of
  ``top-route-3`` (flow/row_updater/layer_rc.tcl, written by flow/scripts/fit_layer_rc.py
  from 16,974 signal nets): M7 0.210 fF/um against the platform's 0.147, M4 29.0 ohm/um
  against 20.3.
* Hold buffers (C4): repair after the tree may use the kit's HB*xp67 hold buffers, and the
  pads that every group of a local tree needs go ahead of its root.

Three starts of the global-route step failed or were stopped: the do-not-touch mark on the
H-tree's nets stopped the tree's own pads from connecting (ODB-0373, moved after the
padding); hold repair with 20 ps in hand after global routing had 13,788 endpoints to
repair and was stopped after 40 minutes at +3.9 ps (the margin went back to 10 ps); and the
guide script stopped on a variable that ORFS's procedure scope hid (made global).

.. code-block:: text

   Clock tree: round 1 put 3 pads ahead of spine_root_centre
   Clock tree: round 1 put 1 pads ahead of spine_root_north
   [INFO RSZ-0032] Inserted 1338 hold buffers.
   [INFO RSZ-0034] Found 972 slew violations.
   [INFO RSZ-0038] Inserted 702 buffers in 528 nets.
   H-tree: htree_trunk guided 28 boxes, runs M7 148.77 M6 7.41 um
   H-tree: htree_bar_south guided 30 boxes, runs M6 67.83 M7 14.82 um
   [INFO DRT-0199]   Number of violations = 0.

===============================  ======================  ======================
Figure                           ``top-route-3``         ``top-route-4``
===============================  ======================  ======================
hold buffers after the tree      10,667                  1,338
slew violations at global route  427                     972 (fitted RC)
detailed route                   1:10, 0 violations      1:02, 0 violations
H-tree trunk, branches           M5, M4                  M7 147.7, 74.8, 74.8 um
H-tree bars                      M4 67.5 um              M6 67.4 and 67.5 um
tap spread at SS                 15.4 ps                 4.0 ps
hold buffers (target script)     11,492, 9.43%           6,167, 6.77%
insertion, skew at SS            477.8, 77.7 ps          455.2, 68.0 ps
sign-off setup at SS             +2.5 ps                 +12.5 ps
sign-off hold at SS / FF         -17.0 / -11.0 ps        -16.7 / -11.2 ps
sign-off slew                    20 pins over            none over
===============================  ======================  ======================

The target script passes every check (``htree_layers`` with the ``core_clk`` port net,
the root buffer's 5.9 um input from the M5 pin, counted apart), and sign-off passes every
check but ``slack``. One endpoint misses hold in both modes at every corner: the scan hop
from ``u_north_output_0.rout_data[169]`` to ``u_merge_2.gen_entry[3].data_q[5]``, the one
that missed in ``top-route-3``. Its launch group is clocked 52.7 ps before its capture group
once extracted (runs/hold_classes.rst, run ``top-route-4``), while the estimate after global
routing gave it slack, so the flow's repair did not see it.

.. figure:: images/top_route4.png

   The top of ``top-route-4``: partitions, cells and the H-tree's wires.

.. figure:: images/top_htree.png

   The H-tree of ``top-route-4`` alone: the trunk and the branches on M7 (magenta), the
   bars on M6 (cyan), and the short stacks at the pins.

ECO of ``top-route-4``
----------------------

``make top-eco SKIP_PARTITION=1 FLOW_CORES=8`` times the routed top with the flow's
extraction and the top's functional constraints, repairs hold with 2 ps in hand, and routes
the result again; sign-off then reads it as the flow variant ``eco``.

* ``top-eco-7`` found 9 endpoints within the margin, inserted 4 hold buffers, locked every
  other cell and took the wires off the 16 nets that they touch, keeping every net's guide.
  The detailed router passed 574 violations after its first pass and 571 at 80% of its
  second, as ``top-eco-6`` had stayed at 699, and was stopped.
* ``top-eco-8`` made the same repair and took the wires off every net (``ECO_ROUTE_ALL``),
  so that the router routes all of them again from their guides, the H-tree's own among
  them. It went from 19,826 violations to 0 in 58:34, like the flow's own detailed route
  (514,807 um and 544,073 vias), and the ECO's timer then read setup +15.5 ps and hold
  +0.7 ps.

.. code-block:: text

   ECO before: setup 21.6207, hold -16.6572 (ps)
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 52085 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   ECO after: setup 15.4957, hold 0.6530 (ps)

===============================  ======================  ======================
Figure                           ``top-route-4``         ``top-eco-8``
===============================  ======================  ======================
sign-off setup at SS             +12.5 ps                +9.0 ps
sign-off hold, worst corner      -16.7 ps (SS)           +5.3 ps
tap spread at SS                 4.0 ps                  3.9 ps
hold buffers                     6,167, 6.77%            6,175, 6.78%
skew at SS                       68.0 ps                 67.4 ps
===============================  ======================  ======================

The top's ECO now routes every net again (flow/flow.mk, ``top-eco``): it takes about as
long as the flow's detailed routing, but routing only the touched nets has not converged
on this top in three attempts (``top-eco-5``, ``-6`` and ``-7``).

Sign-off of ``top-eco-8``
-------------------------

``make signoff-top`` (``signoff run signoff/row_updater.toml -D variant=eco --record``),
after the partition's own whole run with the current bench (SIGNOFF PASS, 28 passed):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 116 s
   PASS  ir           2 of 2 items passed, 505 s
   PASS  lvs          7 of 7 items passed, 578 s
   PASS  drc          3 of 3 items passed, 1141 s
   SIGNOFF PASS row_updater: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met by +9.0 ps at SS (``rout0_ready`` to the enable of ``u_north_output_0``'s skid
clock gate) and hold by +5.3 ps at FF. The target script passes every check on this
database (tap spread 3.9 ps, hold buffers 6.78%, skew 67.4 ps), and so do the flat timing
in both modes at SS and FF (runs/flat_timing.rst), the scan shift through all 12 chains and
the four-state reset on its netlist.
