Run r30: repeaters every 100 um and a setup repair before legalization
=====================================================================

Run r28's placed top missed setup at SS by -388.36 ps, and no RTL change since r28 had moved that
figure. Read on r29's placement (the same cells to the picosecond), the worst paths were bound by
wire rather than by logic. Each long net had a repeater every 300 um or more, and each such
segment took 300 to 370 ps:

.. code-block:: text

   recirc_event[0] from rst_q, slack -388.363
     1   56.352   39.244   97.556  479.641 ^ wire3111/Y (BUFx16f_ASAP7_75t_R)
     2    6.062   41.598  353.839  833.480 ^ wire3110/Y (BUFx16f_ASAP7_75t_R)
     1   56.686   37.107   41.648  912.815 ^ wire2959/Y (BUFx16f_ASAP7_75t_R)
     1    1.737   39.128  354.236 1267.051 ^ wire2958/Y (BUFx16f_ASAP7_75t_R)

The slew at the far end stays near 40 ps, so the stock ``repair_design`` finds nothing to fix,
while the wire's own delay grows with the square of its length. The egress root's 811 endpoints
were the other kind: ``u_egress_merge/resolved[0]``, the select of the side queues' heads, reached
1,024 data registers through eight BUFx2 of fanout 10 in series (600 ps), a tree from synthesis.

Probes on r29's placement
-------------------------

Four probes on r29's ``3_place.odb`` with the flow constraints and placement parasitics (4 threads
each, about 3 minutes each) tried a length limit for ``repair_design`` and then the setup repair
of the tree stage (``-repair_tns 10 -skip_last_gasp -max_iterations 800``):

.. list-table::
   :header-rows: 1

   * - step
     - 100 um
     - 160 um
   * - placed (r29)
     - -388.36 ps, TNS -63.5 ns
     - -388.36 ps, TNS -63.5 ns
   * - ``repair_design -max_wire_length``
     - -242.32 ps, TNS -45.9 ns, 6,862 cells added
     - -235.89 ps, TNS -57.1 ns, 1,192 cells added
   * - ``repair_timing -setup`` after it
     - -54.43 ps, TNS -0.39 ns (107 s)
     - -71.24 ps, TNS -0.29 ns (186 s)

The resizer's own limit from slew (``rsz::find_max_wire_length``) is 151 um. The length is
derived in ``doc/plan.rst`` (Repeaters) and set to 100 um. The setup repair then also takes apart
the egress root's chains of buffers. The tool warns at that setting:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.

The warning compares with the slew-based limit and does not hold for these nets, as the probes
show.

Flow change
-----------

``flow/scripts/place_repair.tcl`` (``POST_RESIZE_TCL`` at both levels) runs both steps after the
stage's own ``repair_design`` and before legalization, and ``flow/top/grt_repair.tcl`` keeps the
same length in the repair after global routing. r30 ran from synthesis of commit 1459fbe's RTL
with these changes (12 threads on cores 0 to 11, ``make -f flow/flow.mk top-grt``).

.. image:: r30_top_place.png
   :width: 600
   :alt: hse_top placed, run r30

*r30 placed: the lane row between the bands, the north band's units at its centre and the egress
merge in the south band.*

Placement
---------

.. code-block:: text

   [INFO RSZ-0037] Found 4568 long wires.
   [INFO RSZ-0038] Inserted 5013 buffers in 4568 nets.
   final |  18 | 816 | 14 | 0 | 2 | +0.0% | -46.195 | -819.3 | -161.6 | 11 | u_ingress/slot_icmp[1]
   wns max -364.10      tns max -5011.65      (3_detailed_place.rpt)
   Design area 241382 um^2 39% utilization.

The setup repair ended at -46.19 ps, and legalization took that to -364.10 ps, with a TNS of
-5.0 ns against r28's -63.5 ns. The egress root's 811 endpoints are down to 7 at -14.1 ps. Read by
group on the placed database (``report_checks -group_path_count 3000 -format end``):

