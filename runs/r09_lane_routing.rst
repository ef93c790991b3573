.. ============================================================================
.. r09_lane_routing.rst  Lane global route and repair
.. ============================================================================

r09: lane global route
======================

The lane's clock-tree database (r07, attempt with padded SRAM pins) was
taken into global route (``make jd_lane-gds``, 8 and then 12 threads).
Timing is at SS and FF with global-route parasitics.

Attempt 1: derating of 0.25
---------------------------

With every signal layer derated by 0.25, global route was still removing
overflow after 35 of its 50 extra rounds, at about 40 s a round on one
thread, and was stopped. A scratch run on the same database with a derating
of 0.15 converged in 19 rounds and 3.6 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              402843        214244           53.18%             0 /  0 /  0
   M3              536318        322167           60.07%             0 /  0 /  0
   M4              427234        159502           37.33%             0 /  0 /  0
   M5              452654        113517           25.08%             0 /  0 /  0
   M6              332880         74516           22.39%             0 /  0 /  0
   Total          2151929        883946           41.08%             0 /  0 /  0

The demand sits on M2 and M3, next to the cells, and a derating of 0.25 on
M2 and M3 with 0.10 above them did not converge faster. The lane now routes
with a derating of 0.15 on every layer, which converged with no overflow.

Repair on global-route parasitics
---------------------------------

The clock-tree stage closed at +3.8 ps setup and +9.4 ps hold with
placement parasitics. Global-route parasitics moved both:

.. code-block:: text

   worst slack max -155.2
   worst slack min -80.2

Slew repair added 1,422 buffers on 475 nets, and setup repair brought the
worst slack to +0.4 ps. Hold repair on 1,038 endpoints (worst -80.2 ps, on
scan inputs) inside the incremental global route made no progress in 20
minutes and was stopped, so hold is now left to the ECO stage, where it
runs on extracted parasitics. The incremental global route that follows
the repairs had been running for over 20 minutes, disabling the clock
nets' non-default rules to relieve congestion, when this record was
written, and detailed route had not started.

Own checks on the clock-tree database
-------------------------------------

``make check-layout-lane LAYOUT_DB_jd_lane=build/jd_lane/cts/jd_lane.odb``:

.. code-block:: text

   utilization floorplan      53.0% of 14105 um2 free                      PASS
   utilization routed         65.6%, 9248 um2 of cells                     PASS
   SLVT share                 10.1%, 7168 of 70802 cells                   PASS
   hold buffers               4.3%, 5509 cells, 401.7 um2                  PASS
   routed database            no routed net, parasitics estimated          FAIL
   SRAM clock lead core_clk   -36.3 to 35.5 ps before registers            FAIL
   ECO targets func_slow      65: 65 nets, 0 hold ends (limit 2124)        PASS
   ECO targets func_fast      2: 2 nets, 0 hold ends (limit 2124)          PASS

Not done
--------

Detailed route, the ECO stage, fill, GDS and the lane's views were not
reached, so the lane has no GDS and no whole sign-off run.
