Partition clock tree, routing and first whole sign-off
=====================================================

Run ``partition-route-1``: ``make partition-final FLOW_CORES=8`` from the placed database of
``partition-place-1``, with the fixes of runs/partition_cts_1.rst, commit bc48c91. Then
``signoff run signoff/update_partition.toml`` on its GDS and routed database.

Flow
----

===============================  ===============================================
Step                             Result
===============================  ===============================================
clock tree and repair (4:28)     7,325 hold buffers, setup +7.3 ps, hold +5.0 ps
                                 (placement parasitics, hold margin 5 ps)
global route (6:06)              no overflow, 375,602 um, 164 more hold buffers,
                                 no antenna violation
detailed route (47:03)           16,395 violations after the first pass, 0 after
                                 the 6th, 282,194 um and 557,434 vias, 20 GB
fill, report and GDS (4:07)      57,238 cells, 7,971 um^2 of cells
===============================  ===============================================

The macros' clock buffers hang two levels above the leaf buffers:

.. code-block:: text

   Clock tree: u_slot_store.u_weight_3.u_macro on macro_clock_buffer_7, fed from clknet_5_22_0_clk_regs (leaf clkbuf_leaf_178_clk_regs 1.6 um away)

Sign-off
--------

The run ended in FAIL, but only because most pending rows named checks that now pass; the
real misses are few. Figures from the run's report:

==============================  ===================================  ==================
Item                            Figure                               Limit
==============================  ===================================  ==================
setup, func, SS / TT / FF       +0.028 / +0.232 / +0.279 ns          at least 0
hold, func, SS / TT / FF        +0.0029 / -0.0002 / -0.0018 ns       at least 0
slew, func, SS                  40 pins over, worst 0.360 ns         0.32 ns
clock-pin slew at TT            39.7 ps                              60 ps
clock latency / skew at SS      0.304 ns / 0.073 ns
port-register skew at SS        0.020 ns                             0.056 ns
static IR drop                  0.41% (2.84 mV at a weight macro)    1%
DRC                             0 judged (15,249 markers in rules
                                that stock blocks break too)
LVS (traced metal and vias)     pass, macros taken as LEF pins
routing, antenna, grid,         pass
placement, macros, equiv,
crossings, gatesim
coverage                        100% lines, 100% branches            90%
mutants                         93.3% (28 of 30), control 100%
power                           72.6 mW, 55.8 mW of it in macros
utilisation (final)             58.1% of the core
==============================  ===================================  ==================

The misses are the hold of 7 scan-path endpoints at FF (by at most 1.8 ps), 1 at TT (0.2 ps),
40 slew pins at SS, an input (``test_mode``) that the partition does not read and that had
no ``[[allow]]`` entry, and the project checks that need a committed view (``rebuilt``), a
freeze (``frozen``), a planted fault (``faults``) and a recorded row (``record``).

The project's own scripts on this database:

.. code-block:: text

   PASS utilization: 53.2% of 17759.9 um2 core (scan netlist, taps and macros; ...), target 53 +- 3 points
   PASS hold_buffers: 7489 hold buffers, 546.7 of 7970.9 um2 (6.86%), limit under 10%
   PASS slvt_share: 4994 of 57238 cells SLVT (8.72%), limit 25%
   PASS insertion_delay_core_clk: mean 254.5 ps, max 275.3 ps over 8493 registers, limit 600 ps
   PASS skew_core_clk: 71.5 ps (8493 registers, 203.8 to 275.3 ps), limit 100 ps
   PASS scan shift of update_partition: 2 chains, 8493 scan flops, 8558 cycles
   PASS reset of update_partition: 3 control outputs known for 40 cycles after release

The target script reads the clock with the flow's constraints, without the clock port's
driver, so its latency is lower than sign-off's by that driver's delay.

A second whole run (``signoff run signoff/update_partition.toml --record``), after the
pending rows of the checks that had passed were removed and ``test_mode`` was listed under
``[[allow]]``, gave 25 checks passed, ``slack`` and ``electrical`` open on their pending
rows, and ``frozen``, ``rebuilt``, ``faults`` and ``record`` failing only on pending rows
that named nothing failing. Those rows are gone, and runs/signoff.csv holds the recorded
figures.

