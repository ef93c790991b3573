.. ============================================================================
.. r22_scan_order.rst  Scan chains in serpentine order, both levels rebuilt
.. ============================================================================

r22: scan chains in serpentine order, both levels rebuilt
=========================================================

The build folder of r21 survived. This run found the cause of the top's
crowded window in the scan stitch, fixed it, and built both levels again
from their global placement.

Cause
-----

The window of r21 (x 310 to 350 um, y 130 to 170 um) held 2,518
``wire*`` repeaters in the placed top of r20. Walked from each chain of
such repeaters to its end, 5,516 of the 6,484 chains ended on a scan input
(``SI``), 694 on a logic input and 74 on a data input: the placement
repair's 47,610 buffers (45,143 named ``wire*``) served mostly scan
connections. Measured from each flop to the flop whose ``SI`` it drives,
on the globally placed databases that the layouts of r21 came from:

.. code-block:: text

   level   flops  scan wire (sum of hops)  median hop  90% hop  longest
   top     8,275  699,876 um               62.6 um     215.8 um 294.5 um
   lane    7,654  139,704 um               13.0 um     43.2 um  69.3 um

The stitch script (``scan_stitch.tcl``, unchanged since the first flow
commit) keys each flop by its band of rows and its position along the band,
serpentine. It then sorted by band and afterwards by position; the second
sort, being stable only for equal positions, left the order to position
alone, so that consecutive flops stood at nearly equal x in any band, and
each hop crossed the height of the placed flops (at the top, the hub's
full height beside the residual SRAM columns).

Changes
-------

- **Stitch order** (``scan_stitch.tcl``, commit 265d00e): sorted by
  position first and then stably by band. A scratch count of the new order
  on the same placements read 22,753 um of scan wire at the top and 15,366
  um in the lane.
- **Stage check of the chain order** (``checks.tcl``, ``check_scan_hops``):
  each chain is walked from its scan input through buffers, flop by flop,
  and the stitch stops when a chain's mean hop exceeds two bands (10.8 um).
  On the placed databases that r21's layouts came from, it fails (lane
  mean 20.16 um, top 97.78 um). Its planted fault (``make
  check-flow-faults``, case ``scan_order``) restitches the placed lane's
  chains in the old order and is caught at a mean of 11.93 um, close to the
  limit: each chain of the new stitch covers half of the lane, which
  shortens the old order's hops too. A tighter limit of one band waits for
  the stitch script's next change, since it would rebuild both levels.
- **ECO route retry** (``eco.tcl``): a net whose pin lost its access point
  (DRT-1231) now loses its wires inside an incremental global route, with
  its pin connected again so that the router counts the net as changed and
  gives it guides. Neither level's ECO met DRT-1231 in this run, so the
  retry has not run.
- **Lane SRAM clock aim** (``settings_jd_lane.tcl``): 36 ps ahead of the
  registers in place of 30, since the routed leads of r20 and r21 fell about
  8 ps short of the aim.

Lane
----

Built from its global placement at 8 threads (``make NUM_THREADS=8
jd_lane-place`` with the placed views, then ``make NUM_THREADS=8
jd_lane-gds jd_lane-views``), 1 hour 20 minutes in all.

.. code-block:: text

   global placement  2 chains of 3,827 flops, 7,996 and 7,370 um of hops, mean 2.09 and
                     1.93 um, longest 42.3 and 42.8 um
   placement         58,255 cells, 8,009.1 um2; 342 buffers on 144 nets for slew
   clock tree        23 leaf buffers moved; gates -12.9 to +11.4 ps from the free
                     registers; 4,075 hold endpoints, 3,679 hold buffers (r20: 3,041)
                     setup +8.8 ps, hold +9.4 ps (placement parasitics)
   repair            279 buffers on 144 nets; setup 0.0 ps, hold -1.9 ps
   global route      no overflow; 457,140 um; setup -4.4 ps (TNS -6.7), hold -2.1 ps
                     (r20: -10.3 ps)
   detailed route    19,839 violations after round 0, then 3,340, 2,625, 122, 9, 1
                     and 0: none after 7 rounds, 30.4 minutes, 19.6 GB peak
                     (r20: 8 rounds, 30.8 minutes, 23.3 GB)
   ECO, routed       setup -12.7 ps (TNS -13.4), hold -2.0 ps; gates -30.0 to
                     +14.0 ps, -14.3 to +14.0 ps after 23 delay buffers;
                     124 slew violations, 157 buffers; 268 hold buffers; no delay
                     cell over 90 ps; 470 cells, 893 nets changed; route 1,800
                     violations after round 0, then 98, 89, 1, 1, 0
   after the ECO     setup +6.9 ps, hold +9.4 ps (own extraction)
   final             insertion 360.8 ps SS, 187.7 ps FF (r21: 375.8 ps SS)

