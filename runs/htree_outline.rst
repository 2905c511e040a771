H-tree on a wider outline
=========================

The top's clock scripts take the tree's geometry from the placed design, not from numbers
of their own, so the same scripts should build a balanced H-tree on another outline. Run
``htree-outline-1`` checks this on a die 10 um wider than the frozen one, from the
floorplan through the clock tree. The reference is the frozen outline's clock tree in the
top's work folder (its CTS log of 15:42 on the same day). The scratch run used the hook
scripts of commit bf71295. The frozen tree was built with the root buffer 2.3 um west of the
branch buffers too, as its database shows.

Run
---

The flow ran in a scratch work folder from the top's synthesis results, which were copied
in with times later than the RTL and earlier than the configuration. The log shows floorplan as the first step and
no Yosys step. ORFS is called directly, because ``FLOW_SETTINGS`` splits its value at
spaces and so cannot carry ``DIE_AREA``:

.. code-block:: text

   PROJECT_ROOT=/work/main make -C /opt/orfs/flow DESIGN_CONFIG=/work/main/flow/row_updater/config.mk \
     WORK_HOME=/var/cache/row_updater/scratch/outline2 PROJECT_ROOT=/work/main NUM_CORES=4 \
     DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*' \
     DIE_AREA="0 0 341.236 300.24" CORE_AREA="2.16 2.16 339.076 298.08" cts

With ``DIE_AREA`` set, top_outline.tcl leaves the outline alone. The floorplan snaps the
core's east edge to the site grid, at 339.066 um (6,239 sites). top_partitions.tcl then puts
the east pair against that edge, which makes the spine 80.082 um wide, 9.99 um more than on
the frozen outline. top_pins.tcl moves ``core_clk`` to the new spine centre (x = 170.59
against 165.60).

The run took 883 s with 4 threads (floorplan 69 s, placement 551 s, clock tree and repair
252 s), with at most 1.84 GB in the clock-tree step.

H-tree
------

The H-tree script's lines on both outlines:

.. code-block:: text

   frozen  H-tree: root at (165.62, 3.16), centre at 150.16, branches at 73.74 and 226.57 um, bars 70.14 um long
   wider   H-tree: root at (170.61, 3.16), centre at 150.16, branches at 73.74 and 226.57 um, bars 80.13 um long

The spine centre moves east by half the extra width and the bars grow by the full 10 um.
The centre and branch heights stay, since the partitions keep their heights. The printed
root is the spine centre, and the root buffer itself stands 2.3 um west of it, at
(168.32, 3.10) on the wider outline and (163.30, 3.10) on the frozen one. The tree-building
and padding steps compare as follows.

==================================================  ======================  ======================
Item                                                Frozen (331.236 um)     Wider (341.236 um)
==================================================  ======================  ======================
spine width                                         70.092 um               80.082 um
spine sinks on the centre, south and north trees    480, 336, 66            370, 444, 68
group means before padding                          288.4 to 480.6 ps       282.2 to 494.2 ps
group means after padding                           454.7 to 484.2 ps       471.6 to 497.2 ps
pads in front of each partition clock pin           2                       3
hold buffers inserted at the tree                   1,338                   1,139
worst setup and hold slack after repair             +2.32 ps, +10.00 ps     +1.48 ps, +10.00 ps
==================================================  ======================  ======================

Tap arrivals
------------

The target script (``make targets-top`` with ``TARGETS_TOP_ODB`` on the scratch
4_cts.odb, ``TARGETS_TOP_SPEF`` empty and ``SKIP_PARTITION=1``, after
``make targets-partition`` into the same scratch ``TARGETS_HOME``) times each tap at SS with
placement-estimated parasitics. The frozen clock tree was measured the same way, on a copy
of its 4_cts.odb.

==================  ============  ============
Tap                 Frozen (ps)   Wider (ps)
==================  ============  ============
``u_partition_0``   301.6         328.3
``u_partition_1``   302.0         328.8
``u_partition_2``   301.1         327.8
``u_partition_3``   301.4         328.2
spread              0.9           1.0
==================  ============  ============

.. code-block:: text

   PASS tap_spread: 1.0 ps at SS (u_partition_0/clk 328.3, u_partition_1/clk 328.8, u_partition_2/clk 327.8, u_partition_3/clk 328.2; placement estimate), limit 15 ps
   PASS insertion_delay_core_clk: mean 564.9 ps, max 599.3 ps over 45418 registers, limit 600 ps
   PASS skew_core_clk: 70.0 ps (spine 11446 registers, 529.3 to 576.7 ps, partition pins at u_partition_0 328.3 ps, u_partition_1 328.8 ps, u_partition_2 327.8 ps, u_partition_3 328.2 ps, plus 223.8 to 270.5 ps inside), limit 100 ps
   FAIL outline: die 341.236 x 300.240 um, frozen 331.236 x 300.24 um

The taps are 27 ps later on the wider outline because the latest spine group came out
14 ps later before padding, and the partitions then took a third pad. The spread stays at
1 ps. The outline check fails as it must on a die that is not the frozen one, and
``htree_layers`` and ``htree_spef`` fail as "no wire" and "no SPEF", because the database is
not routed.

Guides
------

No global routing was run on either CTS database. To see top_htree_route.tcl on the wider
outline, it was run in a session of its own on each CTS database, over a 0.57 um grid laid
like the global router's grid in run ``top-route-3``, and nothing was written back:

.. code-block:: text

   frozen  H-tree: htree_bar_south guided 30 boxes, runs M6 67.83 M7 14.82 um
   wider   H-tree: htree_trunk guided 28 boxes, runs M7 148.77 M6 7.41 um
   wider   H-tree: htree_branch_south guided 14 boxes, runs M7 75.81 M6 1.14 um
   wider   H-tree: htree_bar_south guided 24 boxes, runs M6 77.52 M7 11.97 um
   wider   H-tree: htree_bar_north guided 24 boxes, runs M6 77.52 M7 14.82 um

The M6 run of each bar grows by 9.69 um, the extra width to the nearest grid cell. The M7
runs on the bars are jogs to the spine's local-tree roots, which stand 11.2 um (south) and
14.1 um (north) from their bars after the clock tree on the wider outline.

Not checked
-----------

- No routing on the wider outline: global and detailed routing, extraction, the
  ``htree_layers`` and ``htree_spef`` checks and the tap spread with extracted parasitics
  were not run. On the frozen outline the routed taps spread by 17.4 ps (``top-route-2``) and
  15.4 ps (``top-route-3``) against about 1 ps estimated at placement, so the 1.0 ps here
  does not show that the limit holds after routing.
- The guides were made on a grid laid in the trial session, not by the global router.
- The maximum insertion delay on the wider outline is 599.3 ps, 0.7 ps under the limit of
  600 ps. The third pad in front of the partitions brings their registers to it.
- FF timing, sign-off and the scan and reset checks were not run.
