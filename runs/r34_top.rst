Run r34: the top of the mended RTL, placement and tree on the lane's tree views
===============================================================================

The RTL of commit 281dcb8 changes the top in four places: the ingress classifies an echo only on a
full first beat, the dispatcher lets a fresh start go ahead of a young recirculated head while a
token is free, the ports' early stops follow the mode, and the TAP updates on the falling edge of
``tck``. The lane of r33 has no detailed route, so this run reads the lane's views written from
r33's tree database (``make -f flow/flow.mk lane-views lane-chains LANE_VIEW_SOURCE=4_cts
LANE_VIEW_AFTER=cts``), with placement parasitics and without the clock ports' driving cell. Its
timing is therefore a trial: the lanes' arcs are not those of a routed lane.

Input budget of the scan ports
------------------------------

The limits give the scan inputs a budget only in shift and capture, and the pending row that
covered the missing func and bist budget (``hse_top:sdc:input_delay/*``) matched every input
budget of the top. ``signoff/hse_top.toml`` now gives ``scan_in*`` and ``scan_en`` the 40% budget
in func and bist, as it does for the resets, and the row is gone. ``signoff --early`` on the top's
stitched global placement (``3_1_place_gp_skip_io.odb``, commit 4fa74ac's flow), before and after:

.. code-block:: text

   FAIL  sdc          38 of 40 items passed, 431 s
         fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.3772] ns as written at SS)
         fail input_delay/bist: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.3772] ns as written at SS)
   PASS  sdc          40 of 40 items passed, 432 s

With a scratch copy of the constraints that lowers the ingress input delay to 200 ps (not
committed), the same check on the synthesized netlist fails. An early run does not read the
pending list, so the OPEN that the old row would have given in a whole run was not shown here:

.. code-block:: text

   fail input_delay/func: egr_tready, ing_tdata[0], ing_tdata[100] and 706 more: [0, 0.2] ns as written at SS (min at most 0, max at least 0.42)

The whole sign-off ``sdc`` check needs the final database, which this RTL does not have yet.

Placement and tree
------------------

``make -f flow/flow.mk top-cts`` from synthesis, 7 threads on cores 8 to 14:

.. code-block:: text

   [INFO FLW-0911] Stitched 18774 scan flops and 72 lane chains into 8 chains of 12810 to 12810 flops with 73 lockups.
   [INFO RSZ-0038] Inserted 5024 buffers in 4654 nets.
   worst slack max -17.25        tns max -156.50          (3_4_place_resized.log)
   wns max -305.27               tns max -6511.52         (3_detailed_place.rpt)
   Design area 241302 um^2 39% utilization.
       final | ... | -272.481 | -15752.5 | -26282.6 | 912 | u_lane\[5\].u_lane/in_sel[1]   (4_1_cts.log)

The worst placed path runs from lane 5's reset copy, fenced in the channel west of the lane, to
the lane's ``rst`` pin. With ideal clocks at the top, the lane view's own clock tree delay
(264.7 ps) is taken from the required time, and the lane's setup at its ``rst`` pin is 133.5 ps:

.. code-block:: text

     1   30.07  384.08  191.71  191.71 ^ u_lane[5].port_rst$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   29.62  196.19  128.05  533.38 v _0538_/Y (INVx2_ASAP7_75t_R)
                367.44  120.94  822.12 v u_lane[5].u_lane/rst (hse_lane)
                       -264.70  650.30   macro clock tree delay
                       -133.46  516.85   library setup time
                               -305.27   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - r30 (RTL before the mends, r18's routed lane views)
     - r34
   * - setup at SS before legalization
     - -46.19 ps
     - -17.25 ps
   * - setup at SS, placed
     - -364.10 ps, TNS -5.0 ns
     - -305.27 ps, TNS -6.5 ns
   * - after the tree's setup repair
     - -333.18 ps (``u_lane[5]`` ``in_sel``)
     - -272.48 ps, TNS -15.8 ns (``u_lane[5]`` ``in_sel``)
   * - block chains
     - 12,249 flops (r28)
     - 12,810 flops

The two runs read different lane views, so the change between them is not the RTL's alone.

Global route
------------

``make -f flow/flow.mk top-grt``, 12 threads on cores 0 to 11, stopped after its 30 rounds as in
r30 (the flow's stage fails on any overflow, so no repair followed):

.. code-block:: text

   M6             7668469        730087            9.52%             1 /  0 /  5
   Total         66800465       5807917            8.69%             1 /  0 /  5
   [ERROR GRT-0116] Global routing finished with congestion.
   violation type: Horizontal congestion
           srcs: net:u_recirc/net3808
           bbox = (738.1500, 83.2200) - (738.7200, 83.7900)

All five overflowing gcells lie on M6 between x = 737.0 and 738.7 um and y = 78 to 84 um, just
inside lane 2's east edge (the lane ends at x = 739.04 um) and 9 to 15 um above its south edge,
on two nets of the recirculation bus (``u_recirc/net3808`` and ``net3669``). The lanes own M1 to M6
inside their outlines, so a horizontal route there has no capacity. It is the same place and the
same bus as r30's two overflowing edges: the centre channel's repeaters of the recirculation bus
leave a route that steps into the lane's edge. The fix that r30's record names (keep the
crossing's repeaters and routes out of the lane outlines) is not yet made, so the top has not
been routed in detail with this RTL.

.. image:: r34_top_cts.png
   :width: 600

The top after its tree (``4_cts.odb`` drawn by ``scripts/layout_picture.py``, the grid over it):
the six lanes in the row, the dispatcher and ingress gathered at the north centre, the egress
merge at the south centre, the west block beside lane 0.
