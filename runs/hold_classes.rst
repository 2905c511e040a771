Hold endpoints and hold buffers by class
========================================

Both levels meet hold with buffers that ``repair_timing`` inserts and names ``hold<N>``.
flow/scripts/report_hold_classes.tcl sorts every hold endpoint of a database by the class of
its worst hold path, and every hold buffer by the classes of the endpoints that it feeds.
This record gives its figures for ``top-error-11``, the top of release 1.1 (the ERROR
response ECO of ``top-eco-9``), and for ``top-eco-9``, the top of release 1.0. Both are timed
with the partition's views of release-1, which carry the partition's wire parasitics and
which release 1.1 keeps. The figures of ``top-error-8``, the ECO's top of the first release
run of 1.1, which ``top-error-11`` replaces (runs/top_error.rst), and the table of
``top-error-3``, an earlier run of the ECO whose sign-off failed, are kept for comparison
only.

=====================  ==================================================================
Class                  Worst hold path of the endpoint
=====================  ==================================================================
scan hop               ends at the ``SI`` pin of a scan flop
spine to partition     ends at an input pin of an ``update_partition`` instance
partition to spine     starts at an output pin of an ``update_partition`` instance
macro input            ends at a pin of a ``fakeregfile`` macro (inside a partition only)
port                   starts or ends at a port of the level
inside                 any other path, for example flop ``D`` to flop ``D`` in the spine
=====================  ==================================================================

The first class that matches counts, so a path from ``scan_in[9]`` to a scan flop is a scan
hop. The port class is kept apart from inside because the row inputs' hold budget, not
the clock tree, decides those paths.

Running the report
------------------

``make hold-classes`` runs the script on the top database that you name, in ``func`` and
``shift`` at SS and FF, one mode and corner per session, in the top's ORFS environment. The
timer reads the partition as its views in build/flow/update_partition/views, as they stand.
The database and both SPEF files must be given, so that the target serves any database, such
as a later ECO.

=========================  ==============================================================
Setting                    Value
=========================  ==============================================================
``HOLD_CLASSES_ODB``       the top database
``HOLD_CLASSES_SPEF_SS``   the SPEF read at SS (WC libraries)
``HOLD_CLASSES_SPEF_FF``   the SPEF read at FF (BC libraries)
``HOLD_CLASSES_OUT``       folder of the summaries, logs and the ORFS work folder
                           (default build/flow/hold_classes)
``HOLD_CLASSES_CORES``     threads of each session (default 4)
=========================  ==============================================================

Give every path absolute, as in the runs below, because each session runs in ORFS's flow
folder. Each session writes ``MODE_CORNER.txt`` and ``MODE_CORNER.log``. The script itself
takes ``HOLD_ODB``, ``HOLD_MODE``, ``HOLD_CORNER`` (WC or BC), ``HOLD_PARASITICS`` (a SPEF,
``placement`` or ``global_route``), ``HOLD_MARGIN_PS`` (default 0) and ``HOLD_SUMMARY``, so
you can also run it on a placed or globally routed database through ORFS's ``run`` target. A
missing SPEF file stops a session, and so does a net with a load but no parasitics.

The SPEF is now read before the SDC. The SDC helper picks the reference register of each
port budget when the SDC is read, and sign-off reads its extraction first. Read the other
way round, the helper chose other registers, and the port-launched paths of
``top-eco-9`` read 3 ps better than sign-off (+12.26 against +9.29 ps at SS, +6.51 against
+4.57 ps at FF). In the order that sign-off uses, the references are sign-off's
(``u_south_input_0.beat_data[81]`` at SS, ``u_south_input_3.skid_data_q[145]`` at FF) and the
worst slacks equal sign-off's. The placement and global-route estimates still follow the SDC,
because they need the clocks.

Run ``top-error-11`` (release 1.1)
----------------------------------

.. code-block:: shell

   make hold-classes \
     HOLD_CLASSES_ODB=$PWD/build/flow/row_updater/results/asap7/row_updater/ahb_error/6_final.odb \
     HOLD_CLASSES_SPEF_SS=$PWD/build/signoff/row_updater_eco/parasitics/SS.spef \
     HOLD_CLASSES_SPEF_FF=$PWD/build/signoff/row_updater_eco/parasitics/FF.spef \
     HOLD_CLASSES_OUT=$PWD/build/f2_11/hold_classes HOLD_CLASSES_CORES=4

