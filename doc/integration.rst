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

Release 1.3 is the release to integrate. It is the top of release 1.2 with one change made
in metal from its spare cells, so that a ``CTRL`` write waits while a set waits to be sent
to a ready core (the interface description, Registers and commits), and it holds the
partition of release 1.2. Its top is run ctrl-top-1 (runs/ctrl_wait.rst): no cell is added,
removed, moved or resized, 11 nets are routed again, and every pin, the clock tree and the
base layers are those of release 1.2. Every figure of these notes that was read on release
1.2 or 1.1 holds for release 1.3 but the top's hold at SS and TT, which sign-off now counts
from another reference register of the core clock (+7.9 ps at both, against +9.3 and +8.8
ps; runs/ctrl_wait.rst, Sign-off). Release 1.3 was signed off on the build folder in which it
was developed, and no release run has yet rebuilt it from an empty build folder.

Release 1.2's release run, release-1.2 at commit 8795823,
rebuilds from an empty build folder the partition and the top of release 1.0, the ECO of
release 1.1 and the spare stages of both levels, and signs both levels off with
``--release``. Its levels are the layouts of the runs spares-partition-1 and spares-top-1
(runs/spares.rst). Release 1.2 adds spare cells to both levels and changes no function, pin,
outline or cell place of release 1.1 (Metal-only ECOs below). The figures of these notes
were read on release 1.1's top, top-error-11, and the partition of release-1, unless a row
names a run of release 1.2. runs/spares.rst compares every sign-off figure of both levels of
release 1.2 with release 1.1: every worst setup and hold is within 1 ps but the partition's
shift setup at FF (-1.4 ps of 3,085 ps) and the top's functional setup at FF (-1.5 ps of 266
ps), and the spares add 10.3 and 10.7 uW of leakage.

Release 1.1's release run, release-1.1b at commit 4eb46e6, rebuilt the partition, the top
of release 1.0 and the ECO from an empty build folder, and its top is the layout of run
top-error-11, whose figures the release run's equal. An earlier release run of 1.1 at commit
eed2abf, release-1.1, took the layout of run top-error-8 as its top. It was replaced, because
that ECO left the fabric read data paths with less setup than in release 1.0 (the design
review, finding F6). Release 1.0's hand-off stays buildable by ``make handoff``, and its
slave answers every access with OKAY.

Run top-error-11 (flow variant ``ahb_error``) is a functional ECO of top-eco-9, the top of
release 1.0, that adds the AHB-Lite ERROR response (the interface description, Responses).
It adds 20 cells by the register slave and removes the tie cell of ``ahb_hresp``. Two cells
of release 1.0 are resized in place so that the fabric read data paths keep their timing.
The fabric clock leaf's dummy load ``clkload97`` goes from ``INVx3_ASAP7_75t_R`` to
``INVx1_ASAP7_75t_R``, so that the leaf's pin load does not grow with the two new clock
pins, and ``_61532_``, the last gate of the ``ahb_hrdata[9]`` path, goes from
``NAND2x1_ASAP7_75t_SL`` to ``NAND2x2_ASAP7_75t_SL``. The ECO routes 56 nets again: the 41
that the new and resized cells touch and 15 whose wires ran over them. Its routing step
found the wires of the other 50,037 nets unchanged and no routed wire within the
non-default spacing of the clock trees (the run record of the ECO). Sign-off's frozen check
finds no change of pins, pin order, outline or placement against top-eco-9 but the tie
cell, and counts 2 resized cells and 55 nets whose routing changed. The partition is
release-1's database, and its sign-off now reads the partition budgets of release 1.1
(SIGNOFF PASS). An earlier run of the ECO, top-error-3, failed sign-off on shorts by the
register slave, and no figure of these notes comes from it.

Every row of Figures and open items names its run. The top's figures were read from the
records of top-error-11: its sign-off run (the report of every check, its timing tables and
its extraction), its target checks and flat timing with the partition (the flow's
extraction of top-error-11), ``make htree-slew`` and ``make hold-classes`` (sign-off's
extraction), its scan shift and reset simulations and an odb dump of its pins and
partitions. The partition's figures come from run release-1 and its sign-off against the
budgets of release 1.1. A row that keeps a figure of an older run says why it was not read
again.

Instantiation
-------------

