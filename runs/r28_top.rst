Run r28: the top with a register stage on every path across the strip
=====================================================================

Run r27's placed top (``3_detailed_place.rpt``) missed setup at SS by -845.89 ps with a
TNS of -158.6 ns over 2,827 endpoints. Grouped by endpoint and startpoint
(``report_checks -group_path_count 3000 -format end`` on ``3_place.odb``), the
misses fell into two kinds:

.. code-block:: text

   -845.9    6 recirc_dp_rst -> u_recirc/rc_grant[*]
   -580.5    1 u_lane[*].port_rc_req -> u_recirc/granting
   -573.6    3 rst_early -> u_lane[*].port_rst
   -328.8   76 u_egress_merge/slot_valid[*][*] -> u_egress_merge/g_side[*].queue[*][*]
   -303.5  163 u_egress_merge/g_side[*].far_full -> u_egress_merge/g_side[*].queue[*][*]
   -270.0    1 recirc_dp_rst -> u_recirc/... (FIFO pointers and count)
   -212.0   10 count_in[*] -> u_ring_node/stat_hold[*]
   -173.8   29 u_dispatch/rc_go -> count_recirc[*]
   -162.1    4 u_ring_node/cfg[*] -> u_dispatch/open_rc[*]
   -155.0    1 u_bist_ctrl/u_start_sync/sync_out -> u_lane[*].port_bist_start
   -146.2    1 u_lane[*].u_lane/bist_fail[*] -> u_bist_ctrl/bist_summary[*]

Every path but the egress queue's ran from one band or block to a lane or to the other
band. The grant registers stood in the south band (y of 55 to 62 um) beside the lanes'
``rc_grant`` pins, the grant logic and FIFO count in the north band (y of about
402 um), one reset register drove both, and a lane's west pins lie 400 to 700 um from
the reset and BIST registers. A wire that long takes about a cycle at SS. The
egress queue's 2,323 endpoints were the enables of its 4,696 beat flops, which
followed the root's pop decision through a buffer tree of fanout 10 x 10 x 10.

The RTL changes are listed under "Changes after the freeze" in ``doc/plan.rst`` (commit
46a4c25 and the egress queue after it).

Trial placement r28a
--------------------

Synthesis and placement of 46a4c25 with the lane fences changed as below (4 threads,
``make -f flow/flow.mk top-place``), read the same way:

.. code-block:: text

   wns max -1123.95      tns max -179742.72      (3_detailed_place.rpt)
   -1124.0    7 scan_en -> scan_out[*]
    -425.9    2 u_lane[1].u_lane/out_skip -> u_egress_merge/token_release[*]
    -268.9    1 u_broadcast/in_sel[10] -> u_lane[5].u_lane/in_sel[0]
    -265.3 2364 u_egress_merge/... -> u_egress_merge/g_side[*].queue[*][*]
    -209.9    8 u_recirc/near_valid[0] -> u_recirc/bus_segment[*]
    -159.9  371 u_egress_merge/resolved[0] -> u_egress_merge/slot_data[*][*]
    -147.3    2 u_lane[5].u_lane/bist_fail[2] -> u_bist_ctrl/failed_seen[*]

The grant, reset, counter and configuration paths are gone from the list. The trial
also showed two faults of the stitching:

* Without the lockup latch between the last lane and ``scan_out`` (r26's -1.142 ns
  in shift), ``scan_en`` reached ``scan_out`` through a lane's own output gate and
  across the strip: 2.5 ns against the 2 ns that the shift port budgets leave
  (-1,124 ps). The chains now visit their lanes first and end on their top segment.
* The lanes' control fences took every ``u_lane[i].port_*`` register, so the new
  ``port_*_mid`` stages would have been fenced beside the lane too. They, and the
  request register ``port_rc_req`` (whose lane pin is on the south edge), are now
  free. The counters are free as well, and only the first event register is fenced
  at its pins.

The egress queue's ring (4,696 flops loaded only from the pair registers) was not in
the trial.

Run r28: placement and clock tree
---------------------------------

