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
tried on r19's database with two of the names taken beforehand.

To see the global route before the session ended, the tree and global routing
stages were then run by hand on r21's placement with the fixed script (the ORFS
targets ``clean_cts do-cts clean_route do-5_1_grt`` with the same settings,
outside ``flow/flow.mk``, whose stage hashes would have rerun placement for the
changed script; the script's first call, the one that placement runs, behaves as
before). The tree's repair again ended at -446.4 ps (TNS -209.8 ns, 4,180
endpoints), and the second call gave 2 channel buffers to 1 net.

.. list-table::
   :header-rows: 1

   * - after round
     - horizontal gcells
     - vertical gcells
   * - 5
     - 1,642
     - 10,000 or more (the report lists 10,000)
   * - 10
     - 19
     - 535

No net crosses a lane horizontally any more. Of the 554 gcells left after round
10, 527 are the one vertical net over lane 2 (``u_recirc/net4236``, from a
buffer in the north band to one in the south band at x = 676 um) on a column of
gcells without vertical capacity, and 16 lie in the south band around the egress
merge. The route was stopped after round 10, at the end of the session, so the
top has not reached detailed routing. The vertical net is the next thing to read.
