H-tree slew of ``top-error-11`` and ``top-eco-9``
==================================================

The core clock's H-tree runs a 148 um trunk on M7 from the root buffer at the south edge to
three ``BUFx16f`` at the centre of the spine, which drive the two branches and the spine's
centre. On ``top-eco-8`` the trunk's slew at the centre buffers read 84 ps at SS, and it had
not been read again on the released top. flow/scripts/report_htree_slew.tcl reads the input
and output slew of every H-tree buffer and the slew at the four taps (``u_partition_*/clk``),
in ``func`` with extracted parasitics, one corner per session, and judges the worst against
the SDC's slew limit on clock paths. It has been run on the top of release 1.0
(``top-eco-9``) and on the top of release 1.1 (``top-error-11``, the ERROR response ECO of
``top-eco-9``), each with its own sign-off extraction, and before that on ``top-error-8``,
the ECO's top of the first release run of 1.1, which ``top-error-11`` replaces.

The script finds the tree by connectivity, as the target checks do. It walks back from each
partition's ``clk`` pin through buffers to ``core_clk``, then traces forward from
``core_clk`` through buffers. The trace ends at the taps and at the roots of the spine's local
trees, a root being the first buffer whose output net is neither on the way to a tap, nor
marked do not touch, nor a single-load link of a pad chain. On both tops it finds 19 buffers
on 20 nets, the same 20 nets as the H-tree layer check, and ends at ``spine_root_centre``,
``spine_root_north`` and ``spine_root_south``. The run fails when the SPEF is missing, when
no buffer or no tap is found, when a tap is not reached, when an H-tree net has no
parasitics, when a slew cannot be read, and when the worst slew exceeds a limit that the SDC
sets.

Run
---

Release 1.1, ``top-error-11`` with the extraction of its sign-off run (``top-error-8`` was
run the same way with HTREE_SLEW_OUT=$PWD/build/f2/htree_slew):

.. code-block:: shell

   make htree-slew \
     HTREE_SLEW_ODB=$PWD/build/flow/row_updater/results/asap7/row_updater/ahb_error/6_final.odb \
     HTREE_SLEW_SPEF_SS=$PWD/build/signoff/row_updater_eco/parasitics/SS.spef \
     HTREE_SLEW_SPEF_FF=$PWD/build/signoff/row_updater_eco/parasitics/FF.spef \
     HTREE_SLEW_OUT=$PWD/build/f2_11/htree_slew HTREE_SLEW_CORES=4

Release 1.0, ``top-eco-9`` with the extraction of release-1:

.. code-block:: shell

   make htree-slew \
     HTREE_SLEW_ODB=$PWD/build/flow/row_updater/results/asap7/row_updater/eco/6_final.odb \
     HTREE_SLEW_SPEF_SS=$PWD/build/signoff/row_updater/parasitics/SS.spef \
     HTREE_SLEW_SPEF_FF=$PWD/build/signoff/row_updater/parasitics/FF.spef \
     HTREE_SLEW_OUT=$PWD/build/records/htree_slew

Give every path absolute, because each session runs in ORFS's flow folder. In both runs the
partitions are timed through their views of release-1, which release 1.1 keeps. The
database of ``top-error-11`` (and of ``top-error-8`` before it) is the one that its sign-off
read, and its SS, TT and FF SPEF files are one extraction (one checksum). The two sessions of ``top-error-8`` took 25 s each with 4 threads, 51 s in all
and at most 1.20 GB, while the release run of release 1.1 ran on the same machine. Those of
``top-eco-9`` took 53 s, at most 1.2 GB.

Results
-------

Slews are the worse of rise and fall, late, in ps. The pad buffers are grouped: the two
``BUFx4`` ahead of each tap, and the chains ahead of the spine's local-tree roots. Every
figure of ``top-error-8`` below equals that of ``top-eco-9``, and the two runs' tables
differ only in the names of the database and the SPEF. ``top-error-11`` reads the same but
the output of ``htree_centre_spine`` at SS, 14.0 ps.

