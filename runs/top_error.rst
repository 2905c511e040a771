ERROR response ECO on the released top
======================================

Release 1.1 answers an access to an unlisted word address, and a write to ``STATUS``,
``ROWS<c>`` or ``HITS<c>``, with the two-cycle ERROR response of AHB-Lite (doc/interface.rst,
Responses). The change is made as an ECO on the top of release 1.0 (``top-eco-9``). The
frozen RTL, bench and scripts stay as they are: ``make eco-src`` applies eco/ahb_error.patch
to a copy of the sources under build/eco/src, ``make eco-synth`` synthesizes that copy with
the top's own settings, and ``make eco-top`` changes the released database and finishes it
as the flow variant ``ahb_error``. The partition is not touched.

The patch
---------

==============================  =========  =========  ===================================
File                            Added      Removed    Change
==============================  =========  =========  ===================================
rtl/ahb_slave.sv                30         2          address decode taken with the
                                                      address phase, the second cycle's
                                                      register, the two responses
tb/row_updater_tb.sv            389        24         every ``fabric_clk`` edge checked
                                                      against the register map's response;
                                                      the driver can cancel or hold an
                                                      address phase in an ERROR response
model/gen_cases.py              304        1          vectors of run ``ahb_error``
design.json                     2          1          the twelfth bench run
tests/cases/ahb_error/          7,112      0          vectors, written by the generator
==============================  =========  =========  ===================================

The decode of an access that the map does not allow is taken from ``ahb_haddr`` in the
address phase and kept in a new register, ``phase_error_q``, beside the other address-phase
registers. The read data path from ``phase_index_q`` to ``ahb_hrdata``, the top's worst
setup path in release 1.0, therefore gets no new load. A second register,
``error_second_q``, holds the second cycle of the response. It has no reset, because the
first cycle's term is low while the fabric reset is asserted, so a fabric reset in the
second cycle still lets the response end.

The edit
--------

flow/scripts/eco_ahb_error.tcl finds every object by query: the address-phase register
``u_ahb_slave.phase_valid_q`` and its clock and scan-enable nets, the synchronized fabric
reset (the test-mode bypass gate on the second stage of ``u_fabric_reset_sync``), the net
into the output buffer of ``ahb_hreadyout``, the tie cell on ``ahb_hresp``, and each input
port's buffer chain. flow/scripts/eco_cone.py reads the fan-in cone of ``phase_error_q``
from the patched synthesis (11 gates from ``ahb_haddr``, ``ahb_hwrite`` and ``ahb_hready``),
and the script copies it, tying its boundary to the database's nets of the same signals.
It then builds the response from the ready of release 1.0:

* ``error_first = phase_valid & phase_error & rst_n & !error_second``
* ``ahb_hresp = error_first | error_second``
* ``ahb_hreadyout = error_second | (!error_first & ready of release 1.0)``

=================================  ======  ==============================================
Cells added                        Count   Kind
=================================  ======  ==============================================
decode, copied from synthesis      11      OA21, AO21 (3), AOI21, NOR2, OR3, OR4, NAND2,
                                           INV, BUF
response                           6       NOR2, AND3, INV, NAND2 (3)
registers                          2       SDFHx1 on ``clknet_2_2__leaf_fabric_clk_regs``
output buffer of ``ahb_hresp``     1       BUFx2, as on every other output
=================================  ======  ==============================================

The tie cell ``_63239__1`` that held ``ahb_hresp`` low is removed. Both registers join the
fabric clock's chain (``scan_in[11]`` to ``scan_out[11]``) just ahead of
``phase_valid_q``, so the chain grows by two flops and keeps its polarity.

Two cells of release 1.0 are resized in place, so that the fabric read data paths keep
their release 1.0 timing (see Paths before and after, and runs ``top-error-9`` to ``-11``
below):

* The clock tree builder balanced the load of the fabric clock leaf that the new registers
  join (``clknet_2_2__leaf_fabric_clk_regs``) with a dummy load, ``clkload97``, an
  ``INVx3_ASAP7_75t_R`` with no output (1.959 fF at the larger of its two corners). The
  script gives it the largest size of its own family and threshold whose input capacitance,
  with the 1.076 fF of the two new clock pins, does not exceed its own: ``INVx1_ASAP7_75t_R``
  (0.684 fF).
