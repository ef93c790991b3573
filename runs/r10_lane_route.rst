.. ============================================================================
.. r10_lane_route.rst  Lane global route of the repaired placement
.. ============================================================================

r10: lane route
===============

The lane's clock-tree database (r07) was taken through repair on
global-route parasitics and routing (``make jd_lane-route NUM_THREADS=8``,
commit 7454316 and after). Timing is at SS and FF.

Repair on global-route parasitics
---------------------------------

Stage ``repair_global``, 8 threads. The first global route of the tree
database converged with no overflow, as in r09:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              402843        214244           53.18%             0 /  0 /  0
   M3              536318        322167           60.07%             0 /  0 /  0
   Total          2151929        883946           41.08%             0 /  0 /  0
   worst slack max -155.2
   worst slack min -80.2

Slew repair added 1,422 buffers on 475 nets, setup repair resized 179 cells
and added 24 buffers, and the worst setup slack came to +0.4 ps with no
negative slack left (``Design area 13097 um^2 74% utilization``). Hold,
-80.2 ps, is left to the ECO stage.

Routing the repaired placement again
------------------------------------

Four ways of routing the repaired placement were tried:

1. In the repair session, with ``-start_incremental`` and
   ``-end_incremental`` (r09, and again at the start of this session): the
   route did not converge in three rounds of 50 iterations.
2. A second whole route in the repair session: a scratch test that routed
   the unchanged tree database twice in one session ended the program at
   the second route, with no message.
3. A fresh session on the repaired database (stage ``route_global``) at the
   lane's derating of 0.15: no convergence in 50 iterations; the router
   then took the clock tree's non-default rule off one net and started 50
   more. A scratch route at a derating of 0.10 behaved the same.
4. A scratch route with two iterations, to see where the overflow lies:

.. code-block:: text

   M2              402200        212125           52.74%             5 /  1 / 402
   M3              536318        326425           60.86%             0 /  4 / 468
   M4              427234        177796           41.62%             4 /  0 / 283
   M5              452654        114420           25.28%             0 /  3 / 240
   M6              332880          73490           22.08%             3 /  1 / 137
   Total          2151286        904256           42.03%            12 /  9 / 1530

Every overflowing cell of that route lies in the lane's south-east corner,
at x from 220 to 250 um and y from 0 to 40 um (overflow summed over cells
of 10 by 8 um: 353, 239, 229, 174 and 151 in the five worst). The east
face carries the lane's data ports, and 596 pins there sit between y = 0
and 48 um, against 11 above, since the pins were placed next to the cells
of the first placement. The port registers and their fan-out crowd that
corner: 520 to 580 instances in each 10 by 8 um bin, against 240 to 400 at
the north end of the same column. A lower derating adds capacity on every
layer and does not relieve that corner, which is why 0.10 did not converge
either.

The cause is the pin placement, and the fix is to spread the east pins over
the whole face, so that the port registers spread with them. That needs a
new placement of the lane and was not made in this run.

The stage now takes the tree's non-default rules off first, since the
router drops them one net for every further 20 iterations under congestion
and the lane has 146 such nets, and leaves the overflow that remains after
20 iterations to the detailed router, so that the first pass reaches the
layout and its sign-off.
