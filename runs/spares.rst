Spare cells of release 1.2 (``spares-partition-1``, ``spares-top-1``)
=====================================================================

``spares-partition-1`` is ``make spares-partition`` and ``make spares-views`` on the partition
of release 1.0 (run ``release-1``, the partition that release 1.1 also holds), and
``spares-top-1`` is ``make spares-top`` on the top of release 1.1 (run ``top-error-11``,
variant ``ahb_error``) with the partition of ``spares-partition-1``. Both ran in the
development build folder at 8 threads, with the scripts of the commit that this record
lands with. The plan, Spare cells, gives the kinds, grid and bound, and the stage's design.

Trials that set the stage
-------------------------

The stage's first form did not route. These trials, all on the partition but the last two,
set its placement rules and its routing, and none of their databases is kept.

* Spares placed by the legalizer around each point, with two sites of padding and every
  other cell locked, came within reach of the wires of 839 nets. The stage now places each
  cell itself, at the site of least cost.
* With every cell held clear of other wires over its whole M1 and M2 footprint, the flop
  found no room within 15 um of some points. A cost of 4 um for each displaced net then
  displaced 45 nets, and the routing of all 189 nets at once took the detailed router to
  40 GB, with 952 violations after its first pass and 462 after its second. It was stopped.
* A batch of 16 clusters with the same placement ended its fifth pass with 30 violations,
  shorts and end-of-line keep-outs on M2 where held wires ran over the spares' pins and
  where a pin abutted a flop's M2 obstruction. Its memory grew to 49 GB before the kernel
  stopped it. With two free sites on each side of a spare, one free M2 track over every
  pin and a cost of 8 um, the same batch routed with no violation in 319 s, at 13.7 GB,
  and its check found no new marker.
* At the top, a flop allowed 25 um from its point went 24.9 um away rather than displace
  three wires, and left cells 28.8 um from the nearest spare flop. The top's cells may now go
  12 um from their point, the partition's 18 um, since a flop in a channel between the
  macro columns found no room within 12 um.
* Every batch spends about two minutes on the pin access of every cell of the level, so
  batches of 12 clusters were made 24, each from one grid entry. The channel's row at the
  top was one grid entry of 11 points across the die instead of two rows of four, which
  also put three clusters in the middle of the spine. A batch of 24 clusters in the top's
  spine still took 25 minutes at 8 threads and two rounds. The whole spine as one batch at
  15 threads routed its first round in 597 s, but its second round reached 41 GB beside
  the partition's sign-off, and the kernel stopped it. The spine now goes in two batches of
  32 clusters at 12 threads.
* In route_touched's default marker mode, a new rule marker between two routed nets has no
  held net to release or guard, and the first batch of the partition came back with the
  same five markers in its second round. The stage now guards every new marker
  (``ROUTE_MARKERS=guard``).