* The script follows ``ahb_hrdata[9]``, the top's worst setup path in release 1.0, back
  through its buffer chain to its last logic gate, ``_61532_``, a ``NAND2x1_ASAP7_75t_SL``
  that drives 12.1 fF at 141 ps of slew, and gives it the x2 size of its own family and
  threshold, ``NAND2x2_ASAP7_75t_SL``, in the room of the decap cell beside it.

The new cells are placed at the old ready's driver, in room made by taking out the 71 fill
cells within 2 um of it; every other cell is locked while they are legalized (largest move
1.5 um), and the gaps that remain get 62 fill cells.

Routing only the touched nets
-----------------------------

The touched nets (the new ones, those whose pins changed, and those that run within two
pitches of a new or resized cell's pins: 56 in ``top-error-11``) are routed by
flow/scripts/route_touched.tcl. The router rewrites every net that it is given, so the
script holds the wires of every other net as routing obstructions in a scratch database,
routes the touched nets there, copies their wires back and proves the result: each touched
net joins all its pins, every other net's wiring is unchanged, the router's own rule check
finds no marker in the window of the touched nets that the input did not have, and no
routed wire comes nearer to a net with a non-default rule than that rule's spacing.

The upper levels of the clock trees (217 nets) carry the tree builder's non-default rules
``CTS_NDR_*``, which ask twice the default spacing on every layer. The router keeps only a
layer's default spacing to an obstruction, so each such net is held widened by its rule's
spacing less the default one. Held at their own size in ``top-error-8``, 12 routed wires
came within a rule's spacing: ``python route_touched.py ndr`` on ``top-error-8``'s routed
database fails on them, among them ``net4898`` at 24 nm from the fabric clock's root net
``clknet_0_fabric_clk_regs`` on M4, where its rule asks 48 nm; on the same nets in the
released top it finds none. A clock net that is routed again takes the signal layers from
M2 up, as the released top's leaves do (the flow's global routing gives clocks M4 up, and
``top-error-10`` brought the fabric leaf back on M5).

.. code-block:: text

   route_touched: 50035 nets held as special with 1021193 shapes (0 of them without a wire, 217 widened by their non-default rule), 0 guards (0 as obstructions), 56 nets to route, 12 s
   route_touched: router violations 0, 255 s
   route_touched: 56 wires copied, 0 vias added, 4 s
   route_touched: 50037 other nets compared unchanged, 0 instances moved, 56 of 56 routed nets connected, markers in the window 135 before and 135 after, 0 new, 0 routed wires within the non-default spacing of 217 nets, 14 s
   route_touched: /work/main/build/eco/flow/route_1.odb written in round 1, 459 s

The 135 markers in the window are in the released top too, and sign-off's routing and DRC
checks pass on it. The extraction of the result is timed in a session of its own
(flow/scripts/eco_repair.tcl), since extraction drops the router's patches from the
database it runs on, and it found nothing to repair:

.. code-block:: text

   ECO before: setup 35.0421, hold 0.5177 (ps)
   ECO: nothing to repair

Runs
----

* ``top-error-1`` repaired hold with 2 ps in hand, as the release's own ECO did. The
  released top reads +0.5 ps at FF on a merge scan hop with the flow's extraction (+4.6 ps
  in sign-off), so the repair put two hold buffers on paths that the ECO does not touch.
  Stopped. Hold is now repaired only where the extraction misses it.
* ``top-error-2`` named the response's nets after their gates. Its SPEF then held nodes
  such as ``eco_ahb_ready:40``, which the timer reads as pin 40 of the instance
  ``eco_ahb_ready`` and drops (STA-1652). Stopped before sign-off. The script now refuses a
  net that takes an instance's name, or the reverse.
* ``top-error-3`` built in 19 minutes on 8 threads (edit 1, routing 12.5, timing 3,
  finishing 4), and sign-off failed its routing and LVS checks. Both scan flops have their
  ``SE`` pins on M2, and the fill that they replaced lay under the M2 wires of other nets,
  which the flops' pins then shorted. The router's check in the script could not see it,
  because those shorts were already in its input after placement:

  .. code-block:: text

     fail rules/Short/M2: 7 in .../routing/violations.txt: _00421_ and inst:u_ahb_slave.error_second_q$_DFF_P_ at 144.216 140.787 um, _00447_ and net6511 at 143.262 140.895 um, clknet_leaf_15_spine_clk_centre_regs and net6511 at 142.686 140.355 um and 4 more
     fail shorts: 5 shorts: clknet_leaf_15_spine_clk_centre_regs to net6511 on V2 at 142.677 140.355 um, eco_ahb_error_first_net to net10871 on M2 at 143.289 140.823 um, ...

  Corner-spacing and end-of-line markers of M2 stood beside them. flow/scripts/eco_overlaps.py
  now takes the wires off every net that comes within two pitches of a new cell's pins or
  obstructions and adds it to the nets that are routed again: 13 nets here, among them the
  clock leaf ``clknet_leaf_15_spine_clk_centre_regs``.