The whole run, ``signoff run signoff/jd_lane.toml -j 4 --record`` (about
11 minutes):

.. code-block:: text

   SIGNOFF FAIL jd_lane (not signed off): 25 passed; failed: electrical; open: rtl
   FAIL electrical   19 of 20 items passed: nothing fails under the pending
                     row jd_lane:electrical: remove the row

The row was removed, and the run made again on the same database:

.. code-block:: text

   SIGNOFF OPEN jd_lane (not signed off): 26 passed; open: rtl
   figures     setup +6.9 ps at SS, hold +9.1 ps, wire 358,384 um (r21: 494,313),
               cell area 8,738 um2 (r21: 9,247), power 33.87 mW (r21: 34.78)

Own checks on the final lane (``scripts/scan_shift.sh``,
``scripts/reset_x.sh``, ``make check-layout-lane``):

.. code-block:: text

   scan shift        PASS, 2 chains, 7,669 shift cycles
   reset X           PASS, 8 control outputs, none unknown after 300 cycles
   layout            utilization 53.0% (floorplan), 61.8% routed (r21: 65.4%);
                     SLVT 11.5%; hold buffers 4.6% of cell area (3,946 cells);
                     ECO targets 11 at SS, 0 at FF against 1,876 (pass);
                     register skew 64.5 ps at SS
                     SRAM clock lead 2.1 to 37.9 ps at SS against 15 to 45 ps: FAIL
                     (r21: 13.7 to 33.0 ps)

The new aim moved the SRAMs' mean lead from 22 to 24 ps but widened their
spread: the four SRAM pins arrive 312.0 to 347.9 ps at SS against a
register mean of 349.9 ps. The tree stage lands each SRAM pin within 10 ps
short of its aim; one lands 34 ps late once routed.

.. image:: pictures/jd_lane_routed_r22.png
   :width: 100%

Top
---

Placed again on the new lane's placed views at 6 threads, while the lane
was built (``make NUM_THREADS=6 jd_top-place`` with ``-o`` on the lane's
placement databases and placed views, which the lane's own make had just
written), then built from its tree stage at 10 threads once the lane's
final views stood (``make NUM_THREADS=10 jd_top-gds``, no ``-o``), 1 hour 37
minutes from the tree stage to GDS.