``row_updater`` has no parameters. The partitions are hardened at one lane (``LANES`` = 1,
the partition's default), and every netlist and view of the hand-off holds that build.
Another lane count needs both levels built again. Connect every port of the interface
description, Ports. In functional operation tie ``scan_en`` and ``test_mode`` to 0.

``make handoff-ctrl`` writes the hand-off of release 1.3 into build/handoff_1.3: the same
files as below, from the top of the flow variant ``ctrl_wait`` and the partition of release
1.2, with the partition's sign-off constraints.

``make handoff-spares`` writes the hand-off of release 1.2 into build/handoff_1.2: the same
files as below, from the top of the flow variant ``spares`` and the partition of the same
variant, with the partition's sign-off constraints. In run release-1.2, the release, all 14
compared files matched the records of the two ``--release`` sign-off runs of release 1.2.

``make handoff-eco`` writes the hand-off of release 1.1 into build/handoff_1.1. It takes the
top of the flow variant ``ahb_error`` and the partition from release-1, and
adds the partition's sign-off constraints (``update_partition.func.signoff.sdc`` and
``update_partition.shift.signoff.sdc``) to the files below. The target first runs
``eco-top`` and the partition's steps, so on a build that is not current it runs the flow
for hours. It then compares the manifest with the inputs recorded by the ECO's sign-off run
and by the partition's sign-off run, and accepts a verdict of PASS or OPEN only. Both
records read PASS. In run release-1.1 every compared file matched the sign-off records of
its ECO's top (the layout of top-error-8) and of the partition. In run release-1.1b, the
release, every one of the 14 compared files matched the sign-off records of its ECO's top
(the layout of top-error-11) and of the partition.
``make handoff`` writes the hand-off of release 1.0
(top-eco-9) into build/handoff, and in run release-1 every compared file of it matches the
sign-off records.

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
     - constraints that the partition was built with, with its clock port driver in a file
       of its own
   * - ``update_partition.func.signoff.sdc``, ``update_partition.shift.signoff.sdc``
     - the partition budgets of release 1.1, which the partition's sign-off reads (release
       1.1 only)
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
   * - ``flat_timing/``
     - the flat timing of both levels in each mode at SS and FF: summary, log with the
       worst paths, and the drivers without parasitics (not in the manifest)
   * - ``update_partition.views.sdc``
     - constraints with which ``make partition-views-signoff`` writes the partition's views
       with the budgets of release 1.1 (release 1.1 only, not in the manifest)

The DEF, netlists and SPEF are written
from the database and are not compared themselves. ``make handoff-bad`` shows the check
failing on a changed LEF. The timing views of the partition are the same in both releases,
because its port budgets do not enter the views.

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
counts and spans below, and the places above, were read on the database of top-error-11
by ``make eco-pin-map`` (flow/scripts/dump_pins.tcl and pin_map.py), which also compares the
dump with that of top-eco-9: every one of the 1,992 pin shapes of the 1,934 ports and every
partition's place is the same as in top-eco-9, which the ECO's sign-off holds frozen. The
target fails on a dump with an unparsed line, on a dump without pins and on a database
without the four partitions.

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

On the west edge the clocks, resets, test and scan pins are all on M4. Of the 86 AHB pins,
75 are on M6 and 11 on M4. ``ahb_hresp`` keeps its M4 pin at y = 145.452 um, which release
1.0 tied low.

AHB-Lite port
-------------

The register slave is an AHB-Lite slave with no wait state of its own, except for any
``CTRL`` write, whatever its bits, while a transfer is busy, and while the fabric reset is
asserted. Connect it as follows.

====================  ===  ==============================================================
Port                  Dir  Connect to
====================  ===  ==============================================================
``ahb_hsel``          in   the decoder's select of this slave
``ahb_haddr[11:0]``   in   the low 12 bits of the address
``ahb_htrans[1:0]``   in   the master's transfer type
``ahb_hwrite``        in   the master's write
``ahb_hsize[2:0]``    in   the master's size (not decoded, every access is a word access)
``ahb_hwdata[31:0]``  in   the write data
``ahb_hready``        in   the bus's ready, which the multiplexor takes from this slave's
                           ``ahb_hreadyout`` while its data phase is on the bus
``ahb_hreadyout``     out  the multiplexor's ready input of this slave
``ahb_hresp``         out  the multiplexor's response input of this slave
``ahb_hrdata[31:0]``  out  the multiplexor's read data input of this slave
====================  ===  ==============================================================

