.. ============================================================================
.. r21_eco_parasitics_clock.rst  ECO on true estimates, ECO clock balance
.. ============================================================================

r21: ECO estimates, ECO clock balance, top whole run
====================================================

The build folder of r20 survived. This run changed only the ECO stage, ran
it on both levels' routed databases of r20, and made the top's whole
sign-off run that r20 left out.

Top whole run on the final top of r20
-------------------------------------

``signoff run signoff/jd_top.toml -j 6 --out build/signoff/jd_top_r20w
--record`` on the final top of r20 (built without its ECO stage) and the
lane's views of r20, 53 minutes, drc the longest group (3,169 s):

.. code-block:: text

   SIGNOFF OPEN jd_top (not signed off): 24 passed; open: rtl, slack, clocks,
   electrical, levels
   slack        setup -130.4 ps at SS (u_config_parser.word[22] to a configuration
                gate's enable, 250 endpoints); hold -118.8 ps SS, -95.2 ps TT,
                -85.8 ps FF
   electrical   259 pins over 120 ps at SS, up to 481.2 ps (place22549/A)
   clocks       clock slew 110.8 ps at TT on 33 pins; port skew 99.8 ps at SS
   rtl          3,477 of 8,386 registers, 85 of 2,484 SRAM inputs (as in r19)
   levels       the lane's whole run says OPEN
   drc, lvs, macros, routing, ir, power, crossings, equiv, gatesim, bench,
   coverage, mutants and the rest pass

Changes to the ECO stage
------------------------

- **Changed nets are estimated** (``eco.tcl``, commit 3d68f0e). The stage
  reads the routed database's extracted parasitics and then repairs. Every
  net that a repair made or changed lost its parasitics, and with no
  estimate source set the repair timed such nets on wire load models, which
  this kit leaves without wires (EST-0027 in every ECO log up to r20). The
  repairs therefore saw new buffers and resized cells drive no wire: the
  lane's second ECO of r20 ended at +16.0 ps setup on its estimates and at
  -28.1 ps once rerouted and extracted. The stage now sets the estimate
  source to placement after reading the extraction, so that changed nets
  get a placement estimate and the others keep their extracted parasitics.
  A scratch check on the lane's final database showed new buffers' nets
  with wire capacitance (4.5 fF over 20 um), where before they had none.
- **Clock tree on extracted parasitics** (``eco.tcl``, commit 0eb5ee7; the
  gate procedures moved from ``cts.tcl`` to ``clock.tcl`` unchanged). Read
  on the routed top of r20, the gates stood -22.2 to +103.4 ps from their
  free registers, where the tree stage had left them at -25.3 to +37.2 ps.
  The cause: three repeaters on the core clock port's net (``wire76300`` and
  two more, BUFx3 and BUFx4f from the placement repair) drove up to 21 gate
  branches with 297.4 ps of slew at SS, and the first delay buffer of each
  branch took 157 ps in place of about 30. The stage now gives tree
  repeaters whose loads see more than 60 ps at SS the root cell (BUFx12f;
  delay buffers keep their size), sheds delay buffers ahead of late gates,
  counted on the measured delay of each, and gives early gates delay
  buffers one at a time, each measured.
- **Delay cells next to their loads** (``eco.tcl``, commit 9f5e269). A delay
  cell (HB1xp67 to HB4xp67) whose loads see more than 90 ps moves next to
  them, since the slew repair cannot buffer the cell's own output: on the
  lane's first ECO below, ``hold27116`` drove 15 um to a scan input at
  139.2 ps, and the second slew repair found the pin and changed nothing.
  Only cells with their place, orientation and master unchanged are locked
  through legalization, so moved cells are legalized.

Scratch trials on the top
-------------------------

``eco.tcl`` up to the legalization, on the routed top of r20 and its
extraction, 4 threads, about 4 minutes each (scratch, not committed):

