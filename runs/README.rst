Runs
====

Each row is a run of the flow on this machine (15 cores), with the thread count given to
the flow. Slack is at SS in ``func`` unless a note says otherwise; before the clock tree it
is with ideal clocks and placement parasitics. Overflow is global routing's, DRC the
detailed router's own count. A record in this folder gives the details of each run that
decided something.

.. list-table::
   :header-rows: 1
   :widths: 16 12 9 9 9 8 7 10 20

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um^2)
     - Record
   * - ``partition-place-1`` (8 threads)
     - placed
     - 0 (+0.105)
     - 0
     - -0.015 (no tree)
     - not routed
     - not routed
     - 7,195
     - partition_place.rst
   * - ``partition-cts-1`` (8)
     - stopped in repair after the tree
     - -0.165 before repair
     - not read
     - -0.011 after 10,689 buffers
     - not routed
     - not routed
     - not read
     - partition_cts_1.rst
   * - ``partition-route-1`` (8)
     - GDS, whole sign-off
     - 0 (+0.028)
     - 0
     - -0.0018 at FF (7 endpoints)
     - 0
     - 0
     - 7,971
     - partition_route.rst
   * - ``partition-eco-1`` (4)
     - stopped in incremental global routing
     - not read
     - not read
     - not read
     - congestion (GRT-0116)
     - not routed
     - not read
     - partition_eco.rst
   * - ``partition-eco-2`` (4)
     - stopped in detailed routing
     - not read
     - not read
     - not read
     - over capacity allowed
     - 556,095 at 30% of the first pass
     - not read
     - partition_eco.rst
   * - ``top-place-1`` (6)
     - placed (placed partition's views)
     - 0 (+0.099)
     - 0
     - +0.007
     - not routed
     - not routed
     - 7,593
     - top_place.rst
   * - ``top-place-2`` (6)
     - placed, partitions on the track step
     - 0 (+0.094)
     - 0
     - +0.008
     - not routed
     - not routed
     - 7,587
     - top_place.rst
   * - ``top-cts-1`` (8)
     - stopped after the H-tree (ODB-0373)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - top_cts.rst
   * - ``top-cts-2`` (8)
     - stopped in hold repair after the H-tree
     - -0.213 (``rin2_ready``)
     - -8.49
     - -0.221 after 9,590 buffers
     - not routed
     - not routed
     - not read
     - top_cts.rst
   * - ``top-cts-4`` (8)
     - stopped in hold repair after padding
     - -0.213 or worse (``rin2_ready``)
     - not read
     - -0.091 after 9,667 buffers
     - not routed
     - not routed
     - not read
     - top_cts.rst
   * - ``top-cts-5`` (8)
     - clock tree built; global routing stopped (DRT-0073)
     - -0.282 (``rin2_ready``)
     - not read
     - -0.091 after 18,203 buffers
     - not routed
     - not routed
     - 9,297
     - top_cts.rst
   * - ``top-cts-6`` (12)
     - clock tree built; global routing stopped (DRT-0073)
     - +0.006
     - 0
     - -0.087 after 18,864 buffers
     - not routed
     - not routed
     - not read
     - top_cts.rst
   * - ``top-cts-7`` (6)
     - clock tree built (old abstract)
     - +0.001
     - 0
     - +0.005 after 8,735 buffers
     - not routed
     - not routed
     - 8,471
     - top_cts.rst
   * - ``partition-route-2`` (8)
     - GDS, whole sign-off: SIGNOFF PASS
     - 0 (+0.037)
     - 0
     - +0.0068 at FF
     - 0
     - 0
     - 7,749
     - partition_route.rst
   * - ``top-grt-1`` (6)
     - global route (partition views of its tree stage)
     - 0 (+0.0005)
     - 0
     - no violation
     - 0
     - not routed
     - not read
     - top_cts.rst
   * - ``top-route-1`` (7)
     - stopped in detailed routing (DRT-0255 on ``core_clk``)
     - not read
     - not read
     - not read
     - 0
     - 7,387 at 60% of the first pass
     - not read
     - top_route.rst
   * - ``top-route-2`` (8)
     - GDS, whole sign-off: hold, slew and gate-level runs open
     - 0 (+0.025)
     - 0
     - -0.0034 at FF (1 endpoint)
     - 0
     - 0
     - 8,656
     - top_route.rst
   * - ``top-route-3`` (8)
     - GDS, whole sign-off: SIGNOFF OPEN (hold and slew on pending rows)
     - 0 (+0.0025)
     - 0
     - -0.0170 at SS (1 endpoint)
     - 0
     - 0
     - 8,885
     - top_route.rst
   * - ``top-eco-1`` to ``-4`` (8)
     - stopped: no wire parasitics, ``replace_cell``, 806,572 router violations
     - not read
     - not read
     - -0.0170 before
     - not read
     - not routed
     - not read
     - top_route.rst
   * - ``top-eco-5`` (8)
     - stopped in detailed routing (DRT-1231)
     - not read
     - not read
     - not read
     - not read
     - 932 after the second pass
     - not read
     - top_route.rst
   * - ``top-eco-6`` (8)
     - detailed routing ended, wires of unguided nets lost; deleted
     - not read
     - not read
     - not read
     - not read
     - 699 after 64 passes
     - not read
     - top_route.rst
   * - ``top-route-4`` (8)
     - GDS, whole sign-off (OPEN: one hold endpoint)
     - 0 (+0.0125)
     - 0
     - -0.0167 (one scan hop)
     - 0
     - 0
     - 8,670
     - top_route.rst, hold_classes.rst
   * - ``top-eco-7`` (8)
     - stopped in detailed routing: 571 violations after the second pass
     - not read
     - not read
     - -0.0167 before, 4 hold buffers
     - not read
     - 571
     - not read
     - top_route.rst
   * - ``top-eco-8`` (8)
     - GDS, whole sign-off
     - 0 (+0.0090)
     - 0
     - +0.0053 at FF
     - not read
     - 0
     - 8,671
     - top_route.rst
   * - ``htree-outline-1`` (4)
     - clock tree, on a die 10 um wider
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - htree_outline.rst
   * - ``top-c6-1`` (6)
     - global route, RTL change not adopted (skid gate without the ready)
     - 0 (+0.0071)
     - 0
     - not read
     - 0
     - not routed
     - not read
     - top_c6.rst
   * - ``top-route-5`` (8), in ``release-1``
     - GDS, against the partition's corrected views
     - 0 (+0.0520, flow's report)
     - 0
     - -0.0048 (scan hop, 6 endpoints)
     - 0
     - 0
     - 8,482
     - release.rst
   * - ``top-eco-9`` (8), in ``release-1``
     - GDS, ``make signoff`` and ``--release``: SIGNOFF PASS
     - 0 (+0.0276)
     - 0
     - +0.0046 at FF
     - not read
     - 0
     - 8,482
     - release.rst
   * - ``partition-budgets-1`` (4), release 1.1
     - sign-off of the released partition with the budgets of release 1.1: SIGNOFF PASS
     - 0 (+0.0368)
     - 0
     - +0.0068 at FF
     - not read
     - 0
     - 7,749
     - doc/budgets.rst
   * - ``top-error-1`` (4)
     - ECO edit and routing; stopped at timing: hold repair on untouched paths
     - not read
     - not read
     - +0.0005 (flow's extraction)
     - not read
     - 0
     - not read
     - top_error.rst
   * - ``top-error-2`` (4)
     - GDS; stopped before sign-off: nets named as instances
     - not read
     - not read
     - not read
     - not read
     - 0
     - not read
     - top_error.rst
   * - ``top-error-3`` (8)
     - GDS, whole sign-off: FAIL (routing, LVS and DRC: new cells under other nets' M2)
     - 0 (+0.0279)
     - 0
     - +0.0046 at FF
     - not read
     - 7 shorts
     - 8,484
     - top_error.rst
   * - ``top-error-4`` (8)
     - stopped in routing: router violations against a guard
     - not read
     - not read
     - not read
     - not read
     - 5 (scratch)
     - not read
     - top_error.rst
   * - ``top-error-5`` (8)
     - failed in routing: released nets carried the markers across the die
     - not read
     - not read
     - not read
     - not read
     - 9 new markers
     - not read
     - top_error.rst
   * - ``top-error-6`` (8)
     - stopped in routing: 7, 7 and 4 new markers in three rounds
     - not read
     - not read
     - not read
     - not read
     - 4 new markers
     - not read
     - top_error.rst
   * - ``top-error-7`` (8)
     - failed in routing: 7, 6, 6, 6 and 8 new markers in five rounds
     - not read
     - not read
     - not read
     - not read
     - 8 new markers
     - not read
     - top_error.rst
   * - ``top-error-8`` (8)
     - GDS, whole sign-off: SIGNOFF PASS, 30 passed
     - 0 (+0.0269)
     - 0
     - +0.0036 at FF
     - not read
     - 0
     - 8,484
     - top_error.rst
   * - ``top-error-9`` (8)
     - stopped at the extraction: non-default spacing kept, ``ahb_hrdata[9]`` still 0.6 ps
       worse than in release 1.0
     - 0 (+0.0271, flow's extraction)
     - 0
     - +0.0005 at FF (flow's extraction)
     - not read
     - 0
     - not read
     - top_error.rst
   * - ``top-error-10`` (8)
     - stopped at the extraction: the fabric clock leaf on M5, its registers' read data
       paths 6 ps worse
     - 0 (+0.0283, flow's extraction)
     - 0
     - +0.0005 at FF (flow's extraction)
     - not read
     - 0
     - not read
     - top_error.rst
   * - ``top-error-11`` (8), at commit 4eb46e6
     - GDS, whole sign-off: SIGNOFF PASS, 30 passed
     - 0 (+0.0349)
     - 0
     - +0.0046 at FF
     - not read
     - 0
     - 8,484
     - top_error.rst
   * - ``release-1.1`` (8), at commit eed2abf
     - the partition, ``top-eco-9`` and the ECO's top rebuilt from an empty build folder,
       each equal to its development run by DEF and netlist; ``make signoff`` and
       ``--release`` on the three configurations; its ECO's top (``top-error-8``) is
       replaced by ``top-error-11``
     - 0 (+0.0269, ECO's top)
     - 0
     - +0.0036 at FF
     - not read
     - 0
     - 8,484
     - release11.rst
   * - ``release-1.1b`` (8), at commit 4eb46e6
     - the release of 1.1: every level rebuilt from an empty build folder, each equal to its
       development run by DEF and netlist; ``make signoff`` passed every step but the 1.0
       top's sign-off, killed for lack of memory and run again on the same folder;
       ``--record`` and ``--release`` SIGNOFF PASS on the partition, the ECO's top and the
       1.0 top; ``make handoff-eco`` matches all 14 compared files
     - 0 (+0.0349, ECO's top)
     - 0
     - +0.0046 at FF
     - not read
     - 0
     - 8,484
     - release11b.rst
   * - ``spares-partition-1`` (8), development
     - release 1.2's partition: 1,152 spares on release 1.0's partition, 183 nets routed
       again in three batches; SIGNOFF PASS (``--record``, signoff/update_partition_spares.toml)
     - 0 (+0.0369)
     - 0
     - +0.0066 at FF
     - not read
     - 0
     - 7,883
     - spares.rst
   * - ``spares-top-1`` (12 for routing), development
     - release 1.2's top: 1,200 spares on release 1.1's top (``top-error-11``) with the
       partition of ``spares-partition-1``, 177 nets routed again in three batches; SIGNOFF
       PASS (``--record``, signoff/row_updater_spares.toml)
     - 0 (+0.0356)
     - 0
     - +0.0037 at FF
     - not read
     - 0
     - 8,624
     - spares.rst
   * - ``release-1.2-first`` (8), at commit 2da6ce4
     - ``make release`` from an empty build folder, stopped after 2 h 53 min in the top's
       detailed routing once ``ndr-check-bad`` had failed on the 1.2 partition; the 1.2
       partition rebuilt equal to ``spares-partition-1`` by DEF, netlist and views, its
       ``--release`` sign-off SIGNOFF PASS (30)
     - 0 (+0.0369, partition)
     - 0
     - +0.0066 at FF
     - not read
     - 0
     - 7,883
     - release12_first.rst
   * - ``release-1.2`` (8), at commit 8795823
     - ``make release`` from an empty build folder in one invocation, every step passed in
       6 h 02 min: the partition, the 1.0 top, the 1.1 ECO and both levels' spares rebuilt with the figures of
       their development runs; ``--release`` SIGNOFF PASS at the 1.2 partition (30) and the
       1.2 top (31); the project's scripts; ``make handoff-spares`` matches all 14 compared
       files
     - 0 (+0.0356, top)
     - 0
     - +0.0037 at FF
     - not read
     - 0
     - 8,624
     - release12.rst
   * - ``ctrl-top-1`` (8), at commit c009ed5, development
     - release 1.3's top: the CTRL wait in metal on the top of release 1.2 from four spares of
       one cluster, 11 nets routed again in one round; SIGNOFF PASS (``--record``,
       signoff/row_updater_ctrl_wait.toml, 30)
     - 0 (+0.0356)
     - 0
     - +0.0037 at FF
     - not read
     - 0
     - 8,624
     - ctrl_wait.rst
   * - ``release-1.3-dev`` (8), at commit 4b9b943
     - ``make release`` on the development build folder, every earlier database up to date by
       its stamps, every step passed in 36 min 40 s: ``--release`` SIGNOFF PASS at the 1.2
       partition (30) and the 1.3 top (31), the project's scripts, ``make handoff-ctrl``
       matches all 14 compared files
     - 0 (+0.0356, top)
     - 0
     - +0.0037 at FF
     - not read
     - 0
     - 8,624
     - ctrl_wait.rst

The sign-off figures of the whole runs are in runs/signoff.csv, written by
``signoff run --record``.

Hand-off
--------

``make handoff`` writes both levels into build/handoff from their sign-off databases: the
database and DEF, the GDS, the netlist without physical cells (``.v``) and with them and the
supplies (``.pg.v``), SPEF at SS, TT and FF, the func and shift SDC, and the partition's LEF
and Liberty. The kit's extraction rules hold one RC model, so the three SPEF files are the
same extraction. ``MANIFEST.csv`` gives each file's size and SHA-256, and
``signoff_match.txt`` compares them with the files that the two sign-off runs read. On the
partition of ``partition-route-2`` and the top of ``top-eco-8`` (both SIGNOFF PASS), all 14
compared files match, among them the partition's LEF, Liberty and GDS that the top's run
read, so the handed-off views assemble the signed-off top. ``make handoff-bad`` changes the
partition's LEF in a copy and sees the check fail on that file alone. The flat timing's
summary, log and list of drivers without parasitics for each mode and corner go into
build/handoff/flat_timing.
