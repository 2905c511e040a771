Partition timing views without wire parasitics (design review C9)
===================================================================

What was found
--------------

The partition's timing views are written by flow/scripts/write_views.tcl, one corner per
session. For a routed database it ran ``extract_parasitics`` and then
``write_timing_model``. ``extract_parasitics`` keeps the extraction in the database and
does not annotate the timer: a session with the same steps on ``partition-route-2``'s
6_final.odb, followed by ``report_parasitic_annotation``, reports 54,893 unannotated
drivers. Every view of ``partition-route-2`` was therefore written with pin loads only and
no wire delay. It came to light while reconciling two figures that disagreed: the views'
clock-tree paths of 162 to 202 ps at SS against the partition's mean register latency of
239.7 ps in its target check (which reads the SPEF).

The views are now written from the extraction read back as SPEF (the same steps as the
flow's final report), and the script fails when a driver that has a load and is not held
constant has no parasitics: 877 drivers stay unannotated, all without a load.
``make views-bad`` writes the WC view with the SPEF left unread and sees the check fail on
53,759 drivers. The view source that decides when views are written again now includes
the script and the partition's constraints.

The views before and after
--------------------------

First entry of each table (smallest slew and load), in ps, for ``partition-route-2``:

.. list-table::
   :header-rows: 1

   * - Pin, arc
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``upd_valid``, clock to output
     - 281.1
     - 431.9
     - 157.4
     - 239.7
   * - ``upd_data[0]``, clock to output
     - 279.5
     - 345.1
     - 151.6
     - 196.9
   * - ``row_ready``, clock to output
     - 283.1
     - 398.9
     - 158.5
     - 224.5
   * - ``row_data[0]``, hold
     - 90.5
     - 122.0
     - 60.2
     - 87.7
   * - ``row_data[0]``, setup
     - -63.1
     - -90.3
     - -46.5
     - -72.3
   * - ``row_valid``, hold
     - 87.8
     - 112.0
     - 58.8
     - 84.4

The old views put the partition's outputs 65 to 150 ps early at SS, which the top's setup
repair took as margin, and its inputs' hold requirement about 25 ps low, which hid hold
at the spine-to-partition crossings.

What it changed
---------------

- Flat timing reads the netlists and SPEF of both levels and no view, so its result on
  ``top-eco-8`` (crossings at least +138.4 ps setup at SS and +34.6 ps hold at FF) stands.
- The whole sign-off of ``top-eco-8`` run again with the corrected views: SIGNOFF PASS, 30
  passed; worst setup +0.0090 ns at SS and hold +0.0053 ns at FF, the same paths as
  before, inside the top. The crossing paths left the ten worst hold paths at SS and FF
  (with the old views they stood at +16.2 ps at SS and +6.5 ps at FF).
- The top was built against the old views. It is built again from synthesis against the
  corrected views (runs/release.rst).
- The earlier records that quote the views' latency (runs/hold_classes.rst) were not read
  again.
