Run r17: taller north band, west block in the south band, clock feeds over the channels
=====================================================================================

Run r17 placed the top from a new synthesis of the same RTL with the lane views
of the tree stage (``build/lane_views_cts``, run r16), took it through the clock
tree and its bounded setup repair and then through global routing, which was
stopped. It tested the three changes that r15's congestion report called for,
none of which needs a lane run:

* The north band grows from 35.64 to 52.92 um, so the strip becomes
  1,489.32 x 425.52 um. r15 overflowed 2,696 gcells inside that band, and the
  wires that found no room there turned into the lane row.
* The west block (TAP, ring node, BIST controller, reset synchronizers) moves from
  mid-height beside lane 0 into the south band, with the ring, TAP and scan pins
  at the south end of the west edge. The BIST results and resets leave the lanes
  at mid-height, and a shortest path from there to a block in the south band runs
  down a channel and along the band. From a block at mid-height every shortest
  path crossed the lanes.
* Every clock pin in the lane row (the lane clock and ring clock pins and the
  registers fenced in the channels) hangs on a feed cell in a band over its
  channel (``flow/top/clock.tcl``), so no clock wire has to cross a lane. r15 had
  its lane clock net and ring clock tree across the lanes at mid-height.

The packet counters were also fenced with their event registers at the edge
centres, to shorten r15's worst path (-815 ps from the egress event register to
its counter in the west block).

Placement ran with six threads beside the lane's detailed route, the tree and
global routing with six. Timing is at SS against the flow SDC.

.. image:: r17_top_cts.png
   :width: 600

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - endpoints
   * - placement
     - -1,016.8
     - -1,043
     -
   * - clock tree, before repair
     - -1,089.9 (``u_recirc/rc_grant[2]``)
     - -1,696
     - 8,991
   * - after the bounded setup repair
     - -539.1 (``u_ring_node/stat_hold[225]``)
     - -1,245
     - 8,953

The counter fence moved the worst path rather than removing it: with the
counters at the edge centres, their value now travels to the ring node's
snapshot register in the south-west corner (``stat_hold``). The tree itself is
tighter than r15's. Clock arrival at SS with propagated clocks, placement
parasitics:

.. code-block:: text

   clock_tap_north_east_inner_2_out   2125  min 1006.2  median 1018.2  max 1034.5
   clock_tap_north_west_inner_2_out   4296  min 1023.9  median 1053.7  max 1071.4
   clock_tap_south_east_inner_2_out   5000  min 1020.6  median 1052.0  max 1087.1
   clock_tap_south_west_inner_2_out   6119  min 1028.1  median 1054.9  max 1078.9
   clock_tap_south_west_outer_2_out    442  min 1050.4  median 1175.5  max 1250.5
   clock_tap_north_west_outer_2_out     42  min 1264.5  median 1282.7  max 1403.9
   clock_lane_feed_1..6_out              6  lane pins at 586.5 to 686.5

The four inner taps, which carry 96% of the top's registers, lie within 81 ps
(r15: 1,026 to 1,422 ps). The outer taps, with few loads, come late. The lane pins
are 320 to 500 ps ahead of the registers, against the lanes' own 303 to 405 ps.

Global route
------------

.. list-table::
   :header-rows: 1

   * - after round
     - horizontal gcells
     - vertical gcells
   * - 5
     - 7,103
     - 10,000 or more (the report lists 10,000)
   * - 10
     - 1,748
     - 541
   * - 15
     - 1,247
     - 2
   * - 20
     - 1,260
     - 4
   * - 25
     - 1,021
     - 1

r15 still had 12,794 or more after 15 rounds. The north band is clear. What
is left is 161 gcells of the south band around the egress merge, with capacity,
and four nets that cross one lane each at mid-height (860 gcells):

.. code-block:: text

   net8542       wire8551 (325.0, 203.0) -> u_lane[1].port_rc_req (477.6, 203.0)
   net8496       wire8505 (879.0, 204.9) -> u_lane[4].port_bist_start, u_lane[5].port_bist_start
   u_recirc/net13670  rebuffer13679 (747.3, 258.4) -> rebuffer13678 (875.1, 162.5)
   clknet_2_2_0_clock_tap_south_east_outer_2_out_regs  (1014.4, 187.1) -> wire13627 (1143.1, 199.8)

Each has a cell beside the lanes at mid-height: rows that r15's floorplan left
west and east of the lane row, and the channel rows that ``clock.tcl`` restores
for the tree, where the setup repair after the tree put its buffers. After round
29 the router dropped a clock net's non-default rule and began another 30 rounds,
and the run was stopped there.

Fix
---

Run r19 cuts the rows across the lane row everywhere except the band of the
control fences in the channels, and moves the repair's buffers out of the channel
rows again before they are legalized (``HSE_POST_REPAIR_TCL``).
