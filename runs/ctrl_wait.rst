CTRL wait of release 1.3
========================

Release 1.2 let a ``CTRL`` write in the AHB cycle right after a commit complete with no wait
state. Two commits written back to back then reached the core as one, the second, and a
flush that travelled with the first was lost (review finding H1). The same gap opened in the
cycle in which ``CORE_READY`` rises with the holding set valid, and in the next one. Release
1.3 mends it in metal on the top of release 1.2, from its spare cells. Its top is run
``ctrl-top-1`` below, signed off with ``--record`` at commit c009ed5.

Cause
-----

The register slave holds a ``CTRL`` write while ``transfer_active`` is high, and the
configuration crossing drove it as "the sender is not idle". A copy sets ``send_pending_q``,
but the sender leaves its idle state only at the next edge, and its start is also held back
in any cycle that copies. For that one cycle ``BUSY`` read 1 while ``transfer_active`` read 0.
In the resend after a core reset the pending flag rises one edge after ``CORE_READY``, so
the cycle of the rise and the next one had the same gap.

Change
------

``transfer_active`` now also counts a set that waits to be sent to a ready core:

.. code-block:: text

   transfer_active = (state_q != IDLE) | core_ready_fabric & (send_pending_q | holding_valid_q & !core_ready_seen_q)

A commit while the core is in reset (``CORE_READY`` = 0) still completes without wait
states. The RTL and bench change is eco/ctrl_wait.patch, which ``make ctrl-src`` applies after
the ERROR response patch of release 1.1 to a copy of the sources.

Tests
-----

The bench run ``commits`` of the patched copy gains three phases (model/gen_cases.py,
``commit_pairs``):

* Two ``CTRL`` writes with no cycle between their data phases, with ``FLUSH`` in both, the
  first, the second and neither, each after every gathered header has reached its
  partition. The second write must wait (9 cycles with the change), both must end OKAY, the
  configuration set bit of the output headers must return to its value before the pair (two
  captures), and with a flush in either set the first row of each staged ID must miss.
* A core reset alone, repeated at one phase of both clocks. A probe reads ``STATUS`` in
  every fabric cycle and finds the read in which ``CORE_READY`` first shows 1 (read 13 at one
  lane, 14 at two), where ``BUSY`` must be 1. Eight repeats commit in the reset and at -3 to
  +3 cycles from that read: in the reset the commit completes with no wait state, from the
  rise on it waits (10, 9, 8 and 7 cycles), and the rows after it show the resend and the
  commit as two captures.
* A transfer held busy behind a stalled output channel, a second ``CTRL`` write waiting
  behind it, and a core reset of 150 cycles: the waiting write must complete while
  ``core_rst_n`` is low, and after the reset the core must capture the holding set once.

The ``fabric_reset`` run reads ``STATUS`` in the first cycle after three fabric resets:
``CORE_READY``, ``HOLDING_VALID`` and ``CONFIG_VALID`` read 0, and ``CORE_READY`` reads 1 again
within four reads.

On the crossing of release 1.2 the ``commits`` run fails at its first pair (``make
test-ctrl-bad``, in CI):

.. code-block:: text

   BENCH FAIL CTRL = 3 right after CTRL = 3 completed without a wait state while the first commit's transfer was busy (test commits, cycle 9301, time 10333470)

With ``+errors`` raised, the same run on release 1.2 also fails every pair's set check, the
(3, 1) pair's rows (``hit without a valid entry for the row``), ``BUSY`` at the rise of
``CORE_READY`` and the commits at offsets 0 and +1. With the change every run passes at one
and at two lanes, and ``make test-ctrl`` passes lock, design and bench of
signoff/row_updater_ctrl_wait.toml on the patched copy.

Mutants
-------

