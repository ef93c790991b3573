.. ============================================================================
.. README.rst  Run table of both levels
.. ============================================================================

====
Runs
====

Each run that decided something has a record beside this table. Timing is
at the SS corner with ideal clocks unless a record says otherwise. A dash
marks a figure that the run did not measure.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 9 9 7 9 7 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - jd_lane
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 10,490 incl. 3,663 SRAM
   * - r02
     - jd_lane
     - detailed placement
     - 0.0 (worst +2.9)
     - 0.0
     - -
     - -
     - -
     - 12,023 design, 59% placed
   * - r03
     - jd_lane
     - RTL, Yosys reading
     - -
     - -
     - -
     - -
     - -
     - -
   * - r04
     - both
     - mutation check
     - -
     - -
     - -
     - -
     - -
     - -
   * - r05
     - jd_top
     - floorplan (stopped)
     - -
     - -
     - -
     - -
     - -
     - 116,077 core

Records: ``r01_lane_synthesis.rst``, ``r02_lane_placement.rst``,
``r03_yosys_view.rst``, ``r04_mutants.rst``, ``r05_top_placement.rst``.
