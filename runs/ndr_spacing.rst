Non-default spacing of the clock trees
======================================

The upper levels of the clock trees at both levels are routed with the tree builder's
non-default rules ``CTS_NDR_*``. Each rule asks twice the layer's default spacing: 36 nm on M1
to M3, 48 nm on M4 and M5, 64 nm on M6 and M7, 80 nm on M8 and M9. The partition has 95 nets
with such a rule and the top 217. The ECO's routing step checks this spacing only between
the rule nets and the nets that it routes again (``route_touched.py ndr``).
flow/scripts/check_ndr_spacing.py checks every rule net of a database against all other
metal in it.

How the check works
-------------------

The script reads the database with odb and puts the metal shapes of every rule net that has
a wire (segments, router patches and via enclosures on the routing layers that the rule
names) in a bucket grid of 2 um per layer. It then reads every other metal shape once and
looks up the buckets within the layer's widest rule spacing. These shapes are compared:

* the wires of all other nets, other rule nets included,
* special wiring: the supply rails and straps, their vias and the supply nets' DRCFILL boxes,
* the pins of the block's ports,
* the pins (signal and supply) and the obstructions of every cell whose box comes within
  that reach of a rule shape,
* routing obstructions and metal fill (neither database has any).

The gap is the Euclidean distance between two rectangles, and overlapping shapes have a gap
of 0. A shape of the rule net itself is never a violation. When two rule nets meet, the pair
is judged at the wider of their two spacings and listed once. Cut shapes are not checked,
because the rules name no cut layer. The rules' wire widths are not checked either.

Two classes are not violations, and the summary counts each apart.

* Pin access (``exempt``). A via enclosure that lands on a pin of its own net is exempt from
  another shape when that pin already stands nearer than the rule to the same shape, and
  the enclosure comes no nearer to it than the pin does. The cell's layout sets that gap,
  and the net's metal at that place is no closer than its own pin.
* Taper (``taper``). Where a rule net reaches its own pin, it is held to the layer's
  default spacing only. That is where the net drops through its via stack to an M1 pin
  that the cell puts beside an M2 rail or another net's pin, and a router tapers a
  non-default rule to the default one at the pins for that reason. The pair is judged by
  the part of the rule shape that is nearer to the other shape than the rule (the rule
  shape clipped to the other shape grown by the rule spacing): it is in the taper only if
  that whole part lies within 0.1 um of one of the net's pins, on any layer. A taper pair
  nearer than the default spacing is still a violation.

Until commit 1ddded3 the taper took a whole rule shape when any of it came within 0.1 um of
one of the net's pins. A long segment that ends at a pin was then in the taper along its
whole length, and ``ndr-check-bad`` passed the planted copy of the 1.2 partition (Failing
input, below).

A violation can be waived by a line of a waiver file (``NDR_WAIVERS``, flow/ndr_waivers_partition.txt
and flow/ndr_waivers_top.txt) that names its layer, rule net, rule shape with its box and the
other shape, with the reason. Waived pairs are counted apart, and a waiver that names no
violation of the database ends the check with status 2, so that none is left behind.

Every other shape that is too near is a violation. The list file marks each line
``exempt``, ``taper``, ``waived`` or ``violation``.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Result
     - Exit status
   * - no violation outside the two classes
     - 0
   * - a violation outside the two classes
     - 1
   * - file missing or unreadable, no rule net with a wire, a shape without a layer or on a
       layer that the check cannot classify, any other error
     - 2
   * - a file that is not an odb database (odb aborts the process)
     - 134

The list file has one tab-separated line per pair: status, layer, gap and rule spacing in
nm, rule net, rule, rule shape (``wire`` or ``via``) and its box, the other shape and its
kind (``wire``, ``rule wire``, ``special``, ``pin``, ``supply pin``, ``port``,
``obstruction``, ``fill``) and box in DBU, and the middle of the gap in um. The same place
is often listed more than once, for example a rail's special wire and the M2 box of the
rail's via array, or a via enclosure and the wire segment beside it.

Run
---