* ``top-error-4`` routed the 51 nets without a violation, and its check found 7 new
  corner-spacing markers of M2 and M3 (the router's blind spot). With a guard on each, the
  second round left the router 5 end-of-line violations against one of the guards itself,
  and the script stopped, since it took any router violation as fatal. Stopped.
* ``top-error-5`` routed the held net of each new marker with the touched nets in the next
  round instead of guarding it. Each released net met other held nets along its whole
  length, so the markers moved across the die: 7, 8, 4 and 9 new markers in rounds 1 to 5,
  and 83 nets to route at the end. Failed. Release stays in the script as
  ``ROUTE_MARKERS=release``.
* A routing trial that widened every held wire by 2 nm, so that the router would keep the
  corner spacing, left the router 303 violations in its first round, against held wires
  widened onto pins. Stopped, and taken out of the script.
* ``top-error-6`` guarded the markers again, took the router's violations of a guarded
  round as no fault (a guard exists only in the scratch database, and the check of the
  copied wires against the real database decides), stopped a guarded round after 16
  passes, and routed a held net marked in two rounds in a row with the touched nets. It
  found 7, 7 and 4 new markers in three rounds, the guards moving a marker along a net
  rather than removing it, and was stopped.
* ``top-error-7`` routed each short held net of a new marker (up to 20 um) with the touched
  nets in the next round and guarded each longer one. It found 7, 6, 6, 6 and 8 new markers
  in five rounds, with 73 nets to route at the end, and failed.
* A routing trial on the 51 nets of ``top-error-7``'s first round held the other nets as
  routing obstructions instead of special wires, and its check found no new marker in the
  first round (135 before and 135 after, 50,042 other nets unchanged, 674 s). The script
  holds them so by default now.
* ``top-error-8`` (scripts as of commit 128cc9a) held the other nets as obstructions. Its 51 touched nets routed with no
  router violation and no new marker in the first round (10 minutes on 8 threads), the
  extraction called for no repair, and the whole ECO took 24 minutes. Sign-off's frozen
  check counts 50 nets rerouted against the script's 51 routed nets: ``_34633_`` came back
  on its old wires (see the sign-off of ``top-error-11``).

  .. code-block:: text

     route_touched: 50042 other nets compared unchanged, 0 instances moved, 51 of 51 routed nets connected, markers in the window 135 before and 135 after, 0 new, 8 s
     route_touched: /work/main/build/eco/flow/route_1.odb written in round 1, 590 s
     ECO before: setup 27.0074, hold 0.5177 (ps)
     ECO: nothing to repair

  ``top-error-8`` passed sign-off and was the ECO's top of the first release run
  (``release-1.1`` at commit eed2abf), with ``ahb_hrdata[9]`` 0.7 ps worse than in release
  1.0. A read of every fabric read data port afterwards (table below) found more: the ports
  launched from the leaf ``clknet_2_2__leaf_fabric_clk_regs`` were about 6 ps worse
  (``ahb_hrdata[7]`` +34.96 to +28.87 ps on the flow's extraction), and 12 routed wires
  broke the clock trees' non-default spacing. Runs ``top-error-9`` to ``-11`` find the
  causes.
* ``top-error-9`` (commit 4eb46e6's route_touched.py change alone) held each net with a
  non-default rule widened by its rule's spacing. No routed wire came within a rule's
  spacing and the fabric clock's root load went back to 8.03 fF, but ``ahb_hrdata[9]``
  read +27.10 ps against +27.71 ps: the launch clock was back within 0.1 ps, and the data
  arcs were not unchanged, as the record of ``top-error-8`` said. The path's net
  ``net1140``, driven by the ``NAND2x1`` ``_61532_``, had 0.09 fF more capacitance to
  ground, from routed nets that now cross it (16 of the touched nets cross it on the next
  layer), and its gate and the buffer after it were 0.6 ps slower.
* ``top-error-10`` also gave ``_61532_`` the x2 size in place. ``ahb_hrdata[9]`` read
  +36.52 ps, but the worst read data path became ``ahb_hrdata[7]`` at +28.33 ps, 6.6 ps
  worse than in release 1.0. Its launch register ``phase_index_q[3]`` is on the leaf that
  the new registers join. Routed again, that leaf came back on M5 with 58.3 um of wire
  against 51.4 um mostly on M3 (the flow's global routing gives clocks M4 up), its load rose
  from 12.25 to 16.41 fF, the leaf buffer's delay by 2.2 ps, the slew at its registers from
  30.8 to 38.9 ps, and their clock-to-output by 2.9 ps. Stopped at the extraction.
* ``top-error-11`` (commit 4eb46e6) routes clock nets on the signal layers too and resizes
  the leaf's dummy load by the new clock pins. The leaf came back with 53.2 um of wire, 47.1
  of them on M3, and a load of 12.30 fF against 12.25 fF; the worst setup path is
  ``ahb_hrdata[7]`` at +35.04 ps against +34.96 ps in release 1.0, and ``ahb_hrdata[9]``
  reads +41.28 ps. 56 touched nets routed in one round with no router violation, no new
  marker and no wire within a non-default spacing (8 minutes on 8 threads).

``top-error-7``'s last round:

.. code-block:: text

   route_touched: 50024 other nets compared unchanged, 0 instances moved, 69 of 69 routed nets connected, markers in the window 135 before and 143 after, 8 new, 9 s
   route_touched: round 5 added rule markers; releasing the short held nets and guarding the long ones
   Error: route_touched.tcl, 316 the output still had new rule markers after 5 rounds; /work/main/build/eco/flow/route_1.odb not written

Sign-off of top-error-11
------------------------

``signoff run signoff/row_updater_eco.toml --record -j 5`` on ``top-error-11``, while the
release run ran on the same machine:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 100 s
   PASS  electrical   13 of 13 items passed, 182 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 550 s
   PASS  routing      6 of 6 items passed, 674 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  gatesim      24 of 24 items passed, 1170 s
   PASS  mutants      11 of 11 items passed, 1686 s
   PASS  drc          3 of 3 items passed, 2614 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS row_updater_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every other check passed as well (lock, placement, size, grid, structure, design, equiv,
crossings, parasitics, corners, macros, bench, power, coverage, rtl, clocks, constrained,
exceptions, sdc, levels). The project's scripts on the same database (``make eco-checks``)
pass: target checks, flat timing with the partition in both modes at SS and FF, scan shift
through 12 chains and 47,207 scan flops, and four-state reset with 14 control outputs known.

======================================  ==================================  ==================================
Figure                                  ``top-error-11``                    ``top-error-8``
======================================  ==================================  ==================================
frozen: cells added, removed, moved     20, 1 (the tie cell), 0             20, 1, 0
frozen: cells resized                   2 (the dummy load and the NAND)     0
frozen: nets routed again               55 (the targets allow 70)           50
setup, SS / TT / FF                     +34.9 / +189.0 / +266.3 ps          +26.9 / +189.2 / +265.4 ps
worst setup path at SS                  ``ahb_hrdata[7]``                   ``ahb_hrdata[9]``
hold, SS / TT / FF                      +9.3 / +7.9 / +4.6 ps               +7.9 / +8.0 / +3.6 ps
worst slew, SS                          0.274 ns (``_59022_/Y``)            0.310 ns (the ECO's inverter)
static IR drop, VDD / VSS               1.19% / 1.03%                       1.19% / 1.03%
mutants (ECO's draw)                    27 of 30, 20 of 20                  27 of 30, 20 of 20
gate-level runs                         24 of 24                            24 of 24
flat timing with the partition          setup +34.9 ps at SS, hold +4.6     setup +26.9 ps at SS, hold +3.6
                                        ps at FF, both modes                ps at FF, both modes
fabric clock insertion, mean / max      311.4 / 350.5 ps                    312.1 / 351.2 ps
======================================  ==================================  ==================================

Release 1.0 reads +27.6 / +189.0 / +266.3 ps of setup and +9.3 / +7.9 / +4.6 ps of hold
(run ``release-1``), so the ECO's top keeps release 1.0's hold at every corner and gains
7.3 ps of setup at SS. Sign-off counts 55 rerouted nets against the script's 56 routed
nets, as it counted 50 against 51 on ``top-error-8``. In both, one of the nets taken off for
running near a new cell, ``_34633_``, came back on exactly its old wires (a comparison of
every routed net's shapes between ``top-eco-9`` and each ECO's final database). The ECO's inverter on the ``ahb_hready`` input net, whose 0.310 ns of slew at SS was
the top's worst on ``top-error-8``, is no longer the worst; its own figure was not read.

Sign-off of top-error-8
-----------------------

``top-error-8`` passed the same configuration (SIGNOFF PASS, 30 passed, 1,526 s for its
slowest check, drc). The routing of the touched nets was open through ``top-error-4`` to
``-7``: with the other nets held as special wires the router kept their plain spacing but
not their corner spacing, and sign-off's routing check failed on the same corner-spacing
markers that the script's check found (four on ``top-error-6``'s third round, checked with
a configuration of its own). Held as routing obstructions, they are kept in full. Its hold
at FF was 1.0 ps less than in release 1.0, on the path from ``rin2_valid``, with other
reference registers for the port budgets (runs/hold_classes.rst).

Paths before and after
----------------------

``make eco-paths`` reads the worst fabric read data path, both responses, the new registers
and the register slave's scan hops on a database with the flow's extraction, and
``make eco-ports`` the worst setup and hold at every read data port and both responses on
the released top and on the ECO's.

===================================  ======================  ======================  ======================
Path                                 ``top-eco-9``           ``top-error-8``         ``top-error-11``
===================================  ======================  ======================  ======================
worst read data path, setup          +27.71 ps               +27.01 ps               +35.04 ps
                                     (``ahb_hrdata[9]``)     (``ahb_hrdata[9]``)     (``ahb_hrdata[7]``)
``ahb_hrdata[9]``, setup             +27.71 ps               +27.01 ps               +41.28 ps
``ahb_hrdata[7]``, setup             +34.96 ps               +28.87 ps               +35.04 ps
``ahb_hreadyout``, setup / hold      +395.08 / +103.30 ps    +357.08 / +93.98 ps     +363.92 / +92.45 ps
``ahb_hresp``, setup / hold          constant                +648.05 / +104.09 ps    +650.81 / +102.46 ps
new registers, setup / hold          none                    +552.83 / +36.77 ps     +542.54 / +37.68 ps
register slave scan hops, hold       +8.96 ps                +8.96 ps                +8.96 ps
===================================  ======================  ======================  ======================

Over the 32 read data ports at SS, ``top-error-8`` read 5.6 ps less than release 1.0 on
average and 28 ports less. ``top-error-11`` reads 0.9 ps more on average, and 10 ports
less, eight of them by at most 2.8 ps:

=====================  =============  ===============  ================  ====================
Port, setup at SS      ``top-eco-9``  ``top-error-8``  ``top-error-11``  Change in ``-11``
=====================  =============  ===============  ================  ====================
``ahb_hrdata[9]``      +27.71         +27.01           +41.28            +13.58
``ahb_hrdata[7]``      +34.96         +28.87           +35.04            +0.08
``ahb_hrdata[14]``     +34.97         +29.26           +35.42            +0.45
``ahb_hrdata[8]``      +55.08         +49.20           +55.35            +0.28
``ahb_hrdata[12]``     +55.12         +48.91           +55.11            -0.01
``ahb_hrdata[18]``     +74.66         +73.20           +71.89            -2.76
``ahb_hrdata[1]``      +137.19        +117.42          +123.35           -13.85
``ahb_hrdata[6]``      +145.76        +136.36          +140.88           -4.88
=====================  =============  ===============  ================  ====================

``ahb_hrdata[1]`` and ``ahb_hrdata[6]`` lose slack to nets that the ECO routes again and that
now run beside theirs: the 98 um net ``_17934_`` on the ``ahb_hrdata[1]`` path couples
4.2 fF to the rerouted ``net4896``, and the net out of ``place4915`` on the
``ahb_hrdata[6]`` path gains 1.9 fF. Both keep more than 120 ps. The responses lose setup
and hold against release 1.0, because their paths now run through the new gates, and keep
more than 90 ps.

Pictures
--------

``make eco-pictures`` draws both pictures from the databases (flow/scripts/dump_layout.tcl
and flow/save_layout.py).

.. figure:: images/eco_slave_before.png

   ``top-eco-9`` around the register slave (132 to 160 um in x, 122 to 152 um in y). The
   cells that the ECO resizes are red: the dummy load ``clkload97`` by the register slave and
   the ``NAND2`` ``_61532_`` at the lower right. Fill is dark grey, and the nets that the ECO
   routes again are drawn as they were.

.. figure:: images/eco_slave_after.png

   ``top-error-11`` in the same window: the 20 new cells and the two resized cells (red), and
   the 56 nets that the ECO routed again.
