Top-level clock tree
====================

The core clock's H-tree (flow/scripts/top_htree.tcl) is built before the tree builder
runs, and the groups of registers below it are padded to one latency after it
(flow/scripts/top_post_cts.tcl). All runs use 8 threads and the partition's views of
``partition-route-1``, except where a run says otherwise.

``top-cts-1``: views of the placed partition
--------------------------------------------

The partition pins read a clock arrival of 3.2 ns. The placed partition's view gives its
clock pin the whole unbuffered clock net (2,610 fF), which the bars cannot drive. The top
now takes the views of the partition with its tree built. The run also stopped at
``ODB-0373`` (a pad on a net marked do-not-touch); the H-tree nets are no longer marked.

``top-cts-2``: H-tree and local trees
-------------------------------------

.. code-block:: text

   H-tree: root at (165.62, 3.16), centre at 150.16, branches at 73.74 and 226.57 um, bars 70.09 um long
   Clock tree: partition pins at 223.8, 223.4, 223.7, 223.3 ps, their registers at about 505.6 ps

The four tap arrivals at SS lie within 0.5 ps of each other. The run stopped in hold repair
after 9,590 buffers (``RSZ-0060``) at -0.221 ns. The tree builder balances each listed net
on its own, and the 97 gated nets of the spine hang on the local trees with no balancing
between them: before padding, the groups' mean arrivals ran from 323.5 to 582.2 ps.

``top-cts-3`` and ``top-cts-4``: padding each group
---------------------------------------------------

Every local tree's ungated registers, every clock gate's registers and the four partitions
(their pin arrival plus 282 ps inside) are now a group, padded in front of its root. In
``top-cts-3`` a nominal 18 ps a buffer overshot (buffers gave 24 to 27 ps) and the
partitions' pads were placed at the partitions' origins; it was stopped. ``top-cts-4``
counts 30 ps a buffer in the first round and each group's measured delay after it, and
places pads at the pin:

.. code-block:: text

   Clock tree: 75 groups, means 323.5 to 582.2 ps, target 582.2 ps
   Clock tree: round 1 padded 69 groups with 258 buffers; means 516.4 to 575.8 ps
   Clock tree: round 2 padded 67 groups with 113 buffers; means 559.9 to 592.7 ps

The group means now lie within 33 ps, under the 600 ps insertion limit. Hold repair still
found 14,081 endpoints, most of them scan inputs, and stopped at the buffer limit after
9,667 buffers with -0.091 ns left. A process of ``top-cts-3`` that had not been stopped with
its make wrote into the same log for part of this run; the figures above are this run's
own lines.

``top-cts-5``
-------------

``make top-grt FLOW_CORES=8 SKIP_PARTITION=1``. Hold repair may use up to 40% more
instances, and the stage completed with 18,203 hold buffers:

.. code-block:: text

   [INFO RSZ-0032] Inserted 18203 hold buffers.
   worst slack max -281.54
   worst slack min -91.13

The setup miss is a path that no repair can meet: with ``test_mode`` free in the flow,
``core_rst_n`` reaches ``rin<c>_ready`` through the reset synchronizer's test bypass, and
the reset's bound of one period, less the output budget of 0.445 ns and the reference
register's latency of about 0.58 ns, leaves under 0.1 ns. Sign-off holds ``test_mode`` at 0
in ``func``, where the path does not exist (an exception on it in the sign-off constraints
matched no path in the early check), and times it in ``shift`` at 10 ns. The flow's
constraints now leave its setup out. The hold misses left are on scan inputs whose chains run across groups.

The project's target script on this database (SS, placement parasitics):

.. code-block:: text

   FAIL hold_buffers: 18203 hold buffers, 1327.0 of 9296.8 um2 (14.27%), limit under 10%
   PASS slvt_share: 3070 of 63071 cells SLVT (4.87%), limit 25%
   FAIL insertion_delay_core_clk: mean 560.8 ps, max 644.7 ps over 45418 registers, limit 600 ps
   FAIL skew_core_clk: 140.7 ps (spine 11446 registers, 535.0 to 644.7 ps, partition pins at u_partition_0 301.1 ps, ... plus 203.8 to 275.3 ps inside), limit 100 ps
   PASS insertion_delay_fabric_clk: mean 356.3 ps, max 407.9 ps over 1791 registers, limit 600 ps
   FAIL skew_fabric_clk: 103.8 ps (1791 registers, 304.1 to 407.9 ps), limit 100 ps
   PASS tap_spread: 1.0 ps (u_partition_0 301.1, u_partition_1 300.4, u_partition_2 300.6, u_partition_3 300.1), limit 15 ps

The H-tree holds the four taps within 1 ps. Skew and insertion miss because the spine's
groups keep a spread of their own inside each gated tree, up to 645 ps, and the target of
the padding was the latest group's mean rather than a value below the insertion limit.

Global routing then stopped in the router's pin access for the partitions:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_partition_0/row_data[100] (update_partition).
   [ERROR DRT-0073] No access point for u_partition_2/row_data[100] (update_partition).

Every other partition pin has access. The partition's abstract covers its core on each
layer with one obstruction that reaches 0.024 um past the pin edge, and the cause at this
one pin of the two south partitions was not found in this run.

``top-cts-6``
-------------

``make top-grt FLOW_CORES=12 SKIP_PARTITION=1`` from synthesis, with the flow's exception
for the test-bypass path and the pad nets renamed (commit 4e9b1e0):

