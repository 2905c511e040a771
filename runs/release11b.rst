Release 1.1 run (``release-1.1b``)
==================================

``release-1.1b`` is ``make signoff`` at commit 4eb46e6 in a fresh clone of the repository,
with build/ a link to a new, empty folder and 8 threads for the flow, followed by
``signoff run signoff/NAME.toml --release`` on the partition, on the ECO's top and on the
top of release 1.0, each with its own --out, and ``make handoff-eco``. Commit 4eb46e6 is the
first release run's commit (eed2abf, run ``release-1.1``, runs/release11.rst) with the ECO's
routing and resizing fixed (doc/design_review.rst, F6), so its ECO's top is that of the
development run ``top-error-11``.

The run began at 21:49 UTC. The partition was built from RTL to GDS with its views in
60 minutes, and its DEF, netlist, LEF and the three Liberty views equal those of release-1
by SHA-256. Its sign-off with ``--record`` passed (SIGNOFF PASS, 28 passed). The rest of
the run is not yet on record here.
