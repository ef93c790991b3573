.. ============================================================================
.. r19_lane_gds_top_route.rst  Lane to GDS with its whole run; top tree with wire chains
.. ============================================================================

r19: lane routed to GDS, its whole run, and the top's tree with wire chains
============================================================================

The build folder of r18 survived. Its tree-stage fix (commit faa54de) made
the lane's tree stage stale, so the lane was built again from its tree
stage with the low-density band at its east face of r18:
``make NUM_THREADS=10 jd_lane-route``, then ``make NUM_THREADS=10
jd_lane-gds jd_lane-views`` (ECO stage included). The top was placed again
on the lane's new placed views at 4 threads (``make NUM_THREADS=4
jd_top-place``). The lane's tree stage ran with the script of commit
946b86e less its partition branch (below); the two give the lane the same
tree, since that branch runs only on a level with partitions.

Lane
----

.. code-block:: text

   clock tree        mean register arrival 372.1 ps (SS); SRAM clock pins 23.5 to
                     40.6 ps ahead of it (targets 27.8 ps); 2,990 hold buffers;
                     setup +15.3 ps, hold +9.1 ps (placement parasitics)
   repair            375 buffers on 184 nets; setup -8.2 ps (TNS -33.0), hold +0.6 ps
                     on global-route parasitics, no overflow
   detailed route    22,585 violations after round 0, then 6,330, 5,319, 471, 32,
                     5, 5 and 0: no violation after 8 rounds, 29 minutes at 10
                     threads, 21.6 GB peak (r18 without the band: 8 left after
                     round 43, three hours)
   ECO, routed       setup -23.7 ps (TNS -177.0), hold -1.9 ps on extracted
                     parasitics; 344 slew violations, 21 setup and 261 hold endpoints
   ECO               765 cells new, resized or moved, 1,394 nets changed (1.1% of
                     the instances); route 4,481 violations after round 0, then 425,
                     284, 18, 8 and 0, 12 minutes
   after the ECO     setup -16.3 ps (TNS -19.0), hold -3.2 ps
   final             design area 12,965 um2; insertion at the ports 376.9 ps SS,
                     198.5 ps FF (354.1 and 187.1 ps on the tree-stage database)

The band at the east face, which costs no outline, took the route from
three hours and an unfinished route to 29 minutes and none left. The ECO's
route, which stood at 17,049 violations after five rounds in r17, converged
in 12 minutes, since it rerouted only the 1,394 changed nets of a layout
that had routed clean.

.. image:: pictures/jd_lane_routed_r19.png
   :width: 100%

Lane whole run
--------------

``signoff run signoff/jd_lane.toml -j 4 --record`` on the final lane (21
minutes):

.. code-block:: text

   SIGNOFF FAIL jd_lane (not signed off): 21 passed; failed: routing, lvs; open: rtl,
   slack, clocks, electrical
   FAIL routing, lvs   pass, but the pending rows jd_lane:routing and jd_lane:lvs
                       remained: nothing fails under them (rows removed)
   PASS drc            3 of 3 items (42 of 208 windows)
   OPEN electrical     32 pins over 120 ps at every corner, up to 299 ps: wd_in[224]
                       to [255] of the decision SRAM, held low by one tie cell
   OPEN slack          setup -16.3 ps at SS (3 of 15,826 endpoints, TNS -19.05 ps),
                       u_sova.u_best_state.phase[1] to picked_metric[11]; hold -3.2 ps
                       at FF on u_sova.u_decision_sram.u_macro/wd_in[15]
   OPEN clocks         clock slew 80.7 ps at TT against 60 ps, 30 of 7,654 pins
   OPEN rtl            1,529 of 6,767 registers and 9 SRAM inputs differ from the RTL
   PASS lock, placement, size, grid, structure, design, crossings, macros, equiv,
        parasitics, corners, coverage, bench, power, exceptions, constrained, sdc,
        ir, gatesim, mutants
   figures: synth_cells=51384 cell_area_um2=9243.9 power_mw=34.787
            setup_slack_ns=-0.016265 hold_slack_ns=-0.003176

The routing, drc and lvs failures of r15 and r17 (supply pins against
signal pins on the east edge, and the unfinished route of r18) are gone.
The 32 slew violations are one net: synthesis ties the decision SRAM's
upper write-data bits low, and a single tie cell drives all 32 pins across
the SRAM's pin row. The placement repair now gives each tied pin a tie cell
of its own (``repair_tie_fanout``); in a scratch session on the lane's
placement this turned the one tie cell into 32 with one load each. It is
not yet in a built lane.

With the rows ``jd_lane:routing`` and ``jd_lane:lvs`` removed from
``signoff/pending``, the whole run was made again on the same layout (20
minutes at ``-j 4``):

.. code-block:: text

   SIGNOFF OPEN jd_lane (not signed off): 23 passed; open: rtl, slack, clocks,
   electrical

The rtl item is unchanged by the flops' names of r18: the check reads
arrays such as ``u_sova.u_acs.held_candidate`` as memories in the RTL,
while the netlist has them as flops.

Lane own checks
---------------