Release 1.1 answers an access to an unlisted word address, and a write to ``STATUS``,
``ROWS<c>`` or ``HITS<c>``, with the two-cycle ERROR response of AHB-Lite. In the first
cycle ``ahb_hreadyout`` is low and ``ahb_hresp`` high, and in the second both are high. The
response takes exactly two cycles and has no wait state of its own, and an unlisted address
never waits for a busy transfer. Such a write changes no register and starts no commit, and
such a read returns 0 in both cycles. Every other access ends with OKAY, a read of ``CTRL``
among them, which returns 0. In release 1.0 ``ahb_hresp`` was tied low, so your bus must now
pass it to the master.

``ahb_hready`` must be the bus's ready and never a constant. The slave does not sample an
address phase in the first cycle of an ERROR response because ``ahb_hready`` is low there,
and it samples the next one at the edge that ends the second cycle. A master may hold its
next transfer into the second cycle or, once it sees ``ahb_hresp`` high, change it to IDLE
there, as AHB-Lite allows. A NONSEQ or SEQ transfer sampled at that edge has its own data
phase and response, so two ERROR accesses in a row take four cycles. The interface
description gives the cycles under Responses and every case that meets a response under
Where requests meet.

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
  bar across the spine to the two pins at its height. Each pin is fed through a chain of
  two ``BUFx4`` pad buffers at the pin, which balance the partitions against the spine.
* The spine's own registers hang on local trees rooted at the centre and on the two bars.

The trunk and the branches run on M7 and the bars on M6, each on routing guides of its own,
with short jogs on the other of the two layers and lower layers only in the via stacks at
the pins. The H-tree's nets are marked do not touch, so repair adds no buffer to them. Hold
repair elsewhere uses the kit's ``HB*xp67`` hold buffers. The ECO of release 1.1 changed no
net of the H-tree.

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

The four tap arrivals must fall within 15 ps of each other at SS, the specification's limit.
A partition clocks its registers 239.7 ps after its pin on average at SS (run release-1,
target checks), and the spine's register groups are padded to meet them. A tap is therefore
expected at the spine's mean register arrival less that latency, about 190 ps at SS in run
top-error-11 (429.8 ps less 239.7 ps). The partition was signed off with a ``BUFx2`` driving
its ``clk`` pin, which loads 9.89 fF in its slow view and 10.20 fF in its fast view. No
limit is set on the slew at a tap itself, and sign-off holds the clock pins of all registers
to 60 ps of slew at the typical corner. The measured arrivals and slews are under Figures
and open items.

H-tree slew
^^^^^^^^^^^

The trunk is one net of 148 um on M7, so the centre buffers see the slowest edge of the
tree. ``make htree-slew`` reads the input and output slew of every H-tree buffer and the
slew at the four taps, at SS and FF in ``func`` with the extraction that you name. On
top-error-11 with its sign-off extraction it finds the same 19 buffers on 20 nets as the
H-tree layer check. The table gives its figures, the worse of rise and fall, in ps.

=========================================  ============  ============
Point                                      SS            FF
=========================================  ============  ============
root buffer input (``core_clk``)           26.4          13.2
centre buffers' inputs (end of the trunk)  85.7 to 86.3  85.6 to 86.3
centre buffers' outputs                    14.0 to 19.2  8.7 to 11.1
branch-end buffers' inputs                 27.0 to 28.3  22.4 to 23.6
taps (``u_partition_*/clk``)               38.2 to 38.6  19.6 to 19.8
=========================================  ============  ============

The trunk's wire sets the slew at the centre buffers, 19.0 fF on one net in the sign-off
extraction of top-error-11, with one extraction for both corners, so it is the same at SS
and FF. The centre buffers restore the edge. The taps read 38 ps at SS because each ``clk``
pin loads a ``BUFx4`` pad with 9.89 fF. At TT the sign-off of top-error-11 reads 26.1 to
26.3 ps at the taps. The SDC sets no slew limit on clock paths, so the script gives no
verdict. Sign-off holds every pin to 0.32 ns and the register clock pins to 60 ps at TT. If
your flow limits the slew on clock paths, the trunk's 86 ps is the figure to check against
it. Every figure equals top-eco-9's but the output of ``htree_centre_spine`` at SS, which
reads 14.0 ps against 14.1 ps (the record of the H-tree slew).

Fabric clock
^^^^^^^^^^^^

``fabric_clk`` is an M4 pin on the west edge at y = 153.228 um, inside the channel. It
clocks only the AHB slave, the software registers and the fabric side of the two crossings,
1,793 registers in run top-error-11 (target checks), on a tree of its own from its pin, and
it has no latency target. It is asynchronous to ``core_clk`` and needs no phase relation to
it, but the ratio of the two periods must stay within the limit that the interface
description gives under Ports. The block bounds each crossing path to one ``core_clk``
period and orders the data by a four-phase handshake.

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
from a reset pin to one period of its domain (10 ns in ``shift``). Since release 1.1
``ahb_hresp`` is driven by the slave's response logic and is timed against its budget like
``ahb_hreadyout``.

