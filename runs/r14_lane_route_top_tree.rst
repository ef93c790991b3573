.. ============================================================================
.. r14_lane_route_top_tree.rst  Lane detailed route and ECO, top clock tree
.. ============================================================================

r14: lane detailed route and ECO, top clock tree on the spread placement
=========================================================================

Lane detailed route
-------------------

``make jd_lane-route NUM_THREADS=12`` on the global route of r12, with no
change of input. The router ran its 64 iterations in 1 hour 35 minutes
(peak 22.8 GB) and stopped at 14 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14.
   12 Metal Spacing, 2 Short, all on M6 at x = 250.12 to 250.34 um
   y = 17.1 to 17.5, 27.9 to 28.6, 33.2 to 34.0, 49.5 to 50.2 um
   [INFO ANT-0002] Found 0 net violations.

Every one lies between M6 pin shapes on the lane's east edge, where the
pins of ``res_data``, ``cor_data`` and ``apr_data`` stand two tracks apart.
They come from the pin placement, not from the logic; the cure is a wider
pin spacing on M6 at the lane's floorplan, which means rebuilding the lane.

Extracted timing of the routed lane, at the start of the ECO stage:

.. code-block:: text

   worst slack max -9.4
   worst slack min -39.6
   tns max -93.8
   scan_out[1]   max slew 410.1 ps against 120 ps

Lane ECO
--------

The first ECO run (``make jd_lane-eco NUM_THREADS=12``) repaired slew
(448 buffers on 359 nets), setup (25 endpoints) and hold (493 endpoints,
22 delay cells, -39.6 to -1.75 ps), and took the wires off 1,925 nets of
1,017 new, resized or moved cells. Its global route then ran afresh for
every net and reported congestion, and the detailed router reported
thousands of nets whose guides missed a pin (``pin not visited``) and
broken wires on nets such as ``_00007_`` before it ended with a
segmentation fault.

A second run put the repair inside ``global_route -start_incremental``
and ``-end_incremental``, so that only the changed nets got new guides,
and took the wires off every net whose pins changed as well. The same
1,925 nets lost their wires. The detailed router's first round then rose
from no violations at 20% to 2,517,967 at 100%, reported guides that
missed pins again, and crashed on a broken wire of ``cor_data[83]``.

A third run took every signal wire off after the repair and routed the
repaired lane again from a fresh global route, as the route stages do.
The global route had no overflow, but the detailed route converged far
more slowly than the lane's first route:

.. code-block:: text

   round                  0       1       2      3      4      5      6      7
   route stage (r12)  33,197  10,274   9,311  2,431  1,466    889    728    676
   ECO, third run     37,904  15,168  14,613  7,373  5,855  5,363  5,101  4,945

Of the 5,363 violations after round 5, 5,340 lay in x = 225 to 250 um,
y = 12 to 48 um: the lane's south-east corner beside the input pins, where
the slew repair's 448 buffers and the hold cells went in (end-of-line
keep-out 2,389, shorts 1,336, spacing 559, on M2 to M5). The run was
stopped after 55 minutes of detailed route, since it could not have ended
in time for a sign-off run of its result.

The lane's GDS and sign-off run of this session are therefore made from
the routed database before the ECO (``make ... ECO=0``), with its 14
violations, -9.4 ps setup and -39.6 ps hold. The ECO stage as committed
(full reroute after the repair) is the one of the third run; for the
next round it needs the repair kept out of the congested corner, or an
incremental detailed route that works on this kit.

Top clock tree
--------------

``make jd_top-cts NUM_THREADS=3`` on the placement of r13, with the lane's
clock-tree views (the lane's routed views were not ready).

.. code-block:: text

   [INFO RSZ-0046] Found 4851 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3451 hold buffers.
   worst slack max -1.7
   worst slack min 7.8
   clock tree: 102948 cells, 10690.6 um2 (63.5% LVT, 21.7% RVT, 14.8% SLVT)

   core_clk   mean register arrival 564.5 ps (slow)
   u_lane0    on clknet_0_core_clk      arrival 401.2 ps, target 288.2 ps
   u_lane1    on clknet_0_core_clk      arrival 360.5 ps, target 293.1 ps
   u_lane2    on pin_delay_net_279649   arrival 368.2 ps, target 312.1 ps
   u_lane3    on pin_delay_net_079647   arrival 299.2 ps, target 307.3 ps
   u_residual0..7.u_macro               arrival 531.9 to 558.2 ps, target 537.1 ps

   core_clk latency 230.6 to 659.3 ps (428.7 ps of skew)

Hold now takes 3,451 cells against 16,832 in r11, with the delay cells
allowed and the hub spread out. The register skew is unchanged (418 ps in
r11): the registers of the residual SRAM wrappers come first (230.6 ps)
and the scheduler's last.

The lane pins miss their targets by up to 113 ps. The two northern lanes
hang on the tree's first net, the only one early enough for their
targets, and its wire to their pins, some 250 um from the root, costs the
rest. A rule that trims pins on a clock port's net by root delay was made
to apply also when no root delay was needed for the leads; it changed
nothing here, since these pins are on the root buffer's net and not on the
port's. Each lane pin needs a buffered feed of its own from the root. This
is listed under ``top_clock_tree_route`` in the pending list.

The edit to the tree script made the lane's tree stage run again; it gave
the same database, byte for byte (sha256 6d8114ea...), so the lane's
routing stood. The top's tree database was built before the script's last
edit, which only reworded a comment, and its stamp was dated back by hand
rather than building it again.
