Row updater integration
=======================

The row updater is one hard block, ``row_updater``, of 331.236 x 300.24 um in ASAP7. Four
hardened ``update_partition`` instances stand around a spine that runs south to north down
the middle of the block. Rows enter on the south edge and leave on the north edge, and the
AHB-Lite port of the register slave, the fabric clock, the resets and the scan ports sit on
the west edge. The core clock runs at 900 MHz and the fabric clock at 500 MHz. The interface
description gives what you see at the ports and registers, and the plan gives the behaviour
and the derivation of the floorplan, clock tree and grid. These notes give what you need to
place, clock, supply, constrain and test the block.

Release 1.0 (run release-1) signs off both levels in one ``make signoff`` and a
``--release`` run each: the top on run top-eco-9 (the ECO of the routed top top-route-5)
and the partition as rebuilt there (the layout of run partition-route-2), each with
SIGNOFF PASS. The items that stand open are listed with their figures under Figures and
open items.

Instantiation
-------------

``row_updater`` has no parameters. The partitions are hardened at one lane (``LANES`` = 1,
the partition's default), and every netlist and view of the hand-off holds that build.
Another lane count needs both levels built again. Connect every port of the interface
description, Ports. In functional operation tie ``scan_en`` and ``test_mode`` to 0.

``make handoff`` writes the hand-off into build/handoff. Each level's files come from its
sign-off database. For the top, ``TOP_SIGNOFF_VARIANT`` selects it: ``eco`` (the default)
is the ECO of the routed top, which sign-off reads too, and ``base`` the routed top. The
target first runs ``top-eco`` (``top-final`` for ``base``) and ``partition-abstract``, so on
a build that is not current it runs the flow for hours. In run release-1 every compared file
of the hand-off matches the sign-off records.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``row_updater.odb``
     - sign-off database of the top
   * - ``row_updater.def``
     - layout of the routed top, with its pins
   * - ``row_updater.gds``
     - layout of the routed top with the partition's layout merged in. The
       ``fakeregfile_128x64`` macros are empty cells, because the kit has no layout for them.
   * - ``row_updater.v``, ``row_updater.pg.v``
     - routed netlist of the top, with the four partitions as instances of
       ``update_partition``, without and with the supplies and the physical-only cells
   * - ``row_updater.SS.spef``, ``row_updater.TT.spef``, ``row_updater.FF.spef``
     - parasitics of the routed top, extracted with the kit's rules. The rules hold one RC
       model, so the three files come from one extraction and are the same.
   * - ``row_updater.func.sdc``, ``row_updater.shift.sdc``
     - constraints of the top in its two modes
   * - ``update_partition.odb``, ``.def``, ``.gds``, ``.v``, ``.pg.v``, ``.SS.spef``,
       ``.TT.spef``, ``.FF.spef``
     - the routed partition, in the same forms
   * - ``update_partition.func.sdc``, ``update_partition.shift.sdc``,
       ``update_partition.clock.sdc``
     - constraints of the partition, with its clock port driver in a file of its own
   * - ``update_partition.lef``
     - abstract of the partition
   * - ``update_partition_WC.lib``, ``update_partition_BC.lib``, ``update_partition_TC.lib``
     - timing views of the partition at the slow, fast and typical corners
   * - ``MANIFEST.csv``
     - size and SHA-256 of every file above
   * - ``signoff_match.txt``
     - each file that a sign-off run read, against its copy in the hand-off
   * - ``row_updater.log``, ``update_partition.log``
     - logs of the views written from each database

After writing the files, ``make handoff`` compares the manifest with the inputs recorded by
each level's sign-off run (``make handoff-check``) and fails on any file that differs. The
top's run names the partition's LEF, Liberty and GDS, so a match shows that the handed-off
views assemble the signed-off top. Note that the check accepts a verdict of OPEN as well as
PASS, and that the DEF, netlists and SPEF are written from the database and are not
compared themselves. ``make handoff-bad`` shows the check failing on a changed LEF.

The hand-off has no LEF or Liberty of ``row_updater`` itself. Take the pin geometry from
``row_updater.def``, and time the block as sign-off does, from ``row_updater.v`` and its SPEF
with the partition's Liberty views. To time across both levels, add the partition's netlist
and SPEF under each instance and read Port budgets first.

The constraint files source the sign-off tool's SDC helper (/opt/signoff/sdc.tcl), whose
``at_mean_arrival`` picks the reference register of each port budget. A timer without that
helper must be given the reference pins with ``-reference_pin``.

Pin map
-------

The block's coordinates have their origin at the lower-left corner of the die. The
partitions are placed as follows.

=================  ==========  ===========  =====================
Instance           Place       Orientation  Lower-left (um)
=================  ==========  ===========  =====================
``u_partition_0``  south-west  R0           (2.160, 2.304)
``u_partition_1``  north-west  R0           (2.160, 155.136)
``u_partition_2``  south-east  MY           (200.664, 2.304)
``u_partition_3``  north-east  MY           (200.664, 155.136)
=================  ==========  ===========  =====================

The top routes no signal above a partition. Every signal pin therefore lies on the spine's
span of the south and north edges, between x = 130.572 and 200.664 um, or on the channel's
span of the west edge, between y = 145.134 and 155.136 um. The east edge has no pins. The
block uses M1 to M7 for signals and M8 and M9 for its supply mesh. The pin script fixes the
regions below, and the pin placer chooses the place and layer of each bit within them. The
counts and spans are those of the routed DEF of run top-route-4.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 18 20

   * - Edge
     - Ports
     - Pins
     - Pins by layer
     - Span (um)
   * - south
     - ``rin0`` to ``rin3`` (4 x 259), ``core_clk``
     - 1,037
     - M5 591, M7 446
     - x = 130.832 to 200.336
   * - north
     - ``rout0`` to ``rout3`` (4 x 195)
     - 780
     - M5 307, M7 473
     - x = 130.832 to 200.464
   * - west
     - AHB (86), ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in`` and ``scan_out`` (24)
     - 115
     - M4 40, M6 75
     - y = 145.356 to 154.896

Each row channel takes a quarter of the spine's span, west to east by channel number, and
1 um is kept clear on either side of ``core_clk``.

=======  ===================  ==========  ===================  ==========
Channel  ``rin<c>`` x (um)    M5 / M7     ``rout<c>`` x (um)   M5 / M7
=======  ===================  ==========  ===================  ==========
0        130.832 to 147.852   163 / 96    130.832 to 147.856   61 / 134
1        148.332 to 164.556   170 / 89    148.332 to 164.496   68 / 127
2        166.672 to 182.928   131 / 128   166.672 to 182.928   67 / 128
3        183.372 to 200.336   126 / 133   183.372 to 200.464   111 / 84
=======  ===================  ==========  ===================  ==========

On the west edge the clocks, resets and test pins are all on M4. Of the 86 AHB pins, 75 are
on M6 and 11 on M4.

Clocks
------

Core clock
^^^^^^^^^^

``core_clk`` is an M5 pin of 0.024 x 0.048 um at x = 165.612 um on the south edge, on the M5
track nearest the middle of the spine. It drives the root buffer of the H-tree and nothing
else. The constraints drive every input, the clocks included, with a
``BUFx2_ASAP7_75t_R``, so drive the pin at least as strongly. For your clock tree the pin is
a sink whose registers are clocked, on average, the block's mean insertion delay after it,
and the port budgets count from that mean.

The tree is built as follows (the plan, Clock tree, gives its design and estimate).

* A ``BUFx16f`` root 2.3 um west of the pin drives the trunk up the spine. The pin reaches
  the root over 5.9 um of M3 to M5.
* At the centre of the spine three ``BUFx16f`` split the trunk into the south branch, the
  north branch and the spine's centre local tree, each on a net of its own.
* A ``BUFx16f`` at the end of each branch, level with the partitions' clock pins, drives a
  bar across the spine to the two pins at its height. Each pin is fed through a short chain
  of ``BUFx4`` pad buffers at the pin (two in run top-route-4), which balance the partitions
  against the spine.
* The spine's own registers hang on local trees rooted at the centre and on the two bars.

The trunk and the branches run on M7 and the bars on M6, each on routing guides of its own,
with short jogs on the other of the two layers and lower layers only in the via stacks at
the pins. The H-tree's nets are marked do not touch, so repair adds no buffer to them. Hold
repair elsewhere uses the kit's ``HB*xp67`` hold buffers.

The four taps are the partitions' ``clk`` pins, each on M4 at the middle of the
spine-facing edge.

=================  ==================  ======
Tap                Pin (um)            Branch
=================  ==================  ======
``u_partition_0``  (130.548, 73.740)   south
``u_partition_1``  (130.548, 226.572)  north
``u_partition_2``  (200.688, 73.740)   south
``u_partition_3``  (200.688, 226.572)  north
=================  ==================  ======

The four tap arrivals must fall within 15 ps of each other at SS, the specification's
limit. A partition clocks its registers 239.7 ps after its pin on average at SS (run
partition-route-2), and the spine's register groups are padded to meet them. A tap is
therefore expected at the spine's mean register arrival less that latency, about 184 ps at
SS in run top-route-4. The partition was signed off with a ``BUFx2`` driving its ``clk``
pin, which loads 1.65 fF in its timing views. No limit is set on the slew at a tap itself,
and sign-off holds the clock pins of all registers to 60 ps of slew at the typical corner.
The measured arrivals and slews are under Figures and open items.

Fabric clock
^^^^^^^^^^^^

``fabric_clk`` is an M4 pin on the west edge at y = 153.228 um, inside the channel. It clocks
only the AHB slave, the software registers and the fabric side of the two crossings, about
1,800 registers, on a tree of its own from its pin, and it has no latency target. It is
asynchronous to ``core_clk``, and you need no timing relation between the two. The block
bounds each crossing path to one ``core_clk`` period and orders the data by a four-phase
handshake.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V at the typical corner. Each
net has 30 pins on M9, vertical straps 1.6 um wide that run from y = 2.151 to 298.089 um on a
10.8 um pitch. VDD straps are centred at x = 9.16 + 10.8 k um and VSS straps at
x = 7.16 + 10.8 k um, for k = 0 to 29. Each VSS strap therefore lies 2.0 um west of a VDD
strap.
Below them lie an M8 mesh at the same pitch, M7 straps down to the spine's M6 straps and to
the partitions' M6 supply pins, and the rails. The plan, Power grid, derives this grid.

The specification allows 3% of static drop, 1% inside a partition and 2% at the top. Sign-off
judges the top with every M9 pin as an ideal source along its whole length. Your grid must
therefore hold every M9 strap of both nets at the supply along its length, and the drop in
your grid down to those straps is not part of the block's 3%. Fed instead from bumps on a
45 um grid (VDD on a square grid, VSS moved by half a pitch in both directions, each bump
through a 16 um pad), the block's own grid drops more than its 2%, and M8 at a 5.4 um pitch
did not bring it under. The package is not known, so the bump pitch and the way your grid
reaches the straps are yours to set. The drops and the block's power are under Figures and
open items.

Port budgets
------------

Each budget is the delay allowed outside the block. It counts from the clock's arrival at
the block's reference register, the register of that clock that lies nearest the mean
arrival at each corner, and not from the clock pin. Every port also has a minimum of 0. The
constraints take 35 ps of setup and 10 ps of hold uncertainty and 5% derates, early and late,
on cells and nets, and drive every input with a ``BUFx2_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1
   :widths: 34 13 7 14 14 10

   * - Ports
     - Clock
     - Dir
     - ``func`` (ps)
     - ``shift`` (ps)
     - Load (fF)
   * - ``rin<c>_valid``, ``rin<c>_head``, ``rin<c>_data``
     - ``core_clk``
     - in
     - 445
     - 445
     -
   * - ``rin<c>_ready``
     - ``core_clk``
     - out
     - 445
     - 445
     - 3
   * - ``rout<c>_valid``, ``rout<c>_head``, ``rout<c>_data``
     - ``core_clk``
     - out
     - 500
     - 500
     - 10
   * - ``rout<c>_ready``
     - ``core_clk``
     - in
     - 500
     - 500
     -
   * - AHB inputs (``ahb_hsel`` to ``ahb_hready``)
     - ``fabric_clk``
     - in
     - 1,000
     - 1,000
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``fabric_clk``
     - out
     - 1,000
     - 1,000
     - 5
   * - ``scan_in[10:0]``
     - ``core_clk``
     - in
     - 500
     - 3,000
     -
   * - ``scan_out[10:0]``
     - ``core_clk``
     - out
     - 500
     - 3,000
     - 5
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``fabric_clk``
     - in, out
     - 500
     - 3,000
     - 5 (out)
   * - ``scan_en``
     - both
     - in
     - held at 0
     - 3,000
     -
   * - ``test_mode``
     - both
     - in
     - held at 0
     - held at 1
     -
   * - ``core_rst_n``, ``fabric_rst_n``
     - own domain
     - in
     - 0
     - 0
     -

The row budgets are the specification's, and the plan, Timing budgets, gives what they leave
inside. The resets are asynchronous and have no budget outside. The block bounds every path
from a reset pin to one period of its domain (10 ns in ``shift``).

The block's port registers are clocked within 5% of the period of the mean arrival, which is
sign-off's limit, so the reference register stands for all of them.
A minimum of 0 means that the block meets hold at its ports with no delay outside, as long as
your registers at the other end are clocked at the reference arrival. Balance your tree to
that arrival, and give any skew that you leave its hold delay on your side.

When you time the block flat, with the partitions' netlists in place of their views, leave
the partitions' registers out of the mean, as the project's flat timing does, or give
sign-off's reference registers with ``-reference_pin``. The partitions' registers are
clocked later than the spine's (440.9 to 444.9 ps against 423.2 ps at SS in run
top-route-4), so a mean over the whole flat netlist moves the reference later and takes
setup margin from the input paths.

