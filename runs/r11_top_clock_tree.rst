.. ============================================================================
.. r11_top_clock_tree.rst  Top clock tree on the lane's clock-tree views
.. ============================================================================

r11: top clock tree
===================

``make jd_top-cts NUM_THREADS=6`` at commit 7454316, on the placed top of
r08. The lane's views and its port-register insertion were written from the
lane's clock-tree database (r07), one corner a session, with placement
parasitics (``build/jd_lane/views_cts``):

.. code-block:: text

   core_clk slow 320.4 763
   core_clk fast 169.3 763

(clock, corner, insertion in ps from the clock port's loads to the mean of
the 763 port registers, register count). The same measure written in one
session with both corners loaded had read 342 and 174 ps (r08).

The plan balances the top's tree to the lanes' insertion as routed. The
lane had not been routed when this tree was built, so this tree stands on
the clock-tree views, and the pending item ``top_tree_on_routed_lane``
stays open until it is built again on the routed lane.

Picture: ``pictures/jd_top_clock_tree.png`` (the four lanes in the west
column, the top's logic and the eight residual SRAMs east of them, the
keep-out in the middle of the east half).

Macro clock pins
----------------

Each lane's clock pin hangs on the tree ahead of the top's registers by
the lane's insertion, and each residual SRAM's pin 30 ps ahead of them
(``build/jd_top/cts/clock.rpt``, SS, placement parasitics):

.. code-block:: text

   core_clk   mean register arrival 571.3 ps (slow)
   u_lane0    on clknet_1_1_0_core_clk   arrival 365.0 ps, target 323.9 ps
   u_lane1    on clknet_1_1_0_core_clk   arrival 335.9 ps, target 330.0 ps
   u_lane2    on pin_delay_net_273004    arrival 320.9 ps, target 289.0 ps
   u_lane3    on pin_delay_net_373005    arrival 307.9 ps, target 304.7 ps
   u_residual0..7.u_macro                arrival 542.3 to 574.7 ps, target 544.1 ps

The lane pins land 3 to 41 ps after their targets (166 to 404 ps against
326 to 368 in the trial of r08), and the SRAM pins 2 ps before to 31 ps
after theirs.

Register skew
-------------

The top's own registers spread widely. ``report_clock_latency`` gives
242.2 to 659.8 ps at SS for core_clk (417.6 ps of skew). Mean arrival by
unit, from a scratch session on the same database:

.. code-block:: text

   unit                    flops   mean    min    max  (ps, SS)
   u_residual0..7            240   483-507  450    531
   u_residual_controller    1000   567.4  479.4  583.2
   u_packer                  803   571.0  479.9  605.8
   u_scheduler               209   587.2  487.5  659.8
   u_llr_interface           296   604.9  488.2  657.0
   u_config_parser          1242   624.6  460.6  707.0
   u_broadcast              1485   628.7  482.4  679.9
   u_receiver (fe_clk)      1294   483.8  338.7  551.8

The units east of the residual column and around the keep-out come 100 to
150 ps after the residual units. The gated-branch step added only 31 delay
buffers, so the spread comes from the tree builder's own topology over the
240 by 320 um logic area. Its cause has not been found yet.

Repair
------

.. code-block:: text

   [INFO RSZ-0046] Found 4991 endpoints with hold violations.   (worst -227.0 ps)
   [INFO RSZ-0032] Inserted 16832 hold buffers.
   worst slack max -18.4
   worst slack min 4.6
   tns max -354.5

Hold repair closed to +4.6 ps with 16,832 buffers, most of them on scan
inputs between registers that the tree clocks far apart. The worst setup
path, -18.4 ps, runs from ``u_lane0/res_ready`` (444.1 ps after the lane's
clock pin, as its view gives) across about 250 um through four BUFx5
repeaters to ``u_residual_controller.word_chip[4][13]``: the lane's ready
leaves the top two thirds of the period, and the wire from the west lane
column to the residual controller takes most of it.

The database holds 107,876 cells: 58.2% LVT, 30.3% RVT, 11.5% SLVT (flavour
report of the stage).

Global route
------------

Global route of this database at a derating of 0.25 (``make
jd_top-route-global NUM_THREADS=6``) was still removing overflow in its 19th
round after about 40 minutes, at over three minutes a round, and was stopped
so that the lane's routing could use the cores.

A scratch route of the same database with the tree's non-default rules
taken off and three iterations shows where the overflow lies:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1925586        433326           22.50%             9 /  2 / 15019
   M3             2419044        963726           39.84%             1 / 13 / 68924
   M4             1859751        351423           18.90%             8 /  2 / 8550
   M5             1921083        569623           29.65%             1 /  7 / 18343
   M6             1338919        189086           14.12%             6 /  1 / 3122
   M7             1338695        156020           11.65%             0 /  5 / 4865

Overflow summed over 40 by 40 um squares (x across, y up; um):

.. code-block:: text

   y\x    0    40    80   120   160   200   240   280   320 ...
   200   40    15    91   297   306  1758  2324    15     0
   160   43    13    94   259   255  4077 13304  2952     0
   120    0    36   170   249   320  3453 12405  2101     0
    80    0    27   180   318   350  2459  3899    57     0

Almost all of it lies in the strip from x = 200 to 320 um, y = 80 to 240
um: the lanes' east faces, where each lane's data pins sit, and the top's
logic next to them around the keep-out. Each lane's pins crowd the lower
two thirds of its face (r10), and the top's own logic packs against that
face, so the four lanes' buses and the top's logic meet in about a sixth of
the die while the rest of the top's layers are under 40% used. Spreading
each lane's pins over its whole face, as r10 calls for, and keeping the
top's logic back from the faces are the next steps.