Synthesis to the tree of commit ac138cd's flow inputs (the ring in the egress merge, the new chain
order and fences), 12 threads on cores 0 to 11, without hold repair
(``make -f flow/flow.mk top-final top-chains``):

.. code-block:: text

   [INFO FLW-0911] Stitched 18774 scan flops and 72 lane chains into 8 chains of 12249 to 12249
                   flops with 73 lockups.
   wns max -388.36      tns max -63462.66      (3_detailed_place.rpt)
   final | ... | -317.196 | -30615.1 | -46026.8 | 1185 | u_lane\[5\].u_lane/in_sel[1]
                                                   (4_1_cts.log, setup repair after the tree)

Placed, the worst endpoints are now spread over many small groups:

.. code-block:: text

   -388.4    1 recirc_event[*]
   -331.5    1 u_lane[*].u_lane/in_sel[*]
   -235.9  811 u_egress_merge/slot_data[*][*]
   -226.5  207 u_egress_merge/carry_data[*]
   -224.9    5 u_lane[*].port_dp_mid
   -215.5    1 u_recirc/credit
   -189.7   23 u_recirc/bus_segment[*]
    -70.2    9 u_egress_merge/g_side[*].queue[*][*]

The queue's 2,364 endpoints of r28a are down to 9. The stage's own final report
(``4_cts_final.rpt``) reads -1,176.02 ps, led by ``egr_tdata[52]``: it times the output
ports against the ideal edge (380 ps of external delay after a clock latency of 1,132 ps at
the egress registers), where the repair above and sign-off move the port budgets with the
tree (``at_mean_arrival``).

Global routing did not converge. Counted by band (``scripts/congestion_regions.py`` on
``congestion-N.rpt``), the horizontal overflow in the south band
went from 1,809 gcell edges after round 5 to 453 after round 10 and 526 after round 15
(r27: 801, 51; r22: 490 after round 5, then converged), led by the egress merge's own nets,
and the run was stopped. The south band carries the lanes' answers along its length to the
merge, and the merge synthesized to 58,578 cells against r27's 56,064 with the ring's read
multiplexers. The global route was restarted
from the tree's database with 15% instead of 25% held back on the horizontal layers
(``flow/top/grt_layers.tcl``, given to the global route stage alone).

Global route
------------

With 15% held back on M2, M4 and M6, the same tree database routed globally without overflow
after 18 extra rounds (25 minutes):

.. code-block:: text

   congestion-5.rpt    75 congested gcell edges (55 in the south band)
   congestion-10.rpt    9
   congestion-15.rpt    3 (two over the south-east corner of lane 2, on u_recirc/net3860)
   [INFO GRT-0096] Final congestion report: ... Total ... 8.04%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 3406035 um
   wns max -566.96      tns max -1024622.75      (5_global_route.rpt)

The stage report's worst path runs from ``u_recirc/bus_valid`` to the FIFO's write enables
(``u_recirc/fifo[0][35]``) through BUFx2 cells at slews of 400 to 490 ps: the repair after
global routing is off at the top (``SKIP_INCREMENTAL_REPAIR``), so nets that the global route
made longer than the placement estimate keep their placed buffering. Its TNS counts the
output ports against the ideal edge, as at the tree stage.

Hold, read at the fast corner on the same database with the flow's constraints (both
corners loaded, ``report_checks -path_delay min``), misses on 3,201 endpoints (TNS
-138.5 ns): the clk to ring_clk copies of the top ring node's counters
(``u_ring_node/stat_hold`` to ``stat_copy``, -432.1 ps, 272 endpoints), the TAP's mode into
the ring reset register (-529.0 ps, a tck to ring_clk path that the flow constraints leave
timed for hold, unlike tck to clk) and data registers of the north band and the merge
(-54 to -120 ps). Hold is not repaired in this run.

Detailed route
--------------

Detailed routing on M2 to M7, 12 threads, from 05:54, ended without a violation after 15
passes in 2 h 37 min (peak 36.0 GB):

