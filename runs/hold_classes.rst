Hold endpoints and hold buffers by class
========================================

Both levels meet hold with buffers that ``repair_timing`` inserts and names ``hold<N>``.
flow/scripts/report_hold_classes.tcl sorts every hold endpoint of a database, at either
level, by the class of its worst hold path, and every hold buffer by the classes of the
endpoints that it feeds. This record gives its figures for the reference copies of run
``top-route-3``.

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

The script runs in the level's ORFS environment through ORFS's ``run`` target, like the
project's other scripts, with one mode and one corner a session. The mode's constraints
are ``constraints/<level>.<mode>.sdc``, read with ``clock_tree_built`` set on any database
from the clock tree on.

====================  ===================================================================
Setting               Value
====================  ===================================================================
``HOLD_ODB``          the database
``HOLD_MODE``         ``func`` or ``shift``
``HOLD_CORNER``       ``WC`` (SS libraries) or ``BC`` (FF libraries)
``HOLD_PARASITICS``   a SPEF file, ``placement`` or ``global_route``
``HOLD_MARGIN_PS``    the margin in ps below which an endpoint counts (default 0)
``HOLD_SUMMARY``      the summary file to write
====================  ===================================================================

``placement`` sources the platform's setRC.tcl, sets ``set_wire_rc -clock -layer M5`` as
the flow does for clocks, and estimates from placement. ``global_route`` estimates from the
routes that the router restores from the guides saved in the database, and stops if there
are none. A missing SPEF file stops the run too, and so does a net with a load but no
parasitics. Each stop was seen once: a SPEF path that does not exist, ``global_route`` on
4_1_cts_balanced.odb, which holds no guides, and SS.spef without its first ``D_NET``.

To report the routed top in functional mode at SS, you run from the repository's root:

.. code-block:: shell

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/row_updater/config.mk PROJECT_ROOT=$PWD \
     WORK_HOME=$PWD/build/flow/holdclass/row_updater NUM_CORES=2 run \
     RUN_SCRIPT=$PWD/flow/scripts/report_hold_classes.tcl RUN_LOG_NAME_STEM=hold_6_final_func_WC \
     HOLD_ODB=/var/cache/row_updater/ref/top-route-3/6_final.odb HOLD_MODE=func HOLD_CORNER=WC \
     HOLD_PARASITICS=/var/cache/row_updater/ref/top-route-3/SS.spef \
     HOLD_SUMMARY=$PWD/build/flow/holdclass/top-route-3/6_final_func_WC.txt

For the partition, use flow/update_partition/config.mk and a ``WORK_HOME`` of
build/flow/holdclass/update_partition. The summary holds the endpoints of each class with
the count below the margin and the worst slack, the 10 worst endpoints, and the hold
buffers by class.

The worst endpoints list the clock group at each end (the partition, the clock gate, the
spine's local tree or the port) and the rising clock arrival at the register, midway
between early and late. A partition's arrival is its clock pin's plus the midway of its
view's early and late clock-tree paths, 182.0 ps at SS and 104.7 ps at FF for the views of
``partition-route-2``, since the timer keeps the partition's own latency inside the view's
arcs. Skew is the capture arrival less the launch arrival.

A hold buffer is traced forward through buffers and inverters to its endpoints. Where its
net reaches other logic, the endpoints of that cell's fanout cone count. A buffer that feeds
several classes counts under each, and the "alone" columns count the buffers that feed one
class only. The summary also names the kind of driver ahead of each buffer (register, port,
partition or logic). The cell area leaves out macros, partitions, taps, fill and decaps, as
the target checks do.

A session takes 23 to 31 s on the balanced-tree database, 46 to 58 s on the global-route
one and 53 to 68 s on the routed one, with 2 threads and at most 1.35 GB. The twelve sessions
of ``top-route-3`` ran two at a time in 4 min 17 s to 4 min 51 s.

Databases of ``top-route-3``
----------------------------

=========================  ===================================  ==========================================
Database                   Stage                                Parasitics
=========================  ===================================  ==========================================
4_1_cts_balanced.odb       tree balanced, before any repair     placement estimate
5_1_grt.odb                after the global-route repair        global-route estimate (57,287 of 57,297
                                                                signal nets with guides)
6_final.odb                routed                               SS.spef at SS, FF.spef at FF
=========================  ===================================  ==========================================

The databases are the reference copies in /var/cache/row_updater/ref/top-route-3/ with the
partition's views of ``partition-route-2``. SS.spef, FF.spef and TT.spef are one file (the
same checksum): sign-off has one set of extraction rules for ASAP7, so the corners differ in
their libraries only. In every session each driver with a load was annotated (1,152
drivers have no load: clock-tree dummy loads, tie cells and unused inputs). The top has no
macro of its own, so the macro input class is empty there.

Endpoints by class
------------------

Each cell gives the endpoints below a margin of 0 and the worst slack in ps. The endpoint
count is that of ``func`` at SS. In ``shift`` the port class also holds the ``SE`` pins,
which ``scan_en`` reaches (about 16,000 endpoints).

4_1_cts_balanced.odb, placement estimate:

