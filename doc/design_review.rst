Design review
=============

The plan of the row updater was reviewed before design work began, by working concrete
cases through it and recomputing its budgets. R1 to R9 are the findings of that review.
S1 to S6 were found by a second reading of the plan. Every finding was held, and the
specification was fixed as the table states. A covering test is a run of the top-level
testbench, named by its ``test`` plusarg.

Work that changes the architecture later is reviewed in the same way, and its findings are
added here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The queue ahead of ingest was missing from the latency budget. With beats offered
       every cycle and ingest taking one every four cycles, the registers and buffer ahead
       of ingest fill, and a row's last beat waits 8 to 19 cycles more. Latency comes to 33
       to 42 cycles against 32.
     - serious
     - Credits from ingest back to the south input register keep at most two data beats
       between them. The budget carries 4 cycles of wait for ingest, 29 cycles in all.
     - ``test=workload`` (``FIGURE latency_cycles`` with back-to-back beats on every
       channel, and a single row alone)
   * - R2
     - A commit changed the global values while an earlier row was still in row scalar or
       apply. An Adam row formed ``c`` and ``P`` with the old ``beta2`` and then used the new
       ``epsilon`` and ``beta1``, and matched neither reference result.
     - serious
     - Each partition keeps two configuration sets. A row carries the set that was current
       when its header was sent, and a new configuration beat is sent only when no row of
       the older set is left in the partition.
     - ``test=commits`` (commits between back-to-back Adam rows, each row checked with the
       set current at its header)
   * - R3
     - A back-to-back hit read the row state before its previous row had written it, since
       the slot's row-state register was written at the end of apply. The hit formed
       ``S x c + P`` at t0 + 132, and the previous row's state arrived at t0 + 145.
     - moderate
     - Row scalar writes ``v'`` into the slot's register as soon as it is formed (about
       t0 + 8), and a hit row forms ``P`` only after that write.
     - ``test=hits`` (chains of three back-to-back hits with both optimizers)
   * - R4
     - ``LANES`` = 2 could not reach two elements a cycle. The running-sum loop took four
       cycles a beat, and hits updated in place shared the bank's write port with the
       previous row's write-back.
     - moderate
     - Two running sums take alternate beats. A hit's gradient word goes into the previous
       row's write-back of that word, in one write with the combined bit mask.
     - Murphi pipeline model (``make model``), and ``test=workload`` at two lanes if the
       first synthesis sets ``LANES`` to 2
   * - R5
     - The register crossing deadlocked after a reset of one domain. A fabric reset while
       the core's status request was high left each side waiting for the other, and a core
       reset during a commit blocked the resend.
     - serious
     - After its own reset the receiving side answers a request that is already high, and
       only the sender waits for the acknowledge to fall. A synchronized core-ready level
       lets the fabric side drop a pending request and send the holding set again.
     - ``test=core_reset`` and ``test=fabric_reset`` (each reset in each cycle of a commit
       and of a status transfer, then traffic both ways), ``test=reset_min``
   * - R6
     - Ports took transfers while the logic behind them was in reset. An AHB write in the
       first cycle after fabric reset was acknowledged and lost, and ``rin<c>_ready``
       stayed high for the edge after core reset fell, so that beat was cleared.
     - serious
     - ``rin<c>_ready`` is gated by the asynchronously cleared output of the core reset
       synchronizer. The AHB slave captures the address phase outside its synchronized
       reset and holds ``ahb_hreadyout`` low until the release, and the interface
       description gives the outcome.
     - ``test=core_reset`` and ``test=fabric_reset`` (an access in the first cycle after
       each reset, and a reset with valid high in the middle of a beat)
   * - R7
     - Rows taken right after a core reset used the reset configuration for 10 cycles or
       more, depending on clock phase, which the model cannot predict.
     - serious
     - A configuration-valid flag, cleared by core reset and set by the first captured set,
       holds every ``rin<c>_ready`` low until it is set.
     - ``test=core_reset`` (rows after the release match the model with the committed set)
   * - R8
     - A register write right after ``CTRL.COMMIT`` changed a value while the core was
       sampling it, and tore the rate of a table.
     - moderate
     - A commit copies the software registers into a separate holding set, and a commit
       that arrives while a transfer is busy is sent after it.
     - ``test=commits`` (register writes in the cycles right after a commit)
   * - R9
     - Hold at the macro inputs. A partition has 1,152 of them, each with 50 ps of hold and
       no clock offset, needing two or more buffers apiece. With scan and port hold that
       came to 8 to 15% of the cell area against the limit of 10%, and a leaf buffer driving
       two 25 fF clock pins broke the 60 ps clock slew limit.
     - moderate
     - Each macro has its own clock buffer one level above the register leaves, which
       clocks it about 30 ps early. The partition's area budget keeps 3% of its cell area
       for hold buffers.
     - routed partition runs (runs, partition routing): in ``partition-route-2``, with a
       BUFx12f for each macro, hold at FF +6.8 ps, hold buffers 4.1% of the cell area,
       clock-pin slew at most 26.7 ps at TT (sign-off, SIGNOFF PASS). The share is over
       the 3% that the area budget kept, and within the limit of 10%
   * - S1
     - A staged copy could be evicted while the gather engine still held stale data for that
       row. A miss took the oldest entry with count 0, the row's next header then missed,
       and the partition used a gathered row read before the previous write-back completed.
     - serious
     - A miss takes only an invalid entry or one with count 0 and age 7, so an entry
       survives the next seven headers of its channel after its last use, and only the
       eighth or a later one can take it. The gather engine may read a row
       only if the previous header of that row is at most eight headers back or its
       write-back has completed.
     - ``test=eviction``, ``test=flush``
   * - S2
     - At power-up the holding set, which has no reset, held random values. When the core
       left reset the fabric side sent them, and rows ran with a random configuration.
     - serious
     - A holding-valid flag, cleared by fabric reset and set by the first copy. The fabric
       side sends the holding set only while the flag is set.
     - ``test=powerup``
   * - S3
     - A hit arrived after its previous row had already written back some of its words.
       Those gradient words would have waited in the delay buffer for a write-back that had
       passed.
     - serious
     - Ingest writes such a word directly. At one lane it uses ingest's own cycle of the
       write port and costs nothing. At two lanes apply has priority and ingest waits, which
       remains a rate limit at two lanes.
     - ``test=hits``, ``test=backpressure``
   * - S4
     - A row could combine the rate of a new commit with the decays of the previous one,
       when its header took the new rate before its channel had sent the configuration beat
       of the new set.
     - serious
     - A channel holds its next header until it has sent its configuration beat for the new
       set, and the core captures no further set until all four channels have sent theirs.
       The dispatcher keeps two complete sets as the partitions do.
     - ``test=commits``
   * - S5
     - A commit written while a transfer was busy changed the holding set while the core
       could be sampling it.
     - moderate
     - The data phase of that commit is extended (``ahb_hreadyout`` low) until the transfer
       ends, and the copy is made then.
     - ``test=commits``
   * - S6
     - ``STEP`` took no part in the arithmetic, so Adam ran without bias correction and
       differed from the usual optimizer in its early steps.
     - moderate
     - The host folds the correction into ``BIAS`` and ``EPSILON``, and the step of each
       row's set is carried into its output header.
     - ``test=workload``, ``test=commits``

