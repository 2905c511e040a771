First release run of 1.2 (``release-1.2-first``, stopped)
=========================================================

``release-1.2-first`` is ``make release`` at commit 2da6ce4 in a fresh clone of the
repository, with build/ a link to a new, empty folder and 8 threads for the flow. It began at
12:38 UTC and was stopped by hand at 15:31, after 2 h 53 min, once one of its steps had
failed, so that the invocation could no longer pass (review finding G1 asks for one that
passes with no step run again). It is not a release: release 1.2 was
built and signed off by the later run ``release-1.2`` (runs/release12.rst).

What it did
-----------

- It built the partition of release 1.0 from RTL to GDS and wrote its views by 14:03
  (1 h 25 min). Detailed routing took 49 minutes, against 36 in ``release-1.1b``, because
  two sign-off runs of release 1.0's configurations (``signoff-partition`` and
  ``signoff-top`` on the development build folder, 7 pinned cores) ran beside it until
  13:50. The partition's ``6_final.def``, ``6_final.v``, its three timing views and its
  abstract are equal by SHA-256 to those of the development build folder (``release-1``'s).
- The partition's chain of release 1.2 then ran beside the top's build. The spare stage
  placed the 72 clusters (14:02), routed the 183 nets in three batches (14:02 to 14:48) and
  finished the partition (14:52). Its ``6_final.def``, ``6_final.v``, timing views and
  abstract are equal by SHA-256 to those of ``spares-partition-1``. That development run's
  routing stamp had been written again by hand after a change of make variables only
  (runs/spares.rst); this run made the stage from nothing and came to the same layout.
- The partition's ``--release`` sign-off (signoff/update_partition_spares.toml) passed at
  15:04, and its record check compared its 16 figures with runs/signoff.csv. Its report
  gives the same 91 figures as that of ``spares-partition-1`` but the RTL simulation's run
  time.

  .. code-block:: text

     PASS  frozen       4 of 4 items passed, 162 s
     PASS  drc          3 of 3 items passed, 480 s
     PASS  goals        6 of 6 items passed, 0 s
     PASS  record       16 of 16 items passed, 0 s
     SIGNOFF PASS update_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

- The project's scripts on the 1.2 partition passed: target checks, ``views-bad``, scan shift
  and its broken chain, four-state reset and its missing reset, the spare map and its 13
  planted faults, the spare pictures and the non-default spacing check. The last step,
  ``ndr-check-bad``, failed: the spacing check passed the copy with two planted wires, each
  one nm nearer than the rule to the middle of a rule net's longest M4 segment.

  .. code-block:: text

     check_ndr_spacing: PASS: 0 violations not exempt, 886 exempt, 892 in the taper, list in .../update_partition/bad/ndr_spacing.txt
     ndr-check-bad: the check ended with status 0, not 1

- The top of release 1.0 was synthesized, placed (14:19), given its clock tree (14:25) and
  routed globally (14:37), and was in detailed routing when the run was stopped. The top's
  ECOs of releases 1.0 and 1.1, its spares, its sign-off and the hand-off were not reached.

Why the check passed the planted copy
-------------------------------------

The spacing check's taper class held a rule shape to the default spacing alone when any of
it came within 0.1 um of one of its own net's pins. The planted wires lie beside 30 um
segments whose ends reach a pin, so each whole segment was in the taper, and 47 nm kept the
default 24 nm. The same step had failed in the development build on ``spares-partition-1``
(its log ends with the same two lines) and was missed there; the records of that stop said
that the planted wires still failed, which held only for the check before the taper class.

Commit 1ddded3 judges the taper where the pair is: only the part of the rule shape that is
too near the other shape counts, and it must lie wholly within 0.1 um of one of the net's
pins. Both planted copies of both levels then fail as they must, and the released databases
show 6 pairs in the partition and 18 at the top that the old class had taken in. Each is a
clock buffer's input reached 8 to 13 nm beyond the taper, at a gap that keeps the default
spacing. They are listed with that reason in the levels' waiver files, which the check reads
(runs/ndr_spacing.rst).

What the next release run needs
-------------------------------

Every input of the build from commit 1ddded3 on is fixed for the release of 1.2. Without
other runs beside it, the chain to the top of release 1.1 took 4 h 11 min in
``release-1.1b``; the top's spare stage took 61 min in ``spares-top-1`` and its sign-off 32
min at 12 cores with the project's scripts beside it; the hand-off takes about 4 min. That
is about 5 h 50 min. Commit 1ddded3 runs the partition's chain at a lower priority than the
top's build and gives the top's sign-off 12 cores, neither of which changes a result. No
other run may share the machine during the release run.

``make release`` on the development build folder (commit 599902c)
------------------------------------------------------------------

To try the release's own steps before the next release run, ``make release`` was run once at
commit 599902c (build inputs those of 1ddded3) on the development build folder, which holds
``spares-partition-1`` and ``spares-top-1`` and every database before them. Every build step
found its inputs unchanged by their content stamps, so this is not a release run: it ran the
partition's chain at the lower priority, both levels' ``--release`` sign-off, the project's
scripts with the new spacing check and its waivers, and the hand-off. It began at 16:47 UTC
and ended after 34 min 10 s, at 12.3 GB at most, with every step passed:

.. code-block:: text

   SIGNOFF PASS update_partition_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   check_ndr_spacing: PASS: 0 violations not exempt, 886 exempt, 884 in the taper, 6 waived, ...
   ndr-check-bad: PASS: the check failed on the planted copy and listed both planted shapes
   SIGNOFF PASS row_updater_spares: 31 passed; not applicable: antenna, rebuilt, faults
   check_ndr_spacing: PASS: 0 violations not exempt, 1618 exempt, 1683 in the taper, 18 waived, ...
   ndr-check-bad: PASS: the check failed on the planted copy and listed both planted shapes
   signoff: every step passed
   handoff: every file matches the sign-off records
   release: release 1.2 built, signed off and handed off

Both ``--release`` runs' record checks compared their figures with runs/signoff.csv (16 at
the partition, 17 at the top) and found them equal. The top's ``--release`` sign-off took
1,203 s for its slowest check, drc, on 12 cores beside its scripts. Its ``levels`` check read
the partition's ``--release`` report of the same invocation. The flat timing with the budgets
of release 1.1 passed as in ``spares-top-1`` (setup +35.6 ps at SS, hold +3.7 ps at FF). The
target checks, scan shift (12 chains, 47,207 scan flops at the top), four-state reset, the
spare map and each planted fault passed at both levels.