.. code-block:: text

   105588  31416  26426  2309  523  130  30  17  16  16  15  14  14  3  0   (passes 1 to 15)
   Total wire length = 3121748 um.
   Total wire length on LAYER M7 = 135426 um.
   Total wire length on LAYER M8 = 0 um.
   Total number of vias = 1950241.

Passes 1 to 3 took 33, 48 and 30 minutes, and each pass after the fifth about one. The last
violations (``5_route_drc.rpt-10.rpt``, 15 after pass 10) were M3 spacings of signal wires to
the VDD and VSS rails of the bands and shorts of ``ring_data[51]`` and ``u_recirc/net3434``
with the outlines of lanes 4 and 1 at pins on the lanes' edges, which passes 14 and 15
cleared. r26 needed 14 passes (80,116, 18,379 and 15,567 after its first three).

Final report and GDS
--------------------

Fill, the flow's final report (``6_finish.rpt``, both corners extracted) and GDS followed:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   finish report_wns   wns max -954.55      (u_recirc/fifo[7][238])
   finish report_tns   tns max -1835751.12
   min paths: -658.53 ps u_tap/mode to ring_rst_q, -158.41 ps into u_ingress/slot_data
   VDD worst-case drop 23.2 mV (3.69%) in the flow's own analysis

The channel cells now have their rails: the flow's grid check, which stopped r26 (PSM-0069),
finds every shape on VDD and VSS connected. The worst setup path is the recirculation FIFO's
write enable, buffered for the placement estimate and routed longer (see the global route).
The TNS again counts the output ports against the ideal edge. The flow's own drop analysis
reads VSS at 0.566 V worst, which was not analysed; sign-off's ``ir`` check, with the bump
sources, was not run on r28.

.. image:: r28_top_route.png
   :width: 900

The routed top drawn by ``scripts/layout_picture.py`` from ``6_final.def``: the six lanes in
the row, the bands and the blocks west and east of the row covered by fill and wires.

