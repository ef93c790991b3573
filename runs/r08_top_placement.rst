.. ============================================================================
.. r08_top_placement.rst  Top placement on the 480 x 320 um outline
.. ============================================================================

r08: top placement on the 480 by 320 um outline
===============================================

The top was floorplanned on the outline derived in the plan (section 7.2)
and placed with the placed lane's views (``make jd_top-place``, 4 threads).
Timing is at SS with ideal clocks, 5% derates and 35 ps of setup
uncertainty on ``core_clk``.

.. code-block:: text

   lanes 250.34 x 72.36 um, channels 8.68 and 11.00 um
   [INFO RSZ-0038] Inserted 45464 buffers in 5030 nets.
   Design area 92792 um^2 61% utilization.
   worst slack max 32.1

Long-wire buffers
-----------------

Repair at detailed placement puts about 45,000 buffers on some 5,000 nets,
most of them named by the resizer as long-wire buffers. A sample of one in
twenty traced back to their drivers shows the residual SRAM wrappers' read
and write registers, the front-end FIFO and packer, the hub's chip words
and the fork and join registers, all of which drive buses across the hub
or into the lane column. Estimating the top's signal wires on M5 rather
than on the platform's average layer changed the count by under 3%
(46,609 against 45,448), so the count follows from the 90 ps slew target
on nets of 100 to 300 um, not from the estimate. The buffers take 4,500
um2, 5% of the cell area.

===========================  ==================  ==================
Figure                       platform RC, r05    M5 RC, this run
===========================  ==================  ==================
worst slack at SS (ps)       +11.2               +32.1
placed cells                 91,589              88,800
buffers from repair_design   46,609              45,464
SLVT share of cells          13.5%               13.7%
===========================  ==================  ==================

Trial clock tree
----------------

A trial clock tree, run by hand in a scratch folder on views of the lane's
clock-tree database (not its routed one), gave these figures and is not
part of the flow's results:

- the top's mean register arrival at SS is 608 ps on ``core_clk`` and 474 ps
  on ``fe_clk``, against 342 ps of insertion to the lane's port registers,
  so each lane pin hangs on the tree rather than on a root delay chain;
- the lane pins landed 166 to 404 ps against targets of 326 to 368 ps, and
  the residual SRAM pins 10 to 39 ps ahead of their target;
- hold repair stopped at -186.6 ps on a scan input in the configuration
  parser (RSZ-0064) after 1,814 buffers.

The pin placement was changed after this trial to pad each macro pin with
measured delay buffers (r07). The top's clock tree, routing and GDS from
committed files need the routed lane's views and were not run.

Own checks on the placed top
----------------------------

``make check-layout-top LAYOUT_DB_jd_top=build/jd_top/place_detail/jd_top.odb``
with the placed lane's views. The clock, boundary-skew and ECO-target
lines fail because the database has no clock tree yet.

.. code-block:: text

   outline aspect             480.0 x 320.0 um, 1.500                      PASS
   lane channels              10.78 um widest (u_lane2 to u_lane1)         PASS
   keep-out                   0 cells, 0 nets, 0 supply nets, 0 pins       PASS
   SLVT share                 15.4%, 12199 of 79033 cells                  PASS
   routed database            no routed net, parasitics estimated          FAIL

The scan shift simulation passes through all twelve chains of the placed
top with the placed lane linked in (chains of 2,382, 2,382, 2,383 and
1,128 flops and eight lane chains of 3,827), and the four-state reset
simulation finds none of the top's five control outputs unknown after
reset.