.. code-block:: text

   -364.1     1 scan_out[*]
   -300.4     5 u_lane[*].port_dp_mid
   -285.9     1 egress_dp_mid
   -274.1     1 recirc_south_mid
   -258.3     1 recirc_event[*]
   -234.8     1 u_lane[*].u_lane/in_sel[*]
   -207.9     1 u_lane[*].port_rst
   -137.3     2 lane_enable[*]
   -112.0    18 u_recirc/bus_segment[*]
    -81.5     1 u_recirc/credit

Two causes remain, both of the floorplan rather than of the repair:

* Across the lane row only the channels' band of control fences has rows, so ``evict.tcl`` moves
  every repeater that the repair put over the lanes to a band edge. A net from one band to the
  other then keeps an unbuffered crossing of about 310 um, which the placement estimate's average
  wire (32.3 ohm/um) puts at 300 to 420 ps. The control paths above cross once, and some twice:
  ``stop_early`` in the south band reaches the lanes' ``port_dp_mid`` registers, also in the
  south band, through the one inverter that serves its flop's only output, and the placer put
  that inverter in the north band beside ``north_dp_mid`` and ``recirc_dp_mid``.
* ``scan_en`` reaches ``scan_out`` through the output gates, port to port. ``flow.sdc`` gave it
  ten clk periods (9.43 ns) between the two 4 ns port budgets, 570 ps less than shift gives it, so
  that path now has the shift period as a ``set_max_delay`` (commit 7facbdf).

The tree's setup repair then ended at -333.18 ps (TNS -24.5 ns), led by ``u_lane[5]``'s
``in_sel`` (r28: -317.2 ps).

Global route
------------

The stage (``make -f flow/flow.mk top-grt``) did not clear its overflow. The horizontal
congestion went from 228 gcell edges after round 5 (r29: 114) to 34 after round 10, 20 after 15
and 2 after 20, and those two stayed to round 30:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:u_recirc/net3854
           comment: capacity:0 usage:1 overflow:1
           bbox = (738.1500, 77.5200) - (738.7200, 78.0900) on Layer -
   [INFO GRT-0018] Total wirelength: 3604600 um
   [ERROR GRT-0116] Global routing finished with congestion.

The net joins two repeaters of the recirculation bus at x = 702 um, one in each band, over lane 2,
and the two gcells are the last column inside lane 2's east edge, where no horizontal layer is
free. A second run of the stage by hand with ``-allow_congestion`` routed the same way (2 edges
over, 46 minutes) and then stopped in the stage's own incremental route after power recovery,
which the flag does not reach. Neither wrote a database.

A third run with our own script loaded the tree database, routed with overflow allowed (20
rounds, 2 edges over, 3,601,938 um), and read timing on the global routes before any repair:

.. code-block:: text

   TRIAL before repair
   worst slack max -822.89
   worst slack min -320.67
   tns max -816292.75
   TRIAL slew and cap violators before repair: 7684

   -822.9   406 u_recirc/fifo[*][*]
   -518.0     6 u_egress_merge/g_side[*].kind_write[*]
   -444.9  1023 u_egress_merge/slot_data[*][*]
   -357.8   349 u_lane[*].u_lane/in_data[*]

     1  119.4   24.6   45.2 1202.2 v u_recirc/wire3306/Y (BUFx16f_ASAP7_75t_R)
     1    3.0  120.8 1239.2 2441.4 v u_recirc/wire3305/Y (BUFx16f_ASAP7_75t_R)

The routes are far slower than the placement estimate. The recirculation bus's crossing from its
south band registers to the FIFO again has a net of 119 fF (about 690 um) between two repeaters,
1.24 ns, and the broadcast and the egress merge lose 300 to 450 ps along the bands. The script
then ran the flow's repair hook (``flow/top/grt_repair.tcl``). With the two overflowing edges
present from the start, ``repair_design`` had reached 8,000 of 125,675 nets after about eight
minutes, the last thousand in about two, and was stopped, since at that pace it would have needed
hours. The slowdown follows from how the router treats an incremental route
while any overflow remains: each one runs the main route's congestion rounds again on its nets,
and ``repair_design`` asks for one per net it repairs (OpenROAD's ``GlobalRouter::updateDirtyRoutes``
and ``FastRouteCore::run``, read in the source, not traced in the run).