.. code-block:: text

   routed                      setup -178.1 ps, hold -118.8 ps; gates -22.2 to +103.4 ps
   repeaters resized (3)       setup -127.1 ps, hold -73.7 ps; gates -22.2 to +87.5 ps
   delay buffers shed (37)     gates -98.7 to +66.4 ps (the first trial added early
                               gates' buffers by one measured step of 88.2 ps: -46.8 to
                               +66.4 ps, which led to measuring each buffer)
   early gates (45 buffers)    gates -30.0 to +66.4 ps; setup -64.7 ps, hold -49.2 ps
   repairs                     setup +15.6 ps, hold +11.0 ps on the estimates

The gates left late (up to +66.4 ps) are the receiver FIFO's fe_clk gates
and three broadcast gates, which have no delay buffer to shed.

Top ECO
-------

``make NUM_THREADS=8 top`` with ``-o`` on the lane's databases and views
and on the top's tree, repair, global-route and route databases of r20
(the list is in the make log); the lane views were those of the lane's
first ECO below.

.. code-block:: text

   clock tree   3 repeaters to BUFx12f, 37 delay buffers shed, 45 added; gates
                -30.0 to +66.4 ps; setup -64.7 ps, hold -49.2 ps
   repairs      1,033 slew violations (857 buffers on 866 nets, 242 resized);
                24 setup endpoints, +15.1 ps; 856 hold endpoints, 425 hold
                buffers, +11.0 ps; 42 slew violations after hold repair
   changes      2,024 cells new, resized or moved; 3,905 nets changed
                (r20: 3,571 and 6,778)
   route        15,852 violations after round 0, 1,018 after round 1; DRT-1231 on
                u_receiver.u_fifo.g_entry[0].stored[123]/SI (the same pin as in
                r20) in round 2; its net's wires off, the route again: 16,649,
                1,806, 1,468, 1,009, 959 ... 868 after round 14, 815 after 21,
                788 after round 64, the router's last; 68 minutes
   result       the stage stopped on an unrouted net; no database was written

So the top's ECO route did not converge in r21 either. In r20 it was
stopped during the retry's round 1, which was read then as divergence; it
was the router starting again after DRT-1231. This time it ran to its end.
The last rounds' violations (round 20: 318 shorts, 207 end-of-line
keep-outs, 147 cut spacings, 125 metal spacings; M2 to M6) lie mostly in
one window at x 310 to 350 um, y 130 to 170 um, between the lane column
(x 7 to 257) and the residual SRAM columns (x 351 to 478). That window
holds 2,630 long-wire repeaters (``wire*``) from the placement repair, 212
placement buffers and 234 cells of the configuration parser in 40 x 40 um
of the routed database of r20: the top's lane-to-SRAM and broadcast traffic
crosses there, and the global route's 911 to 952 overflow of r20 lies there
too. The plain route of r20 cleared it in 39 rounds. With the ECO's new
buffers it did not.

The final top of r20 (built without the ECO) stays the top's final
database, and its whole run above is the top's last.

Lane
----

First ECO of this run: the routed lane of r20, ``eco.tcl`` of commit
3d68f0e (estimates only), ``make NUM_THREADS=8 lane -o
build/jd_lane/cts/jd_lane.odb``:

.. code-block:: text

   routed         setup -24.7 ps (TNS -252.7), hold -1.6 ps
   repairs        351 slew violations (434 buffers, 63 resized); 53 setup endpoints,
                  +15.4 ps; 218 hold endpoints, 129 hold buffers; 1 slew
                  violation after hold repair (hold27116, not mended)
   changes        753 cells, 1,375 nets; route 4,690, 465, 338, 7, 0: none after
                  5 rounds, 12 minutes, 22.4 GB peak
   after the ECO  setup +8.9 ps, hold +8.7 ps, TNS 0 (r20's second ECO: -28.1 ps,
                  +7.8 ps); one pin over the slew limit, 139.2 ps
                  (u_cor_port.g_entry[2].word[145]/SI behind hold27116)