The database is the one that the ECO's sign-off of ``top-error-11`` read, and the parasitics
are that run's extraction. In every session each driver with a load was annotated (1,153
drivers have no load). The endpoint counts are those of ``func`` at SS. At FF 60 endpoints
move from port to inside. In ``shift`` the port class holds 15,981 endpoints at SS and
15,979 at FF, and the spine-to-partition class 1,052.

====================  =========  ==============  ==============  ==============  ==============
Class                 Endpoints  func, SS        func, FF        shift, SS       shift, FF
====================  =========  ==============  ==============  ==============  ==============
scan hop              13,235     0 / +9.29       0 / +6.69       0 / +9.29       0 / +6.69
spine to partition    1,048      0 / +140.57     0 / +53.29      0 / +140.57     0 / +53.29
partition to spine    3,096      0 / +45.99      0 / +17.90      0 / +45.99      0 / +17.90
port                  2,649      0 / +33.02      0 / +4.57       0 / +33.02      0 / +4.57
inside                6,652      0 / +32.42      0 / +10.30      0 / +32.42      0 / +10.30
====================  =========  ==============  ==============  ==============  ==============

The worst endpoints are those of release 1.0 with release 1.0's slack: +9.29 ps at SS
(``scan_in[9]`` to the ``SI`` pin of ``u_merge_2.gen_entry[2].data_q[125]``) and +4.57 ps
at FF (``rin2_valid`` to ``u_south_input_2.beat_valid``). The reference registers of the
port budgets are release 1.0's again (``u_south_input_0.beat_data[81]`` and
``u_status_crossing.status_q[53]`` at SS, ``u_south_input_3.skid_data_q[145]`` and
``u_status_crossing.status_q[53]`` at FF), and the 1.0 to 1.4 ps by which the port-launched
paths of ``top-error-8`` read less (below) are gone. Against ``top-eco-9`` the scan hop
from ``u_status_crossing`` into ``u_config_crossing`` reads +6.69 against +6.66 ps at FF, and
the inside class +32.42 against +32.79 ps at SS and +10.30 against +10.49 ps at FF. The
hold buffers are release 1.0's 4,108, 402.6 of 8,483.8 um2 of cells (4.75%).

Run ``top-error-8`` (first release run of 1.1, replaced by ``top-error-11``)
----------------------------------------------------------------------------

.. code-block:: shell

   make hold-classes \
     HOLD_CLASSES_ODB=$PWD/build/flow/row_updater/results/asap7/row_updater/ahb_error/6_final.odb \
     HOLD_CLASSES_SPEF_SS=$PWD/build/signoff/row_updater_eco/parasitics/SS.spef \
     HOLD_CLASSES_SPEF_FF=$PWD/build/signoff/row_updater_eco/parasitics/FF.spef \
     HOLD_CLASSES_OUT=$PWD/build/f2/hold_classes HOLD_CLASSES_CORES=4

The database is the one that the ECO's sign-off of ``top-error-8`` read (its record lists the
checksum of ahb_error/6_final.odb), and the parasitics are that run's extraction. Its
SS.spef, TT.spef and FF.spef are one file (one checksum). The four sessions ran one after
another with 4 threads each, 33 to 40 s and at most 1.32 GB each, 147 s in all, while the
release run of release 1.1 ran on the same machine. In every session each driver with a
load was annotated (1,153 drivers have no load).

The endpoint counts are those of ``func`` at SS. At FF 47 endpoints move from port to
inside. In ``shift`` the port class holds 15,981 endpoints at SS and 15,982 at FF, and the
spine-to-partition class 1,052.

====================  =========  ==============  ==============  ==============  ==============
Class                 Endpoints  func, SS        func, FF        shift, SS       shift, FF
====================  =========  ==============  ==============  ==============  ==============
scan hop              13,235     0 / +7.93       0 / +5.78       0 / +7.93       0 / +5.78
spine to partition    1,048      0 / +139.21     0 / +53.29      0 / +139.21     0 / +53.29
partition to spine    3,096      0 / +45.99      0 / +17.90      0 / +45.99      0 / +17.90
port                  2,649      0 / +31.66      0 / +3.56       0 / +31.66      0 / +3.56
inside                6,652      0 / +32.39      0 / +10.28      0 / +32.39      0 / +10.28
====================  =========  ==============  ==============  ==============  ==============

