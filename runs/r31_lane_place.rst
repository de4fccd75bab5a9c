Run r31: the lane's placement with the scan ports at the shift period
=====================================================================

The placed lane of the current flow (r18's placement, ``3_detailed_place.rpt``) read a worst
slack of -237.15 ps and a TNS of -580.2 ns at SS. Every one of its worst endpoints was an SE pin:

.. code-block:: text

   -237.2    60 u_builder/b1_select[*][*]$_SDFFCE_PP0P_/SE
   -236.5   330 u_lane_in/hold_data[*][*]$_DFF_P_/SE
   -233.4   117 u_lane_in/beat_data[*]$_SDFFCE_PP0P_/SE
   ...
   Startpoint: scan_en (input port clocked by clk)
                      377.2  377.2 ^ input external delay
     49   59.6  157.6  132.5  967.4 ^ place21413/Y (BUFx5_ASAP7_75t_L)
               152.1   20.0 1096.0 ^ u_builder/b1_select[5][37]$_SDFFCE_PP0P_/SE

The lane's ``flow.sdc`` timed ``scan_en`` and the chain ports at the functional clock with the
40% port budget, so ``scan_en`` had 538 ps to reach 13,700 SE pins. No sign-off mode asks for
that: func, bist and capture hold ``scan_en`` low by case analysis, and shift times it at 10 ns.
The top's ``flow.sdc`` already gave these paths the shift mode's port delays and ten clk periods.
A probe on the same database with the scan ports' paths cut (probe only, not a flow setting) read
-73.81 ps (TNS -3.0 ns), led by the SRAM write data (``u_skid/u_sram_s0_even/u_macro/wd_in``).

Changes
-------

* ``constraints/hse_lane/flow.sdc`` takes the top's scan-only exceptions, each with its reason.
  ``shift.sdc`` still times the scan ports at their real period, and the mode SDCs are unchanged.
* The lane takes ``flow/scripts/place_repair.tcl`` as the top does (``runs/r30_top.rst``).

Run
---

``make -f flow/flow.mk lane-place`` from synthesis (3 threads on cores 12 to 14, beside r30):

.. code-block:: text

   [INFO RSZ-0037] Found 704 long wires.
   [INFO RSZ-0038] Inserted 704 buffers in 704 nets.
   [INFO RSZ-0099] Repairing 171 out of 171 (100.00%) violating endpoints...
   worst slack max 7.47
   tns max 0.00
   Design area 19796 um^2 55% utilization.
   wns max 0.00      tns max 0.00      (3_detailed_place.rpt)

.. list-table::
   :header-rows: 1

   * - figure
     - r18's placement
     - r31
   * - setup WNS at SS, placed (flow constraints)
     - -237.15 ps (``scan_en`` to SE)
     - met (0.00 in the stage report, +7.47 ps before legalization)
   * - TNS
     - -580.2 ns
     - 0
   * - utilization
     - 54%
     - 55%

``signoff run signoff/hse_lane.toml --early`` on r31's placed database passes (lock, placement,
exceptions, constrained, sdc; 6 minutes at 3 threads).

Tree and global route
---------------------

The same settings then took r31 through the tree and global routing (``make -f flow/flow.mk
lane-grt``, 3 threads, 46 minutes for the global route stage):

.. code-block:: text

   final | ... |  -26.987 |  -55.6 | -1998.9 | 295 | u_skid/u_sram_s0_even/u_macro/wd_in[205]   (tree, setup repair)
   final |   0 | 433 |  0 | +2.9% | -35.303 | -1358.061 | u_ring_node/cfg[374]$_SDFFE_PP0P_/D     (tree, hold repair)
   Total          4124496       2008594           48.70%             0 /  0 /  0
   final | ... |  -28.612 |  -28.6 |  -183.1 |  26 | u_skid/u_sram_s0_even/u_macro/wd_in[226]   (global route, setup)
   [INFO RSZ-0032] Inserted 276 hold buffers.
   final |   1 | 276 |  0 | +0.5% | -17.425 | -17.425 | u_ring_node/u_to_clk/stage1[0]$_DFF_P_/D
   wns max -31.57      tns max -4367.55      (5_global_route.rpt)

Setup is within 5% of the period after the tree and at global routing, led by the SRAM write data,
and global routing ends without overflow. The hold miss that is left is the first stage of the
ring node's ``ring_clk`` to ``clk`` synchronizer, which the flow constraints time for hold because
shift clocks both domains in phase; r18's sign-off reads the same kind of endpoint in shift
(``ring_rst`` into its synchronizer, -28.4 ps). The tree and repairs put in 709 hold buffers in
all (r16: 7,841 after the tree).

Read at the fast corner on r31's global route, the miss is the ``ring_rst`` port, launched by
``ring_clk`` at about 118 ps of tree latency, into the D pin of ``u_ring_node/u_to_clk/stage1[0]``,
whose ``clk`` leaf arrives at 249 ps; the repair's four hold buffers left -16.7 ps. That flop is a
scan flop (SDFHx1). In shift its mux takes SI, so the value on D is never captured there, and in
capture, where D is captured, the two clocks are asynchronous. The miss therefore rests on shift
mode timing the functional D pins at the shift period (``shift.sdc`` leaves ``scan_en`` free so
that the clock gates pass the clock). This is a reading of the constraints; no constraint was
changed for it.

r31 was not routed in detail: the lane's detailed route needs about 38 GB and three hours, which
this session gave to the top. The lane that the top integrates and that sign-off reads is still
r18's.
