Run r02: lane placement on the outline from r01
================================================

The lane was synthesized again with the fixes from r01 (registered recirculation grant, ``ring_rst``
budget) and placed on the outline computed from r01's cell area, 120.4 x 301.3 um of core. Eight
threads, slow and fast corners loaded, timing-driven and routability-driven global placement.

.. image:: r02_lane_place.png
   :width: 160

Figures from ``scripts/check_floorplan.py`` and an OpenSTA report on ``3_place.odb`` (func mode,
SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - synthesized cells
     - 103,793
     - 104,260
   * - placed cells (no taps)
     - 102,303
     - 102,226
   * - utilization
     - 50.8%
     - 54.0%
   * - SLVT share
     - 16.0%
     - 17.4%
   * - WNS / TNS
     - -1,108 ps / -61.8 ns
     - -42.5 ps / -5.5 ns
   * - failing endpoints
     - 701
     - 504

.. code-block:: text

   -42.5     8 out_ready/... -> u_skid/take_pointer[*]/D
   -23.6   172 out_ready/... -> u_lane_out/out_data[*]/D
   -22.3   283 out_ready/... -> u_skid/skid_data[*]/D
    -4.4    24 in_rc_sel/... -> u_lane_in/beat_data[*]/D

Every failing path starts at ``out_ready``, which arrives 400 ps into the cycle and then selects the
skid read and the output register of 512 bits. WNS is within 5% of the period (47 ps). No
register-to-register path inside the lane fails. The floorplan check passed every item (macros R0
flush east with 2.88 um gaps, pin sides, keep-outs, layers, scan flops).

Open after this run:

* ``out_ready`` needs either a register at the lane edge (with one more beat of buffering in the lane
  output) or a tighter top budget. Not changed yet.
* Hold, the clock tree, routing, the other modes and the fast corner were not run.
* The lane is four times the plan's 24,000 cells, so the ``size`` check fails.