The worst endpoints are +7.93 ps at SS (``scan_in[9]`` to the ``SI`` pin of
``u_merge_2.gen_entry[2].data_q[125]``) and +3.56 ps at FF (``rin2_valid`` to
``u_south_input_2.beat_valid``), the paths of release 1.0. They equal the worst hold of the
ECO's sign-off (+7.933 ps at SS, +7.988 ps at TT and +3.560 ps at FF). At FF the
``scan_in[9]`` hop is now the worst scan hop (+5.78 ps), ahead of the hop from
``u_status_crossing`` into ``u_config_crossing`` (+6.62 ps). Against ``top-eco-9`` the ECO
adds five endpoints at SS: two scan hops, one for each new scan flop, two inside endpoints and
one port endpoint.

==================  ==================  ==================  ==================  ==================
Class               func, SS,           func, SS,           func, FF,           func, FF,
                    ``top-eco-9``       ``top-error-8``     ``top-eco-9``       ``top-error-8``
==================  ==================  ==================  ==================  ==================
scan hop            +9.29               +7.93               +6.66               +5.78
spine to partition  +140.57             +139.21             +53.29              +53.29
partition to spine  +45.99              +45.99              +17.90              +17.90
port                +33.02              +31.66              +4.57               +3.56
inside              +32.79              +32.39              +10.49              +10.28
==================  ==================  ==================  ==================  ==================

Each hold path of the ten worst lists that starts at a ``core_clk`` input port reads less
than on ``top-eco-9``, by 1.36 ps at SS and 1.01 ps at FF, with the same capture arrival: the ``scan_in[9]`` hop
(447.0 ps at SS, 271.2 ps at FF), ``rin2_valid`` and ``rin0_valid`` (268.9 and 274.8 ps at
FF) and ``rin2_data[229]``. The hops between registers in the ten worst lists read as in
release 1.0. The ECO changed no wire of ``core_clk`` but the leaf
``clknet_leaf_15_spine_clk_centre_regs``, which it routed again, and the reference
registers of the port budgets moved. At SS the ``core_clk`` reference is now
``u_config_crossing.set0_q[407]`` (``u_south_input_0.beat_data[81]`` in release 1.0) and
the ``fabric_clk`` reference is still ``u_status_crossing.status_q[53]``. At FF they are
``u_merge_2.gen_entry[3].data_q[170]`` and ``u_ahb_slave.phase_index_q[3]``
(``u_south_input_3.skid_data_q[145]`` and ``u_status_crossing.status_q[53]``). These are
sign-off's references in the same run. Each is the register nearest the mean arrival, and
sign-off's mean ``core_clk`` arrival is 429.76 ps at SS and 260.63 ps at FF in both runs.
Whether the early arrival at the new reference registers accounts for the shift was not
traced.

Run ``top-eco-9`` (release 1.0)
-------------------------------

.. code-block:: shell

   make hold-classes \
     HOLD_CLASSES_ODB=$PWD/build/flow/row_updater/results/asap7/row_updater/eco/6_final.odb \
     HOLD_CLASSES_SPEF_SS=$PWD/build/signoff/row_updater/parasitics/SS.spef \
     HOLD_CLASSES_SPEF_FF=$PWD/build/signoff/row_updater/parasitics/FF.spef \
     HOLD_CLASSES_OUT=$PWD/build/records/hold_classes

The parasitics are sign-off's extraction of release-1. Its SS.spef, TT.spef and FF.spef are
one file (the same checksum), since the kit has one set of extraction rules. The views are
those that release-1 wrote from the routed partition with its SPEF read back
(update_partition_WC.lib and update_partition_BC.lib, whose ``clk`` pin loads 9.89 and
10.20 fF). The four sessions ran one after another with 4 threads each, 37 to 40 s and at
most 1.32 GB each, 155 s in all. In every session each driver with a load was annotated
(1,153 drivers have no load).

Each cell gives the endpoints below a margin of 0 and the worst slack in ps. The endpoint
counts are those of ``func`` at SS. At FF 230 endpoints move from port to inside, because
their worst path differs there. In ``shift`` the port class also holds the ``SE`` pins that
``scan_en`` reaches (15,978 port endpoints at SS).