.. code-block:: text

   global placement  4 chains (2,382, 2,382, 2,383 and 1,128 flops), 24,504 um of
                     hops (r20: 699,876 um), mean 2.04 to 3.44 um, longest 132.5 um
   placement         47,190 cells, 6,106.0 um2; slew repair
                     1,152 violations, 3,025 buffers on 1,126 nets (r20: 6,020
                     violations, 47,610 buffers on 5,874 nets); setup -5.8 ps
   clock tree        128 leaf buffers moved; after the partition pins 5 delay
                     buffers shed, 24 gates moved, 57 delay buffers added, gates
                     -16.9 to +22.8 ps; 5,498 hold endpoints, 5,169 hold buffers
                     (r20: 3,922); setup +2.9 ps, hold +3.8 ps (placement parasitics)
   repair            no overflow in its route; 874 slew violations, 196 resized,
                     1,060 buffers on 697 nets (r20: 1,149, 1,671 buffers);
                     setup -101.3 ps (TNS -11,692.2), hold -36.6 ps
   global route      126 overflow, all vertical (r20: 952); 754,204 um;
                     setup -97.7 ps (TNS -10,239.7), hold -38.1 ps
   detailed route    7,963 violations after round 0, then 954, 326, 29 and 0: none
                     after 5 rounds, 22.9 minutes, 27.9 GB peak (r20: 39 rounds,
                     44.5 minutes, 37.9 GB)
   ECO, routed       setup -56.6 ps (TNS -1,844.8), hold -43.8 ps
   ECO clock step    2 tree repeaters to BUFx12f (load slew 81.1 and 111.2 ps); gates
                     -11.4..+26.2 ps, then -11.6..+22.2 ps after 33 delay buffers
                     shed; setup -71.2 ps (TNS -4,089.3), hold -26.1 ps
   ECO repairs       369 slew violations (358 buffers), setup to +15.2 ps and hold
                     to +11.0 ps on their estimates (103 hold buffers); 1,377 cells,
                     2,656 nets changed; route 4,684 violations after round 0, then
                     65, 39, 0: none after 4 rounds, 17.8 minutes, 32.2 GB peak
   after the ECO     setup -19.3 ps (TNS -108.7), hold +2.7 ps (own extraction)
   final             setup -4.2 ps (TNS -6.8), hold +2.7 ps on the stage's own
                     extraction; insertion 477.8 ps SS, 248.2 ps FF on core_clk
                     (r20: 603.5 and 318.1 ps)

The worst setup paths after the ECO run from the inputs ``sig_data[*]`` to
``u_config_parser.word[*]`` (-19.3 ps). On global-route parasitics they ran
from the input ``llr_out_ready`` through 13 stages, ten of them buffers of
the enable's fanout, to ``u_llr_interface.llr_out_data[*]`` (-101.3 ps),
whose clock arrived 76 ps before the clock port's mean; the ECO's repairs
on extracted parasitics mended those.

The ECO's own report keeps two output ports over the slew limit:
``chip_tready`` (606.0 ps) and ``sig_ready`` (328.5 ps), both on the west
face, each driven by one BUFx16f of the placement repair that stands in the
hub (x 463 and 346 um), so that it drives the whole width of the lane column
to its pin. Several leaf buffers of the core clock's tree near the residual
SRAM columns read 151 to 179 ps at their inputs, behind
``clkbuf_5_31_0_core_clk_regs`` (BUFx12f at 422, 289 um with 25 loads).

.. image:: pictures/jd_top_routed_r22.png
   :width: 100%

Top whole run
-------------

``signoff run signoff/jd_top.toml -j 8 --record`` on the final top and the
lane's final views of this run, 38 minutes (drc 2,172 s):

.. code-block:: text

   SIGNOFF FAIL jd_top (not signed off): 24 passed; failed: clocks; open: rtl,
   slack, electrical, levels
   FAIL clocks       16 of 17 items passed: nothing fails under the pending row
                     jd_top:clocks (clock slew and port skew now pass)
   OPEN slack        setup -10.4 ps at SS, 4 of 19,003 endpoints (27.2 ps in all),
                     sig_data[45] to u_config_parser.word[45]; hold passes at SS,
                     TT and FF (+2.7 ps); r20: setup -130.4 ps, hold -118.8 ps
   OPEN electrical   22 pins over 120 ps at SS, 11 at TT, 10 at FF: chip_tready
                     606 ps, sig_ready 328 ps, 17 core_clk tree pins up to 179 ps
                     behind clknet_5_31_0_core_clk_regs and two residual SRAM clock
                     pins, clkbuf_0_fe_clk/A 132 ps, wire32212/A 127 ps
                     (r20: 259 pins up to 481 ps)
   OPEN rtl          3,481 of 8,390 registers, 85 of 2,484 SRAM inputs
   OPEN levels       the lane's whole run says OPEN (its rtl item)
   drc, lvs, macros, routing, ir, power, crossings, equiv, gatesim, bench,
   coverage, grid and the rest pass
   figures           wire 669,613 um (r20: 1,444,970), cell area 7,149 um2 (r20:
                     10,181), power 192.6 mW (r20: 200.5)