``signoff run signoff/row_updater_ctrl_wait.toml --only coverage,mutants`` draws from the
configuration crossing, the register slave and the top's glue. Its first draw left four
survivors (2, 12, 15 and 90). Survivor 90, ``drop`` stuck at 0, was caught by the third phase
above. The ``fabric_reset`` check was written for survivor 15, the core-ready synchronizer
without its fabric reset, and catches that synchronizer with neither stage reset, but
survivor 15 drops the reset at the second stage only, which is equivalent for any reset of
two or more edges. It stands in signoff/pending with survivor 2 (a clock gate's test enable)
and survivor 12 (``config_valid`` into a dispatcher, proved by tb/formal/config_valid.sby).
The second draw, on the final patch, passes coverage and mutants with these three survivors.

Layout
------

``make ctrl-top`` makes the change on the top of release 1.2 (the flow variant ``spares``)
as the flow variant ``ctrl_wait`` (flow/scripts/eco_ctrl_wait.tcl, then route_touched.tcl,
the flow's extraction and timing, and the finishing steps). Run ``ctrl-top-1`` at commit
c009ed5 took 7 minutes on 8 threads. The edit finds the crossing's signals by the registers
that drive them, takes four spares from the cluster nearest the sender's idle gate and moves
the two loads of that gate that decide ``ahb_hreadyout`` and the ``BUSY`` bit of
``ahb_hrdata[0]``:

.. code-block:: text

   ECO: the sender is idle on _16907_, driven by _58778_
   ECO: _16907_ keeps _58518_/A1
   ECO: cluster spare_x174_y141, 11.53 um from the logic
   ECO: spare_x174_y141_nand2_0 (NAND2x1_ASAP7_75t_SL) taken
   ECO: spare_x174_y141_nand2_1 (NAND2x1_ASAP7_75t_SL) taken
   ECO: spare_x174_y141_inv_0 (INVx1_ASAP7_75t_SL) taken
   ECO: spare_x174_y141_aoi21 (AOI21x1_ASAP7_75t_SL) taken
   ECO: _61808_/A2 moves from _16907_ to ctrl_wait_idle
   ECO: _58779_/A moves from _16907_ to ctrl_wait_idle
   ECO: 4 spares used, 11 nets touched: _00168_ _00169_ _16907_ _35707_ _35708_ ctrl_wait_active ctrl_wait_idle ctrl_wait_resend_n ctrl_wait_waiting spare_x174_y141_one spare_x174_y141_zero

The 11 nets are the four of the new logic, the five that gain or lose a load and the
cluster's two tie nets. The spares' tie nets are ``dont_touch``, so the edit lifts that for
the change and sets it again, as it does for the spares themselves. The first start of the
stage, at commit 2816377, stopped on the tie nets' ``dont_touch`` (ODB-0372) before it wrote
anything. The router held every other net as a special net and routed the 11 in its first
round:

.. code-block:: text

   route_touched: 50236 other nets compared unchanged, 0 instances moved, 11 of 11 routed nets connected, markers in the window 8 before and 8 after, 0 new, 0 routed wires within the non-default spacing of 217 nets, 10 s
   ctrl-top: with its flow extraction: setup 35.7129, hold 0.5145 (ps)

.. figure:: images/ctrl_wait_after.png

   The touched nets of ``ctrl-top-1`` and the four used spares (red), beside the gap in the
   spine's rows (``make ctrl-pictures``; runs/images/ctrl_wait_before.png is the same window
   of the top of release 1.2)

On the flow's extraction (``make ctrl-ports``) every fabric read data port and both responses
keep their release 1.2 slack within -0.11 and +0.48 ps. The two ports that the moved loads
reach read:

=====================  =============  =============
Port, SS setup         Release 1.2    Release 1.3
=====================  =============  =============
``ahb_hreadyout``      +363.82 ps     +363.90 ps
``ahb_hrdata[0]``      +140.26 ps     +140.25 ps
=====================  =============  =============

Sign-off
--------

``signoff run signoff/row_updater_ctrl_wait.toml --record -j 12`` on ``ctrl-top-1`` passed,
30 checks (SIGNOFF PASS), with the partition of release 1.2 and the report of its sign-off
run of the same day. ``equiv`` proves the routed netlist against the synthesis of the patched
copy, ``frozen`` finds no change of base layers, clock tree, pins, pin order or outline
against the top of release 1.2, and every goal is met:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        8 of 8 items passed
         cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0,
         nets_rerouted 11 (at most 11)
   SIGNOFF PASS row_updater_ctrl_wait: 30 passed; not applicable: antenna, rebuilt, faults, record

Against the top of release 1.2, from the slack check of signoff/row_updater_spares.toml run
again on the same build folder (``--only slack``) and from the 1.3 run:

=====================================  ===================  ===================
Figure                                 Release 1.2          Release 1.3
=====================================  ===================  ===================
setup, func, SS / TT / FF (ps)         35.60 / 189.22 /     35.59 / 188.32 /
                                       264.80               264.80
hold, SS / TT / FF, both modes (ps)    9.28 / 8.79 / 3.69   7.90 / 7.89 / 3.69
worst slew at SS (ns)                  0.2744               0.2744
clock-pin slew at TT (ps)              35.51                35.51
static IR drop (VDD / VSS)             1.190% / 1.027%      1.190% / 1.027%
power on the workload at TT (mW)       297.313              297.313
wire length (um)                       501,640              501,718
=====================================  ===================  ===================

The hold at SS and TT falls by 1.4 and 0.9 ps on the path from ``scan_in[9]`` to
``u_merge_2.gen_entry[2].data_q[125]``, whose cells, wires and delays are those of release
1.2. Sign-off counts the core clock's port budgets from the register whose clock arrives
nearest the mean, and that register is now ``u_config_crossing.set1_q[725]`` in place of
``u_south_input_0.beat_data[242]``. The new reference's early arrival at SS is 1.4 ps
earlier (0.3960 against 0.3974 ns), so every core clock input reads that much less hold, and
its late arrival 1.4 ps later, so the TT setup of ``rout0_ready`` to the skid clock gate of
``u_north_output_0`` (C6) falls by 0.9 ps. Sign-off's timing tables give both registers the
same arrival to within 4 fs at SS (0.429718 ns for the old reference and 0.429722 ns for the
new one), and the old one arrives 1 fs later on the 1.3 top, so the choice of the nearest
register moved on a difference far below any timing effect. The FF hold, ``rin2_valid`` at
+3.69 ps, and the fabric clock's ports are unchanged.

The project's scripts passed on ``ctrl-top-1`` (``make ctrl-checks``): target checks and
their planted faults, flat timing with the partition budgets of release 1.1 at SS and FF in
both modes (setup +35.6 ps at SS, hold +3.7 ps at FF) and its bad input, scan shift through
all 12 chains (47,207 scan flops), four-state reset (14 control outputs), the spare map with
the four used spares joined to the logic (worst distances unchanged) and its check that a
tied spare named as used fails, and the non-default spacing check (0 violations, 18 pairs
waived) with its planted copy. The target checks first failed the core clock's insertion and
skew, because they read a partition summary from the 1.3 folder that no step writes; they
now read that of the release 1.2 partition, which release 1.3 holds, and pass.

Release
-------

Run ``release-1.3-dev`` is ``make release`` at commit 4b9b943 on the development build
folder. Every database of releases 1.0 to 1.3 was up to date by its content stamps, so the
run signed off the partition of release 1.2 and the top of release 1.3 with ``--release``
(SIGNOFF PASS, 30 and 31 checks, the record checks finding the figures of the ``--record``
runs), ran the project's scripts on both levels and wrote the hand-off under
build/handoff_1.3, whose 14 compared files match the two sign-off records. Every step passed
in 36 min 40 s. The partition's draw caught 28 of 30 mutants (2 others proved equivalent by
sign-off, survivors 6 and 10 with their reasons in signoff/pending) and 20 of 20. No run has
rebuilt release 1.3 from an empty build folder.