====================  =========  ==============  ==============  ==============  ==============
Class                 Endpoints  func, SS        func, FF        shift, SS       shift, FF
====================  =========  ==============  ==============  ==============  ==============
scan hop              13,233     0 / +9.29       0 / +6.66       0 / +9.29       0 / +6.66
spine to partition    1,048      0 / +140.57     0 / +53.29      0 / +140.57     0 / +53.29
partition to spine    3,096      0 / +45.99      0 / +17.90      0 / +45.99      0 / +17.90
port                  2,648      0 / +33.02      0 / +4.57       0 / +33.02      0 / +4.57
inside                6,650      0 / +32.79      0 / +10.49      0 / +32.79      0 / +10.49
====================  =========  ==============  ==============  ==============  ==============

The worst slacks are sign-off's: +9.29 ps at SS (``scan_in[9]`` to the ``SI`` pin of
``u_merge_2.gen_entry[2].data_q[125]``) and +4.57 ps at FF (``rin2_valid`` to
``u_south_input_2.beat_valid``). The next at SS is a scan hop inside ``u_dispatcher_0``'s row
table at +28.06 ps. At FF the ten worst endpoints lie between +4.57 and +8.44 ps, ports and
scan hops, among them the scan hop from ``u_status_crossing`` into ``u_config_crossing``
(+6.66 ps).

The same target on the routed top before its ECO (``top-route-5``, base/6_final.odb with
the flow's extraction base/6_final.spef, which the ECO reads), in ``func`` only (summaries in
build/records/hold_classes_top_route_5), finds one miss: the scan hop from
``u_north_output_0.rout_data[169]`` to the ``SI`` pin of ``u_merge_2.gen_entry[3].data_q[5]``,
-6.15 ps at FF, with its capture group clocked 20.4 ps after its launch group. At SS the same hop keeps +11.11 ps and the worst endpoint +9.58 ps.
The ECO, which times both corners in one session, read -4.75 ps on this hop and repaired it
without a new buffer.

Hold buffers
------------

``top-eco-9`` holds 4,108 hold buffers, 402.6 of 8,481.6 um2 of cells (4.75%), against
6,167 (6.77%) in ``top-route-4`` and 11,492 (9.43%) in ``top-route-3``. ``top-error-11`` and
``top-error-8`` hold the same 4,108 buffers, 402.6 of 8,483.8 um2 (4.75%), since the ECO
repaired nothing. By class, in every session of ``top-eco-9`` and in both SS sessions of
``top-error-8`` (``top-error-11`` counts 1,531 buffers in several classes, 1,400 of them
port and inside, in each session; its per-class table was not written out here):

====================  =======  ==========  =======  =======  ==========  =======
Class                 Buffers  Area (um2)  Share    Alone    Area (um2)  Share
====================  =======  ==========  =======  =======  ==========  =======
scan hop              1,449    139.7       1.65%    1,386    133.4       1.57%
spine to partition    69       7.0         0.08%    0        0.0         0.00%
partition to spine    36       2.6         0.03%    36       2.6         0.03%
port                  1,499    148.4       1.75%    89       9.1         0.11%
inside                2,595    257.3       3.03%    1,066    105.9       1.25%
no hold check         1        0.1         0.00%    0        0.0         0.00%
====================  =======  ==========  =======  =======  ==========  =======

1,531 buffers feed several classes, 1,400 of them both port and inside endpoints (the row
inputs, whose nets feed a skid register and, through a mux, a beat register). In the FF
sessions of ``top-error-8`` two of those buffers feed port endpoints alone, since an
endpoint's class follows its worst path in each session. The two were not named. That
session counts 1,529 buffers in several classes, 2,593 inside (257.1 um2) and 91 port alone
(9.3 um2). The drivers ahead of the buffers are 2,599 registers, 1,253 ports, 220 logic
cells and 36 partitions. The partitions' outputs now take 36 buffers where ``top-route-3``
took 2,053. This is consistent with the corrected views, whose clock-to-output arcs and
clock latency are longer, though the two repairs were not compared path by path.

Partition clock latency
-----------------------

The timer keeps a partition's own clock latency inside its view's arcs, so the script adds
the midway of the view's early and late clock-tree paths to the clock pin's arrival when it
lists a partition's clock group. The release-1 views are the ones read in the runs of
``top-eco-9``, ``top-error-3``, ``top-error-8`` and ``top-error-11``, and all four give
these figures.