The row ``jd_top:clocks`` was removed and the run made again on the same
layout (``-j 8``, about 38 minutes):

.. code-block:: text

   SIGNOFF OPEN jd_top (not signed off): 25 passed; open: rtl, slack,
   electrical, levels

Own checks on the final top
---------------------------

.. code-block:: text

   scan shift        PASS, 12 chains, 7,669 shift cycles
   reset X           PASS, 5 control outputs, none unknown after 400 cycles
   layout            utilization 10.5% routed; aspect 1.500; widest lane channel
                     10.78 um; keep-out empty; SLVT 6.6%; hold buffers 9.1% of cell
                     area (6,549 cells, against under 10%); ECO targets 45 at SS, 9
                     at FF against 1,440 (pass)
                     core_clk registers 148.4 to 518.0 ps at SS, mean 453.8 ps
                     SRAM clock lead -40.1 to 31.8 ps at SS against 15 to 45 ps: FAIL
                     lane boundary skew 86.0 ps (SS), 70.4 ps (FF) against 20 ps: FAIL
                     (r20: 138.4 and 97.1 ps)
   flat timing       (make flat-timing; both netlists and the sign-off parasitics of
                     both levels, every lane copy)
                     func SS: setup -141.0 ps (878 endpoints, TNS -52,734.8 ps),
                              hold +11.3 ps, boundary pairs 89.2 ps apart
                     func FF: setup +171.7 ps, hold +2.7 ps, boundary 78.1 ps
                     shift SS: setup +515.2 ps, hold +30.1 ps
                     shift FF: setup +741.0 ps, hold +2.7 ps
                     FAIL in func at SS (setup) and on the boundary pairs; hold
                     passes in both modes at both corners for the first time
                     (r20: hold -118.8 ps func SS, -19.3 ps shift FF)

The hold buffers of the short scan hops come close to their limit: shift
paths between neighbouring flops now have almost no wire, and the tree
stage put in 5,169 hold buffers at the top (r20: 3,922) and 3,679 in the
lane (r20: 3,041).

Flat timing against the views
-----------------------------

Flat timing's worst path runs from ``u_lane2/u_res_port.in_ready`` out
through ``res_ready`` to ``u_residual_controller.word_chip[3][67]``: the lane
register's clock arrives at 531.7 ps, its output leaves the lane at 649.1
ps, and the path misses by 141.0 ps. Timed on the lane's slow view (own
session on the final top with its own extraction), the same path leaves
the lane at 510.0 ps and meets by 1.7 ps. The view's arc from ``core_clk``
to ``res_ready`` is 342.2 ps at 5.76 fF; the lane's own timing of its final
database, in the views' mode and with its extraction, reaches ``res_ready``
494.7 ps after ``core_clk``. The difference, 152.5 ps, is close to the
delay of the six ``delaybuf_*`` cells at the root of the lane's tree (155.6
ps), which the tree builder put in. The views therefore understate every
clock-to-output arc of the lane, and the top's sign-off slack, its tree
stage and its repairs, all timed on the views, read the lane-to-top paths
some 130 ps too early. The cause inside the view writer is not yet found;
``lane_view_clock`` in ``signoff/pending`` holds it.

Assessment
----------

The scan order was the cause of most of the top's trouble since its first
placement: 47,610 of its placement repair's buffers, the crowded window
and its global-route overflow, the stalled ECO routes and the hold misses
on scan inputs. With the order fixed, both levels routed in a third of the
rounds, the top's ECO routed clean for the first time, the lane's whole run
is open on its rtl item alone, and the top's whole run passes clocks and
hold. What is left at the top: the lanes' timing views, whose clock-to-output
arcs are about 150 ps short (flat setup -141.0 ps); two output ports on the
west face driven from the hub; one tree net near the residual SRAMs; the
SRAM clock leads at both levels; and the lane boundary skew.

Not done in this run: a second ECO of either level, ``make signoff`` from a
clean checkout, and the rtl register match.