Scan and test
-------------

The block has full scan with clock gating, in 12 chains. Every chain stays in one clock
domain, and each chain's ``scan_out`` bit has the number of its ``scan_in`` bit. The lengths
and polarities below are those of the final netlist of run top-route-4, from the scan shift
simulation.

================  ==============  ============================  ======  ========
``scan_in`` bits  Clock           Chain                         Flops   Polarity
================  ==============  ============================  ======  ========
0, 2, 4, 6        ``core_clk``    first of ``u_partition_c``    4,246   true
1, 3, 5, 7        ``core_clk``    second of ``u_partition_c``   4,247   inverted
8                 ``core_clk``    top                           3,814   true
9, 10             ``core_clk``    top                           3,815   inverted
11                ``fabric_clk``  top                           1,789   inverted
================  ==============  ============================  ======  ========

Partition ``c`` has the chains on bits 2c and 2c + 1. The block holds 47,205 scan flops, and
a full load takes 4,247 shift cycles, 42.5 us at the shift rate.

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at 100 MHz from separate
pins. ``test_mode`` bypasses both reset synchronizers, so that the tester drives the block's
resets directly from ``core_rst_n`` and ``fabric_rst_n``. Every clock gate takes ``scan_en``
as its test enable, so every gated register shifts. The ``shift`` mode times every path of
the block at 10 ns with ``test_mode`` at 1, which covers capture at the shift rate. No mode
times capture at speed. One scan hop of the top missed hold after routing, and the ECO
(run top-eco-8) repairs it, so shift is timed clean on the signed-off database. |hold-eco|

