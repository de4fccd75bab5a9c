Run r21: a buffer per channel for nets that reach several channels
==================================================================

Run r21 repeated r20 with fourteen threads and a new last step in the eviction
script (``flow/top/evict.tcl``, after placement and again after the tree's
repair): a net whose loads lie half way up two or more channels gets, for each
channel, a buffer at the band edge under that channel that drives those loads,
so the net itself stays in the band. On r20's database after the tree the step
found exactly the three control nets that crossed lane 4 and gave them six
buffers.

Placement gave -957.0 ps (TNS -313 ns). The step gave 4 channel buffers to 2 nets
after placement. The tree and its bounded setup repair reached -446.4 ps (TNS
-209.8 ns, 4,180 endpoints). The second call of the step then stopped the stage:

.. code-block:: text

   [INFO FLW-0942] Moved 319 cells from over the lane row to the bands, and 0 into the control fences.
   Error: cts.tcl, 90 invalid command name "NULL"

The buffers were named by a count that starts at zero in every call, so the
second call met the names of the first, ``odb::dbInst_create`` returned NULL, and
the script went on with it. The names now skip those already taken, which was
tried on r19's database with two of the names taken beforehand. The run was not
repeated in this state, since the changed script reruns placement, so the top's
global route with the channel buffers has not been seen yet.