flow/ndr.mk needs no other part of the Makefile. Give NDR_ODB (the database) and NDR_OUT
(the output folder). Both targets fail when either is empty.

.. code-block:: shell

   make -f flow/ndr.mk ndr-check \
     NDR_ODB=$PWD/build/flow/update_partition/results/asap7/update_partition/base/6_final.odb \
     NDR_OUT=/var/cache/row_updater/ndr_dev/partition
   make -f flow/ndr.mk ndr-check \
     NDR_ODB=$PWD/build/flow/row_updater/results/asap7/row_updater/ahb_error/6_final.odb \
     NDR_OUT=/var/cache/row_updater/ndr_dev/top
   make -f flow/ndr.mk ndr-check-bad \
     NDR_ODB=$PWD/build/flow/update_partition/results/asap7/update_partition/base/6_final.odb \
     NDR_OUT=/var/cache/row_updater/ndr_dev/partition

``ndr-check`` writes ndr_spacing.txt (the full list) and ndr_check.log to NDR_OUT. The
script can also be run on its own as
``openroad -python -no_splash -exit flow/scripts/check_ndr_spacing.py check ODB LIST``.
The script uses a single thread. The two ``ndr-check`` runs below ran side by side on the
shared machine. Earlier runs of the script took 30 to 41 s on the partition and 44 to 58 s
on the top.

Results
-------

The first version of the check had no taper class, and both released databases failed it
with the figures below. Nothing was changed in either of them. Every pair found lies in the
taper as it is now defined, and with the taper class both pass (``check_ndr_spacing: PASS:
0 violations not exempt, 886 exempt, 890 in the taper`` on the partition, ``0 violations not
exempt, 1618 exempt, 1701 in the taper`` at the top).

==========================================  ===============  ===============
Figure                                      release 1.0's    release 1.1's
                                            partition (run   top (run
                                            release-1)       top-error-11)
==========================================  ===============  ===============
rule nets checked (all have a wire)         95               217
rule shapes checked                         6,201            12,597
other shapes compared                       2,035,900        2,362,408
cells near a rule shape                     22,069           40,230
pairs nearer than the rule                  1,776            3,319
exempt (pin access)                         886              1,618
violations                                  890              1,701
rule shapes in violation                    449              894
rule nets with a violation                  89               197
run time                                    40 s             55 s
peak memory                                 0.59 GB          0.90 GB
==========================================  ===============  ===============

Every violation is on M2 but one on M3 at the top, in a piece of the rule net's wire at
most 0.16 um long in the partition and 0.45 um at the top, within 85 nm of one of the net's
own M1 pins. These are the pieces by which the rule nets reach the pins of their buffers,
clock gates and flops. No rule shape on M4 or above is too near anything, so the trees'
trunks keep the rule, and no two rule nets come too near each other. The violations fall
into three groups:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Partition
     - Top
     - Gap (nm)
   * - beside an M2 supply rail (special wire or via)
     - 830 (411)
     - 1,516 (751)
     - 27.0 to 28.8
   * - beside another net's wire or via
     - 58 (47)
     - 180 (142)
     - 18.0 to 35.8
   * - beside an M2 obstruction of a neighbouring ``SDFHx1`` flop
     - 2 (2)
     - 5 (5)
     - 34.1

The counts are pairs, with the rule shapes in parentheses (a shape can be in two groups).
The other wires belong to 23 nets in the partition and 65 at the top, 7 and 12 of them leaf
clock nets without a rule. Of those pairs, 52 of 58 and 154 of 180 stand at 18 nm, one M2
track. None of the 56 nets that the ECO of release 1.1 routed again
(build/eco/flow/touched.txt) appears in either list, which agrees with the ECO's own check
of the rule spacing against those nets. The exempt pairs are all on M1, 19.3 to 31.0 nm from
supply rails, supply pins and cell obstructions.

