Top: input ports to clock-gate enables (design review C6)
==========================================================

The worst setup path of the signed-off top ``top-eco-8`` keeps +9.0 ps at SS: from
``rout0_ready`` to the enable of ``u_north_output_0``'s skid clock gate. This record reads
the class of such paths and gives one attempt at it, run to global route and not adopted.

The class, as read
------------------

Sign-off's setup report of ``top-eco-8`` (func, SS) lists these among its worst paths:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``rout0_ready``
     - ``u_north_output_0.u_skid_clock_gate.u_icg/ENA``
     - +9.0
   * - ``rout2_ready``
     - ``u_north_output_2.u_skid_clock_gate.u_icg/ENA``
     - +28.0
   * - ``rin1_valid``
     - ``u_south_input_1.u_entry_clock_gate.u_icg/ENA``
     - +48.2
   * - ``rout0_ready``
     - ``u_north_output_0.u_out_clock_gate.u_icg/ENA``
     - +51.6

Each path starts at a row port with 500 ps of its 1,111 ps outside the block (the port
budget), referred to the registers' mean clock arrival (454 ps at SS), and ends at a clock
gate. A gate that drives the 193 registers of a north output stage stands high in its
local tree: its clock arrives at 285 ps, 170 ps before the reference, so the enable logic keeps about 300 ps
after the gate's setup time and the clock uncertainty. Twelve gates have an enable fed
from a row port: in each ``north_output``, the output register's gate and the skid
register's gate (both from ``rout_ready``); in each ``south_input``, the entry and skid
gates (from ``rin_valid``). Between placements, the slack of these paths moves by about
50 ps, since each depends on the distance from the port to the gate.

Attempt ``top-c6-1``: the skid register loads without the ready
-----------------------------------------------------------------

Change (not committed): in ``north_output`` the skid register's clock gate takes
``take`` alone, so that it loads every beat that the stage takes; its contents count only
while ``skid_valid_q`` is set, and the valid bit keeps its old next-state. This takes the
four skid gates out of the class at no cost in function, for one more clock pulse on
the skid registers per beat taken.

Checks on the changed RTL: the sign-off bench (``--only lock,design,bench``) passes with
a row every 32 cycles and a latency of 30; the top's mutant check passes with the same
survivor 99 as before.

Run: the top from synthesis to global route with the partition views of
``partition-route-2`` (6 threads). Slack of the remaining row-port paths from the
global-route database, with placement parasitics and the fitted layer RC, beside the
same read of ``top-route-4``'s global-route database:

.. list-table::
   :header-rows: 1

   * - Gate enable
     - ``top-route-4`` (ps)
     - ``top-c6-1`` (ps)
   * - ``u_north_output_0`` skid
     - -9.8
     - no path from the ready
   * - ``u_north_output_2`` skid
     - +6.8
     - no path from the ready
   * - ``u_north_output_0`` output
     - +12.3
     - +27.4
   * - ``u_north_output_1`` output
     - +115.7
     - -3.3
   * - ``u_south_input_1`` entry
     - +3.4
     - +53.5

The flow's own global-route report gives the worst core-clock path at +22.8 ps in
``top-route-4`` (the skid gate of channel 0) and +7.1 ps in ``top-c6-1`` (the output gate
of channel 1). The class's worst is no better: the output gates and the south entry
gates remain, and their slack follows placement. The change was not adopted, and the
signed-off design keeps the RTL as it was.

What would remove the class
---------------------------

- In ``north_output``, a two-entry buffer whose entries load by write pointer, with
  ``rout_ready`` reaching only the read pointer and the valid bits: no gate enable then
  depends on the ready, at the cost of a 2:1 multiplexer on every ``rout_data`` bit
  after the registers, which takes from the output ports' budget.
- In ``south_input``, the data must be taken on ``rin_valid``, so a gate enable from it
  stays unless the entry register is clocked every cycle, at about 260 more register
  clock pulses a cycle in each channel.
- In the clock tree, a gate split into several gates of fewer registers each stands
  lower in its tree, so that its clock arrives later; the flow has no step that clones
  gates.

None of these was run. On ``top-eco-8`` the path kept +9.0 ps; on the release's top
``top-eco-9`` (built against the corrected partition views, runs/release.rst) it keeps
+53.2 ps at SS, and the class's worst there is +53.2 ps (``rout0_ready`` to the skid
gate) and +54.0 ps (``rin1_valid`` to a south entry gate). The margin comes from this
build's placement, not from a change of the class.
