Release 1.1 run (``release-1.1b``)
==================================

``release-1.1b`` is ``make signoff`` at commit 4eb46e6 in a fresh clone of the repository,
with build/ a link to a new, empty folder and 8 threads for the flow, followed by
``signoff run signoff/NAME.toml --release`` on the partition, on the ECO's top and on the
top of release 1.0, each with its own --out, and ``make handoff-eco``. Commit 4eb46e6 is the
first release run's commit (eed2abf, run ``release-1.1``, runs/release11.rst) with the ECO's
routing and resizing fixed (doc/design_review.rst, F6). The commits after it change
documents, records and targets that report on the databases (``make eco-ports``,
``make eco-pictures``, ``make eco-pin-map``, the proofs of ``make test-proofs``), and no
input of the build. Release 1.1 is signed off at commit 4eb46e6 (tag v1.1) by this run.

How it ran
----------

- ``make signoff`` began at 21:49 UTC. It built the partition from RTL to GDS with its
  views in 60 minutes and ran the partition's steps while it built the top of release 1.0
  from synthesis (``top-route-5``) and its ECO (``top-eco-9``), which were done at 01:54.
  The ERROR response ECO (``eco-top``) was done at 02:00. The 1.0 top's steps and the
  ECO's steps then ran side by side, each sign-off run on 7 cores. Every step of the
  partition and of the 1.0 top passed but the 1.0 top's ``--record`` sign-off
  (``signoff-top``), which the kernel killed (below). The ECO's ``--record`` sign-off passed
  (SIGNOFF PASS, 30 passed) at 02:41,
  and the project's scripts on the ECO's top passed (``eco-checks``: target checks, flat
  timing with the budgets of release 1.1 at SS and FF in both modes, scan shift through 12
  chains and 47,207 scan flops, four-state reset). ``make signoff`` ended after 5 h 02 min,
  26.3 GB at most, with ``signoff: failed: signoff-top``.

  .. code-block:: text

     SIGNOFF PASS update_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS row_updater_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
     eco-checks: every step passed
     signoff: failed: signoff-top
     Elapsed (wall clock) time (h:mm:ss or m:ss): 5:01:33

- The ``--release`` runs were started as soon as their databases were final, beside the
  ``--record`` runs, on 4 cores each: the partition's at 22:55, the 1.0 top's at 01:55 and
  the ECO's at 02:00. The partition's passed (SIGNOFF PASS, 29 passed). With two
  ``--release`` runs beside the two ``--record`` runs of the tops and the flat timing, the
  machine ran out of memory at about 02:05, and the kernel killed the 1.0 top's
  ``--record`` run (``signoff-top``, after its rtl check) and one OpenROAD session. Both
  tops' ``--release`` runs were then stopped, so that the steps of ``make signoff`` could
  end. They are not on record.