The block's port registers are clocked within 5% of the period of the mean arrival, which is
sign-off's limit, so the reference register stands for all of them.
A minimum of 0 means that the block meets hold at its ports with no delay outside, as long as
your registers at the other end are clocked at the reference arrival. Balance your tree to
that arrival, and give any skew that you leave its hold delay on your side.

When you time the block flat, with the partitions' netlists in place of their views, leave
the partitions' registers out of the mean, as the project's flat timing does, or give
sign-off's reference registers with ``-reference_pin``. The partitions' registers are
clocked later than the spine's (441.9 to 447.1 ps against 429.8 ps at SS in the flat
timing of top-error-11), so a mean over the whole flat netlist moves the reference later and
takes setup margin from the input paths.

Scan and test
-------------

The block has full scan with clock gating, in 12 chains. Every chain stays in one clock
domain, and each chain's ``scan_out`` bit has the number of its ``scan_in`` bit. The lengths
and polarities below are those of the final netlist of run top-error-11, from the scan shift
simulation. The ECO of release 1.1 adds its two registers to the fabric clock's chain, which
grows from 1,789 to 1,791 flops and keeps its polarity.

================  ==============  ============================  ======  ========
``scan_in`` bits  Clock           Chain                         Flops   Polarity
================  ==============  ============================  ======  ========
0, 2, 4, 6        ``core_clk``    first of ``u_partition_c``    4,246   true
1, 3, 5, 7        ``core_clk``    second of ``u_partition_c``   4,247   inverted
8                 ``core_clk``    top                           3,814   true
9, 10             ``core_clk``    top                           3,815   inverted
11                ``fabric_clk``  top                           1,791   inverted
================  ==============  ============================  ======  ========

Partition ``c`` has the chains on bits 2c and 2c + 1. The block holds 47,207 scan flops, and
a full load takes 4,247 shift cycles, 42.5 us at the shift rate.

To shift, set ``test_mode`` and ``scan_en`` to 1 and run both clocks at 100 MHz from separate
pins. ``test_mode`` bypasses both reset synchronizers, so that the tester drives the block's
resets directly from ``core_rst_n`` and ``fabric_rst_n``. Every clock gate takes ``scan_en``
as its test enable, so every gated register shifts. The ``shift`` mode times every path of
the block at 10 ns with ``test_mode`` at 1, which covers capture at the shift rate. No mode
times capture at speed. One scan hop of the top missed hold after routing in release 1.0,
and that release's ECO repaired it, so shift is timed clean on the signed-off database.
|hold-eco|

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
  been released, two or three ``fabric_clk`` edges after ``fabric_rst_n`` rises. An access
  of the ERROR kind then takes both cycles of the ERROR response.
* A fabric reset asserted in the first cycle of an ERROR response drops ``ahb_hresp`` and
  turns that cycle into a wait state, and the response starts again from its first cycle
  once the reset has been released. A reset asserted in the second cycle lets the
  response end at its edge, and an address phase sampled there waits until the reset has
  been released. A core reset does not affect the response, because the register slave and
  its address decode are in the fabric domain.

The interface description, Resets, gives the outcome of every access and transfer that meets
a reset.

Software and the gather engine
------------------------------

No row enters before the first commit. After power-up, or after both resets together,
``rin<c>_ready`` stays low until software has written every register and committed, by
``CTRL`` = 1 (``CTRL.COMMIT``) or ``CTRL`` = 3 to commit and flush. After a fabric reset alone
the core keeps its set and rows keep flowing, but every software register reads 0. Write
every register and commit again then, with ``FLUSH`` if a flush may not have reached the
core, since until that commit a core reset leaves ``rin<c>_ready`` low. After a core reset
alone no new commit is needed, because the fabric
side sends the last committed set again once ``STATUS.CORE_READY`` rises. Read
``STATUS.BUSY`` until it is 0 before and after each commit. The interface description,
Programming, gives the whole sequence. Every access of that sequence ends with OKAY, so an
ERROR response points to an unlisted address or to a write to a read-only register.

The gather engine must keep two rules (the plan, Staged rows and the in-flight table).

* It may read a row from the embedding table for a header only if the previous header of
  that row on the same channel is at most eight headers earlier, or if that previous row has
  left the block and its write-back has completed.
