Run r33: the lane with the mends at the ports, to global routing
================================================================

The RTL of commit 281dcb8 mends eight defects found at the ports (``doc/plan.rst``, changes after
the freeze). Four of them change the lane: the shift bank keeps a beat that arrives in its flush
cycle (a register copy of its input beat, 528 flops), the parser copies the two prefix entries
of a pass (about 224 flops more), and the parser checks the embedded and L4 headers against the
IP length and mends the Packet Too Big MTU. The lane's views also changed: ``lane-views`` now
writes them without the clock ports' driving cell (``flow/scripts/write_views.tcl``).

Bench
-----

``signoff run signoff/hse_top.toml --only lock,design,bench,mutants,coverage --out
build/signoff/fn33`` on commit 281dcb8:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 175 s
   FAIL  mutants      2 of 3 items passed, 701 s
         fail pending/*: nothing fails under the pending row hse_top:mutants: remove the row
   figures: bench_lanes=6 bench_grow_cycles_per_kpass=1375 bench_shrink_cycles_per_kpass=1333 bench_latency_cycles=16

The mutants reach 26 of 30 and 20 of 20 in control, so the pending row was removed (commit
9a6d5b0), and a CI dry run of that commit from a clean clone with an empty HOME passed in 26
minutes on seven cores beside this run.

Layout
------

``make -f flow/flow.mk lane-grt`` from synthesis, 8 threads on cores 0 to 7:

.. code-block:: text

   [INFO FLW-0911] Stitched 13951 scan flops and 0 lane chains into 12 chains of 1162 to 1163 flops with 1 lockups.
   [INFO RSZ-0038] Inserted 271 buffers in 268 nets.
   worst slack max 0.72                         (3_4_place_resized.log, before legalization)
   wns max -6.05      tns max -13.42            (3_detailed_place.rpt, bist_mode to the SRAM)
   Design area 19914 um^2 55% utilization.
       final |  ... |    0.035 |  0.0 |  0.0 |  0 |    (4_1_cts.log, setup after the tree's repair)
       final |  ... | -26.789 | -1540.607 | u_ring_node/cfg[373]$_SDFFE_PP0P_/D   (hold after the tree)
   Total          4120058       1859087           45.12%             0 /  0 /  0   (after 10 extra rounds)
       final |  ... |  -32.118 |  -309.7 |  -6597.6 |  564 | u_skid/u_sram_s0_even/u_macro/wd_in[23]

.. list-table::
   :header-rows: 1

   * - figure
     - r31 (RTL before the mends)
     - r33
   * - setup at SS, placed
     - met (0.00)
     - -6.05 ps (TNS -0.013 ns)
   * - utilization placed
     - 55% (19,796 um2)
     - 55% (19,914 um2)
   * - setup after the tree's repair
     - -26.99 ps
     - +0.035 ps
   * - setup at global route, after repair
     - -31.57 ps, TNS -4.37 ns
     - -32.12 ps, TNS -0.31 ns, 564 endpoints (SRAM write data)
   * - global route overflow
     - 0
     - 0 (10 extra rounds)

The lane now stitches 13,951 scan flops into chains of 1,162 or 1,163 (13,203 and 1,100 or 1,101
in r06). The remaining hold miss at global route is the first stage of the ring reset's ``clk``
synchronizer (``u_ring_node/u_to_clk/stage1[0]``, -21.19 ps), as in r31. The repair found 1,514 hold
endpoints and left only that one, after a long run of rounds that added buffers without moving
it (the stage took 40 minutes):

.. code-block:: text

       final |  0 |  36 |  0 |  +1.0% | -21.187 | -21.187 | u_ring_node/u_to_clk/stage1[0]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 36 hold buffers.

.. image:: r33_lane_cts.png
   :width: 150

The lane after its tree (``4_cts.odb`` drawn by ``scripts/layout_picture.py``): the logic fills
the core west of the SRAM stack on the east edge, with the edge rows' filler and taps at the
corners.

Not done: detailed routing (about 3 h and 38 GB alone), the final stage, views and the lane's
sign-off. The lane views that the top trial r34 reads were written from this run's tree database
(``LANE_VIEW_SOURCE=4_cts``), with placement parasitics.