Resets
------

Each reset is asserted asynchronously and released inside the block through a two-stage
synchronizer in its own domain. You may assert either reset alone at any time, or both
together, but both clocks must run during a reset.

================  =========================  ===============================================
Reset             Minimum length             Effect
================  =========================  ===============================================
``core_rst_n``    16 ``core_clk`` cycles     Clears the south and north stages, the
                                             in-flight table, the partitions, the merge, the
                                             counters, the core's configuration sets and its
                                             configuration-valid flag. Rows in the block are
                                             lost.
``fabric_rst_n``  8 ``fabric_clk`` cycles    Clears the software registers, the
                                             holding-valid flag and the fabric side of both
                                             transfers. The core keeps its configuration and
                                             rows keep flowing.
================  =========================  ===============================================

* ``rin<c>_ready`` falls as soon as ``core_rst_n`` falls, and ``rout<c>_valid`` falls at the
  next ``core_clk`` edge. Write-back can then see a row cut short, and the gather engine
  must start again with a header.
* While ``fabric_rst_n`` is low, the AHB-Lite master must drive ``ahb_htrans`` IDLE and the
  interconnect must drive ``ahb_hready`` high. The slave loads its address phase outside its
  reset, and a bus that breaks this rule can start a data phase from the random state of
  power-up.
