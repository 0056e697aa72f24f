Runs
====

Every run that decided something, with the stage it reached. Setup slack is at
the SS corner with 5% derates and 30 ps of uncertainty, on ideal clocks
before the clock tree. Hold is at the FF corner. Overflow and DRC are given
once a run is routed. Area is the standard-cell area reported by the tool.

.. list-table::
   :header-rows: 1

   * - run
     - inputs
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r1
     - first full-size RTL, die 240 x 180 um
     - detailed placement
     - -240.2
     - -541.1
     - +1.4
     - not routed
     - not routed
     - 98,022 placed cells
   * - r2
     - working tree during the lookup timing change, die 264 x 198 um
     - global placement
     - -183.8
     - -411
     - -0.02
     - not routed
     - not routed
     - 103,165 instances (95,970 cells, 7,184 taps)
   * - r3
     - commit 1c4175a, the CI run
     - detailed placement (global placement: -175.0 ps, -203.4 ns)
     - -167.8
     - -161.1
     - -5.2
     - not routed
     - not routed
     - 95,598 placed cells, 53.1% at floorplan

Records: ``r1_trial_placement.rst``, ``r2_outline.rst``, ``r3_ci.rst``.
