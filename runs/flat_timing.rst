Flat timing of top-route-3
==========================

The flat timing reads the routed top of run ``top-route-3`` (the reference copies of its
``6_final.v`` and ``6_final.spef`` in /var/cache/row_updater/ref/top-route-3) with the routed
partition of run ``partition-route-2`` (``6_final.v`` and ``6_final.spef`` in
build/flow/update_partition/results/asap7/update_partition/base), linked as four instances
of the module, each annotated with the partition's SPEF. It ran as:

.. code-block:: text

   make flat-timing SKIP_PARTITION=1 FLAT_TOP_NETLIST=/var/cache/row_updater/ref/top-route-3/6_final.v \
     FLAT_TOP_SPEF=/var/cache/row_updater/ref/top-route-3/6_final.spef
   make flat-timing-bad SKIP_PARTITION=1 (same two settings)
   make flat-budgets FLAT_RUN='top-route-3 and partition-route-2'

Each mode and corner is one sta session with 4 threads, two sessions at a time. A session
takes 152 to 175 s and 3.9 GB; ``flat-timing`` takes 5:30 in all and ``flat-timing-bad``
2:24. The summaries are in build/flow/flat/MODE_CORNER/summary.txt, and the budget tables
they give are in the document Partition budgets.

Causes and fixes
----------------

The 4,656 drivers without parasitics that the earlier run reported all drive a net with no
load, and neither SPEF has a net for them. They are 4,638 floating outputs of the clock
tree's load cells (``clkload*``, 1,142 in the top and 874 in each copy of the partition),
12 tie cells whose nets go nowhere (``_63240__2`` to ``_63243__5`` in the top and two in
each copy) and 6 unused top inputs (``ahb_haddr[1:0]``, ``ahb_hsize[2:0]``,
``ahb_htrans[0]``). The script now traces each unannotated driver, classes it by its kind and
its net's loads, and fails on any whose reason is neither "no load" nor "constant".

The nets that cross a partition's edge are joined into one network under their top-level
name. The earlier join kept the first node of each coupling capacitor, which in the top's
SPEF is at times the other net's node, so 42,521 capacitors were dropped with a warning each.
Each coupling capacitor is now grounded at its own net's node, as read_spef does, and the
runs give no SPEF warning.

The top's ports were referred to the register at the mean clock arrival over the whole flat
netlist, a register inside ``u_partition_2`` at 484.7 ps. The top's sign-off sees each
partition as a macro with a timing view and counts only the top's own registers. After the
SDC sources the port budget helper, the script now leaves the partitions' registers out of
its list, so the reference is the one sign-off chose at each corner:

.. code-block:: text

   Reference of core_clk: u_south_input_2.skid_data_q[117]$_DFF_P_/CLK, latency 438.6 ps, mean of 11446 top registers 438.6 ps
   Top sign-off's reference of core_clk: u_south_input_2.skid_data_q[117]$_DFF_P_/CLK, 438.6 ps
   Reference of core_clk: u_south_input_2.beat_data[164]$_DFF_P_/CLK, latency 268.6 ps, mean of 11446 top registers 268.6 ps

The first two lines are at SS, the third at FF, where sign-off chose the same register. The
``rout0_ready`` path to the clock gate of ``u_north_output_0`` now has +10.3 ps at SS, as in
sign-off.

=====================================  =================================  =====================================
Item                                   Before                             After
=====================================  =================================  =====================================
checks                                 setup at SS, hold at FF, func      setup and hold at SS and FF, func
                                                                          and shift