On the final netlist and database: ``scripts/scan_shift.sh`` and
``scripts/reset_x.sh`` run directly (the make targets would have rebuilt
the lane's tree stage, whose script changed in this run), and ``make
NUM_THREADS=2 check-layout-lane``:

.. code-block:: text

   PASS scan shift: 2 chains of 3,827 flops; no synchronizer first stage on a chain
   PASS reset X: 8 control outputs, 0 unknown after reset, 300 cycles checked
   utilization floorplan   53.0% of 14136 um2 free            53.0 +/- 0.5%   PASS
   utilization routed      65.4%, 9244 um2 of cells           at most 70.0%   PASS
   SLVT share              13.1%, 9069 of 69300 cells         at most 32.0%   PASS
   hold buffers            3.6%, 3251 cells, 330.0 um2        under 10.0%     PASS
   register skew core_clk  66.3 ps (SS), 59.7 ps (FF)                         reported
   SRAM clock lead         25.2 to 39.2 ps before registers   15 to 45 ps     PASS
   port registers          571 ports, 334.9 to 364.6 ps after the clock port (SS)
   ECO targets             37 (SS), 5 (FF), 37 and 2 in shift  at most 2,079  PASS

Top's tree with wire chains
---------------------------

Scratch trials of the tree stage on the lane's clock-tree views and the
top's new placement (trial scripts stop before the stage's repair):

.. code-block:: text

   trial                                      lane pins from their targets (SS)
   first choice by the driver's own arrival   +86.5  -14.0   -3.8   -6.2
   choose again at the unbuffered wire rate   lane 0: no earlier net; residual SRAM 3
                                              went to a net 227 um away
   chains of BUFx4 every 60 um                lane 0: 180 ps over 229 um (45 ps a stage)
   chains of BUFx12f every 100 um             +20.7   +8.3  +16.6   -3.4
                                              (SRAMs also chained: residual 5 +63.6)

Adopted (commit 946b86e): chains of the root cell at most 100 um apart, up
to four choices for partition pins only; SRAM pins keep their first
choice. A first trial passed sta objects to ``remove_buffers``, which did
not find them and removed every buffer of the design (57,927); the stage
takes a chain off through the database instead.

Top built on the final lane
---------------------------

``make NUM_THREADS=10 ECO_jd_top=0 -o build/jd_lane/cts/jd_lane.odb
jd_top-gds``: the top's tree, repair, route and final stages on the final
lane's views and insertion (376.9 ps SS), without the top's ECO stage. The
lane's tree-stage database was held with ``-o``, since the tree script's
change leaves a level without partitions unchanged; a build from a clean
checkout builds the lane's tree again.

.. code-block:: text

   tree              core_clk registers mean 561.3 ps (SS); lane clock pins +32.4,
                     +24.9, +14.4 and -7.8 ps from their targets (r18's trial:
                     +84.4, +68.0, +31.5, -12.7); residual SRAM pins -1.5 to +42.6 ps
                     from theirs; 6 chain buffers; 2,799 hold buffers; setup +1.2 ps,
                     hold +6.5 ps on placement parasitics
   repair            global route 829 overflow after 20 rounds, then repair_design
                     (1,202 slew violations, 433 resized, 1,713 buffers, 40 minutes
                     at one core); setup -141.0 ps on global-route parasitics (setup
                     repair is left out at this stage on the top)
   route stage       936 overflow; setup -168.2 ps, hold -152.9 ps
   detailed route    15,181 violations after round 0 ... 17 after round 9, 0 after
                     round 11; 42 minutes at 10 threads, 42.6 GB peak
   final             349,907 cells with fill (58,524.9 um2); setup -172.1 ps,
                     TNS -6,113.6 ps, hold -147.0 ps on extracted parasitics; GDS

Causes read from the reports:

- **Setup**: ``u_scheduler.job_buffer`` fans out to the four lanes and the
  LLR interface (-172.1 ps), and ``u_config_parser.word`` reaches the
  configuration buffers' clock-gate enables (-155.9 ps). The top's repair
  stage leaves setup repair out (it ran over an hour in r16), and the top's
  ECO stage was not run.
- **Hold**: lane 0 and lane 1 outputs into ``u_broadcast.g_join[*].correction``
  (-107.6 ps at FF). A session on the route stage's database traced one
  path: the capture clock reaches the correction registers at 406.1 ps at
  FF, 95 ps after the registers' mean of 311.5 ps, through a delay buffer
  ahead of the ``held_gate`` clock gate whose stage takes 84.4 ps on routed
  wires, while the tree stage had put that gate within 15 ps of its
  clock's free registers on placement parasitics. The gated branches'
  balance does not survive routing, as r17 saw for the whole tree.
- **Overflow**: 781 of the 829 overflow lie in two places: 3,464 repair
  buffers with the configuration parser at x 320 to 360 um, y 140 to 180
  um, east of the lane column where the buses to the lanes' east faces
  converge, and the lane channels.

Top own checks
--------------

On the final top (``scripts/scan_shift.sh`` and ``scripts/reset_x.sh``
run directly, ``make NUM_THREADS=2 check-layout-top``):

