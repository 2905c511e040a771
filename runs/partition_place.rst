Partition synthesis and placement
=================================

Run ``partition-place-1``: ``make partition-record partition-abstract FLOW_CORES=8`` on the
RTL of commit 905e29e with the flow of commit 1f15e6d, from an empty build folder. The
placed database was built a second time from the same inputs with the same thread count,
and its check gave the same figures.

First synthesis
---------------

``LANES`` is 1, the smallest value the requirements accept, so the count cannot be brought
nearer the estimate by the parameter. The partition is twice its estimate and the top's
own logic three times its estimate. Both stay within 1.5 times the specification's cell
settings (48,000 for the partition, 28,000 for the top).

=======================  ========  ===============  ===========  ==========
Level                    Estimate  Synthesized       Registers    Cell area
=======================  ========  ===============  ===========  ==========
``update_partition``     24,000    48,835 (+8 mac.)  8,493 flops  6,489 um^2
``row_updater`` (own)    14,000    40,738            13,233 flops 6,292 um^2
=======================  ========  ===============  ===========  ==========

The registers explain most of the difference. The plan's register estimate for a
partition was 5,000 and synthesis keeps 8,493, mostly in the input buffer, the delay
buffer, the configuration sets and the pipeline registers of the row scalar and apply
lanes. Every flop has a scan twin (``SDFHx1``), which adds a buffer or inverter on many
outputs because that cell has only ``QN``. No logic was added or removed to reach a size.

Placement
---------

The outline script sizes the core from the scan netlist and the macros at 53%:

.. code-block:: text

   Partition outline: 9401.0 um2 of scan netlist and macros, core 126.252 x 140.670 um, die 128.412 x 142.830 um

========================================  ================================
Figure                                    Value
========================================  ================================
cells after placement                     47,594
cell area                                 7,195.3 um^2
utilization (cells and macros in core)    53.2%
setup at SS, func (ideal clock)           WNS 0, worst slack +0.105 ns
setup at SS, shift                        worst slack +6.555 ns
hold at SS before the clock tree          -0.015 ns (macro data inputs)
threshold voltage mix (cells)             LVT 23.4%, RVT 66.5%, SLVT 10.1%
========================================  ================================

The floorplan check passed every item: constraints of both modes read without a warning
and ``check_setup`` clean, 8 macros in a 2 x 4 array mirrored with their pins toward the
logic, no cell within the 1 um keep-out, 462 pins on the east edge on M4 and M6 with the
clock pin at the edge's midpoint, supply pins on M6 with the grid connected, two scan
chains holding all 8,493 scan flops, and legal placement.

``signoff run signoff/update_partition.toml --early`` on the globally placed database gave
PARTIAL with lock, placement (taps), sdc, constrained and exceptions passing.

.. image:: images/partition_place.png
   :width: 400

Macros are red, registers green, other logic blue and buffers yellow. The four banks stand
against the west edge with the logic between them and the pin edge.
