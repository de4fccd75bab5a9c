Run r37: the top of the mended RTL routed in detail
===================================================

Run r37 continues r36 (commit 281dcb8's RTL, the lane views of r33's tree database in a folder of
their own, ``TOP_LANE_VIEWS``). Synthesis, floorplan, placement and the tree were kept from r36:
the stage runner found their inputs unchanged (``synth: inputs unchanged``, and so on to ``cts``).
The lane views of r33's tree and r35's final lane have the same LEF and chain file byte for byte
(``cmp``), so the final stage takes r35's lane GDS from the same folder.

Global route, with and without the repair hook
----------------------------------------------

Two global routes ran side by side from the tree database, 7 threads each: (a) with the repair
hook of commit 971dada (``flow/top/grt_repair.tcl``, long wires kept whole up to the core's
height, setup repair without buffer removal) and (b) with a hook that only reports
(``flow/top/grt_report.tcl``). Both main routes repeat r36: no overflow after 22 extra rounds,
``Global routing runtime = 01:15:05``. The global routes read:

.. code-block:: text

   HSE GRT before repair         worst slack max -156.91   tns max -104004.44   5,134 slew and cap violators
   (a) [INFO RSZ-0038] Inserted 723 buffers in 497 nets.
   (a) [INFO FLW-0942] Moved 977 cells from over the lane row to the bands, and 17 into the control fences.
   (a) HSE GRT after repair_design  worst slack max -194.65   tns max -120185.80   4,864 slew and cap violators

Keeping the crossings whole stopped the repair from filling the band edges with repeaters (723
buffers against r36's 2,158), but the buffers that it put on the long band nets still stand where
the evict script moves them, off the wire's path, so setup lost 38 ps for 270 fewer slew and
capacitance violators. Run (a) was stopped there, because the detailed route of (b) needed its
memory (2.7 GB left). The repair hook is therefore out of the stage (``flow/flow.mk``), and the
top is routed on the unrepaired global routes of (b), whose misses stay on the pending list.

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS
     - TNS
     - slew and cap violators
   * - r36 (b), no repair
     - -156.91 ps
     - -104.0 ns
     - 5,134
   * - r36, repair with 100 um repeaters
     - -214.07 ps
     - -140.1 ns
     - 4,863 (then GRT-0703)
   * - r37 (a), repair with crossings whole
     - -194.65 ps
     - -120.2 ns
     - 4,864 (stopped before the setup repair)

Detailed route
--------------

Detailed routing of (b) on M2 to M7, 14 threads (cores 0 to 13), started at 03:11. It converges
far more slowly than r28's route of the earlier RTL, which left 31,416 violations after its
second pass and 2,309 after its fourth:

.. code-block:: text

   pass           0        1        2        3        4        5        6        7        8        9
   violations     169,251  97,344   98,200   39,682   26,564   20,702   16,728   14,471   12,707   10,759
   elapsed        0:41     0:53     0:37     0:38     0:26     0:22     0:19     0:20     0:19     0:24
   [INFO DRT-0267] cpu time = 02:37:51, elapsed time = 00:24:22, memory = 26809.84 (MB), peak = 37670.58 (MB)

Where the violations lie
------------------------

The router wrote its violation report after pass 5 (``5_route_drc.rpt-5.rpt``, 20,702 entries,
ORFS's report step of 5). ``scripts/drc_map.py`` draws it over the die, with the six lanes in grey:

.. image:: r37_top_drc5.png
   :width: 745

All but two lie in two clusters at the strip's centre, on M2 to M4, and none inside the lane row:

.. list-table::
   :header-rows: 1

   * - cluster
     - violations
     - leading kinds
     - nets of
   * - south band, x 483 to 958 um, most at y 25 to 50 um
     - 12,439
     - EOL keep-out 5,253, shorts 3,473, spacing 1,438 (M2 5,139, M3 3,212, M4 2,552)
     - ``u_egress_merge`` (the merge root and its output registers), egress ports
   * - north band, x 500 to 850 um, just above the lane row
     - 8,261
     - EOL keep-out 3,563, shorts 2,298, end-of-line 794 (M2 2,485, M3 2,234, M4 2,038)
     - ``u_recirc`` (FIFO), the recirculated path to the lanes, ``u_broadcast``

Cell area over bin area in 50 by 25 um bins of the global route database (``5_1_grt.odb``, read
by ``scripts/bin_density.tcl``) puts the densest bins of the strip in those clusters: 62 to 71.5% at
x 600 to 800 um of the north band, 53 to 56% at x 650 to 850 um and y 25 to 50 um of the south
band, while no bin outside x 550 to 900 um holds more than 30.1%. The global route saw no overflow there, since its gcells count tracks and not the pin
access and end-of-line rules of M2 to M4 among dense mux and register cells. The cause is
therefore the density of pins at the two merge points, where the egress merge's root and the
recirculation FIFO sit with their repeaters, and not the crossings of the lane row. A
cell-by-cell comparison with r28, whose route converged, was not possible, since its database
was overwritten by later runs.

The next run should lower the cell density of those two areas before placement (partial
placement blockages or padding of the merge root's and the FIFO's cells), and read the router's
first report again before committing hours to a full route.

From pass 5 on each pass removed only 12 to 18% of what was left, at about 20 minutes a pass, so
the route would have needed many more hours. It was stopped during pass 10, after 5 h 20 min,
to give the machine to a CI run: a CI run beside it had been stopped by the out-of-memory killer
in its mutant step. No 5_route.odb was written, so the top has no routed database of the mended
RTL, and neither its final stage nor its sign-off ran.