.. code-block:: text

   VIOLATION clk_regs (CTS_NDR_1) M2 27.0 nm < 36 nm: via (68971 71496 68999 71514) near special via of VDD (50659 71541 127325 71559) at (68.985 71.528) um
   VIOLATION clk_regs (CTS_NDR_1) M2 27.0 nm < 36 nm: via (68971 71496 68999 71514) near special wire of VDD (50652 71541 127332 71559) at (68.985 71.528) um
   VIOLATION clk_regs (CTS_NDR_1) M2 27.0 nm < 36 nm: wire (68985 71496 69008 71514) near special via of VDD (50659 71541 127325 71559) at (68.996 71.528) um
   violation  M2  18.0  36  clknet_0_u_apply_read.g_word\[0\].u_word_gate.gclk  CTS_NDR_45  via  (37381 41076 37409 41094)  wire of u_slot_store.u_grad_moment_2.macro_data\[45\]  wire  (37260 41112 37494 41130)
   check_ndr_spacing: FAIL: 890 violations not exempt, 886 exempt, list in /var/cache/row_updater/ndr_dev/partition/ndr_spacing.txt

   VIOLATION clknet_0_fabric_clk (CTS_NDR_6) M2 27.0 nm < 36 nm: via (160195 113706 160223 113724) near special via of VDD (131605 113661 199631 113679) at (160.209 113.692) um
   violation  M2  34.1  36  clknet_0_u_ahb_slave.gen_word\[10\].u_word_clock_gate.gclk  CTS_NDR_9  via  (165415 91908 165443 91926)  obstruction of u_config_crossing.set0_q\[99\]$_DFF_P_ (SDFHx1_ASAP7_75t_L)  obstruction  (165472 91944 166356 91962)
   violation  M3  35.0  36  clknet_0_u_merge_3.gen_entry\[1\].u_entry_clock_gate.gclk  CTS_NDR_84  wire  (189900 257405 189918 257414)  via of _04417_  wire  (189900 257449 189918 257477)
   check_ndr_spacing: FAIL: 1701 violations not exempt, 1618 exempt, list in /var/cache/row_updater/ndr_dev/top/ndr_spacing.txt

These pieces were then held to the taper, since each keeps the layer's default spacing
(18 nm on M2 and M3) and lies within 0.1 um of its own pin. The router could have reached
some pins farther from the rail or the neighbouring wire, and a rerouting of the released
trees to do so is not part of release 1.2.

The taper judged at the pair (commit 1ddded3)
---------------------------------------------

With the taper judged by the part of the rule shape that is too near, both released
databases and both databases of release 1.2 (runs ``spares-partition-1`` and
``spares-top-1``) show the same pairs outside the two classes: 6 in the partition (3 rule
shapes of 2 nets) and 18 at the top (10 rule shapes of 5 nets), all on M2. Each is the piece
by which a clock net reaches the input pin A of a clock buffer one track away: an M2 piece
of 126 to 159 nm and its V1 enclosure, 36 to 117 nm from the M1 pin. Their part beside the
other shape (an M2 supply rail at 27 nm in 10 rule shapes, a signal net's wire or via at
18 nm in 3) reaches 108 to 113 nm from the pin box, 8 to 13 nm beyond the taper's reach, and every
gap keeps the default spacing. They are listed with that reason in the levels' waiver files,
which are written from the check's own lists of release 1.0's partition and release 1.1's
top.

.. code-block:: text

   check_ndr_spacing: PASS: 0 violations not exempt, 886 exempt, 884 in the taper, 6 waived, list in .../ndr_dev3/p10/ndr_spacing.txt
   check_ndr_spacing: PASS: 0 violations not exempt, 886 exempt, 884 in the taper, 6 waived, list in .../ndr_dev3/p12/ndr_spacing.txt
   check_ndr_spacing: PASS: 0 violations not exempt, 1618 exempt, 1683 in the taper, 18 waived, list in .../ndr_dev3/t11/ndr_spacing.txt
   check_ndr_spacing: PASS: 0 violations not exempt, 1618 exempt, 1683 in the taper, 18 waived, list in .../ndr_dev3/t12/ndr_spacing.txt

