.. ============================================================================
.. r26_rebuild_new_synthesis.rst  Both levels rebuilt with the synthesis script
..                                of d9d4355; the lane's ECO route
.. ============================================================================

r26: both levels rebuilt with the new synthesis script; the lane's ECO
======================================================================

This run rebuilt the lane from synthesis with the script of d9d4355, which
maps register arrays as written and keeps the RTL's state encoding, and
the top from synthesis through detailed placement beside it. The lane's
stages ran at 8 threads (``make NUM_THREADS=8 jd_lane-gds jd_lane-views``)
and its last ECO at 10; the top's at 6 (``make NUM_THREADS=6 jd_top-place``,
with the lane's detailed placement held by ``-o``). Figures are at SS on
the stage's own parasitics unless stated.

Lane, synthesis to detailed route
---------------------------------

.. code-block:: text

   synthesis         51,127 cells, 10,472.0 um2 (r22's script: 51,240)
   detailed place    setup -25.3 ps (placement estimates)
   clock tree        setup +5.7 ps, hold +8.8 ps
   repair (global)   setup -33.2 ps before, 0.0 after
   global route      no overflow; setup -14.8 ps (TNS -1,028.3), hold -10.3 ps
   detailed route    20,112 / 3,125 / 2,559 / 92 / 1 / 0 violations by round,
                     69 minutes at 8 threads
   extracted         setup -5.5 ps, hold -8.6 ps (the ECO's own extraction)

Lane ECO
--------

The ECO stage now repairs slew only toward the sign-off limit (5% under
120 ps) in place of the base repair's 90 ps (commit 4a08127). On the
routed lane it found no net to repair at that target.

First, its clock step crashed twice (signal 11) in the estimator
(``est::estimate_parasitic_net``, in ``computeAverageCutResistance``). A
session of its own, with the stage's steps up to the split and a print
before each estimate, showed the net: ``clknet_4_2__leaf_core_clk_regs``,
the tree net that holds the lane's decision SRAM clock pin, estimated
after its split. Estimating it alone, before any change, crashed the same
way. Setting the routing layers earlier did not help. Nets with a macro's
pin now keep their extracted parasitics until the ECO's route
(``clock_split.tcl``), and the stage went on:

.. code-block:: text

   clock step        2 twins (clkbuf_1_1_0_u_sig_port.data_clock at 90.6 ps;
                     clkbuf_4_2__f_core_clk_regs, 11 loads, 128.3 ps, then
                     107.7 ps on its kept parasitics and 10.3 ps on the twin);
                     gates -36.7 to +25.1 ps, then -18.7 to +19.1 ps after one
                     delay buffer shed and 31 added; hold -24.4 ps
   repair            no slew net; setup 106 endpoints, 51 resizes, 2 buffers;
                     hold 296 endpoints, 291 buffers, +11.0 ps (estimates)
   changed           378 cells new, resized or moved; 775 nets

First ECO route (new cells placed against the routed ones, 8 threads):

.. code-block:: text

   first call        911 / 49 violations, then DRT-1231 on
                     u_sova.u_decision_sram.read_data[44] SI
   retry             19,675 / 3,338 / 2,439 / 127 / 38, then 34 from round 5
                     to the round cap of 40
   after the ECO     setup -8.3 ps (scan_out[0]), hold -1.1 ps; 34 violations
                     left (16 shorts, 9 end-of-line keep-out, 4 cut spacing,
                     4 metal spacing, 1 end-of-line spacing), mostly on M2
                     against the nets of new cells

The stage did not count what the router left, so it wrote its database and
the final stage went on to a layout with 34 violations. Two changes
followed (not in 4a08127):

- The stage fails when the router's report lists any violation or is
  missing. Seen on this run's report, the count reads 34 (stage fails);
  on the clean report of the detailed route stage it reads 0, and a
  missing report stops the stage.
- New cells are legalized with one free site on each side
  (``set_placement_padding``), so that they do not take the access of a
  routed neighbour's pin. 326 of the 378 changed cells are new.

Second ECO route (padded new cells, 10 threads): see below.

Top, synthesis to detailed placement
------------------------------------

.. code-block:: text

   synthesis         27,827 cells (the four lanes as blocks), 15,300.1 um2
   detailed place    setup +5.9 ps, TNS 0.0; 46,698 cells, L 60.6%,
                     R 35.1%, SL 4.4%

The top's clock tree waits for the lane's final views.

rtl check of the top's netlist
------------------------------

As for the lane in r25, the top's netlist of the new script, with its scan
flops swapped in by the scan stage (not placed), was given to
``signoff run --only rtl`` in a copy of the top's configuration with only
``files.synth``, ``files.odb`` and the lane's views changed:

.. code-block:: text

   as configured     FAIL: 1,696 of 8,846 registers and 77 of 2,484 SRAM
                     inputs differ; 97 RTL registers and 12 netlist
                     registers unpaired; 254 s
   with [[retimed]]  PASS, 7 of 7 items, 400 s

The 97 unpaired RTL registers are ones that synthesis merges with equal
ones: the residual SRAMs' address and enable registers of ``u_residual0``
to ``u_residual6`` into ``u_residual7``'s (every SRAM is given the same
address and enables), ``lane_rst_n[1]`` to ``[3]`` into ``lane_rst_n[0]``,
``pass_field`` into ``job_field``, ``job_zero_apriori`` into
``record_missing``, ``packet_field`` into ``packet_pass[0]``,
``arrive_field`` (the LLR interface's ``apr_field``) into ``apr_pass[0]``,
the Gray pointers' top bits into the binary pointers', and constant or
equal bits of ``packet_words`` and ``position_last``. They are listed in
the top's configuration (commit fa01a80). ``u_receiver.chip`` and
``u_residual_controller.in_flight`` were unpaired on both sides in the
first run and paired once the others were listed.

Weak points of the pass, as the check notes them: 1,773 of 28,959 compare
points rest on 20,000 random cycles, and 1,570 points behind the listed
registers (among them the residual SRAMs' addresses and write enables)
never changed in those cycles. The merges also mean that one address
register drives all eight residual SRAMs and one reset register all four
lanes, where the RTL has a copy for each.

Second ECO route and the lane's first whole run
-----------------------------------------------

The lane's ECO ran again from its routed database at 10 threads, with the
same repairs (378 cells new, resized or moved; 326 of them new and
padded):

.. code-block:: text

   route             860 / 39 / 33 / 0 violations by round; no DRT-1231
   after the ECO     setup +12.2 ps, hold -1.9 ps at FF (own extraction)

``signoff run signoff/jd_lane.toml -j 8 --record`` on that final (23
minutes):

.. code-block:: text

   SIGNOFF FAIL jd_lane: 24 passed; failed rtl, slack, clocks
   rtl          7 of 8 items: every register, output and SRAM input proved or
                matched; fails only because the pending row jd_lane:rtl is
                still listed ("nothing fails under the pending row: remove
                the row"); 199 of 24,132 points rest on random cycles, and
                u_sova.sym_ready, behind the listed bits, never changed in them
   slack        hold -1.9 ps at FF in func and shift, 1 endpoint:
                u_sova.u_acs.metric[0][4] QN to u_sig_port.out_data[56] SI;
                setup passes (+12.2 ps)
   clocks       slew at TT 77.9 ps on u_sig_port.out_data[37] CLK and
                74.2 ps on out_data[63] (limit 60; 85.3 and 81.8 ps at SS),
                both on clknet_3_7__leaf_u_sig_port.data_clock (BUFx12f,
                7 sinks), which the ECO's clock step does not split since
                it splits only nets over 90 ps
   passed       routing, drc, lvs, electrical, equiv, gatesim, mutants, ir,
                power, crossings, coverage, bench and the rest

So the new synthesis script clears the lane's rtl item (1,542 of 6,767
registers differed in r22's whole run). The row jd_lane:rtl is removed from
``signoff/pending``, and jd_lane:clocks is added.

Last hold repair (``eco_hold.tcl``, 6 threads)
----------------------------------------------

A stage after the ECO now repairs hold once more on the extracted ECO
database, with a margin of 5 ps, and routes only the nets it changes
(commit 2d297ea):

.. code-block:: text

   extracted         hold -1.9 ps
   repair            15 endpoints, 15 delay cells, 30 nets changed
   route             53 / 2 / 1 / 0 violations by round (about 25 minutes,
                     each round over the whole lane)
   after it          setup +2.1 ps, hold +6.2 ps (own extraction; worst
                     hold sig_data[51] to u_sig_port.out_data[51] D)

The final lane has 126,323 cells with fill and taps (L 28.4%, R 62.5%,
SL 9.1% of cells). Its routed picture is ``pictures/jd_lane_routed_r26.png``.

Lane's second whole run
-----------------------

``signoff run signoff/jd_lane.toml -j 10 --record`` on the final lane after
the last hold repair, with jd_lane:rtl removed from ``signoff/pending`` and
jd_lane:clocks added (24 minutes, beside the lane's views):

.. code-block:: text

   SIGNOFF OPEN jd_lane (not signed off): 26 passed; open: clocks
   slack        36 of 36 items: setup +12.0 ps, hold +6.9 ps
   rtl          PASS, 7 of 7 items (199 of 24,132 points on random cycles;
                u_sova.sym_ready never changed in them)
   clocks       OPEN: the same two pins, 77.9 ps at TT (jd_lane:clocks)
   mutants      PASS; survivors 28 (rtl/lane/jd_acs.sv:143, bit 30 of
                held_candidate stuck at 0) and 93 (rtl/lane/jd_soft_memory.sv:
                152, read_stage clear inverted) are not yet met by a test
   passed       routing, drc, lvs, electrical, equiv, gatesim, ir, power,
                crossings, coverage, bench, sdc, constrained, exceptions and
                the rest

The lane's own routed-layout checks, scan shift, reset check and flat
timing were not run on this lane.

Next
----

- The ECO's clock step should split tree nets over the 60 ps clock limit
  rather than 90 ps, which would take the lane's last open item; that
  reruns the lane's ECO.
- The top: clock tree, routing, ECO (now with padded new cells) and its
  whole run on the new lane's views.
