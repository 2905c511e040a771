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
``phase_valid_q``, so the chain grows by two flops and keeps its polarity. The new cells
are placed at the old ready's driver, in room made by taking out the 71 fill cells within
2 um of it; every other cell is locked while they are legalized (largest move 1.5 um), and
the gaps that remain get 61 fill cells.

Routing only the touched nets
-----------------------------

The 38 touched nets (the new ones and those whose pins changed) are routed by
flow/scripts/route_touched.tcl. The router rewrites every net that it is given, so the
script holds every other signal and clock net as special wiring in a scratch database,
routes the touched nets there, copies their wires back and proves the result: each touched
net joins all its pins, every other net's wiring is unchanged, and the router's own rule
check finds no marker in the window of the touched nets that the input did not have. The
router's check does not see corner spacing against the held wires, so each new marker is
guarded and the nets are routed again.

.. code-block:: text

   route_touched: 50053 nets held as special with 1021887 shapes (0 of them without a wire), 0 guards (0 as obstructions), 38 nets to route, 8 s
   route_touched: router violations 0, 164 s
   route_touched: 50055 other nets compared unchanged, 0 instances moved, 38 of 38 routed nets connected, markers in the window 86 before and 97 after, 11 new, 9 s
   route_touched: router violations 0, 142 s
   route_touched: 50055 other nets compared unchanged, 0 instances moved, 38 of 38 routed nets connected, markers in the window 86 before and 89 after, 3 new, 9 s
   route_touched: router violations 0, 147 s
   route_touched: 50055 other nets compared unchanged, 0 instances moved, 38 of 38 routed nets connected, markers in the window 86 before and 86 after, 0 new, 9 s
   route_touched: /work/main/build/eco/flow/route_1.odb written in round 3, 746 s

The 86 markers in the window are in the released top too, and sign-off's routing and DRC
checks pass on it. The extraction of the result is timed in a session of its own
(flow/scripts/eco_repair.tcl), since extraction drops the router's patches from the
database it runs on, and it found nothing to repair:

.. code-block:: text

   ECO before: setup 28.0002, hold 0.5177 (ps)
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
  check counts 50 nets rerouted against the script's 51 routed nets; which of the 51 it
  finds unchanged was not traced.

  .. code-block:: text

     route_touched: 50042 other nets compared unchanged, 0 instances moved, 51 of 51 routed nets connected, markers in the window 135 before and 135 after, 0 new, 8 s
     route_touched: /work/main/build/eco/flow/route_1.odb written in round 1, 590 s
     ECO before: setup 27.0074, hold 0.5177 (ps)
     ECO: nothing to repair

.. code-block:: text

   route_touched: 50024 other nets compared unchanged, 0 instances moved, 69 of 69 routed nets connected, markers in the window 135 before and 143 after, 8 new, 9 s
   route_touched: round 5 added rule markers; releasing the short held nets and guarding the long ones
   Error: route_touched.tcl, 316 the output still had new rule markers after 5 rounds; /work/main/build/eco/flow/route_1.odb not written

Sign-off of top-error-8
-----------------------

``signoff run signoff/row_updater_eco.toml --record`` (10 threads) on ``top-error-8``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  bench        16 of 16 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 112 s
   PASS  parasitics   3 of 3 items passed, 124 s
   PASS  electrical   13 of 13 items passed, 127 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  macros       7 of 7 items passed, 138 s
   PASS  corners      11 of 11 items passed, 141 s
   PASS  crossings    10 of 10 items passed, 144 s
   PASS  frozen       5 of 5 items passed, 153 s
   PASS  design       14 of 14 items passed, 155 s
   PASS  coverage     9 of 9 items passed, 162 s
   PASS  power        4 of 4 items passed, 457 s
   PASS  gatesim      24 of 24 items passed, 526 s
   PASS  routing      6 of 6 items passed, 583 s
   PASS  lvs          7 of 7 items passed, 620 s
   PASS  ir           2 of 2 items passed, 631 s
   PASS  rtl          6 of 6 items passed, 686 s
   PASS  mutants      11 of 11 items passed, 896 s
   PASS  exceptions   3 of 3 items passed, 956 s
   PASS  clocks       16 of 16 items passed, 956 s
   PASS  constrained  19 of 19 items passed, 956 s
   PASS  sdc          21 of 21 items passed, 958 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS row_updater_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The routing of the touched nets was open through ``top-error-4`` to ``-7``: with the other