That is the first ECO of the lane whose own extraction after the reroute
shows no setup miss. Its final, GDS and views were kept in a scratch copy.

Second ECO of the lane, with the clock balance and the delay-cell move
(``eco.tcl`` of commit 9f5e269, 10 threads, from the same routed
database, ``-o`` on the lane's tree, repair and route databases):

.. code-block:: text

   clock tree     no repeater over 60 ps; gates -25.3 to +16.8 ps routed; 24 delay
                  buffers added for early gates: -14.8 to +16.8 ps; setup -24.7 ps,
                  hold -1.6 to -11.4 ps
   delay cells    none moved (hold27116 is a cell of the first ECO, not of this
                  database)
   changes        1,380 cells, 2,609 nets (first ECO: 753 and 1,375)
   route          6,024 violations after round 0, 528 after round 1; DRT-1231 on
                  u_res_port.out_data[64]/SE, its net's wires off; then 6,498,
                  1,005, 893, 487 and 476 in every round from the 6th to the
                  40th, the lane's cap (175 shorts, 150 end-of-line keep-outs, 90
                  metal spacings; 90 of them against VDD and VSS, on M2 and M3)
   result         stopped after 32 minutes, in its 40th round; the first ECO's final, GDS and views
                  were put back from the scratch copy

The lane's clock balance was already within -25.3 to +16.8 ps, so the
clock step had little to gain there; its 24 delay buffers doubled the
changed nets. In both stalled routes of this run (the top's and this one)
the router had met DRT-1231 and started again; the routes that converged
(the lane's first ECO here, both of r20's lane ECOs) had not.

.. image:: pictures/jd_lane_routed_r21.png
   :width: 100%

Lane whole run
--------------

``signoff run signoff/jd_lane.toml -j 10 --record`` on the final lane of
the first ECO (9 minutes), then again at 12 cores once the row
``jd_lane:slack`` was removed (9 minutes):

.. code-block:: text

   first run     SIGNOFF FAIL jd_lane: 24 passed; failed: slack (pass, but its
                 pending row must go); open: rtl, electrical
   second run    SIGNOFF OPEN jd_lane (not signed off): 25 passed; open: rtl,
                 electrical
   slack         passes: setup +8.9 ps at SS (r20: -33.1 ps), hold +10.0 ps at FF,
                 +20.4 ps at SS; clock skew 61.9 ps, port skew 15.8 ps, clock slew
                 33.8 ps
   electrical    4 pins over 120 ps at SS, up to 139.2 ps (hold27116/Y to
                 u_cor_port.g_entry[2].word[145]/SI); 2 at TT, up to 123.7 ps
                 (place12928/A, _85273_/A); none at FF
   rtl           1,529 of 6,767 registers and 9 SRAM inputs, as in r20

An earlier start of the first run, while the top's ECO route held 34 GB,
was stopped by a memory watch after a minute.

Own checks on the lane
----------------------

On the final lane of the first ECO (``scripts/scan_shift.sh``,
``scripts/reset_x.sh``, ``make check-layout-lane``):

.. code-block:: text

   scan shift        PASS, 2 chains, 7,669 shift cycles
   reset X           PASS, 8 control outputs, none unknown after 300 cycles
   layout            utilization 53.0% (floorplan), 65.4% routed; SLVT 13.1%;
                     hold buffers 3.6% (3,260 cells: 3,137 HB4xp67, 123 BUFx2);
                     ECO targets 36 at SS, 2 at FF against 2,079 (pass); register
                     skew 72.9 ps at SS, 56.7 ps at FF
                     SRAM clock lead 13.7 to 33.0 ps at SS against 15 to 45 ps: FAIL

Flat timing and the top's own checks were not run again: the top's final
database is that of r20, and its checks of r20 stand, made with the lane of
r20.
