Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - hse_lane
     - global and detailed placement
     - -1,108
     - -61.8
     - not run
     - not run
     - not run
     - 13,274 um2 cells, 50.8%
     - r01_lane_trial.rst
   * - r02
     - hse_lane
     - global and detailed placement
     - -42.5
     - -5.5
     - not run
     - not run
     - not run
     - 13,233 um2 cells, 54.0%
     - r02_lane_place.rst
   * - r03
     - hse_top
     - synthesis, lane boxed
     - not run
     - not run
     - not run
     - not run
     - not run
     - 91,848 cells, 11,200 um2
     - r03_top_synthesis.rst