====================  =========  ==============  ==============  ==============  ==============
Class                 Endpoints  func, SS        func, FF        shift, SS       shift, FF
====================  =========  ==============  ==============  ==============  ==============
scan hop              13,233     15 / -26.8      49 / -31.9      15 / -26.8      49 / -31.9
spine to partition    1,048      0 / +142.4      0 / +68.5       0 / +142.4      0 / +68.5
partition to spine    3,125      1,432 / -27.9   2,137 / -24.8   1,432 / -27.9   2,137 / -24.8
port                  3,427      1,028 / -54.6   1,943 / -39.3   1,028 / -54.6   1,943 / -39.3
inside                5,842      719 / -40.2     786 / -35.1     719 / -40.2     786 / -35.1
====================  =========  ==============  ==============  ==============  ==============

5_1_grt.odb, global-route estimate:

====================  =========  ==============  ==============  ==============  ==============
Class                 Endpoints  func, SS        func, FF        shift, SS       shift, FF
====================  =========  ==============  ==============  ==============  ==============
scan hop              13,233     0 / +30.0       0 / +10.0       0 / +30.0       0 / +10.0
spine to partition    1,048      0 / +152.6      0 / +71.2       0 / +152.6      0 / +71.2
partition to spine    3,130      0 / +10.5       0 / +4.0        0 / +10.5       0 / +4.0
port                  2,465      0 / +44.1       0 / +16.1       0 / +44.1       0 / +16.1
inside                6,799      0 / +29.3       0 / +10.0       0 / +29.3       0 / +10.0
====================  =========  ==============  ==============  ==============  ==============

6_final.odb, sign-off's extraction:

====================  =========  ==============  ==============  ==============  ==============
Class                 Endpoints  func, SS        func, FF        shift, SS       shift, FF
====================  =========  ==============  ==============  ==============  ==============
scan hop              13,233     1 / -17.0       2 / -11.0       1 / -17.0       2 / -11.0
spine to partition    1,048      0 / +118.3      0 / +63.5       0 / +118.3      0 / +63.5
partition to spine    3,124      0 / +26.1       0 / +13.0       0 / +26.1       0 / +13.0
port                  2,549      0 / +42.6       0 / +2.9        0 / +28.1       0 / +2.9
inside                6,721      0 / +29.8       0 / +6.0        0 / +29.8       0 / +6.0
====================  =========  ==============  ==============  ==============  ==============

The routed figures agree with sign-off's: -17.04 ps at SS on one endpoint and -11.03 ps at
FF on two.

Worst endpoints after routing
-----------------------------

The three misses of 6_final.odb, the same in ``func`` and ``shift``:

.. code-block:: text

   Slack  Start                                        End
  -17.04  u_north_output_0.rout_data[169]$_DFF_P_/QN   u_merge_2.gen_entry[3].data_q[5]$_DFF_P_/SI     (SS)
  -11.03  u_north_output_0.rout_data[169]$_DFF_P_/QN   u_merge_2.gen_entry[3].data_q[5]$_DFF_P_/SI     (FF)
   -6.90  u_north_output_2.rout_data[55]$_DFF_P_/QN    u_config_crossing.set0_q[406]$_DFF_P_/SI        (FF)

=================================================  =========  =========  ==========  ==========
Groups joined (launch to capture)                  Launch     Capture    Skew, SS    Skew, FF
=================================================  =========  =========  ==========  ==========
``u_north_output_0.u_out_clock_gate`` to           403.7 ps   456.9 ps   53.2 ps     29.1 ps
``u_merge_2.gen_entry[3].u_entry_clock_gate``
``u_north_output_2.u_out_clock_gate`` to           425.9 ps   453.1 ps   27.2 ps     19.2 ps
``u_config_crossing.u_set0_clock_gate``
=================================================  =========  =========  ==========  ==========

Arrivals are at SS. After these, the next endpoints at SS are scan hops and partition-to-spine
paths from +14.7 ps on, and at FF port paths (``rin<c>_data`` to the skid registers of
``u_south_input_<c>``) from +2.9 ps on.

Hold buffers
------------

5_1_grt.odb and 6_final.odb hold the same 11,492 hold buffers, 837.8 of 8,884.6 um2 of
cells (9.43%); 4_1_cts_balanced.odb holds none. By class, at SS in ``func`` on 6_final.odb:

====================  =======  ==========  =======  =======  ==========  =======
Class                 Buffers  Area (um2)  Share    Alone    Area (um2)  Share
====================  =======  ==========  =======  =======  ==========  =======
scan hop              1,375    100.2       1.13%    1,304    95.1        1.07%
spine to partition    29       2.1         0.02%    0        0.0         0.00%
partition to spine    2,053    149.7       1.68%    2,049    149.4       1.68%
port                  5,307    386.9       4.35%    27       2.0         0.02%
inside                8,110    591.2       6.65%    2,754    200.8       2.26%
no hold check         1        0.1         0.00%    0        0.0         0.00%
====================  =======  ==========  =======  =======  ==========  =======

5,358 buffers feed several classes, 5,255 of them both port and inside endpoints. The
drivers ahead of the buffers are 4,736 ports, 4,553 registers, 2,050 partitions and 153
logic cells. The other sessions differ by at most 80 buffers in the port and inside rows.