* Before software writes ``CTRL.FLUSH``, the gather engine stops and waits until ``ROWS<c>``
  has counted every header that it gathered. From the flush on it waits for a row's last
  write-back before it reads that row again. A core reset breaks the eight-header window as
  a flush does.

Metal-only ECOs
---------------

Both levels of release 1.2 carry spare cells in their base layers, so that a fix after
tape-out can be made in the metal layers alone. The partition has 72 clusters and the top
75, each of the same 16 cells, on a regular grid over the level's standard-cell area (the
plan, Spare cells). A cluster holds
one ``SDFHx1`` scan flop (LVT), an ``XOR2x1``, an ``XNOR2x1``, an ``AOI22x1``, an
``OAI22x1``, an ``AOI21x1``, an ``OAI21x1``, a ``BUFx4``, two each of ``NAND2x1``,
``NOR2x1`` and ``INVx1`` (all SLVT), and its own ``TIEHIx1`` and ``TIELOx1``. Every spare
input is tied to the cluster's tie-high net (NAND2, AOI21, AOI22) or tie-low net (every
other input, the flop's D, SI, SE and CLK among them), every output is open, and spares and
tie nets are ``dont_touch``.

A cluster is named by its planned point in whole micrometres: the instances of cluster
``spare_x157_y141`` are ``spare_x157_y141_<kind>`` and its tie nets ``spare_x157_y141_one``
and ``spare_x157_y141_zero``. In the partition the points are 13.392 um apart in x from
11.956 um and 17.5 um apart in y from 10.165 um, nine columns by eight rows. At the top they
are 17.52 um apart in x from 139.34 um and 18.5 um apart in y from 11.37 um, four columns by
16 rows in the spine, with a row of 11 across the die at 150.135 um, 30 um apart from
16.16 um, along the channel and through the middle of the spine. ``make spare-map SPARE_MAP_ODB=DATABASE SPARE_MAP_OUT=FOLDER`` lists every spare
of a database with its master, place, orientation and the tie net of each input, gives the
worst distance from a standard cell to each kind, and fails if a spare is missing, tied
wrongly or connected, or if any cell is more than 25 um from its nearest spare of a kind.

What a metal-only change may use:

=========  ===================================  ============================================
Level      Layers that may change               Layers that must stay
=========  ===================================  ============================================
partition  V1 to M6: signal wiring and vias     every cell and its place, the fill, M1, and
                                                the supply straps and pins
top        V1 to M7: signal wiring and vias     every cell and its place, the fill, M1, the
                                                supply straps, M8 and M9, and every partition
=========  ===================================  ============================================

A spare's pins are on M1 inside the cell, and a change reaches them from M2 through V1. The
placement of the spares keeps at least one M2 track over every pin free of other wires in
the released layout, and its two tie nets are short. To use a spare, take its inputs off the
tie net, connect them and its output to the design's nets, and route those nets alone, as
``make eco-top`` does for the ECO of release 1.1 (flow/scripts/route_touched.tcl). A tie
net that keeps no load can stay. The tie nets are ``dont_touch``, so lift that while their
pins are taken off and set it again. Release 1.3 is such a change: ``make ctrl-top`` joins a
NAND2, a NAND2, an INV and an AOI21 of one cluster to the configuration crossing and routes
the 11 nets that it touches (flow/scripts/eco_ctrl_wait.tcl, runs/ctrl_wait.rst). A sign-off configuration for the change keeps
``base_layers`` under ``[frozen]`` and lists the used spares under ``except`` only if their
connections must be excepted.

A spare flop joins its clock tree at the nearest leaf net of its clock (``core_clk`` in the
partition and in the spine, ``fabric_clk`` for the register slave), by a wire from the leaf's
nearest buffer output. No buffer or dummy load can be resized in metal, so the leaf's load
grows by the flop's clock pin (0.46 fF at SS) and its flops clock a little later: time the
change at FF for hold on the leaf's paths. Connect SE to ``scan_en`` and put the flop into
the chain of its own clock domain by a hop from a neighbouring flop: its SI takes that
flop's scan output and the flop that followed it takes the spare's ``QN``. The chain grows
by one flop and its polarity inverts, since ``SDFHx1`` shifts out on ``QN``, so the scan
shift simulation (``make scan-shift-top``) and the test patterns need the new length and
polarity.

Figures and open items
----------------------

