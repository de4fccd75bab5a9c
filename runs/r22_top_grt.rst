Run r22: M7 over the lanes, and the top's global route without overflow
=======================================================================

Cause of the column without capacity (r19 to r21)
-------------------------------------------------

Run r21's global route kept one vertical net over lane 2 on gcells that reported
no vertical capacity. The congestion report of r21's fifth round shows the same
for every overflowing gcell over any lane, horizontal and vertical: capacity 0.
The router's own resource query (``hasAvailableResources`` of OpenROAD's global
router, run from Python on r21's database after ``initFastRoute``) gave, half way
up the lane row:

.. list-table::
   :header-rows: 1

   * - highest routing layer
     - M2 to M6 over a lane
     - M7 over a lane
     - M8 over a lane
   * - M7 (the flow's setting)
     - none
     - none
     - not routed
   * - M8
     - none
     - free
     - free

The lanes' abstracts block M1 to M6 only (``OBS`` of ``hse_lane.lef``; M7 is
free), and the top's M7 straps lie elsewhere. The router behaves as if a layer
over a hard block were unusable when the layers below it are blocked there and it
is the highest layer that it routes (read from the two settings above, not from
the router's code), so with M7 as the highest layer no M7 track over the lanes
was usable. Every wire from band to band then had to use a channel.

Fix: ``flow/top/fastroute.tcl`` (the flow's ``FASTROUTE_TCL``, sourced at the
floorplan) gives global routing M8 as its highest signal layer and takes all of
M8's capacity away (layer adjustment 1.0); detailed routing keeps M2 to M7. The
first version set the adjustment before the routing layers, and the router then
kept M8's full capacity and put 617,389 units of demand on it (by-hand global
route on r21's database, 4 threads); with the layers set first, M8 shows no
capacity and no demand.

By hand on r21's database (``4_cts.odb`` of r21's placement and tree, 4 threads,
``-congestion_iterations 30``):

.. list-table::
   :header-rows: 1

   * - after round
     - overflowing gcells
   * - 5
     - 1,154
   * - 10
     - 62 (25 of them on one net, ``net9490``)
   * - 15
     - 36
   * - 16 (end)
     - 0, 26.7 minutes, 3,476,867 um of wire

``net9490`` ran from a driver in the south band over lane 0 to the north band and
had one load in the control fence west of lane 0. Its shortest tree branched from
the vertical run over lane 0 across the lane's west edge, where no horizontal
layer is free. ``flow/top/evict.tcl`` now also gives such a net (loads in one
channel and pins in both bands) a channel buffer at the band edge; on r21's
database the step found one net.

The run through the flow
------------------------

r22 ran ``make -f flow/flow.mk top-grt`` with 8 threads (cores 0 to 7) from
synthesis, on the routed lane's own views (run r18) for the first time, where
r17 to r21 used the views of the lane's tree stage.

* Placement: -955.05 ps, TNS -308.2 ns (``3_detailed_place.rpt``), the same path
  as before: ``recirc_dp_rst`` through the recirculation grant logic to
  ``u_recirc/rc_grant[1]``, with three wires of about 650 um at 216 to 221 ps each.
  The channel-buffer step gave 7 buffers to 5 nets.
* Tree and bounded setup repair: -442.3 ps, TNS -206.4 ns, 4,175 endpoints
  (``4_1_cts.log``); the step's second call gave 2 buffers to 1 net.
* Global route: 860 overflowing gcells after round 5 (728 horizontal, most in the
  south band around the egress merge), 42 after round 10, 7 after round 15, and
  none at the end of round 17, in 37 minutes (3,470,214 um of wire, 8.7% of the
  resources; M8 has no demand).

The stage then stopped in the flow's legality check after global routing:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (4).
    clock_trunk_entry_1 (BUFx12f_ASAP7_75t_R) overlaps clock_lane_root (BUFx12f_ASAP7_75t_R)
    clock_trunk_north (BUFx12f_ASAP7_75t_R) overlaps clock_lane_feed_3 (BUFx12f_ASAP7_75t_R)
    ring_clock_feed_3 (BUFx12f_ASAP7_75t_R) overlaps clock_trunk_south (BUFx12f_ASAP7_75t_R)
    ring_clock_lane_root (BUFx12f_ASAP7_75t_R) overlaps PHY_EDGE_ROW_8_Left_104 (TAPCELL_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

The trunk cells of ``flow/top/clock.tcl`` are fixed (FIRM), so the legalizer does
not move them, and the script only added a cost to a site near an earlier trunk
cell and did not look at tap cells. The script was changed to take only a site
that no earlier trunk cell and no fixed cell overlaps; tried alone on r22's
placement, that search put the ring root beside the tap cell and three cells that
asked for the same point on three different rows. That was not the whole cause:
run r23 found that the orientation, set after the location, moved each cell on a
mirrored row one row down, onto a site that the search had not chosen.
