Run r24: the tree and global route with the trunk cells in place, then detailed routing
=======================================================================================

Run r24 reran the tree and global routing of r22's placement with the
orientation of the trunk cells set before their location (``flow/top/clock.tcl``),
8 threads on cores 0 to 7 (``make -f flow/flow.mk top-grt``).

* Tree and bounded setup repair: -442.8 ps, TNS -208.4 ns, 4,175 endpoints
  (``4_1_cts.log``). ``check_placement -verbose`` on the tree stage's database
  reports nothing.
* Global route: 983 overflowing gcells after round 5, 38 after round 10, 8 after
  round 15, and none at the end of round 18, in 35.7 minutes (3,497,591 um of
  wire, 8.7% of the resources, nothing on M8). The stage passed its legality check
  this time.
* Timing with the global route's parasitics (``5_global_route.rpt``): setup WNS
  -797.6 ps, TNS -2,194.9 ns, on the recirculation grant
  (``u_recirc/rc_grant[2]`` to ``u_recirc/rc_grant[1]``). The worst hold path in
  the report, -633.0 ps from ``u_tap/mode[1]`` to ``u_lane[0].port_ring_rst``, is
  clocked on the ring side through a chain of 33 or more delay buffers
  (``delaybuf_*_ring_clk``) that the tree builder put on ``ring_clk``, 1,185 ps at
  the register. Hold is not repaired at the top (``HSE_HOLD_REPAIR = 0``,
  ``SKIP_INCREMENTAL_REPAIR = 1``).

Detailed routing (``make -f flow/flow.mk top-final top-chains``, 14 threads on
cores 0 to 13) started from this database.

.. image:: r24_top_grt.png
   :width: 900

Layout after global routing (``5_1_grt.odb`` drawn by ``scripts/layout_picture.py``
from its DEF): the six lanes in the middle of the strip, the top's cells (dark)
heaped at the centre of the north band (ingress, dispatch, broadcast,
recirculation FIFO) and of the south band (egress merge), the west block beside
lane 0 in the south band, and the supply straps over the whole die.

Detailed routing on M8
----------------------

The first pass of detailed routing ended after 30.8 minutes at 81,957
violations (peak 32.5 GB), and its wire summary showed signal wire on M8:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 81957.
   Total wire length on LAYER M7 = 141371 um.
   Total wire length on LAYER M8 = 1385 um.
        M7       1270      (up-vias)

with Min Step (756), Metal Spacing (87) and Short violations on M8 among them.
The detailed router takes its layers from the database, where
``fastroute.tcl`` had set M8 as the highest signal layer for global routing.
Global routing put nothing on M8 (no capacity), but the detailed router's own
search used it. The run was stopped at the start of its second pass. The route
stage now sets the layers back to M2 to M7 before detailed routing
(``flow/top/route_layers.tcl`` as ``PRE_DETAIL_ROUTE_TCL``, given by
``flow/flow.mk`` to the route stage alone, whose hash covers the script); on
r24's global-route database the block's highest routing layer reads 8 before the
script and 7 after it. Run r25 routes r24's global route again with it.

Run r25: detailed routing on M2 to M7
-------------------------------------

r25 (``make -f flow/flow.mk top-final top-chains``, 14 threads on cores 0 to 13,
beside a CI run on four cores) kept r24's global route by its stage hash and
reran only the route stage. Its first pass ended after 34.7 minutes (peak
32.3 GB) with no wire on M8:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 80116.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1142      0    710      0    366      0    123      0
   EOL                  0   3834      0   1363      0    966      0     84      0     12      0      7
   Metal Spacing       88   1892      0   4100      0   1859      0    322      0    134      0     28
   Recheck             45   9242      0   6372      0   2828      0   1084      0    386      0     53
   Short                0   8070    383   2665     62   2512    123    583    102    958     41     95
   eolKeepOut           0  17706      0   4566      0   4682      0    450      0     52      0     25
   Total wire length = 3184795 um.
   Total wire length on LAYER M8 = 0 um.

Most violations are on M2 to M4. Where they lie was not read: the router writes
its first violation report after its fifth pass. The second pass ended at 18,379
violations after a further 35 minutes (peak 32.5 GB). The third pass was running
when this record was committed; the route had not ended.