* The slave holds ``ahb_hreadyout`` low in any data phase until its synchronized reset has
  been released, two or three ``fabric_clk`` edges after ``fabric_rst_n`` rises.

The interface description, Resets, gives the outcome of every access and transfer that meets
a reset.

Software and the gather engine
------------------------------

No row enters before the first commit. After power-up, or after both resets together,
``rin<c>_ready`` stays low until software has written every register and committed, by
``CTRL`` = 1 (``CTRL.COMMIT``) or ``CTRL`` = 3 to commit and flush. After a fabric reset alone
the core keeps its set and rows keep flowing, but every software register reads 0. Write
every register and commit again then, since until that commit a core reset leaves
``rin<c>_ready`` low. After a core reset alone no new commit is needed, because the fabric
side sends the last committed set again once ``STATUS.CORE_READY`` rises. Read
``STATUS.BUSY`` until it is 0 before and after each commit. The interface description,
Programming, gives the whole sequence.

The gather engine must keep two rules (the plan, Staged rows and the in-flight table).

* It may read a row from the embedding table for a header only if the previous header of
  that row on the same channel is at most eight headers earlier, or if that previous row has
  left the block and its write-back has completed.
* Before software writes ``CTRL.FLUSH``, the gather engine stops and waits until ``ROWS<c>``
  has counted every header that it gathered. From the flush on it waits for a row's last
  write-back before it reads that row again.