Design review R9
----------------

The figures that the review asked of the first routed partition: hold at FF misses by at
most 1.8 ps on 7 endpoints, all scan inputs and none at a macro input; the hold buffers are
6.86% of the cell area, against the 3% that the plan's area budget kept for them and the
limit of 10%; sign-off's clock-pin slew at TT is at most 39.7 ps over 8,501 clock pins.
Whether the macros' ``rclk`` and ``wclk`` pins are among those 8,501 was not read from the
report. An estimate with placement parasitics at SS gave 122 ps at a macro's ``rclk``,
driven by its ``BUFx4``, so the macro buffers remain to be checked on the routed layout.

``partition-route-2``
---------------------

``make partition-final FLOW_CORES=8`` from global placement, commit 9574803, then
``signoff run signoff/update_partition.toml --record -j 6``. Changes against
``partition-route-1``: the clock pin inside the outline, scan stitched by clock group
(45 groups), each macro's clock buffer a BUFx12f found only below the ungated register tree
(a first attempt of this run had put ``u_weight_2`` below a clock gate and was stopped at
detailed routing), hold margin 12 ps, slew and capacitance margins 20%.

.. figure:: images/partition_routing.png

   The partition after routing, run ``partition-route-2`` (the flow's routing picture).

===============================  ===============================================
Step                             Result
===============================  ===============================================
clock tree and repair (2:31)     4,314 hold buffers (2,943 endpoints), setup +10.4 ps,
                                 hold +12.0 ps (placement parasitics)
global route (5:22)              no overflow, 364,389 um, 9 slew nets and 60 hold
                                 buffers repaired, no antenna violation
detailed route (38:35)           15,992 violations after the first pass, 0 after
                                 the 6th, 273,419 um and 538,417 vias, 19 GB
fill, report and GDS             54,116 cells, 7,749 um^2 of cells; the flow's report
                                 has no setup, hold, slew or capacitance violation
===============================  ===============================================

Sign-off ended in ``SIGNOFF PASS update_partition: 27 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults, record`` (the ``record`` figures written to
runs/signoff.csv). A first whole run of this database failed only on the pending rows of
``slack`` and ``electrical``, under which nothing failed any more; they were removed.

==============================  ===================================  ==================
Item                            Figure                               Limit
==============================  ===================================  ==================
setup, func, SS / TT / FF       +0.037 / +0.243 / +0.288 ns          at least 0
hold, func, SS / TT / FF        +0.0119 / +0.0082 / +0.0068 ns       at least 0
slew, capacitance, fanout       no violation                         0.32 ns
clock-pin slew                  26.7 ps                              60 ps
clock latency / skew at SS      0.288 ns / 0.046 ns
port-register skew at SS        0.030 ns                             0.056 ns
static IR drop                  0.41% (2.84 mV)                      1%
DRC                             0 judged (16,172 markers in rules
                                that stock blocks break too)
power                           72.5 mW, 55.8 mW of it in macros
utilisation (final)             56.9% of the core
==============================  ===================================  ==================

The project's target script (``make targets-partition``) on this database:

.. code-block:: text

   PASS utilization: 53.2% of 17759.9 um2 core (scan netlist, taps and macros; ...), target 53 +- 3 points
   PASS hold_buffers: 4374 hold buffers, 319.0 of 7748.7 um2 (4.12%), limit under 10%
   PASS slvt_share: 4971 of 54116 cells SLVT (9.19%), limit 25%
   PASS insertion_delay_core_clk: mean 239.7 ps, max 270.5 ps over 8493 registers, limit 600 ps
   PASS skew_core_clk: 46.7 ps (8493 registers, 223.8 to 270.5 ps), limit 100 ps

Hold at FF is 6.8 ps; the flow's notes report hold inside a block 4 to 6 ps worse in flat
timing than alone, which the flat timing run of the top is to show. Design review R9: the
macros' clock buffers are now BUFx12f, and sign-off's clock-pin slew over all clock pins is
26.7 ps at TT.

Next
----

The partition is signed off on ``partition-route-2``. The ECO script
(flow/scripts/partition_eco.tcl) is not needed for it and stays as recorded in
runs/partition_eco.rst.