reference of ``core_clk`` at SS        partition register, 484.7 ps       top register, 438.6 ps (sign-off's)
setup, func at SS                      -2.8 ps (``rout0_ready``)          +2.5 ps (``ahb_hrdata[14]``)
hold, func at FF                       -11.0 ps, 2 endpoints              -11.0 ps, 2 endpoints
unannotated drivers                    4,656, not traced                  4,656, all without a load
SPEF warnings                          42,521                             0
=====================================  =================================  =====================================

Results
-------

From the summaries (func at SS, then the violations at FF):

.. code-block:: text

   == Unannotated drivers ==
   class                            reason   top   partitions  example
   input port, no load              no load  6     0           ahb_haddr[0]
   tie cell output, no load         no load  4     8           _63240__2/L
   clock-tree cell output, no load  no load  1142  3496        clkload0/Y

   == Path groups ==
   group         setup_ps  setup_endpoint                               hold_ps  hold_endpoint
   core_clk      10.3      u_north_output_0.u_out_clock_gate.u_icg/ENA  -17.0    u_merge_2.gen_entry[3].data_q[5]$_DFF_P_/SI
   fabric_clk    2.5       ahb_hrdata[14]                               31.7     u_config_crossing.holding_q[272]$_DFF_P_/SI
   path delay    521.2     _53496_/A                                    -        -

   == Violations ==
   check  startpoint                                  endpoint                                     slack_ps
   hold   u_north_output_0.rout_data[169]$_DFF_P_/QN  u_merge_2.gen_entry[3].data_q[5]$_DFF_P_/SI  -11.0
   hold   u_north_output_2.rout_data[55]$_DFF_P_/QN   u_config_crossing.set0_q[406]$_DFF_P_/SI     -6.9

========  =======  ==========  =========  ===========  ======================
Mode      Corner   Setup (ps)  Hold (ps)  Time (s)     Verdict
========  =======  ==========  =========  ===========  ======================
func      SS       +2.5        -17.0      172          FAIL (hold)
func      FF       +243.0      -11.0      175          FAIL (hold)
shift     SS       +3026.2     -17.0      154          FAIL (hold)
shift     FF       +4621.7     -11.0      152          FAIL (hold)
========  =======  ==========  =========  ===========  ======================

Every run fails only on hold, on the two top-level scan paths that the top's sign-off also
reports (-17.0 ps at SS on the first, -11.0 and -6.9 ps at FF). These are real misses and
stay open. The annotation, reference and crossing checks pass in all four runs. With
``u_partition_2`` read without its SPEF, ``flat-timing-bad`` fails the annotation check, as
it must:

.. code-block:: text

   annotation  FAIL     58211 unannotated and 461 partially annotated drivers, 53458 of them for no accepted reason
   flat-timing-bad: the annotation check failed the missing parasitics, as it must

Every crossing has at least +127.6 ps of setup and +32.4 ps of hold in both modes. Some
sides use more than their budget, although the whole path meets timing:

- ``scan_en`` in shift reaches ``u_partition_2`` 6.1 ns after the partition's mean clock
  arrival, against 3.0 ns outside. The top distributes it through a chain of 53 buffers
  (3.1 ns from the pin), after the port's own budget of 3.0 ns. The path keeps +3,233 ps.
- The scan chains that enter or leave a partition straight at a top port spend the port's
  budget (0.5 ns in func, 3.0 ns in shift) besides the wire, so the outside is up to 118 ps
  over in func and 285 ps in shift.
- ``row_data`` reaches the first cell inside 4.0 ps before the partition's mean clock
  arrival at FF, because the spine's registers are clocked earlier than the partition's. The
  inside covers it, and the path keeps +32 ps.

Not checked
-----------

The final databases of the top are being routed again, so the runs above are on
``top-route-3`` and must be repeated on them. The TT corner is not timed. The flat timing
reads the flow's Liberty files, while sign-off reads its own copies of the sequential ones,
in which the clock gates' output arc carries no ``when`` condition. No clock gate arc was
disabled in a trial session at FF in func, but the runs do not check it. The budget split
counts each side from the mean arrival over all of a partition's registers, as its own
constraints do, not only over those on port paths.

Run on ``top-route-4``
----------------------

``make flat-timing SKIP_PARTITION=1`` on the routed top of ``top-route-4`` (the flow's
6_final.v and 6_final.spef) with the routed partition of ``partition-route-2``, then
``make flat-budgets FLAT_RUN='top-route-4 and partition-route-2'``:

==========  ======  ==========  =========  ===================  ===========
Mode        Corner  Setup (ps)  Hold (ps)  Unannotated drivers  Verdict
==========  ======  ==========  =========  ===================  ===========
functional  SS      12.5        -16.7      4,656 (no load)      FAIL (hold)
functional  FF      250.6       -11.2      4,656 (no load)      FAIL (hold)
scan shift  SS      2995.4      -16.7      4,656 (no load)      FAIL (hold)
scan shift  FF      4640.2      -11.2      4,656 (no load)      FAIL (hold)
==========  ======  ==========  =========  ===================  ===========

The one hold miss in every run is the scan hop from ``u_north_output_0.rout_data[169]`` to
``u_merge_2.gen_entry[3].data_q[5]`` that the top's sign-off reports, with the same slack.
Setup at SS equals sign-off's +12.5 ps, since the ports are referred to the same register.
Every crossing between the spine and a partition meets its whole path with at least
+135.0 ps of setup and +84.2 ps of hold at SS (func). The budget tables in doc/budgets.rst
were written again from these runs.

Run on ``top-eco-8``
--------------------

The same runs on the ECO of ``top-route-4`` (``top-eco-8``, the top's sign-off database),
then ``make flat-budgets FLAT_RUN='top-eco-8 and partition-route-2'``:

==========  ======  ==========  =========  ===================  =======
Mode        Corner  Setup (ps)  Hold (ps)  Unannotated drivers  Verdict
==========  ======  ==========  =========  ===================  =======
functional  SS      9.0         25.4       4,656 (no load)      PASS
functional  FF      246.3       5.3        4,656 (no load)      PASS
scan shift  SS      2973.5      25.4       4,656 (no load)      PASS
scan shift  FF      4615.6      5.3        4,656 (no load)      PASS
==========  ======  ==========  =========  ===================  =======

Every crossing between the spine and a partition meets its whole path with at least
+138.4 ps of setup at SS and +34.6 ps of hold at FF. Some sides use more than their share of
the budget while the whole path meets it (doc/budgets.rst): the spine's side of the scan
chains that enter a partition straight from a top port in func, and the outside of
``row_data`` hold at FF by up to 0.8 ps.

Run on ``top-eco-9`` (release-1)
--------------------------------

In release-1 ``make signoff`` ran ``make flat-timing`` and ``make flat-timing-bad`` on the
released top, the ECO ``top-eco-9`` of ``top-route-5``, with the partition as rebuilt there
(the layout of ``partition-route-2``), and the budget tables were written from these runs.
Each session took 138 to 142 s and at most 3.8 GB.

==========  ======  ==========  =========  ===================  =======
Mode        Corner  Setup (ps)  Hold (ps)  Unannotated drivers  Verdict
==========  ======  ==========  =========  ===================  =======
functional  SS      27.6        9.3        4,657 (no load)      PASS
functional  FF      266.3       4.6        4,657 (no load)      PASS
scan shift  SS      3117.7      9.3        4,657 (no load)      PASS
scan shift  FF      4697.6      4.6        4,657 (no load)      PASS
==========  ======  ==========  =========  ===================  =======

The references are sign-off's registers at both corners. Every crossing between the spine and
a partition meets its whole path with at least +140.9 ps of setup at SS (``scan_in`` into
``u_partition_0``) and +8.9 ps of hold at FF, +30.6 ps at SS (the update outputs of
``u_partition_2`` to the spine). With ``u_partition_2`` read without its SPEF,
``flat-timing-bad`` fails the annotation check (58,212 unannotated and 461 partially annotated
drivers, 53,458 of them for no accepted reason).