Closure findings
----------------

C1 to C8 were found on the routed top of run ``top-route-3`` and its sign-off, and were
worked at their causes in run ``top-route-4`` (runs/top_route.rst). C9 was found on the
partition's views of ``partition-route-2`` while reconciling its clock latency. Each row names the run
or the check that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 26 22 17

   * - ID
     - Failing case
     - Cause as found
     - Fix
     - Covered by
   * - C1
     - The H-tree ran on M4 and M5, not on M7 (M6 only inside the spine), and the taps
       spread by 15.4 ps at SS against 15 ps.
     - The global router gives every clock net one layer range. With M4 to M7 it laid the
       H-tree low, where the south branch and bar took longer routes through the crowded
       south end of the spine (10.4 against 6.2 fF, 14.8 against 8.2 fF).
     - The H-tree's own nets get guides on M7 (trunk and branches) and M6 (bars) before
       detailed routing, with via stacks only at the pins, and repair leaves them alone.
       The trunk runs 2.3 um west of the branches.
     - ``htree_layers`` in the target script (fails on ``top-route-3`` and on planted
       faults, passes on ``top-route-4``), ``tap_spread``: 4.0 ps on ``top-route-4``
   * - C2
     - Hold at the top missed by 17.0 ps at SS on a scan hop from ``u_north_output_0`` to
       ``u_merge_2.gen_entry[3]``, and on two paths at FF.
     - The hop joins two gated groups whose extracted arrivals differ by 53 ps, against
       their balance at the tree. The global-route estimate gave the hop's net 129 fF
       against 72 fF extracted and 37 ps of slack, so the flow's repair saw no miss.
     - Hold repair after global routing keeps 10 ps in hand (20 ps gave 13,788 endpoints
       to repair and ran past 40 minutes). The extracted misses are repaired by the ECO on
       the routed database. Scan hops were not reordered and no lock-up latch was added.
     - Sign-off ``slack``; hold classes (runs/hold_classes.rst): on ``top-route-4`` one scan
       hop misses (16.7 ps at SS); after the ECO (``top-eco-8``) hold is met at every corner
       (+5.3 ps at FF)
   * - C3
     - 20 pins over the 0.32 ns slew limit at SS, each a driver of a north partition's input
       from the south end of the spine.
     - The platform's wire RC gives M7 0.147 fF/um, while the extraction of the routed top
       gives 0.210. The long nets that climb to M7 read 208 ps at global route against
       366 ps extracted. Their drivers are the output registers of the north dispatchers,
       placed near their fan-in in the south.
     - Global routing estimates with each layer's RC fitted to the extraction
       (flow/scripts/fit_layer_rc.py). Repair there found 972 slew violations (427 before)
       and buffered 528 nets. The registers were not moved.
     - Sign-off ``electrical``: no pin over on ``top-route-4``
   * - C4
     - Hold buffers were 9.43% of the top's cell area (11,492 buffers), against under 10%.
     - Repair used BUFx2, since the platform's list of unused cells bars the kit's hold
       buffers (HB*xp67) with the other weak cells. Padding below each local tree's root was
       uncommon to the other groups.
     - Repair may use the HB*xp67 cells, and the pads that every group of a local tree
       needs stand ahead of its root. Pessimism removal is on in the flow's timer
       (``sta::crpr_enabled`` is 1).
     - Target ``hold_buffers``: 6,167 buffers, 6.77% on ``top-route-4`` (1,338 inserted
       after the tree against 10,667)
   * - C5
     - The ECO gave no routed database in six attempts.
     - Moved cells, missing guides, extraction inside the session and pins that lose their
       access point (runs/top_route.rst).
     - The ECO reads the flow's SPEF, locks unchanged cells and keeps every net's guide.
       Routing only the touched nets still stopped at 571 violations (``top-eco-7``), so the
       top's ECO routes every net again from its guide.
     - ``make top-eco``: ``top-eco-8`` routed with no violation in 58 minutes, and sign-off
       reads it
   * - C6
     - Setup at the top was +2.5 ps at SS, on ``rout0_ready`` to the clock gate of
       ``u_north_output_0``.
     - Twelve clock gates take their enable from a row port (in each north output stage
       the output and skid gates from ``rout_ready``, in each south input stage the entry
       and skid gates from ``rin_valid``). A gate that drives some 190 registers stands
       high in its local tree, so its clock arrives about 170 ps before the registers'
       mean arrival that the port budget of 500 ps outside refers to; the slack of these
       paths then follows the distance from port to gate, about 50 ps from one placement
       to the next.
     - Not reworked. One attempt, run to global route: the skid gate loads every beat taken, so
       that no skid gate depends on the ready (``top-c6-1``). The class's worst did not
       improve (+7.1 ps at global route against +22.8 ps), since the output and entry gates
       remain; not adopted. Removing the class needs a two-entry output buffer whose
       entries load by write pointer (a multiplexer on ``rout_data``), an ungated entry
       register at the south input, or gates split so that each stands lower in its
       tree; none was run (runs/top_c6.rst).
     - Sign-off ``slack``: +12.5 ps on ``top-route-4``, +9.0 ps on ``top-eco-8`` (the enable
       of ``u_north_output_0``'s skid gate); ``top-c6-1`` at global route. On the release's
       top ``top-eco-9`` the same path keeps +53.2 ps, over the 10 ps of the finding, with
       the class unchanged (runs/release.rst)
   * - C7
     - Flat timing checked setup at SS and hold at FF in func only, left 4,656 drivers
       untraced, and referred the port budgets to a partition register.
     - The flat netlist counted the partitions' registers into the mean arrival that picks
       the reference register.
     - Both checks at SS and FF in both modes, every unannotated driver traced and named,
       the top's ports referred as in its sign-off, and a table of crossings per partition.
     - ``make flat-timing`` (passes on ``top-eco-8`` with ``partition-route-2``) and
       ``make flat-timing-bad`` (runs/flat_timing.rst)
   * - C8
     - ``make signoff`` had never run in one piece.
     - Each step was run on its own.
     - ``make signoff`` ran in a fresh clone on an empty build folder; the partition's steps
       now run while the top is built (3 h 32 min for the run that built the top).
     - ``release-1``: every step passed, and ``--release`` passes at both levels
       (runs/release.rst)
   * - C9
     - The partition's timing views gave a clock-to-output of 281 ps at SS on
       ``upd_valid``, where the same database with its extraction gives 432 ps; the views'
       internal clock latency read 162 to 202 ps against 239.7 ps in the target check.
     - The view script extracted the routed partition but did not read the SPEF back,
       and ``extract_parasitics`` alone leaves every driver unannotated (54,893), so every
       view was written without wire delay. The top's flow and sign-off timed the
       partitions by these views; flat timing, which reads the SPEF of both levels, did not.
     - The view script writes the extraction and reads it back, and fails when a timed
       driver has no parasitics; views are written again when their script changes. The
       top is built again against the new views.
     - ``make views-bad`` (fails on 53,759 drivers); ``top-eco-8`` signed off again with the
       new views (runs/partition_views.rst); the top built against them in ``release-1``

Release 1.0 review findings
---------------------------

F1 to F5 were found by reading the hand-off of release 1.0 (run ``release-1``) against its
own reports, F6 by reading every fabric read data port on the ECO's top of the first release
run of 1.1 (``release-1.1``, the layout of ``top-error-8``). Each row names the run or the
check that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 26 22 17

   * - ID
     - Failing case
     - Cause as found
     - Fix
     - Covered by
   * - F1
     - The README and the release record gave the crossings' worst hold as +30.6 ps at FF.
       The crossings table of the partition budgets gives +30.6 ps at SS and +8.9 ps at FF
       (``u_partition_2``, partition to spine).
     - The SS figure was copied under the FF heading.
     - Every quote corrected. The other figures of the README and the release record were
       read against their reports, and the ECO's pre-repair hold miss is now given at FF.
     - runs/release.rst, runs/flat_timing.rst (release-1 section)
   * - F2
     - The integration notes gave most rows from ``top-route-4`` and ``top-eco-8``, not
       from the database that is handed off.
     - The notes were not read again after the release's top was built.
     - Every row is read again from the ECO's top, each with its run, and the notes on
       the ERROR response follow the interface description.
     - doc/integration.rst, every top row read on run ``top-error-11`` (the ECO's top of
       release 1.1, which replaced ``top-error-8``) and the partition's rows on
       ``release-1``, each named with its run
   * - F3
     - The partition budgets were broken on their own sides: update-out hold outside
       -37.9 ps at SS and -22.3 ps at FF, scan setup outside in both modes, ``scan_in``
       hold inside -8.8 ps, ``scan_en`` setup outside in shift -3,068.7 ps.
     - A minimum delay of 0 at the update outputs, although the merge's registers are
       clocked after the mean arrival, and scan budgets that left out the top's own scan
       delays and the shift period.
     - A minimum clock-to-output that the partition promises (44 ps at SS, 20 ps at FF),
       scan budgets from the shift period and the top's scan delays, and 15 ps minimum on
       ``scan_in`` (Plan, Timing budgets). The partition's sign-off reads them from its own
       constraints, so its database stays release 1.0's. The spine's update-out hold at FF
       stays 2.3 ps short, with its reason written: on the built layouts no single promise
       serves both sides.
     - partition sign-off with the new budgets (SIGNOFF PASS, 28 passed);
       ``make flat-timing-signoff`` and ``make flat-budgets-signoff`` (doc/budgets.rst);
       ``make flat-budgets-signoff-bad``
   * - F4
     - The hold-class record quoted clock latencies read through the partition views
       written without wire parasitics.
     - The record was not run again after the views were corrected. The script also read
       the SDC before the SPEF, so its port paths read up to 3 ps better than sign-off.
     - ``make hold-classes`` takes any database; the script reads the SPEF first.
     - runs/hold_classes.rst (``top-error-11`` and ``top-eco-9``, each equal to its
       sign-off's hold)
   * - F5
     - The trunk's slew at SS (84 ps at the centre buffers on ``top-eco-8``) was not read
       again on the released top.
     - No check reads it, because the constraints set no slew limit on clock paths.
     - ``make htree-slew`` reads every H-tree buffer's input and output slew and the taps'
       at SS and FF, and fails when it cannot find the tree or its parasitics.
     - runs/htree_slew.rst (``top-error-11`` and ``top-eco-9``); doc/integration.rst
   * - F6
     - On ``top-error-8`` the fabric read data ports launched from the leaf
       ``clknet_2_2__leaf_fabric_clk_regs`` were about 6 ps worse than in release 1.0
       (``ahb_hrdata[7]`` +34.96 to +28.87 ps on the flow's extraction), ``ahb_hrdata[9]``
       0.7 ps worse, and 12 routed wires came within the clock trees' non-default spacing
       (``net4898`` at 24 nm from the root ``clknet_0_fabric_clk_regs``, whose rule asks
       48 nm). The record said that the path's data arcs were unchanged; they were not.
     - route_touched held the nets with a non-default rule at their own size, and the
       router keeps only the default spacing to an obstruction. The leaf that the new
       registers join was routed again on the flow's clock layers (M4 up) and came back on
       M5 with 7 um more wire; with the two new clock pins its load rose from 12.25 to
       16.41 fF. Routed nets that cross ``ahb_hrdata[9]``'s net ``net1140`` added 0.09 fF.
     - Commit 4eb46e6: rule nets are held widened by their rule's spacing, and the
       verification fails on a routed wire within a rule's spacing; clock nets routed again
       take the signal layers; the leaf's dummy load is resized by the new clock pins; the
       last gate of ``ahb_hrdata[9]`` gets the x2 size in place.
     - run ``top-error-11`` (runs/top_error.rst, Paths before and after): the leaf's load
       12.30 fF, every read data port's setup at SS within 3 ps of release 1.0 but
       ``ahb_hrdata[1]`` (-13.9 ps) and ``ahb_hrdata[6]`` (-4.9 ps), which keep +123.3 and
       +140.9 ps; ``make eco-ports``; ``route_touched.py ndr`` fails on
       ``top-error-8``'s routed database (12 wires)

Release 1.1 review findings
---------------------------

G1 to G4 were found by reading the release run of 1.1 (``release-1.1b``) and its hand-off
against the way a release is meant to be made. Each row names the run or the check that
shows the result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 26 22 17

   * - ID
     - Failing case
     - Cause as found
     - Fix
     - Covered by
   * - G1
     - Release 1.1 was not signed off by one invocation that passed. In ``release-1.1b``
       the ``--release`` runs were started by hand beside ``make signoff``, the machine ran
       out of memory, the kernel killed the 1.0 top's ``--record`` run, and that step was
       run again the next day.
     - No command made the release, so its sign-off runs were scheduled by hand, and four
       top-level runs stood on a machine that holds two.
     - ``make release``: the build, ``--release`` sign-off at both 1.2 levels, the
       project's scripts on the 1.2 databases and the hand-off, in one invocation, with at
       most one top-level sign-off run at a time. Release 1.2 is signed off only by one
       invocation that passes with no step run again.
     - ``release-1.2`` (runs/release12.rst): ``make release`` at commit 8795823, whose build
       inputs are those of 1ddded3, in a fresh clone on an empty build folder, passed every
       step with none run again, in 6 h 02 min (2 min 24 s over the six hours that the
       release was to end within, listed in the README, Status). The first release run of 1.2
       (``release-1.2-first``, commit 2da6ce4) was stopped after 2 h 53 min, when
       ``ndr-check-bad`` had failed on the 1.2 partition (G4 below, runs/release12_first.rst)
   * - G2
     - ``make signoff`` signed off every release built so far and took 5 h 02 min for
       1.1. A third top's sign-off would take it past six hours.
     - Each release added its sign-off and scripts to the one target.
     - ``make signoff`` builds the chain through release 1.2 and signs off the 1.2 levels.
       ``make signoff-1.0`` and ``make signoff-1.1`` sign off the earlier releases on the
       same build folder, and ``make checks-1.0`` and ``make eco-checks`` run their scripts.
     - release 1.0's partition and top and release 1.1's top signed off at commit 1ddded3,
       whose build inputs the release of 1.2 keeps, on the development build folder (README,
       Release 1.2)
   * - G3
     - doc/budgets.rst, which the hand-off of 1.1 carries, gives its tables from the
       databases of release-1 (``top-eco-9``), while the top of 1.1 is ``top-error-11``.
     - The tables were written once, when the budgets were derived, and not again on the
       top that was handed off.
     - The tables are written again from the databases that release 1.2 hands off, and
       name them.
     - ``make flat-budgets-signoff`` on ``spares-top-1`` with the partition of
       ``spares-partition-1`` (doc/budgets.rst, runs/spares.rst)
   * - G4
     - The clock trees' non-default spacing was checked only on the nets that an ECO
       routes again. Over every rule net of release 1.0's partition and release 1.1's top,
       890 and 1,701 pairs of shapes stand nearer than the rule (runs/ndr_spacing.rst).
     - The check was written for the ECO's routing step only. Every pair found is a piece
       of a rule net within 85 nm of its own M1 pin, where the net drops to a cell pin
       beside an M2 rail or a neighbouring wire, and each keeps the layer's default
       spacing.
     - flow/scripts/check_ndr_spacing.py checks every rule net against all other metal of
       a database and fails on a planted wire (``make ndr-check``, ``make ndr-check-bad``).
       Within 0.1 um of the net's own pin the rule tapers to the default spacing, as a
       router tapers a rule at its pins, and those pairs are counted apart. Nothing else
       is exempt. That taper first took a whole rule shape when any of it came near a pin,
       and so passed the planted copy of the 1.2 partition (``release-1.2-first``); it now
       takes only the part of the shape that is too near, which must lie within 0.1 um of
       a pin. The 6 and 18 pairs that this finds, pin access of clock buffers 8 to 13 nm
       beyond the taper, are waived by name with their reason (flow/ndr_waivers_*.txt).
     - runs/ndr_spacing.rst, on both released databases and both 1.2 databases, each with
       its planted copy

H1 was found after release 1.2 by working the commit rule of the interface description
cycle by cycle through the register slave and the configuration crossing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 26 22 17

   * - ID
     - Failing case
     - Cause as found
     - Fix
     - Covered by
   * - H1
     - Two ``CTRL`` writes with no cycle between their data phases, the first with
       ``FLUSH``: the second completes with no wait state and overwrites the holding set
       before the request has risen, so the core captures only the second set and the flush
       is lost. Rows staged before the flush then leave with hit = 1. A commit written in the
       cycle in which ``CORE_READY`` rises with the holding set valid, or in the next one,
       also completes at once.
     - The slave holds a ``CTRL`` write while the sender is not idle. A commit sets the
       pending flag, but the sender leaves idle only at the next edge, so for one cycle
       ``BUSY`` is 1 and the transfer counts as not busy. The resend after a core reset has
       the same gap.
     - A set that waits to be sent to a ready core counts as a busy transfer, from the
       cycle in which ``CORE_READY`` rises with the holding set valid. A commit while the
       core is in reset still completes without wait states. Release 1.3 makes the change
       in metal from the spare cells of release 1.2 (README, Release 1.3).
     - ``test=commits`` in the patched copy (four ``FLUSH`` pairs, commits at -3 to +3
       cycles from the rise of ``CORE_READY``), which fails on the crossing of release 1.2
       (``make test-ctrl-bad``); the top of release 1.3, run ctrl-top-1, SIGNOFF PASS with
       signoff/row_updater_ctrl_wait.toml (runs/ctrl_wait.rst)
