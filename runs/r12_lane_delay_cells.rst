.. ============================================================================
.. r12_lane_delay_cells.rst  Lane with delay cells for hold, to detailed route
.. ============================================================================

r12: lane with delay cells for hold
===================================

The fix of r10: hold repair in the clock-tree and ECO stages may use the
kit's delay cells HB1xp67 to HB4xp67. ``make jd_lane-route NUM_THREADS=12``
from the placed lane of r06 (commit 68c0b40). Timing is at SS and FF.

Clock tree
----------

.. code-block:: text

   [INFO RSZ-0046] Found 3105 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1055 hold buffers.
   worst slack max 3.8
   worst slack min 8.5
   Design area 12885 um^2 73% utilization.

   core_clk   mean register arrival 432.1 ps (slow)
   u_engine.u_tap_sram0.u_macro   on pin_delay_net_024757         arrival 455.1 ps, target 403.6 ps
   u_engine.u_tap_sram1.u_macro   on pin_delay_net_224759         arrival 465.4 ps, target 403.6 ps
   u_soft_memory.u_sram.u_macro   on pin_delay_net_124758         arrival 397.7 ps, target 403.6 ps
   u_sova.u_decision_sram.u_macro on clknet_2_1_0_core_clk_regs   arrival 390.8 ps, target 403.6 ps

Hold took 1,055 cells against 5,509 in r07, for the same setup slack. The
cells number 70,397 (32.5% LVT, 57.3% RVT, 10.2% SLVT). The two tap SRAMs'
clock pins still land 52 and 62 ps after their targets, as in r07.

Repair on global-route parasitics
---------------------------------

The tree database now routes globally in 36 seconds with no overflow
(5 minutes 30 in r10), and its global-route parasitics read -59.1 ps setup
and -30.4 ps hold (-155.2 and -80.2 in r10). Slew repair added 1,088
buffers on 404 nets and setup repair brought the worst slack to 0.0 ps
(``Design area 12986 um^2 73% utilization``).

Global route of the repaired placement
--------------------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              402200        217865           54.17%             0 /  0 /  0
   M3              536318        318980           59.48%             0 /  0 /  0
   M4              427234        157288           36.82%             0 /  0 /  0
   M5              452654        106727           23.58%             0 /  0 /  0
   M6              332880          68078           20.45%             0 /  0 /  0
   Total          2151286        868938           40.39%             0 /  0 /  0
   tns max -307.5
   worst slack max -16.7
   worst slack min -51.0

No overflow, and setup within 17 ps on global-route parasitics, which
detailed routing and extraction usually improve. Detailed route was
started on this route.

Detailed route
--------------

``route_detail``, 12 threads (about 20 minutes of it alongside an 8-thread
CI run). Violations at the end of each iteration:

.. code-block:: text

   iteration  0-5    27072  9920  8967  2381  1447   881
   iteration  6-11     723   674   561   448   236   109
   iteration 12-20      97    68    71    53    46    53    41    40    40

The first iteration left less than half the violations of r10's
overflowing route (56,815), and the count fell below 100 by the 12th
iteration, then flattened near 40. At the 20th iteration (report
``route_drc.rpt-20.rpt``) they were 31 metal spacing, 3 shorts, 3 end-of-line
keep-out, 2 cut spacing and 1 end-of-line spacing, 27 of the 40 in the
10 by 8 um squares at x = 220 to 250 um, y = 16 to 40 um, between the
port registers and the east pins. The route was still running when this
record was written, so its end, the ECO stage, fill, GDS and the lane's
sign-off run were not reached.