The chain check of the flow (``make -f flow/flow.mk top-chains``) passed on ``6_final.odb``
(chain file agrees with the database, 0 chains end on a synchronizer's first stage), and
``scripts/check_floorplan.py top`` passed on it.

Sign-off, by groups of checks
-----------------------------

A whole run of the top takes longer than the rest of the session (``drc`` alone about five
hours), so r28 was signed off in groups with ``--only``, each in a folder of its own, on the
configuration of the commit that records it:

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 90861 cells (at most 54000), buffers and ties aside; 36000 planned
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   OPEN  equiv        5 of 6 items passed
         fail macros: 72 of 5748 macro inputs differ from the synthesised netlist:
         u_lane[5].u_lane/scan_in[3], ...
   PASS  crossings    18 of 18 items passed
   OPEN  rtl          3 of 6 items passed
         fail registers: 1470 of 18957 registers' next states differ from the RTL
         note: 37 registers of the RTL have no partner: u_dispatch.fresh_age[2], ...
   FAIL  placement    4 of 5 items passed
         fail pending/*: nothing fails under the pending row hse_top:placement: remove the row
   FAIL  grid         7 of 8 items passed
         fail pending/*: nothing fails under the pending row hse_top:grid: remove the row
   PASS  macros       7 of 7 items passed

Placement and grid pass on r28: the channel rows have their taps and rails, and the two
pending rows of r26 are removed. The ``equiv`` row marked ``tool:`` was tried again and gives
the same 72 lane ``scan_in`` pins. The project's own checks on the same netlist and database:
``scripts/check_slvt.py`` 11.5% SLVT (13,086 of 114,075 cells), ``scripts/check_floorplan.py
top`` pass, ``scripts/reset_sim.py --level top`` pass.
``scripts/chain_sim.py --level top`` passes (flush and pattern through all 8 chains of 12,249
flops, 629 s) and ``scripts/bist_sim.py --level top`` passes (March C- on every macro, then a
planted stuck cell reported at its macro and address through the TAP and the ring, 591 s).

.. code-block:: text

   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row hse_top:lvs: remove the row
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
         and no device was extracted

LVS passes on r28 as well (r26: 93 n-wells without a tap, VDD and VSS open), and its pending
row is removed.

Timing, from the timing tables of the sign-off group ``parasitics,corners,slack,clocks,
electrical`` (``timing/MODE/CORNER/sta.tsv`` and ``max_slew.rpt``), read before the group had
reported its verdicts:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func and bist, SS
     - -1.0922 ns, 9,895 endpoints, TNS -1,829 ns
     - -0.2634 ns, 1,949 endpoints
   * - func and bist, FF
     - -0.7003 ns, 344 endpoints
     - -0.2317 ns, 2,301 endpoints
   * - shift, SS
     - met (scan_out +0.703 ns)
     - -0.3177 ns, 2,179 endpoints
   * - capture, SS
     - met
     - -0.2634 ns, 1,949 endpoints

By endpoint at SS in func: ``u_lane[*].u_lane/scan_in`` -1.0922 ns (64), the recirculation
FIFO -0.9546 ns (1,945), the egress side queues -0.6950 ns (2,393), ``u_rst_sync`` -0.6708 ns,
``u_recirc/bus_segment`` -0.6263 ns (125), the egress carry -0.5346 ns (256). Egress outputs
-0.229 ns (294 ports). Slew: 15,149 pins over 0.32 ns at SS in func (worst
``u_recirc/wire3695/A`` 2.957 ns), 18 over their capacitance limits. r26 had setup -1.2945 ns
over 11,153 endpoints (TNS -2,917 ns), scan_out -1.142 ns in shift and hold -0.313 ns in shift.

Two of these are new. Each chain now starts on a lane, so in func, where the scan ports keep
40% of the clk period as in shift, ``scan_in`` reaches the first lane's ``scan_in`` pin
across the strip in one clk period (-1.0922 ns at lane 5). A top flop beside the port at the
head of each chain would keep both chain ends local. The side queues, met at placement
(-70.2 ps), miss by -0.695 ns after routing, where their write data crosses the south band
from the pair registers on wires that the repair after global routing, which is off at the
top, no longer buffers.

``scripts/flat_timing.py`` on r28's netlists and sign-off parasitics (func): slow corner setup
-1,214.0 ps and hold -1,058.6 ps, fast corner setup -622.0 ps and hold -791.4 ps.

The timing group then reported (``OPEN`` marks a miss that stands in ``signoff/pending``):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   1 of 25 items passed
         fail slew/func/SS: 15149 pins over; worst u_recirc/wire3695/A 2.957 ns (at most 0.32)
         fail capacitance/func/SS: 18 pins over; worst u_egress_merge/_064397_/Y 109.3 fF
   OPEN  slack        62 of 84 items passed
         fail setup/func/SS: -1.0922 ns (at least 0), scan_in[7] to u_lane[5].u_lane/scan_in[3];
         9895 of 43539 endpoints miss, by 1829 ns in all
         fail output_setup/func/SS: -0.22897 ns, u_egress_merge/_105774_/QN to egr_tdata[331]
         fail hold/func/SS: -0.2634 ns, u_ring_node/frame_addr[5]$_DFFE_PP_/QN to
         u_ring_node/ring_cfg[0]$_SDFFE_PP1P_/SI; 1949 of 43527 endpoints miss
   PASS  corners      17 of 17 items passed

and the group ``routing,lvs,power,ir``:

.. code-block:: text

   PASS  power        5 of 5 items passed
   OPEN  ir           0 of 2 items passed
         error drop/VDD: power.sources: ['M9', 16.02, 23.12] lies on no wire of VDD

The bump feed points (``signoff/hse_top.bumps.toml``) had been generated for the die of run
r11 and were not generated again when the strip changed. They are now generated from r28's
floorplan (270 bumps); the drop on r28 with them had not reported when this record was
committed.

With the feed points generated from r28's floorplan, ``ir`` runs on r28:

.. code-block:: text

   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.669 % (at most 1.8), 25.7 mV at u_lane[1].u_lane (543.834, 219.597)
         fail drop/VSS: 22.758 % (at most 1.8), 159 mV at wire5836 (549.234, 374.76)

The VSS spot lies just above the lane row in the north band, where the flow's own analysis
also read VSS at 0.566 V worst; it was not analysed in this run. Not run on r28: ``drc``,
``routing``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``gatesim``, the top's shift
drop analysis, and any repair of hold or slews.

More sign-off on r28
--------------------

The group ``routing,lvs,power,ir`` of the record above had also reported ``routing`` before
it was stopped (``build/signoff/hse_top28_layout2``, on the same database):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 4325 s
         note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=3.1217e+06 power_mw=518.52

The next groups ran with the configuration of commit c64a765 (``--only`` in folders of their
own). ``equiv``, marked ``tool:`` in ``signoff/pending``, was tried again with signoff 1.6d
and gives the same 72 lane ``scan_in`` pins; the gate-level simulation passes:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 128 s
   PASS  gatesim      24 of 24 items passed, 434 s

``[[inserted]]`` also takes ``hold``, whose keys may be instance pins. With the lanes' ``scan_in``
pins held at the RTL's 0 there (commit 484fb1f: in functional mode they reach only the lanes'
scan flops' SI pins, which ``scan_en`` = 0 deselects), ``equiv`` passes on the same database and
its ``tool:`` row is gone; ``rtl`` gives the same figures as before, so those pins were not its
cause:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 84 s
         note: compared only with scan_en = 0, u_lane*/scan_in* = 0
   OPEN  rtl          4 of 6 items passed, 206 s
         fail outputs: 708 of 727 outputs differ from the RTL: egr_tdata[0], ...
         fail registers: 1470 of 18957 registers' next states differ from the RTL: ...

Listing the 37 RTL registers without a partner under ``[[retimed]]`` (a trial, not committed)
left 1,463 of 18,930 registers differing, so the cause of ``rtl``'s misses lies elsewhere and
was not found.

The top's shift-drop analysis (``scripts/shift_drop.py --feed bumps``, every scan flop and every
lane output switching on the shift edge, 224.9 mW at TT) runs on r28, where the channel cells
have their rails:

