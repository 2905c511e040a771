Partition ECO on the routed database
====================================

``make partition-eco FLOW_CORES=4`` runs flow/scripts/partition_eco.tcl on the routed
partition of ``partition-route-1`` and finishes the result as the flow variant ``eco``.
The script extracts the database with the platform's rules, repairs, legalizes, takes the
wires off every net that touches a new, resized or moved instance, and routes those nets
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