Figures and open items
----------------------

The figures come from the runs named in the last column: most of them from run top-eco-9,
the top of release 1.0 (run release-1, built against the partition's corrected views),
the rest from run top-route-4 and its ECO top-eco-8, the top signed off before it, where a
figure was not read again on the release. Each item that stands open is on the sign-off's pending list or among the
open items of the README, Status.

.. |hold-eco| replace:: The ECO repairs this hop on the extraction (4 hold buffers in run
   top-eco-8, none needed in top-eco-9) and routes every net again from its guide, after
   which hold is met at every corner.

.. list-table::
   :header-rows: 1
   :widths: 20 38 12 8 22

   * - Item
     - Figure
     - Limit
     - State
     - Run
   * - Tap arrivals at SS
     - ``u_partition_0`` 199.7, ``u_partition_1`` 194.5, ``u_partition_2`` 198.6,
       ``u_partition_3`` 194.6 ps, a spread of 5.2 ps
     - 15 ps spread
     - met
     - top-eco-9, target checks
   * - Tap slew, SS / TT / FF
     - 14.1 to 14.9 / 9.9 / 7.7 to 7.8 ps
     - none of its own
     -
     - top-route-4, sign-off timing
   * - H-tree layers
     - trunk and branches on M7, bars on M6, lower layers only in the via stacks at the pins
       and in the port net from the ``core_clk`` pin to the root
     - M7, and M6 inside the spine (the plan)
     - met
     - top-eco-9, target checks
   * - ``core_clk`` mean register arrival, SS / TT / FF
     - 429.8 / 322.1 / 260.6 ps
     -
     -
     - top-eco-9, sign-off clocks
   * - ``fabric_clk`` mean register arrival, SS / TT / FF
     - 311.7 / 229.4 / 182.7 ps
     -
     -
     - top-eco-9, sign-off clocks
   * - Reference registers of the port budgets
     - At SS ``u_config_crossing.set0_q[657]$_DFF_P_/CLK`` (``core_clk``) and
       ``u_status_crossing.status_q[53]$_DFF_P_/CLK`` (``fabric_clk``). At TT
       ``u_dispatcher_2.u_row_table.gen_entry[3].entry_row_id_q[5]$_DFF_P_/CLK`` and
       ``u_status_crossing.status_q[16]$_DFF_P_/CLK``. At FF
       ``u_dispatcher_0.u_row_table.gen_entry[7].entry_row_id_q[10]$_DFF_P_/CLK`` and
       ``u_status_crossing.status_q[52]$_DFF_P_/CLK``.
     -
     -
     - top-route-4, sign-off timing
   * - Port registers from the mean at SS
     - 27.5 ps (``core_clk``), 40.0 ps (``fabric_clk``)
     - 55.6 ps, 100 ps
     - met
     - top-eco-9, sign-off clocks
   * - ``core_clk`` insertion delay and skew over all levels at SS
     - mean 434.8 ps, at most 470.2 ps, skew 68.0 ps
     - 600 ps, 100 ps
     - met
     - top-eco-9, target checks
   * - ``fabric_clk`` insertion delay and skew at SS
     - mean 311.7 ps, at most 350.8 ps, skew 79.0 ps
     - 600 ps, 100 ps
     - met
     - top-eco-9, target checks
   * - Clock-pin slew at TT
     - 35.5 ps, worst of 13,237 register clock pins
     - 60 ps
     - met
     - top-eco-9, sign-off clocks
   * - Setup at SS
     - +27.6 ps (``ahb_hrdata[9]``, ``fabric_clk``); the core clock's worst +53.2 ps
       (``rout0_ready`` to the enable of ``u_north_output_0``'s skid clock gate), which
       kept +9.0 ps on top-eco-8
     - 0
     - met
     - top-eco-9, sign-off
   * - Hold
     - +9.3 ps at SS, +7.9 ps at TT and +4.6 ps at FF, in both modes. Before the ECO one
       scan hop (``u_north_output_0.rout_data[169]`` to ``u_merge_2.gen_entry[3].data_q[5]``
       SI) missed by 4.8 ps at SS (16.7 ps on top-route-4). |hold-eco|
     - 0
     - met
     - top-eco-9, sign-off
   * - Slew
     - no pin over at any corner, worst 0.274 ns at SS (``_59022_/Y``)
     - 0.32 ns
     - met
     - top-eco-9, sign-off
   * - Hold buffers
     - 4,108, 4.75% of the top's cell area
     - under 10%
     - met
     - top-eco-9, target checks
   * - Flat timing across both levels
     - setup +27.6 ps at SS and hold +4.6 ps at FF, in both modes, with sign-off's
       reference registers. Crossings between spine and partitions at least +140.9 ps setup
       (SS) and +30.6 ps hold (FF). The 4,657 drivers without parasitics drive no load. TT
       was not timed.
     - 0
     - met
     - top-eco-9 with the partition, flat timing
   * - Static IR drop of the top, fed over its M9 pins
     - 1.19% VDD (8.33 mV, at ``u_partition_3``), 1.03% VSS (7.19 mV, at ``u_partition_0``)
     - 2%
     - met
     - top-route-4, sign-off
   * - Static IR drop inside a partition
     - 0.41%
     - 1%
     - met
     - partition-route-2, sign-off
   * - Static IR drop of the top, fed from 45 um bumps
     - 3.09% VDD, 2.96% VSS, and 2.2% with M8 at a 5.4 um pitch. The package is not known.
     - 2%
     - open
     - scratch analysis of the built grid on the top-route-2 database
   * - Power on the workload at the typical corner
     - 297.4 mW
     -
     -
     - top-route-4, sign-off
   * - DRC and LVS
     - clean. The DRC deck ran on 211 of the die's 1,054 windows. The kit has no LVS deck, so
       the metal was traced to the cells' pins and no device was extracted.
     - clean
     - met
     - top-route-4, sign-off
   * - Sign-off in one piece
     - ``make signoff`` in a fresh clone on an empty build folder: every step passed;
       ``--release`` SIGNOFF PASS at both levels
     - one run
     - met
     - release-1
   * - Mutant survivors, regular draws
     - top survivor 99 (``event_counter``, the ``HITS1`` carry into the upper half, first
       reached after over 8 million ``core_clk`` cycles, which ``make test-long-count``
       catches outside sign-off), survivors 9 of the top and 10 of the partition
       (``fp32_mul_round``, a rounding carry that no product of two 24-bit significands
       reaches, proof not ended within its minute) and partition survivor 6
       (``row_scalar``, only when a configuration set changes under a row). The top catches
       29 of 30 and 19 of 20, the partition 28 of 30 and 20 of 20.
     - the bars of sign-off
     - listed
     - sign-off mutants
   * - Mutant survivors, review draw (``--seed 2``)
     - top survivor 94 (``apply_control``, equivalent at one lane by argument, whose proof
       did not end within 1,800 s) and partition survivor 24 (``bf16_round``, proved
       equivalent by the project's proof, though sign-off's proof does not end within its
       minute). The draw catches
       30 of 30 and 19 of 20 at the top, 29 of 30 and 20 of 20 in the partition.
     - the bars of sign-off
     - listed
     - sign-off mutants, review draw
   * - Row rate at two lanes
     - a row every 20.0 cycles with hits, 22.5 with misses only and 20.7 in the workload
       run. The two data credits at a partition's input allow a data beat every 2.5 cycles.
     - a row every 16 cycles
     - open
     - ``make test-lanes2``, ``LANES`` is 1