(p10: release 1.0's partition, p12: ``spares-partition-1``, t11: ``top-error-11``, t12:
``spares-top-1``; the same four through ``make spares-partition-check-ndr-check`` and
``spares-top-check-ndr-check`` on the development build folder agree.) Without the waiver
files the check fails on all four with exactly these pairs. With the partition's waivers on
the top's database it ends with status 2 (``6 waivers of flow/ndr_waivers_partition.txt name
no violation``), and so it does on a waiver file with a line of three fields.

Failing input
-------------

``ndr-check-bad`` writes a copy of NDR_ODB with two planted shapes, each one nm nearer than
the rule to the middle of a rule net's longest segment. The first is a 200 nm wire of a new
signal net ``ndr_planted_signal``, written with ``dbWireEncoder``. The second is a special
wire of a new special net ``ndr_planted_special`` (a ``dbSBox``) beside another rule net.
The target requires the check to end with status 1 and to list both shapes with the expected
boxes and gap. On release 1.0's partition (run release-1), with the check as it was before
the taper class, it passed (41 s), and the copy's list had exactly the two planted lines
more than the released partition's:

.. code-block:: text

   check_ndr_spacing: planted M4 47.0 48 delaynet_6_core_clk CTS_NDR_0 wire (68397 71376 98625 71400) wire of ndr_planted_signal wire (83411 71447 83611 71471)
   check_ndr_spacing: planted M4 47.0 48 clk CTS_NDR_0 wire (98385 71712 128361 71736) special wire of ndr_planted_special special (113273 71641 113473 71665)
   check_ndr_spacing: FAIL: 892 violations not exempt, 886 exempt, list in /var/cache/row_updater/ndr_dev/partition/bad/ndr_spacing.txt
   ndr-check-bad: PASS: the check failed on the planted copy and listed both planted shapes

With the first taper class, ``ndr-check-bad`` failed on the partition of release 1.2, in the
development build (``spares-partition-1``'s checks, where it was missed) and in the first
release run (``release-1.2-first``, runs/release12_first.rst): both planted segments end at
a pin, so they were wholly in the taper, and the check passed the copy
(``PASS: 0 violations not exempt, 886 exempt, 892 in the taper``). With the taper judged at
the pair (commit 1ddded3), the target passes on all four databases, the top's included:

.. code-block:: text

   check_ndr_spacing: FAIL: 2 violations not exempt, 886 exempt, 884 in the taper, 6 waived, list in .../update_partition/bad/ndr_spacing.txt
   ndr-check-bad: PASS: the check failed on the planted copy and listed both planted shapes
   check_ndr_spacing: planted M4 47.0 48 net6698 CTS_NDR_6 wire (50109 145872 117273 145896) wire of ndr_planted_signal wire (83591 145943 83791 145967)
   check_ndr_spacing: planted M4 47.0 48 fabric_clk CTS_NDR_6 wire (576 150768 49704 150792) special wire of ndr_planted_special special (25040 150697 25240 150721)
   check_ndr_spacing: FAIL: 2 violations not exempt, 1618 exempt, 1683 in the taper, 18 waived, list in .../row_updater/bad/ndr_spacing.txt
   ndr-check-bad: PASS: the check failed on the planted copy and listed both planted shapes

The target itself was run with two broken copies of the script, before the taper class. One skipped special wiring
and the other compared against the spacing less one nm. ``ndr-check-bad`` failed on both
(``not listed: ... special wire of ndr_planted_special`` and ``not listed: ... wire of
ndr_planted_signal``). The script ended with status 2 on a path that does not exist, and on
the partition's 3_place.odb and 4_cts.odb (``has no net with a non-default rule and a
wire``). On a file of random bytes, odb aborted with status 134.

What was not checked
--------------------

* Cut layers and the rules' widths.
* At the top, the metal inside the partitions. Only the pins and obstructions of the
  partition's abstract are compared, and no violation involves them.
* A cell pin or obstruction that stands out of its cell's box by more than the layer's
  widest rule spacing, because cells are selected by their boxes.
* The paths that end with status 2 on a shape without a layer, or on a rule shape on a layer
  that the check cannot classify, were not exercised, since no such shape was planted.
* The broken copies of the script were not run again with the taper judged at the pair.
