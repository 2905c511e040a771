Top-level routing and sign-off
==============================

``top-route-1``
---------------

``make top-final FLOW_CORES=7 SKIP_PARTITION=1`` from the clock tree of ``top-grt-1``
(views written from the clock-tree database of ``partition-route-2``), with the padding
that counts no buffer under 18 ps:

.. code-block:: text

   Clock tree: round 2 padded 66 groups with 96 buffers; means 458.5 to 489.8 ps
   [INFO RSZ-0032] Inserted 7976 hold buffers.
   [ERROR DRT-0255] Maze Route cannot find path of net core_clk in worker of routeBox ( 163590 0 ) ( 167580 3990 ).

Detailed routing stopped 15 minutes in, at 60% of its first pass. The ``core_clk`` pin
(flow/scripts/top_pins.tcl) was 0.024 x 0.048 um on M5, centred on the south edge, so half
of it lay outside the die, and its centre stood 12 nm off the M5 track (the track grid
starts at 12 nm; the script rounded to a multiple of the pitch). The pin now lies on the
nearest M5 track and inside the outline.