.. code-block:: text

   Clock tree: 75 groups, means 330.8 to 587.4 ps, target 587.4 ps
   Clock tree: round 1 padded 73 groups with 286 buffers; means 523.7 to 581.5 ps
   Clock tree: round 2 padded 74 groups with 104 buffers; means 571.9 to 599.8 ps
   [INFO RSZ-0032] Inserted 18864 hold buffers.
   worst slack max 5.85
   worst slack min -86.83

Setup is now met after the tree (+0.006 ns at SS with placement parasitics). Hold still
misses on scan paths across groups, and global routing stops at the same two pins
(DRT-0073 on ``row_data[100]`` of ``u_partition_0`` and ``u_partition_2``). The target script
was not run on this database.

``top-cts-7``
-------------

``make top-cts FLOW_CORES=6 SKIP_PARTITION=1`` from global placement (views of
``partition-route-1``, commit 8331ce1), with three changes:

* the scan flops are grouped by the clock gate that drives them and each group is stitched
  along its own serpentine (flow/scripts/scan_stitch.tcl), so that a shift path leaves a
  gated subtree only at a group's end;
* each clock gate is moved to the centre of its registers before the tree. In ``top-cts-6``
  the gate of ``u_dispatcher_1``'s row registers stood at y = 126 um with its registers
  between 17 and 137 um, and their arrivals spread from 576 to 661 ps;
* clock wires are estimated on M5, as in the partition, and not at the platform's default
  resistance, which is 2.7 times M5's.

.. code-block:: text

   Scan chains of core_clk: 11444 flops in 72 clock groups
   H-tree: 97 clock gates moved to the centres of their registers
   Clock tree: 75 groups, means 290.6 to 467.3 ps, target 467.3 ps
   Clock tree: round 3 padded 2 groups with 2 buffers; means 448.0 to 474.8 ps
   [INFO RSZ-0046] Found 6037 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8735 hold buffers.
   worst slack max 1.07
   worst slack min 5.00

The project's target script on this database (SS, placement parasitics at the platform's
clock-wire resistance):

.. code-block:: text

   PASS hold_buffers: 8735 hold buffers, 636.8 of 8470.5 um2 (7.52%), limit under 10%
   PASS slvt_share: 2938 of 52944 cells SLVT (5.55%), limit 25%
   PASS insertion_delay_core_clk: mean 487.9 ps, max 539.0 ps over 45418 registers, limit 600 ps
   FAIL skew_core_clk: 112.1 ps (spine 11446 registers, 495.1 to 539.0 ps, partition pins at u_partition_0 223.4 ps, ... plus 203.8 to 275.3 ps inside), limit 100 ps
   PASS insertion_delay_fabric_clk: mean 360.4 ps, max 396.1 ps over 1791 registers, limit 600 ps
   PASS skew_fabric_clk: 74.5 ps (1791 registers, 321.6 to 396.1 ps), limit 100 ps
   PASS tap_spread: 0.3 ps (u_partition_0 223.4, u_partition_1 223.2, u_partition_2 223.2, u_partition_3 223.1), limit 15 ps

Hold buffers fell from 18,864 to 8,735 and hold is met with the flow's margin. The spine's
registers now lie within 44 ps of each other. Skew over all levels misses because the
padding counted the partition's registers at 282 ps after its pin, the figure of the placed
partition, while the routed partition clocks them 255 ps after it on average: the spine was
padded about 27 ps too late. The top now takes 255 ps.

Pin access (DRT-0073)
---------------------

The missing access point was reproduced in a scratch session that places the partition's
abstract alone on the platform's tracks and runs ``pin_access``: it fails there at every
offset tried, so it comes from the abstract and not from the top. The router reports one
pin of each unique instance only, which is why it named the two south partitions (the
representatives of the R0 and MY instances) and ``row_data[100]`` (with that pin left
unconnected it names ``row_data[101]``). With the obstructions cut back to the outline the
same session found access for every pin. They reached 0.024 um past the outline because the
partition's clock pin was centred on the edge (flow/scripts/partition_pins.tcl); it now
lies inside it, and the abstract's obstructions end at the edge.

``top-grt-1``
-------------

``make top-grt FLOW_CORES=6 SKIP_PARTITION=1`` from synthesis, on views written from the
clock-tree database of ``partition-route-2`` (whose clock pin now lies inside the outline),
with the partition latency at 255 ps and the top's hold margin at 10 ps (commit 8331ce1 and
the change after it):

.. code-block:: text

   Clock tree: 75 groups, means 291.5 to 480.4 ps, target 480.4 ps
   Clock tree: round 1 padded 70 groups with 154 buffers; means 429.3 to 470.3 ps
   Clock tree: round 2 padded 71 groups with 120 buffers; means 463.6 to 516.9 ps
   [INFO RSZ-0032] Inserted 9414 hold buffers.
   [INFO GRT-0018] Total wirelength: 597383 um
   Total          4025579        879551           21.85%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 401 hold buffers.
   [INFO ANT-0002] Found 0 net violations.

Pin access now passes at every partition pin, and global routing ends with no overflow
(M3 the fullest layer at 37%). After global routing, the flow's report reads setup +0.5 ps,
no hold, slew or capacitance violation. The second round of padding overshot: a group whose
first pad had moved its mean by only 8 ps (other groups' pads load the nets above it) got
several more, and the group means spread over 53 ps. The padding now counts no buffer under
18 ps and rounds down after the first round.

Next
----

* Route the top on the views of the partition re-run (``partition-route-2``).
* The four-state reset simulation could not compile the netlist of ``top-cts-5``: the
  padding script named each pad's net as its instance, which Icarus refuses. The script now
  gives the nets a suffix.
