Run r01: first lane synthesis and trial placement
==================================================

The complete lane RTL was synthesized with the project's flow settings and placed on an outline
estimated from the synthesized cell area. This run decided the lane outline and showed that the
lane is three to four times the planned size.

Synthesis
---------

Yosys with hierarchy kept, ``-noabc`` and no adder map, LVT, RVT and SLVT cells, clock 943 ps.
Lines from ``synth_stat.txt``:

.. code-block:: text

   103793 1.83E+04 hse_lane
    20357 2.56E+03 hse_builder
     9656  1.1E+03 hse_lane_in
     5536  673.115 hse_lane_out
     1583  153.454 hse_mbist
    24534 2.93E+03 hse_parser
     8101 1.01E+03 hse_ring_node
    26268 2.88E+03 hse_shift_bank
     7723  938.033 hse_skid

The lane holds 13,200 flip-flops. The front (input, parser, builder) carries the 512-bit beat and
its 256-bit look-ahead segment through five register stages, and the shift bank keeps two beats
for its rotation, so flip-flops and their enables dominate. The plan's 24,000 cells per lane did
not count this.

Trial placement
---------------

Outline 126.4 x 313.2 um (core 124.2 x 311.0 um), macros stacked on the east edge in R0, eight
threads. Figures from ``scripts`` run on ``3_place.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no taps)
     - 102,303
   * - cell area
     - 13,274 um2
   * - utilization, cells, taps and macros over the core
     - 50.8%
   * - SLVT share of cells
     - 16.0%
   * - WNS / TNS at SS, func, placement parasitics
     - -1,108 ps / -61.8 ns

Every one of the 701 failing endpoints starts at a port:

.. code-block:: text

   -1107.9     1 ring_rst/... -> u_ring_node/u_to_clk/stage1[*]/D
    -131.6   512 rc_grant/... -> u_skid/skid_data[*]/D
    -104.1    56 rc_grant/... -> u_skid/end_bytes[*]/D
      -3.0     6 in_sel[*]/... -> u_lane_in/beat_data[*]/D

No register-to-register path inside the lane failed at placement.

Diagnosis and fix
-----------------

* ``ring_rst`` had the ring's 2 ns input budget but also enters a ``clk`` synchronizer bounded by
  one ``clk`` period. It comes from a top register beside the lane, so it now has the 400 ps budget
  of the other ``clk`` inputs.
* ``rc_grant`` arrives 400 ps into the cycle and then drives the skid read pointer and the
  512-bit read select. It is now registered at the lane edge, and a granted segment leaves two
  cycles after its grant.
* The outline is recomputed from this cell area for 54%: 120.4 x 301.3 um of core.

Not checked in this run: hold, clock tree, routing, the other modes and the fast corner.
