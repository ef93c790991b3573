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
   * - r06
     - jd_lane
     - global route, pin access (stopped)
     - +14.2
     - 0.0
     - -
     - -
     - -
     - 12,235 design
   * - r07
     - jd_lane
     - clock tree
     - +3.8
     - 0.0
     - +9.4
     - -
     - -
     - 5,509 hold buffers
   * - r08
     - jd_top
     - detailed placement
     - +32.1
     - 0.0
     - -
     - -
     - -
     - 92,792 design, 61%
   * - r09
     - jd_lane
     - global route, repair (stopped)
     - -155.2, +0.4 repaired
     - -
     - -80.2
     - 0
     - -
     - 9,248 cells at the clock tree

   * - r10
     - jd_lane
     - global route of the repaired placement, detailed route (stopped)
     - +0.4 after repair
     - 0.0
     - -78.3
     - 4,617, in the south-east corner
     - see record
     - 13,097 design, 74%
   * - r11
     - jd_top
     - clock tree, global route (stopped)
     - -18.4
     - -354.5
     - +4.6
     - 118,823 after 3 rounds (scratch)
     - -
     - 107,876 cells, 16,832 hold buffers
   * - r12
     - jd_lane
     - delay cells for hold; detailed route at 40 violations after 20 iterations (stopped)
     - -16.7 at global route
     - -307.5
     - -51.0
     - 0
     - 40 after 20 iterations
     - 12,986 design, 73%; 1,055 hold buffers
   * - r13
     - jd_top
     - detailed placement, scratch global route of 3 rounds
     - -6.3
     - -6.3
     - -
     - 1,021 (106,173 in r08)
     - -
     - 9,624 of cells; 49,896 repair buffers
   * - r14
     - jd_lane, jd_top
     - lane detailed route (14 violations), ECO not converged; top clock tree
     - lane -9.4 extracted; top -1.7
     - lane -93.8
     - lane -39.6; top +7.8
     - lane 0; top 423 (scratch, 20 rounds)
     - lane 14
     - top 3,451 hold cells
   * - r15
     - jd_lane
     - GDS before the ECO, whole sign-off run (FAIL, 19 passed, 8 failed), own checks
     - -16.4 (sign-off, SS)
     - -
     - -32.8 (sign-off, FF)
     - -
     - 15,293 min-area and 10,751 corner-spacing markers (sign-off routing)
     - 9,266 of cells, 65.7% routed
   * - r16
     - jd_top
     - repair on global-route parasitics (not finished)
     - -461.6 on global route
     - -99,233.7
     - -262.3
     - 429 after 20 rounds
     - -
     - -
   * - r17
     - both
     - lane final and whole run again; top tree, route, final, GDS
     - top -397.9 extracted
     - top -54,694.3
     - top -171.0
     - top 327
     - top 56
     - top 94,461 design
   * - r18
     - both
     - rebuild from synthesis; lane detailed route stopped at round 44; lane with a face band to global route; top placed; top tree on trial
     - lane -195.1 at global route; -8.2 with the face band
     - lane -385.9; -33.0 with the band
     - lane -49.2; +0.6 with the band
     - lane 0
     - lane 5 (stopped)
     - lane 12,958 design, 73%; 12,906 with the band
   * - r19
     - jd_lane
     - routed, ECO, final, GDS, whole sign-off run (SIGNOFF OPEN)
     - -16.3 after the ECO (sign-off, SS)
     - -19.05
     - -3.2 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 12,965 design; 9,243.9 cells
   * - r19
     - jd_top
     - tree with wire chains to the lanes, repair, routed, final without ECO, GDS, whole sign-off run, flat timing
     - -172.1 (extracted, SS)
     - -6,113.6
     - -147.0 (SS), -107.6 (FF)
     - 829 at repair, 936 at route
     - 0 (router)
     - 349,907 cells with fill, 58,524.9 um2
   * - r20
     - jd_lane
     - tree fixes, routed, two ECO rounds, final, GDS, whole sign-off run (SIGNOFF OPEN)
     - -33.1 after the ECO (sign-off, SS)
     - -43.7 (ECO's extraction)
     - +7.8 (sign-off)
     - 0
     - 0 (router); sign-off drc passes
     - 12,962 design; 9,240.2 cells
   * - r20
     - jd_top
     - tree fixes, routed, ECO stopped (route not converging), final without ECO, GDS; slack, electrical, clocks, macros, lvs, routing groups; own checks
     - -130.4 (sign-off, SS)
     - -12,255.8 (stage's extraction)
     - -118.8 (SS), -85.8 (FF)
     - 911 at repair, 952 at route
     - 0 (router)
     - 91,310 cells without fill

   * - r21
     - jd_lane
     - ECO on the routed lane of r20 with estimated changed nets; final, GDS, whole sign-off run; a second ECO with the clock balance stalled in route and was stopped
     - +8.9 after the ECO (sign-off, SS)
     - 0 (ECO's extraction)
     - +10.0 (sign-off, FF)
     - 0
     - 0 (router) for the first ECO; 476 (second ECO, stopped)
     - 9,247 cells (own check)
   * - r21
     - jd_top
     - whole sign-off run of the final top of r20 (SIGNOFF OPEN, 24 passed); ECO with the clock balance on the routed top of r20: route stalled, no database
     - -130.4 (sign-off, SS, top of r20); +15.1 on the ECO's estimates
     - -12,255.8 (r20)
     - -118.8 (SS), -85.8 (FF) (r20); +11.0 on the ECO's estimates
     - 911 at repair, 952 at route (r20)
     - 788 after the ECO's 64 rounds
     - 91,310 cells without fill (r20)
   * - r22
     - jd_lane
     - scan chains in serpentine order; rebuilt from global placement to GDS and views, ECO, whole sign-off run (SIGNOFF OPEN, 26 passed, rtl open)
     - +6.9 (sign-off, SS)
     - 0 (sign-off)
     - +9.1 (sign-off, FF)
     - 0
     - 0 (router), ECO route clean after 6 rounds
     - 8,738 um2 of cells; 62,534 cells (own check)
   * - r22
     - jd_top
     - rebuilt from global placement on the new lane; ECO routed clean; whole sign-off run (SIGNOFF OPEN, 25 passed; slack, electrical, rtl, levels open); flat timing
     - -10.4 (sign-off, SS, on the lane's views); -141.0 flat
     - -27.2 (sign-off); -52,734.8 flat
     - +2.7 (sign-off); +2.7 flat (FF)
     - 126 at route (r20: 952)
     - 0 (router), ECO route clean after 4 rounds
     - 48,000 cells without fill (own check)
   * - r23
     - jd_lane
     - rebuilt from synthesis on a new machine; figures equal to r22; whole sign-off run (SIGNOFF OPEN, 26 passed; rtl open); views now read their SPEF
     - +6.9 (sign-off)
     - 0.0
     - +9.1 (sign-off)
     - 0
     - 0 (router)
     - 8,738
   * - r23
     - jd_top
     - rebuilt on the lane's new views; routed, final and GDS without the ECO; flat timing; no whole run
     - -68.3 (views, own extraction); -85.7 flat
     - -8,927.6 (views); -12,037.2 flat
     - -46.2 (views); -24.3 flat (SS)
     - 126 at route
     - 0 (router, 5 rounds)
     - -
   * - r24
     - jd_top
     - register slices in the RTL (1a824c5); rebuilt from synthesis; routed; final and GDS without the ECO (ECO stopped in its route retry); whole run without verdict (rtl, drc, levels not ended; slack and electrical open, clocks fails); flat timing
     - -2.7 (views, own extraction); setup passes in the sign-off run; +6.9 flat
     - -2.7 (views); 0.0 flat
     - -23.5 (views); sign-off -18.4 (SS), -23.5 (FF); flat -18.4 (SS)
     - 886 at route, all M3
     - 0 (router, 5 rounds)
     - 28,120 synthesized
   * - r25
     - jd_top, jd_lane
     - top ECO again on r24's routed top (12 threads, alone): route met DRT-1231 again, retry stayed at 69 violations to round 64 with one net unrouted, stage failed; rtl check's cause found, synthesis script changed (d9d4355), rtl passes on a lane netlist of it; whole run of r24's top without its ECO repeated
     - +20.6 (ECO estimates, not routed)
     - 0.0 (ECO estimates)
     - +11.0 (ECO estimates, not routed)
     - -
     - 69 and one unrouted net (ECO route, failed)
     - 51,127 synthesized (lane, new script)
   * - r26
     - jd_lane, jd_top
     - lane rebuilt with the new synthesis script to GDS: routed clean (6 rounds), ECO with slew repair toward the limit and padded new cells (route clean in 4 rounds; the first attempt ended at 34 violations), last hold repair stage (15 delay cells, clean in 4 rounds); two whole runs of the lane; top rebuilt through detailed placement; rtl passes on the top's new netlist with [[retimed]]
     - lane +12.2 (sign-off); top +5.9 (placement)
     - lane 0.0
     - lane -1.9 (sign-off, first run); +6.2 after the last hold repair (own extraction)
     - lane 0
     - lane 0 (router)
     - 51,123 synthesized (lane); 27,827 cells (top)
   * - r27
     - jd_lane, jd_top
     - both levels from synthesis with the mended top RTL; flow split into base and ECO revisions, clock nets split in the tree stage; lane base to GDS (routed repair of 92 delay cells, clean), whole run SIGNOFF FAIL on ir and electrical from the tree stage and a stale pending row; lane ECO revision stopped in its route retry after DRT-1231; top through its clock tree and global route, detailed route not finished
     - lane +13.0 (sign-off); top +18.1 (tree)
     - lane 0.0
     - lane +4.5 (sign-off)
     - lane 0; top 1,012 at global route
     - lane 0 (router, 6 rounds)
     - 51,127 (lane), 28,202 (top) synthesized
   * - r28
     - jd_lane, jd_lane_eco, jd_top
     - lane rebuilt from its tree stage (stronger clock gates, tree cells off row ends at macros) to GDS, whole run SIGNOFF PASS; lane ECO revision to GDS, whole run SIGNOFF FAIL on four base tree pins over 90 ps; r27 top routed clean and repaired on its routed database, whole run on the signed-off lane; top tree stage mended and tried alone
     - lane +7.7, lane ECO +2.6, top +17.7 (sign-off)
     - 0.0
     - lane +1.0, lane ECO +4.9, top +4.9 (sign-off)
     - lane 0; top 1,012 at global route (r27)
     - 0 (router) at every route
     - 51,123 synthesized (lane)
   * - r29
     - jd_lane, jd_lane_eco, jd_top
     - top RTL mended for early a priori packets; tree split kept under 90 ps; lane rebuilt from its tree stage to GDS, whole run SIGNOFF PASS; lane ECO revision to GDS, whole run SIGNOFF FAIL on setup (-4.7 ps) with every tree pin under 90 ps; top synthesized again and laid out to GDS, whole run SIGNOFF FAIL on setup (-6.4 ps) with one slew and one clock slew pin open; a second top with root delay for the lanes' pins to global route
     - lane +1.7, lane ECO -4.7, top -6.4 (sign-off)
     - -14.4 (top)
     - lane +5.1, lane ECO +5.0, top +5.1 (sign-off)
     - lane 0; top 504 at global route
     - 0 (router) at every route
     - 51,123 synthesized (lane)

   * - r30
     - jd_lane_eco, jd_top
     - lane ECO revision rebuilt with a hold repair of the two smallest delay cells, whole run SIGNOFF PASS; top laid out twice from its floorplan with the signature input's capture registers in the middle channel (west end: stopped once routed at -110.3 ps; half way: routed at -41.2 ps, its routed repair's route and first retry left 4 violations on one net)
     - lane ECO +1.8 (sign-off); top -41.2 routed, before repair
     - -
     - lane ECO +5.0 (sign-off)
     - top 1,140 at global route
     - lane ECO 0 (router); top 4 after detailed route
     - -
   * - r31
     - jd_top
     - top laid out twice from its floorplan on the lane of r29: signature input at 0.9 of the middle channel (stopped at detailed route, -73.0 at global route); half way with the word gate's branch aimed 100 ps early, to GDS, whole run SIGNOFF OPEN (electrical: five loads on repair wires that global route took round the lanes)
     - top +12.1 (sign-off); -85.6 at global route
     - 0.0
     - top +5.1 (sign-off)
     - top 1,140 at global route
     - 0 (router, 52 rounds; routed repair 4, last hold 49)
     - 47,194 cells (top, routed)

Records: ``r01_lane_synthesis.rst``, ``r02_lane_placement.rst``,
``r03_yosys_view.rst``, ``r04_mutants.rst``, ``r05_top_placement.rst``,
``r06_lane_sram_access.rst``, ``r07_lane_clock_tree.rst``,
``r08_top_placement.rst``, ``r09_lane_routing.rst``, ``r10_lane_route.rst``,
``r11_top_clock_tree.rst``, ``r12_lane_delay_cells.rst``,
``r13_top_congestion.rst``, ``r14_lane_route_top_tree.rst``,
``r15_lane_signoff.rst``, ``r16_top_repair_route.rst``, ``r17_final_extraction_top_tree.rst``, ``r18_clean_rebuild.rst``, ``r19_lane_gds_top_route.rst``, ``r20_tree_fixes_top_eco.rst``, ``r21_eco_parasitics_clock.rst``, ``r22_scan_order.rst``, ``r23_views_parasitics.rst``, ``r24_register_slices.rst``, ``r25_eco_route_rtl_names.rst``, ``r26_rebuild_new_synthesis.rst``, ``r27_revisions_pairing.rst``, ``r28_lane_signoff_eco.rst``, ``r29_tree_split_apriori.rst``, ``r30_signature_input_eco_hold.rst``, ``r31_signature_skew_top_route.rst``. Pictures are in ``pictures/``.