nets held as special wires the router kept their plain spacing but not their corner
spacing, and sign-off's routing check failed on the same corner-spacing markers that the
script's check found (four on ``top-error-6``'s third round, checked with a configuration
of its own). Held as routing obstructions, they are kept in full.

======================================  ======================================================
Figure                                  ``top-error-8``
======================================  ======================================================
frozen: cells added, removed, moved     20, 1 (the tie cell), 0; none resized
frozen: nets routed again               50 (the targets allow 120, 100, 0 and 70)
setup, SS / TT / FF                     +26.9 / +189.2 / +265.4 ps (``ahb_hrdata[9]`` at SS,
                                        +27.6 ps in release 1.0)
hold, SS / TT / FF                      +7.9 / +8.0 / +3.6 ps (+9.3 / +7.9 / +4.6 ps in
                                        release 1.0)
static IR drop, VDD / VSS               1.19% / 1.03%
mutants (ECO's draw)                    27 of 30, 20 of 20
gate-level runs                         24 of 24 (12 runs on each netlist)
flat timing with the partition          setup +26.9 ps at SS, hold +3.6 ps at FF, both modes
scan shift, four-state reset            12 chains and 47,207 scan flops; 14 control outputs
======================================  ======================================================

Hold at FF is 1.0 ps less than in release 1.0, on the same path, from ``rin2_valid`` to
``u_south_input_2.beat_valid``, which the ECO does not touch. Among the nets that it routes
again is a core clock leaf (``clknet_leaf_15_spine_clk_centre_regs``, which ran over a new
cell), which may move the port's reference arrival; the difference was not traced.

Paths before and after
----------------------

``make eco-paths`` reads the worst fabric read data path, both responses, the new registers
and the register slave's scan hops on a database with the flow's extraction.

===================================  ======================  ======================  ======================
Path                                 ``top-eco-9``           ``top-error-3``         ``top-error-8``
===================================  ======================  ======================  ======================
``ahb_hrdata[9]``, setup             +27.71 ps               +28.00 ps               +27.01 ps
``ahb_hreadyout``, setup / hold      +395.08 / +103.30 ps    +374.88 / +87.48 ps     +357.08 / +93.98 ps
``ahb_hresp``, setup / hold          constant                +666.17 / +98.55 ps     +648.05 / +104.09 ps
new registers, setup / hold          none                    +525.42 / +33.57 ps     +552.83 / +36.77 ps
register slave scan hops, hold       +8.96 ps                +8.96 ps                +8.96 ps
===================================  ======================  ======================  ======================

The decode adds no load to the ``ahb_hrdata[9]`` path, whose data arcs are the same in all
three. On ``top-error-8`` its launch clock comes 0.5 ps later, because the two new flops
load the fabric clock's leaf ``clknet_2_2__leaf_fabric_clk_regs`` and the root buffer's
load grows from 8.03 to 8.09 fF, and the slack is 0.7 ps less on the flow's extraction.
Sign-off's own figure is in the sign-off section above.

Pictures
--------

.. figure:: images/eco_slave_before.png

   ``top-eco-9`` around the register slave (132 to 152 um in x and y): the tie cell of
   ``ahb_hresp`` sits at the west edge, outside this window. Fill is dark grey, the nets that
   the ECO touches are drawn.

.. figure:: images/eco_slave_after.png

   ``top-error-8`` in the same window: the 20 new cells (red) by the old ready's driver, and
   the touched nets as routed (the 38 of the logic and the 13 that ran over the new cells).