.. code-block:: text

   PASS: VDD worst drop 11.980 mV, 1.711% of 0.700 V (limit 1.8%, 12.60 mV)
   FAIL: VSS worst drop 28.353 mV, 4.050% of 0.700 V (limit 1.8%, 12.60 mV)

All 398 nodes over the limit lie on one row, at y = 374.76 um from x = 492 to 994 um, which is
also where sign-off's ``ir`` put its worst VSS node in func (159 mV). That is the first row
above the lane row (lanes from y = 69.12 to 372.6 um, placement halo 2.16 um), and its lower
rail is VSS. Read from ``6_final.odb`` (the special wires of VDD and VSS near x = 548 um):
the VDD rail at 375.03 um and every rail above it have their M2 to M5 via stacks, the VSS rail
at 374.76 um has none, and the VSS M5 straps start at 375.129 um. pdngen ends the core grid's
straps at the lane grid's halo (2.16 um, the same as the placement halo), so the edge row's
rail was fed only from the two ends of its M1 and M2 rails, about 500 um apart over the lanes.
The same holds for the top rail of the last row below the lanes (66.96 um). The lane grid's
halo is now 1.08 um north and south (``flow/top/pdn.tcl``); on the floorplan of run r29 both
edge rails have their via stacks (VSS M5 straps from 374.737 um, M3 stubs at 374.76 and
66.96 um).

