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

Next
----

* Stitch the spine's scan chains within clock groups, or order them by clock arrival, so
  that shift paths do not cross gated trees with different latencies.
* Pad to a target under the insertion limit and shorten the latest gated trees, which
  hold up to 193 registers on one gate.
* Find what blocks access to ``row_data[100]`` of the south partitions.
* The four-state reset simulation could not compile the netlist of ``top-cts-5``: the
  padding script named each pad's net as its instance, which Icarus refuses. The script now
  gives the nets a suffix.
