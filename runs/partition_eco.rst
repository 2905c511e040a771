Partition ECO on the routed database
====================================

``make partition-eco FLOW_CORES=4`` ran the partition ECO script (since replaced by
flow/scripts/eco.tcl, which serves both levels) on the routed
partition of ``partition-route-1`` and finished the result as the flow variant ``eco``.
The script extracted the database with the platform's rules, repaired, legalized, took the
wires off every net that touched a new, resized or moved instance, and routed those nets
again.

``partition-eco-1``
-------------------

With the flow's extraction the partition read a hold slack of -19.5 ps, against sign-off's
-1.8 ps, because the flow's constraints leave ``scan_en`` free and so time shift paths in
functional mode too. Hold repair added buffers on 887 endpoints. ``repair_design`` changed
nothing: on extracted nets it has no estimate to work from (EST-0027) and saw no slew
miss. The incremental global route then stopped:

.. code-block:: text

   ECO: 3318 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Global routing counts the detailed routes as demand, so tiles that the detailed router had
filled read as over capacity as soon as a touched net crosses them.

``partition-eco-2``
-------------------

The slew repair now works on the placement estimate with a 25% margin, after hold repair,
and global routing may end over capacity (``-allow_congestion``), leaving the last word to
the detailed router:

.. code-block:: text

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   ECO: 3341 nets to route again
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The detailed router then took every net's guide, not only the touched nets', and assigned
tracks to 412,700 wires. Its first iteration passed 556,095 violations at 30% and was
stopped:

.. code-block:: text

   [INFO DRT-0184] Done with 241901 vertical wires in 5 frboxes and 170799 horizontal wires in 5 frboxes.
       Completing 30% with 556095 violations.

Neither attempt changed the routed partition; sign-off still reads ``partition-route-1``.
The next attempt keeps only the touched nets' guides for the router (or destroys every wire
and keeps the guides, which the flow's notes report as 20 minutes on a block of this size),
and repairs slew on the nets that sign-off reports rather than on an estimate.

The script of both attempts called ``extract_parasitics`` without writing the extraction to
SPEF and reading it back, so its timer had pin loads only and no wire parasitics. That, and
not only the free ``scan_en``, explains its hold figure. The first run of the top's ECO
(``top-eco-1``) showed it: a 150 um net read 0.00 fF of wire. flow/scripts/eco.tcl now
writes and reads the SPEF after each extraction.