What the classes show
---------------------

Two boundaries need most of the buffers. 4,736 buffers (41%) stand behind the row inputs
``rin<c>_data``, ``rin<c>_head`` and ``rin<c>_valid``, whose nets feed both the skid
registers of ``u_south_input_<c>`` (port class) and, through a mux, its beat registers
(inside class). Before repair these were the worst paths, -54.6 ps at SS on 1,028
endpoints: the inputs' hold budget is an input delay of 0 from the mean clock arrival, and
the skid registers are clocked at 467 ps at SS. 2,050 buffers (18%) stand behind the
partitions' outputs. Partition to spine was the class with the most endpoints below 0 before
repair (1,432 at SS, 2,137 at FF), and after the global-route repair it is the tightest
class (+4.0 ps at FF on ``u_partition_2/upd_data[93]`` to ``u_merge_2.gen_entry[2]``).
Scan hops take 1,304 buffers of their own and the inside paths 2,754. Spine to partition
has no buffer of its own, and its worst path keeps +142 ps before repair.

After routing, the only misses are scan hops that leave a north output stage's gated group
for a group that is clocked later: 53.2 ps of skew at SS from ``u_north_output_0``'s
``out_clk`` to ``u_merge_2.gen_entry[3]``, whose path runs from ``QN`` through one
``BUFx3`` (``place5704``) to ``SI``.
``report_checks -path_delay min -to`` its ``SI`` pin on 5_1_grt.odb with the global-route
estimate, and on 6_final.odb with SS.spef, gives:

================================================  ==================  =============
At SS                                             Global-route est.   Extraction
================================================  ==================  =============
launch clock at ``CLK`` (early)                   428.9 ps            371.0 ps
capture clock at ``CLK`` (late)                   523.8 ps            492.3 ps
data path, ``CLK`` to ``SI``                      135.7 ps            110.6 ps
load of ``place5704``'s net                       129.3 fF            72.3 fF
slack                                             +37.3 ps            -17.0 ps
================================================  ==================  =============

The estimate both overstated this long scan net and read the north output group's clock
26 ps later, relative to the capture group, than the extraction does. The repair after
global routing saw this hop with 37.3 ps in hand at SS, so it is left to a repair on the
extraction (the top's ECO) or to a larger margin after global routing.

The partition-to-spine skews in the worst lists of 5_1_grt.odb and 6_final.odb (46 to
81 ps at SS) rest on the view's clock-tree paths (182.0 ps midway at SS). The flow pads the
spine to a partition latency of 240 ps (``TOP_PARTITION_LATENCY_PS``), measured on the
routed partition, and with that figure those skews would read about 58 ps less.

What was not checked
--------------------

* The TT corner was not run.
* At the partition level the script ran once, on the routed partition of
  ``partition-route-2`` in ``func`` at FF with its flow SPEF, as a check of the macro input
  class: worst +6.80 ps on a macro input, 4,374 hold buffers at 4.12% of cell area, which
  agree with the README's figures for that run. No other partition figures are recorded here.
* A buffer ahead of logic counts every endpoint of the logic's fanout cone, and the report
  does not decide which class a shared buffer was inserted for.
* The partition's own clock latency in the skews comes from its view. Its view gives 162 to
  202 ps at SS where the flow's setting takes 240 ps. The views of ``partition-route-2``
  were written without wire parasitics (design review C9), which accounts for the
  difference; the figures above were not read again with the corrected views.

Run ``top-route-4``
-------------------

The same report on ``top-route-4`` (func, SS unless named), before any repair
(4_1_cts_balanced.odb, placement parasitics) and routed (6_final.odb with the flow's
extraction, which equals sign-off's):

==================  ==========================  =========================  =========================
Class               Tree, below 0 (worst ps)    Routed SS, below 0 (ps)    Routed FF, below 0 (ps)
==================  ==========================  =========================  =========================
scan hop            18 (-32.6)                  1 (-16.7)                  1 (-11.2)
spine to partition  0 (+140.4)                  0 (+131.0)                 0 (+67.2)
partition to spine  1,678 (-36.5)               0 (+17.4)                  0 (+5.5)
port                1,028 (-56.9)               0 (+50.2)                  0 (+9.2)
inside              719 (-40.2)                 0 (+30.8)                  0 (+4.8)
==================  ==========================  =========================  =========================

The hold buffers of the routed top by the class that they feed alone: scan hop 1,365
(1.50% of cell area), partition to spine 1,282 (1.23%), port 634 (0.75%), inside 1,408
(1.61%), with 1,478 more that feed two classes or more (mostly inside and port, behind the
row inputs). In all 6,167 buffers, 587.3 um2 or 6.77% of the cell area, against 11,492 and
9.43% in ``top-route-3``: repair now takes the kit's HB*xp67 hold buffers, which give more
delay for their area than BUFx2. The one routed miss is the scan hop that missed in
``top-route-3``: its launch group (``u_north_output_0``'s output gate) is clocked 52.7 ps
before its capture group (``u_merge_2.gen_entry[3]``) once extracted.