=========================================  ============  ============
View                                       SS            FF
=========================================  ============  ============
release-1, with the wire parasitics        243.6 ps      146.1 ps
                                           (210.9 to     (127.0 to
                                           276.3)        165.2)
``partition-route-2``, without them        182.0 ps      104.7 ps
=========================================  ============  ============

The flow pads the spine to a partition latency of 240 ps at SS (``TOP_PARTITION_LATENCY_PS``),
and the target checks measure 239.7 ps as the mean over the routed partition's registers. The
corrected view agrees with both to within 4 ps, so the 58 ps by which the earlier view
understated the partition's latency, and with it the partition-to-spine skews of the earlier
worst lists, is gone.

Superseded: ``top-route-3``
---------------------------

The figures below were read on the reference copies of ``top-route-3`` with the views of
``partition-route-2``, which were written without wire parasitics, and with the SDC read
before the SPEF. They are superseded by the table above and are kept only because they show
where repair was needed before the tree was balanced (func; endpoints below 0 / worst ps).

====================  ==========================  ==================  ==================
Class                 Balanced tree, SS           Routed, SS          Routed, FF
                      (placement estimate)        (extraction)        (extraction)
====================  ==========================  ==================  ==================
scan hop              15 / -26.8                  1 / -17.0           2 / -11.0
spine to partition    0 / +142.4                  0 / +118.3          0 / +63.5
partition to spine    1,432 / -27.9               0 / +26.1           0 / +13.0
port                  1,028 / -54.6               0 / +42.6           0 / +2.9
inside                719 / -40.2                 0 / +29.8           0 / +6.0
====================  ==========================  ==================  ==================

Earlier run: ``top-error-3``
----------------------------

``top-error-3`` is an earlier run of the ECO whose sign-off failed on shorts in the ECO's
window (routing, LVS and DRC), so its top must not be used. The same target ran on it with
its own sign-off extraction (summaries in build/records/hold_classes_11, 168 s in all). Its
table is kept for comparison only. Its worst slacks lie within 0.3 ps of ``top-eco-9``'s,
where the port-launched paths of ``top-error-8`` read 1.0 to 1.4 ps less.

====================  =========  ==============  ==============  ==============  ==============
Class                 Endpoints  func, SS        func, FF        shift, SS       shift, FF
====================  =========  ==============  ==============  ==============  ==============
scan hop              13,235     0 / +9.28       0 / +6.67       0 / +9.28       0 / +6.67
spine to partition    1,048      0 / +140.56     0 / +53.29      0 / +140.56     0 / +53.29
partition to spine    3,096      0 / +45.99      0 / +17.90      0 / +45.99      0 / +17.90
port                  2,648      0 / +33.00      0 / +4.65       0 / +33.00      0 / +4.65
inside                6,653      0 / +32.50      0 / +10.34      0 / +32.50      0 / +10.34
====================  =========  ==============  ==============  ==============  ==============

What was not checked
--------------------

* The TT corner was not run, nor ``shift`` on ``top-route-5``, nor the partition on its
  own.
* On ``top-error-8`` and ``top-error-11`` the new endpoints other than the two scan hops
  were not named, and the ECO's own hold paths are not among the ten worst of any session,
  so their slack is not given here.
* The shift of the ``core_clk`` port-launched hold paths of ``top-error-8`` by 1.36 ps (SS)
  and 1.01 ps (FF) against ``top-eco-9`` went with another choice of reference registers;
  on ``top-error-11`` the references and the slacks are release 1.0's again. Why the
  reference moved in ``top-error-8`` was not traced.
* The partition-to-spine class reads +45.99 ps at SS and +17.90 ps at FF through the views,
  where the flat timing of ``top-error-8`` and ``top-error-11`` with the partition gives +30.6 and +8.9 ps on
  those crossings (build/eco/flat, as for release-1 in the document Partition budgets).
  Through the views these crossings read about 15 ps (SS) and 9 ps (FF) better for hold
  than flat. The cause was not traced.
* A buffer ahead of logic counts every endpoint of the logic's fanout cone (1,734 buffers
  here), and the report does not decide which class a shared buffer was inserted for.