- The steps left were run on the same build folder and clone the next day, after no other
  change to either. ``make signoff-top`` (the 1.0 top's ``--record`` sign-off, 7 cores) and
  the ECO's ``--release`` run (7 cores) ran side by side from 03:22 UTC, with no other run
  on the machine; together they took up to 42.7 GB of the machine's 47. The first passed at
  04:04 (SIGNOFF PASS, 29 passed), the second at 04:02 (SIGNOFF PASS, 31 passed). The 1.0
  top's ``--release`` run (7 cores) and ``make handoff-eco`` then ran side by side from
  04:04: the hand-off took 3 min 40 s and the sign-off ended at 04:47 (SIGNOFF PASS, 30 passed).

  .. code-block:: text

     SIGNOFF PASS row_updater: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     SIGNOFF PASS row_updater_eco: 31 passed; not applicable: antenna, rebuilt, faults
     SIGNOFF PASS row_updater: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     handoff: every file matches the sign-off records

The same design as the development runs
---------------------------------------

The flow runs at a fixed thread count, so the release run rebuilt the design of the
development runs exactly. Files that carry no date or path were compared by SHA-256 with
those of the development build folder, which holds release-1's partition and top and the
ECO's run ``top-error-11``:

.. list-table::
   :header-rows: 1

   * - File
     - Release run against the development build
   * - partition ``6_final.def``, ``6_final.v``
     - equal (release-1's partition)
   * - partition views ``update_partition_{WC,TC,BC}.lib``, ``update_partition.lef``
     - equal (release-1's views)
   * - routed top ``top-route-5`` ``6_final.def``, ``6_final.v``
     - equal
   * - top of release 1.0 (``top-eco-9``) ``6_final.def``, ``6_final.v``
     - equal (release-1's top)
   * - ECO's cone (``cone.txt``) and its 56 touched nets
     - equal to ``top-error-11``'s
   * - ECO's top (variant ``ahb_error``) ``6_final.def``, ``6_final.v``
     - equal to ``top-error-11``'s

The ECO's timing before repair reads as in ``top-error-11`` (setup +35.0421 ps, hold
+0.5177 ps on the flow's extraction, nothing to repair). The GDS files differ in bytes: a
comparison record by record of the ECO's GDS finds the same 15,826,037 records, and only
the library header and the 248 structure headers differ, which hold the write date.
The ECO's ``--record`` sign-off gives the same 99 figures as that of ``top-error-11`` but the
bench's run time, and the partition's the same 86 figures as in ``release-1.1`` but the
bench's run time.

The partition
-------------

Sign-off with the budgets of release 1.1: ``--record`` SIGNOFF PASS (28 passed), and
``--release`` SIGNOFF PASS (29 passed). Setup +36.8 / +120.0 / +145.7 ps at SS / TT / FF,
hold +20.6 / +15.0 / +6.8 ps, as in release-1.1.

The ECO's top
-------------

The ECO's top is the layout of ``top-error-11``; runs/top_error.rst gives its figures and
its development sign-off (SIGNOFF PASS, 30 passed). In this run its ``--record`` sign-off
passed (SIGNOFF PASS, 30 passed; 2,406 s for its slowest check, drc), and so did its
``--release`` run (SIGNOFF PASS, 31 passed, the record check comparing its 17 figures with
runs/signoff.csv; 2,394 s for drc): setup +34.9 / +189.0 / +266.3 ps at SS / TT / FF, hold
+9.3 / +7.9 / +4.6 ps, worst slew 0.274 ns, IR drop 1.19% / 1.03%, 20 cells added, 1
removed, 2 resized, none moved, 55 nets rerouted, mutants 27 of 30 and 20 of 20, gate-level
runs 24 of 24. Its ``--release`` report gives the same 99 figures as the development
sign-off of ``top-error-11`` but the bench's run time.

The check lines of its ``--release`` run, each with the time at which it ended:

.. code-block:: text

     N/A   rebuilt      no [[rebuilt]] view is listed
     PASS  lock         1 of 1 items passed, 0 s
     N/A   antenna      the kit has no antenna rules
     PASS  placement    4 of 4 items passed, 32 s
     PASS  size         2 of 2 items passed, 43 s
     PASS  grid         7 of 7 items passed, 55 s
     PASS  structure    7 of 7 items passed, 72 s
     PASS  macros       7 of 7 items passed, 146 s
     PASS  design       14 of 14 items passed, 146 s
     PASS  crossings    10 of 10 items passed, 156 s
     PASS  parasitics   3 of 3 items passed, 162 s
     PASS  electrical   13 of 13 items passed, 164 s
     PASS  frozen       5 of 5 items passed, 168 s
     PASS  equiv        6 of 6 items passed, 174 s
     PASS  corners      11 of 11 items passed, 182 s
     PASS  slack        36 of 36 items passed, 182 s
     PASS  bench        16 of 16 items passed, 224 s
     PASS  coverage     9 of 9 items passed, 478 s
     PASS  power        4 of 4 items passed, 524 s
     PASS  lvs          7 of 7 items passed, 700 s
     PASS  rtl          6 of 6 items passed, 721 s
     PASS  routing      6 of 6 items passed, 812 s
     PASS  ir           2 of 2 items passed, 861 s
     PASS  gatesim      24 of 24 items passed, 898 s
     PASS  exceptions   3 of 3 items passed, 1113 s
     PASS  clocks       16 of 16 items passed, 1113 s
     PASS  constrained  19 of 19 items passed, 1113 s
     PASS  sdc          21 of 21 items passed, 1115 s
     PASS  mutants      11 of 11 items passed, 1372 s
     PASS  drc          3 of 3 items passed, 2394 s
     PASS  levels       1 of 1 items passed, 0 s
     PASS  goals        7 of 7 items passed, 0 s
     N/A   faults       no [[fault]] is listed for this run
     PASS  record       17 of 17 items passed, 0 s

The top of release 1.0
----------------------

``top-eco-9`` was rebuilt equal to release-1's by DEF and netlist. Its ``--record`` sign-off
(``make signoff-top``) passed (SIGNOFF PASS, 29 passed; 2,550 s for drc), and so did its
``--release`` run (SIGNOFF PASS, 30 passed, the record check comparing its 17 figures with runs/signoff.csv; 2,521 s for drc). Both give release 1.0's figures: setup +27.6 ps at SS
(``ahb_hrdata[9]``), hold +4.6 ps at FF, mutants 29 of 30 and 19 of 20, gate-level runs 22
of 22; the ``--record`` report gives the same 94 figures as the development sign-off of
``top-eco-9`` but the bench's run time. The project's scripts on it passed in
``make signoff``: target checks and their planted faults, flat timing in both modes at SS
and FF and its planted fault, scan shift and four-state reset.

Pictures
--------

The ECO's top equals ``top-error-11`` by DEF, so its pictures show the release's top
(``make eco-pictures``).

.. figure:: images/release11b_top.png

   The top of release 1.1 (``top-error-11``): partitions, the spine's cells and the H-tree's
   wires, with the ECO's cells at the register slave.

.. figure:: images/eco_slave_after.png

   The register slave's window after the ECO, its new and resized cells marked
   (``top-error-11``); images/eco_slave_before.png shows the same window in ``top-eco-9``.

Hand-off
--------

``make handoff-eco`` wrote the views of release 1.1 under build/handoff_1.1: both levels'
database, DEF, GDS, netlists, SPEF at three corners and constraints, the partition's LEF and
Liberty views, and the flat timing, 27 files in MANIFEST.csv. It compared 14 of them with
the files that the ``--record`` sign-off runs of the partition and of the ECO's top read, and
every one matches.
