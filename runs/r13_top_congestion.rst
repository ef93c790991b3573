.. ============================================================================
.. r13_top_congestion.rst  Top placement spread away from the lanes' faces
.. ============================================================================

r13: top placement spread away from the lanes' faces
=====================================================

The cause of the top's overflow in r11, and its fix. ``make jd_top-place
NUM_THREADS=3`` with the placed lane's views, each placement then routed
globally in a scratch session with three rounds at the stage's derating
of 0.25 (the tree's non-default rules taken off, as the route stage does).
The scratch route is not part of the flow: it judges placements only.

Cause
-----

The hub east of the lanes has some 55,000 um2 of rows, and the top's
movable cells before repair took 4,929 um2 of it (``GPL-0018``). At the
target density of 0.55, global placement packed them against the lanes'
east faces, where each lane brings out 570 of its 577 pins (in the lower
56 um of its 72 um face). The 20 um in front of the two middle lanes then
held most of the overflow, and the router pushed wires into the lanes'
blocked area behind the faces (gcells of capacity 0 carrying the
``lane_sig_data``, ``apr_data`` and ``ext_data`` nets).

Each lane's pins meet a register of the hub one to one: of the 577 pins,
only 84 ``apr_data``, 64 ``sig_data`` and a few job and test nets are
shared by two lanes, and none by more.

Fix
---

- Target density 0.20 for the hub (``place_density``), so that its cells
  spread over the hub.
- A band of 16 um in front of every lane face at 10% density
  (``face_band``), which keeps the registers that meet the lane pins back
  from the faces.
- The lane column (channels and west corridor) at 2% density
  (``column_density``). With only the first two changes the placer moved
  hub registers into the channels between the lanes, and the nets between
  neighbouring channels then crossed the lanes' blocked area. The channels
  keep their rows for the repeaters of nets that cross the column.

The bands are soft: they steer global placement and are taken off before
legalization, as the SRAM pin bands are.

Results
-------

.. code-block:: text

   placement                    overflow after 3 rounds   worst setup (SS, placed)
   r08 (density 0.55)           106,173                   +32.1 ps
   density 0.20, face bands       3,718                   +19.0 ps
   + lane column band             1,021                   -6.3 ps

Overflow by layer of the last placement:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1926157        383127           19.89%             3 /  0 / 39
   M3             2419044       1079510           44.63%             0 /  2 / 760
   M4             1859751        226772           12.19%             6 /  0 / 179
   M5             1921083        580346           30.21%             0 /  1 / 1
   M6             1338919         84727            6.33%             3 /  0 / 36
   M7             1338695        107634            8.04%             0 /  1 / 6

What is left lies in two places. Some 30 nets between repeaters in
different channels cross the lanes vertically on M3 over blocked gcells,
where only M7 is free; the stage's route has 20 rounds to move them. A
little horizontal overflow (253) is left beside the keep-out. Repair at
placement put 49,896 buffers on 6,548 nets (45,464 on 5,030 in r08), so
spreading the hub lengthened some nets. The worst placed setup of -6.3 ps
is left to the repair after the tree.

Picture: ``pictures/jd_top_placed.png`` (the hub's cells now spread over
the whole hub, the lane column on the west).