The worst setup path of the timing group, after ``scan_in``, runs from
``u_recirc/bus_segment[238]`` in the south band to ``u_recirc/fifo[7][238]`` in the north band.
Its buffer ``u_recirc/wire3696`` at (680.1, 66.2) um drives ``u_recirc/wire3695`` at (680.5,
375.0) um over one 115 fF net, which takes 1.40 ns with a 2.96 ns slew at its end. The net's
wiring in ``6_final.def``: 345.8 um on M3, 67.4 on M6, 39.7 on M4, 30.1 on M5, 25.9 on M2 and
6.0 on M7, 514.8 um in all. The crossing ran down the channel between lanes 1 and 2 on M3
(0.036 kohm/um in the platform's RC table, against 0.0125 on M7), since the router's layer
assignment prefers the channel's lower layers, with fewer vias, to M7 over the lanes. Summed over
the M3 segments of each net in ``6_final.def`` that lie in a channel within the lane row's height
(a short scan of the DEF, not kept), 907 nets use M3 there, 284 for more than 100 um and 107 for
more than 250 um (88 of these 107 are nets of ``u_recirc``). Run r29
thins M3 and M5 in the channels (``flow/top/grt_layers.tcl``) and repairs slew and setup on the
global routes (``flow/top/grt_repair.tcl``).

``drc`` ran to its end on r28 for the first time at the top (8 jobs, 1 h 53 min):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6787 s
         fail rule/V5.M5.EN.1: 2 of 'Min. enclosure of V5 by M5 on at least two opposite
         sides : 11nm' at (1487.00, 202.86) in hse_top, (1487.05, 202.47) in hse_top
         note: the deck ran on 1282 of the die's 6407 windows; --seed draws others
         note: 586978 markers lie in 18 rules that stock blocks break too, and are not judged

Both markers are M5 to M6 vias of the grid on the core's east edge beside the lane row. There
pdngen left four M5 straps of the layer's minimum width (24 nm, at x = 1486.992 and 1487.040
um, from y = 68.8 to 203.0 and 225.2 to 372.9 um), and the 104 vias that join the M6 straps to
them have no M5 enclosure. The full-width M5 straps beside them (x = 1482.25 um) carry the same
nets. ``flow/top/pdn_post.tcl`` now removes such straps with their vias after pdngen (on r29's
floorplan: 4 straps, 104 vias). The deck judged a fifth of the die's windows, so more of the 104
vias break the rule than the two it found.

Timing with the scan-data exceptions
------------------------------------

In func and bist, where ``scan_en`` is held at 0, r28's worst setup paths ended on SI pins and
on the lanes' ``scan_in`` pins (``scan_in[7]`` across the strip to lane 5, -1.0922 ns). Those
paths move no data outside shift, so the mode constraints now declare them false, with the
structure proved by ``scripts/check_chains.py`` (every SE and every lane's ``scan_en`` on the
``scan_en`` tree, and the ``scan_in`` ports reaching only scan inputs; ``scripts/spoil_chains.py``
writes a database on which both items fail). The first form (commit c64a765, a full false path
to every SI pin) gave, in the timing group run on r28:

.. code-block:: text

   OPEN  slack        62 of 84 items passed
         fail setup/func/SS: -0.95455 ns, u_recirc/bus_segment[238]$_DFF_P_/QN to
         u_recirc/fifo[7][238]$_DFFE_PP_/D; 9816 of 24693 endpoints miss, by 1814 ns in all
         fail hold/func/SS: -0.17385 ns, u_ring_node/header_phase$_SDFF_PP0_/QN to
         u_ring_node/frame_addr[0]$_DFFE_PP_/D; 1694 of 24688 endpoints miss
         fail hold/shift/SS: -0.31766 ns, u_ring_node/stat_hold[263] to stat_copy[263]
   FAIL  constrained  31 of 33 items passed
         fail crossings/func: clk to ring_clk: no bound on the paths to ring_data[25]$_DFF_P_/SI;
         ring_clk to clk: no bound on the paths to u_broadcast/in_bytes[5]$_DFF_P_/SI,
         u_lane[1].u_lane/scan_in[0] and 4 more
   FAIL  sdc          38 of 40 items passed
         fail driver/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: driven by
         BUFx2_ASAP7_75t_R, and the specification has BUFx4_ASAP7_75t_R
   FAIL  clocks       30 of 44 items passed
         fail port_skew/func/SS/clk: 0.12469 ns (at most 0.04715),
         u_ingress/slot_data[0][422]$_DFFE_PP_/CLK at 0.7989, mean 0.9236; 684 of 2654 over
         fail port_skew/func/SS/ring_clk: 0.22784 ns (at most 0.2), 5 of 58 over
         fail slew/func/TT: 502.02 ps (at most 60), scan_lockup_35/CLK; 48 of 19049 pins over

