CTRL wait of release 1.3
========================

Release 1.2 let a ``CTRL`` write in the AHB cycle right after a commit complete with no wait
state. Two commits written back to back then reached the core as one, the second, and a
flush that travelled with the first was lost (review finding H1). The same gap opened in the
cycle in which ``CORE_READY`` rises with the holding set valid, and in the next one. Release
1.3 mends it in metal on the top of release 1.2, from its spare cells.

Cause
-----

The register slave holds a ``CTRL`` write while ``transfer_active`` is high, and the
configuration crossing drove it as "the sender is not idle". A copy sets ``send_pending_q``,
but the sender leaves its idle state only at the next edge, and its start is also held back
in any cycle that copies. For that one cycle ``BUSY`` read 1 while ``transfer_active`` read 0.
In the resend after a core reset the pending flag rises one edge after ``CORE_READY``, so
the cycle of the rise and the next one had the same gap.

Change
------

``transfer_active`` now also counts a set that waits to be sent to a ready core:

.. code-block:: text

   transfer_active = (state_q != IDLE) | core_ready_fabric & (send_pending_q | holding_valid_q & !core_ready_seen_q)

A commit while the core is in reset (``CORE_READY`` = 0) still completes without wait
states. The RTL and bench change is eco/ctrl_wait.patch, which ``make ctrl-src`` applies after
the ERROR response patch of release 1.1 to a copy of the sources.

Tests
-----

The bench run ``commits`` of the patched copy gains three phases (model/gen_cases.py,
``commit_pairs``):

* Two ``CTRL`` writes with no cycle between their data phases, with ``FLUSH`` in both, the
  first, the second and neither, each after every gathered header has reached its
  partition. The second write must wait (9 cycles with the change), both must end OKAY, the
  configuration set bit of the output headers must return to its value before the pair (two
  captures), and with a flush in either set the first row of each staged ID must miss.
* A core reset alone, repeated at one phase of both clocks. A probe reads ``STATUS`` in
  every fabric cycle and finds the read in which ``CORE_READY`` first shows 1 (read 13 at one
  lane, 14 at two), where ``BUSY`` must be 1. Eight repeats commit in the reset and at -3 to
  +3 cycles from that read: in the reset the commit completes with no wait state, from the
  rise on it waits (10, 9, 8 and 7 cycles), and the rows after it show the resend and the
  commit as two captures.
* A transfer held busy behind a stalled output channel, a second ``CTRL`` write waiting
  behind it, and a core reset of 150 cycles: the waiting write must complete while
  ``core_rst_n`` is low, and after the reset the core must capture the holding set once.

The ``fabric_reset`` run reads ``STATUS`` in the first cycle after three fabric resets:
``CORE_READY``, ``HOLDING_VALID`` and ``CONFIG_VALID`` read 0, and ``CORE_READY`` reads 1 again
within four reads.

On the crossing of release 1.2 the ``commits`` run fails at its first pair (``make
test-ctrl-bad``, in CI):

.. code-block:: text

   BENCH FAIL CTRL = 3 right after CTRL = 3 completed without a wait state while the first commit's transfer was busy (test commits, cycle 9301, time 10333470)

With ``+errors`` raised, the same run on release 1.2 also fails every pair's set check, the
(3, 1) pair's rows (``hit without a valid entry for the row``), ``BUSY`` at the rise of
``CORE_READY`` and the commits at offsets 0 and +1. With the change every run passes at one
and at two lanes, and ``make test-ctrl`` passes lock, design and bench of
signoff/row_updater_ctrl_wait.toml on the patched copy.

Mutants
-------

``signoff run signoff/row_updater_ctrl_wait.toml --only coverage,mutants`` draws from the
configuration crossing, the register slave and the top's glue. Its first draw left four
survivors (2, 12, 15 and 90). Survivor 90, ``drop`` stuck at 0, was caught by the third phase
above. The ``fabric_reset`` check was written for survivor 15, the core-ready synchronizer
without its fabric reset, and catches that synchronizer with neither stage reset, but
survivor 15 drops the reset at the second stage only, which is equivalent for any reset of
two or more edges. It stands in signoff/pending with survivor 2 (a clock gate's test enable)
and survivor 12 (``config_valid`` into a dispatcher, proved by tb/formal/config_valid.sby).
The second draw, on the final patch, passes coverage and mutants with these three survivors.
