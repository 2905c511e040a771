Release 1.2 run (``release-1.2``)
=================================

``release-1.2`` is ``make release`` at commit 8795823 in a fresh clone of the repository,
with build/ a link to a new, empty folder, 8 threads for the flow and no other run on the
machine. Commit 8795823 has the build inputs of commit 1ddded3: ``git diff --stat 1ddded3
8795823`` lists README.md, doc/design_review.rst and four records under runs/, none of them
read by the build or by sign-off (runs/signoff.csv, which the record checks read, is
unchanged). ``make release`` is the chain of ``make signoff`` with ``--release`` at both levels
of release 1.2, then ``make handoff-spares`` (review finding G1). Release 1.2 is signed off at
commit 8795823 (tag v1.2) by this run.

It began at 19:25 UTC on 2026-12-27 and ended after 6 h 02 min 24 s, its largest process at 25.2 GB (``/usr/bin/time -v``) and at most 41.5 GB in use on the
machine (``free``, read every 30 s), with every step passed and none run again:

.. code-block:: text

   SIGNOFF PASS update_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS row_updater_spares: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every step passed
   handoff: 27 files in .../build/handoff_1.2/MANIFEST.csv
   handoff: every file matches the sign-off records
   release: release 1.2 built, signed off and handed off
   Elapsed (wall clock) time (h:mm:ss or m:ss): 6:02:24
   Maximum resident set size (kbytes): 26411840

How it ran
----------

Times are the dates of the stage results in the build folder.

- 19:25 to 20:22: the partition of release 1.0 from RTL to GDS (57 min).
- 20:22 to 21:35, beside the top's build at a lower priority: the partition's spares (placed,
  183 nets routed in three batches of 784, 1,061 and 745 s, finished at 21:15), its views,
  and its ``--release`` sign-off (21:17 to 21:35); then the partition's scripts.
- 20:22 to 22:11: the top of release 1.0 from synthesis to GDS; 22:11 to 23:33: the ECO of
  release 1.0, whose detailed route of every net took 1 h 08 min at 8 threads; 23:34 to
  23:52: the ERROR response ECO of release 1.1.
- 23:54 to 00:51: the top's spares (177 nets routed in batches of 1,521, about 1,240 and
  295 s).
- 00:51 to 01:26: the top's ``--release`` sign-off on 12 cores beside the top's scripts, whose
  slowest check, drc, took 2,081 s; then the flat timing and ``make handoff-spares``, which
  ended at 01:27:36.

The top's chain is the critical path, and the run ended 2 min 24 s past the six hours within
which the release of 1.2 was to end (listed in the README, Status). Every step rebuilds a
released database at its fixed thread count, so none of them was shortened.

The sign-off runs
-----------------

Both runs give ``release = true`` in their reports, with nothing open. Their ``[frozen]``
checks find no change of pins, pin order, outline or placement against the released
databases that the same invocation built, and their goals are met exactly. The top's
``levels`` check read the partition's ``--release`` report of this invocation.

.. code-block:: text

   update_partition_spares  frozen 4 of 4, goals 6 of 6, record 16 of 16, gatesim 22 of 22
     setup func SS / TT / FF  +0.0369 / +0.120 / +0.147 ns   hold +0.0203 / +0.0147 / +0.0066 ns
     slew worst 0.2815 ns at SS   IR 0.394% VDD, 0.405% VSS   clock-pin slew 26.7 ps at TT
     cells added 1,152, removed 0, moved 0; nets rerouted 183
     mutants 27 of 30 caught (1 proved equivalent), control 20 of 20
   row_updater_spares       frozen 4 of 4, goals 8 of 8, record 17 of 17, gatesim 24 of 24, levels 1 of 1
     setup func SS / TT / FF  +0.0356 / +0.189 / +0.265 ns   hold +0.0093 / +0.0088 / +0.0037 ns
     slew worst 0.2744 ns at SS   IR 1.190% VDD, 1.027% VSS   clock-pin slew 35.5 ps at TT
     cells added 1,200, removed 0, moved 0; nets rerouted 177
     mutants 27 of 30 caught, control 20 of 20

The same design as the development runs
---------------------------------------

The development build folder, which held ``spares-partition-1`` and ``spares-top-1``, was not
on the machine of this run, so the release's files were not compared with the development
runs' file by file, as those of release 1.1 were. What was compared:

- Both record checks compare the figures that ``--record`` wrote into runs/signoff.csv in the
  development runs (16 at the partition, 17 at the top) and find them equal.
- The spare stages print the figures of the development runs: 1,152 cells within 16.69 um
  of their points and 39 nets displaced in the partition, 1,200 cells within 11.97 um and 27
  nets at the top, each batch written in the same round, and the top's flow extraction at
  setup 35.7224 ps and hold 0.5144 ps.
- ``make spare-pictures`` drew both levels' pictures byte-equal to runs/images/spares_partition.png
  and runs/images/spares_top.png (``cmp``).
- The partition's views written again have the released abstract exactly (``cmp``, in the
  stage itself).

The project's scripts and the hand-off
--------------------------------------

Every step of ``make signoff``'s chain passed on the databases of this run:

- Partition: target checks (utilization 53.9%, hold buffers 4.05%, SLVT 10.69%, insertion
  239.9 ps mean, skew 46.7 ps), ``views-bad``, scan shift through both chains (8,493 scan
  flops, the 72 spare flops left out) and its broken chain, four-state reset and its missing
  reset, the spare map (worst distance 24.25 um, to a flop) and its 13 planted faults, the
  spare pictures, and the non-default spacing check (0 violations, 886 exempt, 884 in the
  taper, 6 waived) with its planted copy failing on both planted shapes.
- Top: target checks (SLVT 7.96%, hold buffers 4.67%, insertion 435.0 ps mean and 470.3 ps at
  most, skew 68.4 ps, tap arrivals within 5.2 ps, 20 H-tree nets on M7 and the spine's M6)
  with their planted faults, scan shift through 12 chains (47,207 scan flops) with the spare flops left out,
  four-state reset, the spare map (worst distance 23.62 um, to an AOI21) and its planted
  faults, the non-default spacing check and its planted copy, and flat timing with the
  partition budgets of release 1.1 (setup +35.6 ps at SS, hold +3.7 ps at FF, shift setup
  +3,112.5 ps) and its bad input.
- ``make handoff-spares`` wrote 27 files under build/handoff_1.2, and every file that it
  compares matches the two sign-off records.

doc/budgets.rst was not written by this run (``make flat-budgets-signoff`` is not a step of
the release); it stays the one written from ``spares-top-1``.

Earlier starts
--------------

The first release run of 1.2, ``release-1.2-first`` at commit 2da6ce4, was stopped when
``ndr-check-bad`` had failed (runs/release12_first.rst). A second start of ``make release``
at commit 8795823, in another fresh clone on an empty build folder, ended after about one
hour, in the partition's spare routing and the top's placement, when the machine that it ran
on was shut down. Neither is a release, and nothing of the second is on record. This run
began on a new machine of the same kind, with the tools at the same versions, from
committed files alone.
