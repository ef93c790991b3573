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

Cause: hold buffers on the input ports
--------------------------------------

The crowding in that corner is made of hold buffers. Of the 5,509 hold
buffers that the clock-tree stage's hold repair inserted (r07), 942 stand in
the 20 by 24 um at x > 230 um, y < 24 um, and tracing each back through
other hold buffers to its source gives (scratch script on
``build/jd_lane/repair_global/jd_lane.odb``):

.. code-block:: text

   hold buffers 5509, in x>230 y<24: 942
     port:res_data 545
     port:apr_data 195
     (flops and others) 202

So 740 of them delay the input ports ``res_data`` (160 bits) and
``apr_data`` (64 bits) to their port registers, three to four buffers a
bit. The lane's port budget gives each input a minimum delay of 0 after the
clock's mean arrival, so every input bit needs the register's hold time,
the 5 ps hold uncertainty and the flow's 11 ps margin in wire and buffers,
and hold repair builds those chains next to the pins. This is the port
over-repair already seen in r07, now found to be what stops the route.

A trial with the east pins held 4 tracks apart (``-min_distance 4`` in a
scratch worktree, ``make jd_lane-route-global NUM_THREADS=6`` from
synthesis) spread the pins over the whole face (``res_data`` from y = 0.7
to 71.0 um, ``cor_data`` 1.2 to 69.6 um), but 398 hold buffers still
gathered at x > 240 um, y < 16 um, and the route of the repaired placement
ended with 2,222 overflow, 2,175 of it in that corner:

.. code-block:: text

   M2              402260        214206           53.25%             7 /  0 / 334
   M3              536318        330682           61.66%             0 / 13 / 842
   Total          2151346        924145           42.96%            23 / 22 / 2222

So spreading the pins alone does not cure it, and the pin change was not
kept. The input ports' hold is what has to change (below).

Detailed route on the overflowing global route
----------------------------------------------

The stage now takes the tree's non-default rules off first, since the
router drops them one net for every further 20 iterations under congestion
and the lane has 146 such nets, and leaves the overflow that remains after
20 iterations to the detailed router. With the pins 2 tracks apart, the
route of the repaired placement ended with 4,617 overflow:

.. code-block:: text

   M2              402200        217571           54.10%            14 /  1 / 1321
   M3              536318        331253           61.76%             1 / 26 / 1153
   M4              427234        186786           43.72%            13 /  1 / 981
   M5              452654        119450           26.39%             1 / 24 / 764
   M6              332880          79358           23.84%             5 /  1 / 398
   Total          2151286        934418           43.44%            34 / 53 / 4617

Detailed route of it (``route_detail``, 8 threads) started against the
rule of routing only a clean global route, to learn how the corner behaves
in the detailed router:

.. code-block:: text

   iteration 0   56815 violations
   iteration 1   42249 violations
   iteration 2   41153 violations

The third iteration was under way at about 11 minutes an iteration when
detailed route was stopped, since a converged route of this placement was
out of reach in the session and the cause had been found (below).

Test of the cause
-----------------

In a scratch session on the repaired database, the 1,274 hold buffers whose
chains start at an input port were removed (``remove_buffers`` on the
listed names), the placement legalized, the tree's non-default rules taken
off and the design routed globally at the lane's derating of 0.15:

.. code-block:: text

   port hold buffers: 1274
   [INFO RSZ-0026] Removed 1274 buffers.
   M2              402200        218049           54.21%             0 /  0 /  0
   M3              536318        320795           59.81%             0 /  0 /  0
   M4              427234        160362           37.53%             0 /  0 /  0
   M5              452654        104937           23.18%             0 /  0 /  0
   M6              332880          66887           20.09%             0 /  0 /  0
   Total          2151286        871030           40.49%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:00:39

Without the input ports' hold chains the repaired placement routes with no
overflow, in 39 seconds. The chains are the cause.

Fix taken
---------

Hold repair now may use the kit's delay cells HB1xp67 to HB4xp67, which the
general ban on ``*xp*`` cells had barred, in the clock-tree and ECO stages.
At FF, RVT, with the smallest load and input slew of the tables, HB4xp67
(0.102 um2) rises in 33.8 ps and BUFx2 (0.073 um2) in 12.8 ps, so one delay
cell does the work of two or three buffers in less area. The result is in
r12.

Picture: ``pictures/jd_lane_repaired.png``, the repaired placement of this
run (SRAMs upright, west to east: the decision SRAM, the two tap SRAMs, the
soft-symbol SRAM; the east face carries the data pins).

Not done
--------

The ECO stage, fill, GDS, the lane's final views and the lane's whole
sign-off run were not reached in this run.