A full false path also removed the bound of the chain steps that cross between ``clk`` and
``ring_clk``. Commit 284f189 started the false paths on the capturing flop's own clock instead,
but with those exceptions sign-off's timing tables took about two hours for one corner of func
(the registers' lines of ``sta.tsv``, against minutes before), so that run was stopped. The scan
data now gets the shift period in func and bist as a multicycle of 10 (setup) and 9 (hold), the
form that the flow constraints already use into the lanes' ``scan_in`` pins, and a set_max_delay
on a crossing still takes precedence. ``signoff --early`` on r29's placed database passes
``constrained`` and ``exceptions`` with it. The limits give the scan inputs a BUFx4 outside shift
and capture, which func and bist now set, and no budget there: the ``sdc`` check then fails on
``scan_in``'s input delay, while ``constrained`` fails without one ('8 inputs have no
set_input_delay'), so the 40% budget of shift stays and the item is listed in
``signoff/pending``. The timing group's ``exceptions`` check above also failed on five reasons,
but only because the constraint files were edited while it ran and its line numbers no longer
matched; the early runs pass every exception's reason with the files as committed. The timing
group was not run again on r28 with the final constraints.

The flat analysis (``scripts/flat_timing.py``) had read the constraints before the clocks were
propagated, so ``at_mean_arrival`` set every port delay against the ideal edge and hold read
about one clock latency too short (-1,058.6 ps at the slow corner). ``scripts/flat_timing.tcl``
now sets ``::clock_tree_built`` first. On r28 with the constraints of 284f189 (per-clock false
paths into SI pins):

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - -954.6 ps (``u_recirc/fifo``)
     - -173.9 ps (``u_ring_node/frame_addr``)
   * - fast
     - -622.0 ps
     - -185.7 ps

The project-level checks on the same configuration: ``antenna`` is N/A for the kit, and
``frozen``, ``rebuilt`` and ``faults`` have nothing listed. ``levels`` fails because the lane's
last whole run (r18) is OPEN and some files among its inputs changed since. ``goals`` is open on
the shrink mix at eight lanes (1,014.8 cycles per 1,000 passes against 1,000), and ``record``
cannot run, since the top has no row in ``runs/signoff.csv`` yet; both are in
``signoff/pending``.

Whole sign-off run
------------------

With the lane's whole run repeated on the current bench (``runs/r18_lane_route.rst``), the top
had its first whole run that reached its end: ``signoff run signoff/hse_top.toml -j 8 --record``
on r28's database with the configuration, constraints and bench of commit 484fb1f (the committed
scan-data multicycles, the lanes' ``scan_in`` pins held in ``equiv``), 2 h 59 min at 8 jobs (its
``signoff`` process held 27.8 GB at one reading):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 35 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  bench        17 of 17 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 403 s
   PASS  gatesim      24 of 24 items passed, 694 s
   OPEN  mutants      1 of 2 items passed, 956 s
   OPEN  rtl          4 of 6 items passed, 1023 s
   PASS  placement    4 of 4 items passed, 1322 s
   PASS  crossings    18 of 18 items passed, 1737 s
   PASS  lvs          7 of 7 items passed, 2647 s
   PASS  grid         7 of 7 items passed, 3726 s
   PASS  power        5 of 5 items passed, 3850 s
   PASS  parasitics   3 of 3 items passed, 4511 s
   OPEN  electrical   1 of 25 items passed, 4513 s
   OPEN  slack        62 of 84 items passed, 4516 s
         fail setup/func/SS: -0.95455 ns (at least 0), u_recirc/bus_segment[238]$_DFF_P_/QN to u_recirc/fifo[7][238]$_DFFE_PP_/D; 9816 of 43539 endpoints miss, by 1814 ns in all
         fail output_setup/func/SS: -0.22897 ns (at least 0), u_egress_merge/_105774_/QN to egr_tdata[331]; 294 of 727 endpoints miss
         fail hold/func/SS: -0.2634 ns (at least 0), u_ring_node/frame_addr[5]$_DFFE_PP_/QN to u_ring_node/ring_cfg[0]$_SDFFE_PP1P_/SI; 1949 of 43527 endpoints miss
         fail hold/shift/SS: -0.31766 ns (at least 0), u_ring_node/stat_hold[263]$_DFFE_PP_/QN to u_ring_node/stat_copy[263]$_SDFFE_PP0P_/D; 2179 of 62318 endpoints miss
   PASS  corners      17 of 17 items passed, 4516 s
   PASS  macros       7 of 7 items passed, 6782 s
   OPEN  drc          3 of 4 items passed, 6818 s
         fail rule/V5.M5.EN.1: 2 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (1487.00, 202.86) in hse_top, (1487.05, 202.47) in hse_top
   OPEN  clocks       30 of 44 items passed, 8547 s
   PASS  constrained  33 of 33 items passed, 8547 s
   PASS  exceptions   3 of 3 items passed, 8547 s
   OPEN  sdc          38 of 40 items passed, 8548 s
   OPEN  ir           0 of 2 items passed, 8939 s
         fail drop/VDD: 3.657 % (at most 1.8), 25.6 mV at u_lane[1].u_lane (543.834, 219.597)
         fail drop/VSS: 22.756 % (at most 1.8), 159 mV at wire5836 (549.234, 374.76)
   PASS  routing      6 of 6 items passed, 10778 s
   OPEN  levels       0 of 1 items passed, 0 s
         fail hse_lane: build/signoff/hse_lane/report.json says OPEN
   OPEN  goals        2 of 3 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
         fail pending/*: nothing fails under the pending row hse_top:record: remove the row
   SIGNOFF FAIL hse_top (not signed off): 18 passed; failed: record; open: mutants, size, rtl, ir, drc, slack, clocks, electrical, sdc, levels, goals; not applicable: frozen, antenna, rebuilt, faults

The one failure is the pending row that said the top had no recorded run: this run wrote its 19
figures to ``runs/signoff.csv``, so that row is removed (commit d404360) and every other miss is
on a pending row. The run was not repeated after that, so no whole run with the current pending
list has ended OPEN yet. With the multicycles in place of the false paths, ``constrained`` and
``exceptions`` pass; setup is as before, and hold in func and capture now reads -0.2634 ns on a
chain step into an SI pin of the ring node, which the false paths had left unchecked. Flat timing
(``scripts/flat_timing.py`` on this run's netlists and parasitics, committed constraints) agrees:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
   * - slow
     - -954.6 ps (``u_recirc/fifo``)
     - -263.4 ps (``u_ring_node/frame_addr`` into ``ring_cfg`` SI)
   * - fast
     - -622.0 ps
     - -231.7 ps

The new hold miss in func and capture is a skew inside ``ring_clk``, not a crossing. Both ends
of the worst path are ``ring_clk`` registers of the top ring node (``timing/func/SS/hold.rpt`` of
the whole run): the launching ``frame_addr[5]`` is clocked at 0.910 ns through
``clkbuf_leaf_0_ring_clk_regs``, the capturing ``ring_cfg[0]`` at 1.303 ns through
``clkbuf_leaf_14_ring_clk_regs``, whose branch carries four long-wire buffers after the tree's
fourth level (``max_length12365``, ``wire12363`` to ``wire12361``, 0.352 ns from
``clkbuf_1_1_3_ring_clk_regs`` to the leaf, against 0.113 ns on the launching side). That late
leaf is also the ``ring_clk`` port-skew miss (``ring_cfg[5]`` at 1.225 ns against a mean of
0.997 ns at SS). The long-wire buffers come after the tree is built, so the builder did not
balance them; where that leaf's registers sit against the rest of the ring node's was not read.