.. code-block:: text

   PASS scan shift: 12 chains, 7669 shift cycles
   PASS reset X: 5 control outputs, 0 unknown after reset, 400 cycles checked
   utilization routed      14.9%, 10116 um2 of cells               at most 70.0%   PASS
   outline aspect          480.0 x 320.0 um, 1.500                 1.45 to 1.55    PASS
   lane channels           10.78 um widest                          at most 12.0 um PASS
   keep-out                0 cells, 0 nets, 0 supply nets, 0 pins                   PASS
   SLVT share              17.0%, 15384 of 90642 cells              at most 32.0%   PASS
   hold buffers            4.2%, 4283 cells, 421.6 um2              under 10.0%     PASS
   register skew core_clk  501.1 ps (SS), 326.4 ps (FF); fe_clk 74.6 and 67.8 ps
   SRAM clock lead         -22.4 to 49.3 ps before registers        15 to 45 ps     FAIL
   lane boundary skew      117.1 ps (SS), 77.8 ps (FF), worst of 7,084 pairs
                           (u_broadcast.g_join[0].correction[122] and u_lane0)
                                                                    within 20 ps    FAIL
   ECO targets             2041 (SS), 1604 (FF), 1107 and 295 in shift
                                                                    at most 2719    PASS

.. image:: pictures/jd_top_routed_r19.png
   :width: 100%

Flat timing
-----------

``make flat-timing FLAT_FROM=checks``: the final top's netlist and
parasitics with the final lane's in all four lane instances, as the
layout checks wrote them, in both modes at SS and FF:

.. code-block:: text

   func   slow   setup worst   -172.1 ps  TNS   -56495.9 ps    1026 failing endpoints  FAIL
   func   slow   hold  worst    -87.0 ps  TNS   -14050.6 ps     498 failing endpoints  FAIL
   func   slow   lane boundary skew 113.3 ps worst of 9268 pairs, at u_lane0/cor_data[122]  FAIL
   func   fast   setup worst    200.9 ps  TNS        0.0 ps       0 failing endpoints  PASS
   func   fast   hold  worst    -77.3 ps  TNS   -11891.1 ps     800 failing endpoints  FAIL
   func   fast   lane boundary skew 76.2 ps worst of 9268 pairs, at u_lane3/apr_data[59]  FAIL
   shift  slow   setup worst    474.1 ps  TNS        0.0 ps       0 failing endpoints  PASS
   shift  slow   hold  worst     23.3 ps  TNS        0.0 ps       0 failing endpoints  PASS
   shift  fast   setup worst    726.2 ps  TNS        0.0 ps       0 failing endpoints  PASS
   shift  fast   hold  worst    -49.0 ps  TNS     -622.1 ps     109 failing endpoints  FAIL

Top whole run
-------------

``signoff run signoff/jd_top.toml -j 11 --record`` on the final top (31
minutes), before the top's rows were entered in ``signoff/pending``:

.. code-block:: text

   SIGNOFF FAIL jd_top (not signed off): 22 passed; failed: rtl, macros, lvs, slack,
   clocks, electrical; open: levels
   PASS  drc, routing, crossings (7 of 7), equiv, gatesim, ir, power, grid, design,
         placement, size, structure, bench, coverage, mutants, parasitics, corners,
         exceptions, constrained, sdc, lock, goals
   FAIL  slack       setup -172.1 ps at SS, 178 of 19,003 endpoints; hold -147.0 ps at
                     SS, -107.6 ps at FF (855 to 1,270 endpoints)
   FAIL  electrical  349 pins over 120 ps at SS, worst u_residual0.u_macro/wd_in[127]
                     1,485 ps: one tie cell holds 65 residual SRAM write-data pins
   FAIL  clocks      clock slew 207.8 ps at TT, 72 of 8,283 pins
   FAIL  macros      lef/jd_lane: 12 differences (the obstructions of 12 layers)
   FAIL  lvs         2 shorts, one into u_lane2
   FAIL  rtl         3,477 of 8,386 registers and 85 SRAM inputs differ from the RTL
   OPEN  levels      the lane's run is OPEN
   figures: synth_cells=26837 cell_area_um2=10116 power_mw=200.25
            setup_slack_ns=-0.17212 hold_slack_ns=-0.14702

The macros and lvs items have one cause. The lane's abstract obstructs
its layers from y 0.517 to 71.843 um, the extent of its supply rails, but
the lane's router also uses the margin between its core and its die: the
lane's DEF has 326 routed points below y 0.517 um, down to 0.045 um, and
the sign-off's own view of the lane spans 0.031 to 72.221 um. The top's
router, seeing the margins open, put top wires there, and two of them meet
lane wires. The abstract must obstruct every routed shape of the lane; this
is the next change to ``flow/views.tcl``, not made in this run.

With the top's rows entered in ``signoff/pending``, the whole run was made
again on the same layout (``-j 8``, 50 minutes):

.. code-block:: text

   SIGNOFF OPEN jd_top (not signed off): 22 passed; open: rtl, macros, lvs, slack,
   clocks, electrical, levels
