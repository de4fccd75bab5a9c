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

   pass           0        1        2        3        4
   violations     169,251  97,344   98,200   39,682   26,564
   elapsed        0:41     0:53     0:37     0:38     0:26
   [INFO DRT-0267] cpu time = 04:19:11, elapsed time = 00:26:08, memory = 29089.63 (MB), peak = 37670.58 (MB)

The router reports no violation map before its end, so where the violations lie was not read.
The route was still running when this record was written.