Resistance-aware layer assignment
---------------------------------

The same script was run again on the tree database with ``-resistance_aware`` on the global route
(20 rounds, overflow allowed), which weighs each layer's resistance when it assigns layers. It
read, before any repair:

.. code-block:: text

   M7             8452643        368435            4.36%             0 /  0 /  0    (r30's first trial: 287028)
   Total         66800809       5706507            8.54%             1 /  0 /  2
   TRIAL before repair
   worst slack max -547.89
   worst slack min -232.13
   tns max -652304.75
   TRIAL slew and cap violators before repair: 7653

   -547.9     6 u_egress_merge/g_side[*].kind_write[*]
   -525.0    20 u_egress_merge/seen[*][*]
   -403.7  1009 u_egress_merge/slot_data[*][*]

M7 carries 28% more wire and the recirculation FIFO left the list of worst endpoints (-822.9 ps
before). The egress merge now leads: its reset from ``egress_dp_rst`` fans out through the
synthesized tree of BUFx2 and INVx2 cells with slews of 290 to 420 ps on the global routes, which
is what the repair after global routing is for. The setting is kept in ``flow/top/config.mk``
(``ENABLE_RESISTANCE_AWARE``) and in the repair hook's own incremental routes. The same two gcell
edges over lane 2 remained (on M6 this time), so the repair after global routing would again be
slow, and it was not run on this route.

What r30 shows
--------------

* Repeater spacing was the largest single cause of the placed top's misses: with it the setup
  repair reaches -46.19 ps before legalization.
* The lane row's crossings are then what is left. Repeaters cannot stand over the lanes, so every
  crossing is one unbuffered 310 um wire, and the global router gave the recirculation bus's
  crossing a 690 um route. Which layers it took was not read from the guides.
* Resistance-aware layer assignment takes the recirculation bus's crossing off the list of worst
  paths (-822.89 to -547.89 ps before repair).
* The repair after global routing cannot finish while any gcell edge overflows, and the two over
  lane 2's east edge come from a repeater pair of the recirculation bus that stands over lane 2
  (x = 702 um): the route takes the centre channel instead, 330 um of its guides on M5 and 9 um on
  M7 (first trial's database), and steps across to it inside lane 2's outline.
* The top was not routed in detail, and no database of the global route stage was written.

Trial r32: a stop copy for each band
------------------------------------

r32 placed the top (8 threads, ``make -f flow/flow.mk top-place``) with commit 7facbdf's
constraints and two RTL changes in ``hse_top.sv`` for the double crossings: ``stop_early`` and
``rst_early`` got a second copy for the south band and the lanes, and the three packet event
registers lost their reset, which had brought ``rst_q`` to ``recirc_event[0]`` through a gate
beside the dispatcher in the north band. The bench passed with them
(``--only lock,design,bench``).

.. code-block:: text

   worst slack max -69.38      (after the placement repair, before legalization)
   wns max -262.94      tns max -5261.39      (3_detailed_place.rpt)

   -262.9     1 u_egress_merge/token_release[*]
   -210.6     1 u_lane[*].u_lane/in_sel[*]
   -203.7     1 u_recirc/fifo[*][*]
   -192.5     1 u_lane[*].port_rst
   -150.4     2 stop_early_south        (TAP mode into the stop, bounded at one clk period)
   -117.9    14 u_recirc/bus_segment[*]

The paths that the changes aimed at left the list, but the placer put the new south copy of the
stop in the north band, which made a new crossing from the west block, and the worst endpoint is
now one that r30 placed at -2.3 ps. From one placement to the next, single endpoints that cross
the lane row move by about 250 ps, so r32 shows no gain that can be told from that spread, and the
RTL changes were not kept. With the changed ``hse_top.sv`` the sign-off mutant draw changed as
well (26 of 30 caught, ``hse_builder.sv:460`` no longer drawn), which is no reason to keep them
either.