Every figure below was read on the databases that release 1.1 is to hand off, unless its run
says otherwise: the top of run top-error-11 with the records of its sign-off run (with
sign-off's extraction), its target checks and flat timing (with the flow's extraction of
top-error-11), ``make htree-slew`` and ``make hold-classes`` (with sign-off's extraction)
and its scan shift and reset simulations, and the partition of run release-1 with its
sign-off against the budgets of release 1.1. Each item that stands open is on the sign-off's
pending list or among the open items of the README, Status.

.. |hold-eco| replace:: On top-route-5, the routed top of release 1.0, the scan hop from
   ``u_north_output_0.rout_data[169]`` to the ``SI`` pin of
   ``u_merge_2.gen_entry[3].data_q[5]`` missed hold by 4.75 ps as the ECO read it. The ECO
   top-eco-9 repaired it without a new buffer, and top-error-11 found nothing to repair.

.. list-table::
   :header-rows: 1
   :widths: 20 38 12 8 22

   * - Item
     - Figure
     - Limit
     - State
     - Run
   * - Sign-off of the top
     - SIGNOFF PASS: 30 checks pass and 4 do not apply (antenna, rebuilt, faults, record).
       Its ``levels`` check reads the partition's sign-off as PASS.
     - SIGNOFF PASS
     - met
     - top-error-11, sign-off
   * - Routing and LVS of the top
     - 0 opens of 50,091 signal nets, 0 shorts, 0 rule violations, no signal above M7. LVS
       traces 0 shorts and 0 opens over 50,093 nets, and every one of the 1,934 ports has
       its label on its pin.
     - none
     - met
     - top-error-11, sign-off routing and lvs
   * - DRC of the top
     - 0 markers in the judged rules. The deck ran 258 rules on 211 of the die's 1,054
       windows, and 128,492 markers in 20 rules that stock blocks break too are not judged.
     - no class beyond a stock block's
     - met
     - top-error-11, sign-off drc
   * - Frozen against top-eco-9
     - pins, pin order, outline and placement with 0 changes beyond the tie cell of
       ``ahb_hresp``. 20 cells added, 1 removed, 2 resized in place (``clkload97`` and
       ``_61532_``), none moved, 55 nets routed again.
     - 0 changes; at most 120 added, 100 removed, 0 moved, 70 nets
     - met
     - top-error-11, sign-off frozen and goals
   * - ERROR response
     - the bench's run ``ahb_error`` passes on the RTL, on the synthesized netlist and on the
       routed netlist (12 of 12 runs each), and the routed netlist is proved equal to the
       patched synthesis (13,239 registers) and to the patched RTL (13,238 registers)
     - every run
     - met
     - top-error-11, sign-off bench, gatesim, equiv and rtl
   * - Tap arrivals at SS
     - ``u_partition_0`` 199.7, ``u_partition_1`` 194.5, ``u_partition_2`` 198.6,
       ``u_partition_3`` 194.6 ps, a spread of 5.2 ps
     - 15 ps spread
     - met
     - top-error-11, target checks
   * - Tap slew, SS / TT / FF
     - 38.2 to 38.6 / 26.1 to 26.3 / 19.6 to 19.8 ps
     - none of its own
     -
     - top-error-11, ``make htree-slew`` (SS, FF) and sign-off timing (TT)
   * - H-tree buffer slew
     - worst 86.3 ps at SS and FF, at the centre buffers' inputs at the end of the trunk.
       The centre buffers' outputs read 14.0 to 19.2 ps at SS and 8.7 to 11.1 ps at FF.
     - none in the SDC
     -
     - top-error-11, ``make htree-slew``
   * - H-tree layers
     - trunk (148.3 um) and branches (74.2 and 74.5 um) on M7, bars on M6 in the spine,
       lower layers only in the via stacks at the pins and in the port net from the
       ``core_clk`` pin to the root (5.9 um)
     - M7, and M6 inside the spine (the plan)
     - met
     - top-error-11, target checks
   * - ``core_clk`` mean register arrival, SS / TT / FF
     - 429.8 / 322.1 / 260.6 ps
     -
     -
     - top-error-11, sign-off clocks
   * - ``fabric_clk`` mean register arrival, SS / TT / FF
     - 311.4 / 229.1 / 182.5 ps
     -
     -
     - top-error-11, sign-off clocks
   * - Reference registers of the port budgets
     - For ``core_clk`` ``u_south_input_0.beat_data[81]$_DFF_P_/CLK`` at SS,
       ``u_config_crossing.set1_q[236]$_DFF_P_/CLK`` at TT and
       ``u_south_input_3.skid_data_q[145]$_DFF_P_/CLK`` at FF. For ``fabric_clk``
       ``u_status_crossing.status_q[53]$_DFF_P_/CLK`` at every corner.
     -
     -
     - top-error-11, sign-off timing
   * - Port registers from the mean at SS
     - 27.5 ps (``core_clk``, 2,887 registers), 39.9 ps (``fabric_clk``, 1,033 registers)
     - 55.6 ps, 100 ps
     - met
     - top-error-11, sign-off clocks
   * - ``core_clk`` insertion delay and skew over all levels at SS
     - mean 434.8 ps, at most 470.2 ps, skew 67.9 ps over 45,418 registers
     - 600 ps, 100 ps
     - met
     - top-error-11, target checks
   * - ``fabric_clk`` insertion delay and skew at SS
     - mean 311.4 ps, at most 350.5 ps, skew 79.0 ps over 1,793 registers
     - 600 ps, 100 ps
     - met
     - top-error-11, target checks
   * - Clock-pin slew at TT
     - 35.5 ps, worst of 13,239 register clock pins
     - 60 ps
     - met
     - top-error-11, sign-off clocks
   * - Setup of the top
     - +34.9 ps at SS (``ahb_hrdata[7]``, ``fabric_clk``), +189.0 ps at TT and +266.3 ps at
       FF in ``func``, +3,308.5 ps at SS in ``shift``. ``ahb_hrdata[9]``, the worst path of
       release 1.0 at +27.6 ps (release-1), reads +41.2 ps. The core clock's worst at SS is
       +53.1 ps (``rout0_ready`` to the enable of ``u_north_output_0``'s skid clock gate).
     - 0
     - met
     - top-error-11, sign-off
   * - Hold of the top
     - +9.3 ps at SS, +7.9 ps at TT and +4.6 ps at FF, in both modes. The worst is the scan
       hop from ``scan_in[9]`` at SS and TT and the row input ``rin2_valid`` at FF, the paths
       and figures of release 1.0 (release-1). By class the worst at FF are a port
       (+4.57 ps), a scan hop (+6.69 ps) and an inside path (+10.3 ps). |hold-eco|
     - 0
     - met
     - top-error-11, sign-off; classes from ``make hold-classes``
   * - Slew
     - no pin over at any corner, worst 0.274 ns at SS at ``_59022_/Y``, the pin and figure
       of release 1.0 (release-1). The inverter that the ECO adds on the net of the
       ``ahb_hready`` input buffer, the worst pin of top-error-8 at 0.310 ns, reads less.
     - 0.32 ns
     - met
     - top-error-11, sign-off electrical
   * - Hold buffers
     - 4,108, 4.75% of the top's cell area (402.6 of 8,483.8 um2). The ECO added none.
     - under 10%
     - met
     - top-error-11, target checks
   * - SLVT share of cells
     - 6.18% (3,047 of 49,340 cells) at the top, 9.19% in the partition
     - 25% per level
     - met
     - top-error-11 and release-1, target checks
   * - Setup and hold of the partition
     - setup +36.8 ps at SS, +120.0 ps at TT and +145.7 ps at FF, hold +20.6 / +15.0 /
       +6.8 ps, in both modes, with the budgets of release 1.1. SIGNOFF PASS, 28 checks pass.
     - 0
     - met
     - release-1, the partition's sign-off of release 1.1
   * - Partition budgets
     - every side of every port group meets its budget but the spine's side of the update
       outputs' hold at FF, -2.3 ps (``u_partition_2``), whose reason is written in the
       partition's constraints and in the document Partition budgets
     - each side its budget
     - listed
     - top-error-11 with the partition, ``make flat-timing-signoff``; the document Partition
       budgets gives the tables of release-1, which read the same on this side
   * - Flat timing across both levels
     - setup +34.9 ps at SS in ``func``, hold +9.3 ps at SS and +4.6 ps at FF in both modes,
       with sign-off's reference registers and the partition budgets of release 1.1.
       Crossings between spine and partitions at least +140.9 ps setup (SS,
       ``u_partition_0``'s ``scan_in``, as on top-eco-9), +30.6 ps hold at SS and +8.9 ps
       at FF. The 4,657 drivers without parasitics drive no load. TT was not timed.
     - 0
     - met
     - top-error-11 with the partition, ``make flat-timing-signoff`` (the flow's extraction)
   * - Static IR drop of the top, fed over its M9 pins
     - 1.19% VDD (8.33 mV, at ``u_partition_3``), 1.03% VSS (7.19 mV, at ``u_partition_0``),
       an estimate
     - 2%
     - met
     - top-error-11, sign-off ir
   * - Static IR drop inside a partition
     - 0.39% VDD, 0.41% VSS, an estimate
     - 1%
     - met
     - release-1, the partition's sign-off of release 1.1
   * - Static IR drop of the top, fed from 45 um bumps
     - 3.09% VDD, 2.96% VSS, and 2.2% with M8 at a 5.4 um pitch. The package is not known.
       This is a scratch analysis, not a target of the project, so it was not run on
       top-error-11. Its grid is the one analysed, because the ECO places and resizes cells
       in the rows and routes only signal and clock nets, and top-error-11's drop over its
       M9 pins equals the analysis's figure for that grid (1.19% and 1.03%).
     - 2%
     - open
     - scratch analysis of the built grid on the top-route-2 database
   * - Power on the workload at the typical corner
     - 297.2 mW, an estimate. Each partition counts with the 72.47 mW of its own sign-off
       run, and the macros' power is what their model states.
     -
     -
     - top-error-11, sign-off power
   * - Scan shift and four-state reset
     - 12 chains and 47,207 scan flops shift through the final netlist. The 14 control
       outputs are known for 40 cycles after reset is released, ``ahb_hresp`` at 0.
     - every chain, no unknown
     - met
     - top-error-11, scan shift and reset simulations
   * - Sign-off in one piece
     - In run release-1.2 at commit 8795823, ``make release`` in one invocation from a fresh
       clone on an empty build folder rebuilt every level with the figures of its development run, signed
       off both levels of release 1.2 with ``--release``, ran the project's scripts on them and
       wrote the hand-off, and every step passed with none run again. Release 1.1 was made
       by run release-1.1b, whose ``--release`` runs and one ``--record`` run were run after
       its first invocation. Release 1.3 was signed off with ``--release`` by ``make release``
       on its development build folder (run release-1.3-dev, every step passed in 37 min),
       and no release run has rebuilt it from an empty build folder.
     - one run
     - met for release 1.2; open for release 1.3
     - release-1.2, release-1.3-dev
   * - Mutant survivors of the ECO
     - survivors 0 and 4 (``u_ahb_slave.scan_en`` stuck at 0 at the ``scan_en`` pins of
       ``u_config_crossing`` and ``u_north_output_0``) and 5 (``config_valid`` stuck at 1 at
       ``u_dispatcher_2``). The draw from the register slave and the top's glue catches 27 of
       30 and 20 of 20. The three are on the pending list with their reasons; survivor 5 is
       also proved equivalent by the project's own proof (``make test-proofs``).
     - the bars of sign-off
     - listed
     - top-error-11, sign-off mutants
   * - Mutant survivors, regular draws
     - top survivor 99 (``event_counter``, the ``HITS1`` carry into the upper half, first
       reached after over 8 million ``core_clk`` cycles, which ``make test-long-count``
       catches outside sign-off), survivors 9 of the top and 10 of the partition
       (``fp32_mul_round``, a rounding carry that no product of two 24-bit significands
       reaches, proof not ended within its minute) and partition survivor 6
       (``row_scalar``, only when a configuration set changes under a row). The top catches
       29 of 30 and 19 of 20 (release-1), the partition 28 of 30 and 20 of 20 (its sign-off
       of release 1.1). Not drawn again on top-error-11, whose sign-off draws only from the
       register slave and the top's glue because every other module is unchanged since
       release 1.0.
     - the bars of sign-off
     - listed
     - release-1 and the partition's sign-off of release 1.1, mutants
   * - Mutant survivors, review draw (``--seed 2``)
     - top survivor 94 (``apply_control``) and partition survivor 24 (``bf16_round``), both
       proved equivalent by the project's proofs (``make test-proofs``, survivor 94 at one
       lane), though sign-off's own prover does not decide them within its minute. The draw
       catches
       30 of 30 and 19 of 20 at the top, 29 of 30 and 20 of 20 in the partition. Not drawn
       again on top-error-11, for the reason above.
     - the bars of sign-off
     - listed
     - release-1, sign-off mutants, review draw
   * - Row rate at two lanes
     - a row every 20.0 cycles with hits in the same slot, at worst 25.25 to 28.1 with hits
       at distances 3 to 8 or misses only, 35.75 with two IDs alternating in the two slots
       of one bank, and 20.7 in the workload run (the specification, Latency and
       throughput). The two data credits at a partition's input allow a data beat every 2.5
       cycles, and a row that follows the other slot of its bank waits for that row's
       write-back. This is a figure of the RTL, not of a database.
     - a row every 16 cycles
     - open
     - ``make test-lanes2``, ``LANES`` is 1
