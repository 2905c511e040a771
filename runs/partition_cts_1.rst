Partition clock tree, first attempt
===================================

Run ``partition-cts-1``: ``make partition-final FLOW_CORES=8`` from the placed database of
``partition-place-1``, with the clock tree hooks of commit 1f15e6d and a hold margin of
15 ps. It stopped in the repair after the tree.

.. code-block:: text

   [INFO RSZ-0094] Found 2796 endpoints with setup violations.
          0* | ... | -164.665 | ... | u_apply_read.g_word\[1\].u_word_gate.u_icg/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10689 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

* Every setup miss ended on a scan-enable pin (``SE`` of the scan flops and of the clock
  gates). The flow's constraints free ``scan_en`` so that repair also sees the shift paths,
  but the input kept the spine's functional budget of 0.667 ns. Its net fans out to 8,537
  pins, so no buffer tree fits in the remaining 0.41 ns. In operation ``scan_en`` changes
  only in shift, where sign-off gives it 3 ns of a 10 ns period.
* The hold repair worked through the scan paths (``QN`` to ``SI`` of the next flop in the
  chain) and the macro data inputs. Most scan paths met hold with a few picoseconds to
  spare, so the 15 ps margin alone turned about 8,000 of them into repairs, and the buffer
  limit stopped the step at -11 ps.
* The macros' own clock buffers hung on the net above the leaf buffers, so they were
  clocked at about the leaves' latency and the macros' 50 ps input hold time was not
  offset at all.

Fix for the next run
--------------------

* After the tree, repair reads ``flow/update_partition/cts.sdc``, which times ``scan_en``
  from the clock edge. Placement and sign-off are unchanged.
* The hold margin is 5 ps, which covers the 4 to 6 ps by which hold inside a block reads
  worse in flat timing.
* Each macro's buffer is fed from the net two levels above the leaf buffer nearest to its
  clock pins, so that the macro is clocked about one buffer ahead of the registers that
  drive it (design review R9).