==============================  ============  ============  ============  ============
Buffer                          In, SS        Out, SS       In, FF        Out, FF
==============================  ============  ============  ============  ============
``htree_root``                  26.4          20.0          13.2          9.0
``htree_centre_spine``          86.3          14.1          86.3          8.7
``htree_centre_north``          86.2          18.6          86.2          11.0
``htree_centre_south``          85.7          19.2          85.6          11.1
``htree_north``                 27.0          16.4          22.4          9.6
``htree_south``                 28.3          20.5          23.6          11.9
first pad ahead of a tap (4)    17.0 to 22.3  12.6 to 12.7  10.6 to 14.9  6.3 to 6.4
second pad ahead of a tap (4)   12.6 to 12.7  38.2 to 38.6  6.3 to 6.4    19.5 to 19.6
pads ahead of the local-tree    12.7 to 16.7  12.7 to 13.5  6.3 to 10.2   6.3 to 6.8
roots (5)
==============================  ============  ============  ============  ============

The script does not run at TT. The TT column below is read from the clock pins' slews that
sign-off's timing writes for each register and macro clock pin (timing/func/TT/sta.tsv of
the ECO's sign-off run), and sign-off's SS and FF figures for the taps equal the script's.
``top-eco-9`` reads the same at every corner (release-1's sta.tsv).

=================  ============  ============  ============
Tap                SS            TT            FF
=================  ============  ============  ============
``u_partition_0``  38.6          26.3          19.8
``u_partition_1``  38.3          26.1          19.6
``u_partition_2``  38.4          26.2          19.7
``u_partition_3``  38.2          26.1          19.6
=================  ============  ============  ============

.. code-block:: text

   top-error-11, SS and FF (top-error-8 the same):
   H-tree: 19 buffers on 20 nets, 4 of 4 taps, local-tree roots at spine_root_centre/A, spine_root_north/A, spine_root_south/A
   Verdict: NONE: row_updater.func.sdc sets no slew limit on clock paths; worst 86.3 ps at htree_centre_spine/A, not judged

The ECO of release 1.1 changed no H-tree wire. On ``top-error-11`` and on ``top-error-3``,
an earlier run of the ECO whose sign-off failed, the output of ``htree_centre_spine`` reads
14.0 ps at SS, and 14.1 ps on ``top-error-8`` and ``top-eco-9``; every other figure is the
same. The runs route 56, 38 and 51 nets again, and which neighbouring wire changes the
coupling of the centre buffer's output net was not traced.

The worst slew is at the centre buffers' inputs, 85.7 to 86.3 ps, 2 ps more than on
``top-eco-8``. It is the same at FF because the trunk's wire sets it: 19.0 fF of wire on one
net (``htree_trunk`` in the sign-off extraction of ``top-error-8``), with one extraction for
both corners. In a trial session on ``top-eco-9`` with the Arnoldi delay calculator,
``htree_centre_north/A`` read 89.9 ps at SS and 87.1 ps at FF. The centre buffers restore
the edge to 14 to 19 ps at SS. The taps read 38 ps at SS because the corrected views load
each ``clk`` pin with 9.89 fF (1.65 fF in the views written without parasitics), on the
output of a ``BUFx4`` pad.

The SDC sets no slew limit on clock paths, so no verdict against a limit is given. Sign-off
holds every pin, the H-tree's included, to 0.32 ns, and the register clock pins to 60 ps at
TT. No tighter limit applies to the H-tree's pins.

Failing inputs
--------------

Each bad input was run on ``top-eco-9`` with ``make htree-slew-SS`` and the same settings
otherwise. Every run stopped with exit status 2. They were not repeated on ``top-error-8`` or ``top-error-11``,
since the script is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Message
   * - base/3_place.odb, which has no H-tree
     - ``no H-tree buffer found below core_clk``
   * - a SPEF path that does not exist
     - ``no SPEF file .../parasitics/WC.spef``
   * - the target checks' fault copy of the SPEF, without the ``D_NET`` of ``htree_trunk``
     - ``H-tree nets without parasitics in .../top_no_htree_trunk.spef: htree_root/Y``
   * - a copy of the SDC with ``set_max_transition 60 -clock_path [get_clocks core_clk]``
     - ``H-tree slew: FAIL: worst 86.3 ps at htree_centre_spine/A, limit 60 ps``

What was not checked
--------------------

* The script was not run at TT, nor in ``shift``. The TT tap slews are sign-off's, and the
  TT slews of the H-tree buffers were not read.
* The SDC's limit is read from the text of the one SDC file, so a limit set in a file that
  it sources would be missed.
* The rule that ends the trace at a local-tree root relies on the H-tree's nets being marked
  do not touch. A root whose output net has a single buffer load would be taken as part of
  the tree.
* The figure of 84 ps on ``top-eco-8`` was not read with this script.
