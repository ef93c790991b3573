.. ============================================================================
.. r28_lane_signoff_eco.rst  Lane signed off, lane ECO, routed top
.. ============================================================================

r28: lane base signed off, lane ECO revision, r27 top routed
============================================================

This run rebuilt the lane from its tree stage with a mended tree stage,
signed off its base revision, built and signed off its ECO revision, and
finished the top of r27 from its detailed route. Figures are at SS on the
stage's own parasitics unless stated.

The lane's tree, global-route repair and global route ran at 4 threads,
its detailed route, routed repair, final stage and views at 8, and its ECO
revision at 8. The top's routed repair, final stage and GDS ran at 10. A
rebuild repeats these results exactly only at the same thread count for
each stage.

Lane tree stage
---------------

The whole run of r27 failed on a clock gate's output (120.4 ps against
120 ps) and on 0.550% of VDD drop at two split twins. The tree stage
(commit cf78756) now mends three causes:

- A clock gate whose loads see more than 45 ps at SS takes the next
  stronger gate, up to ICGx5. Eight lane gates grew, the ICGx1 of
  ``u_soft_memory.u_sram.u_read_gate`` from 57.0 to 31.1 ps as an ICGx2.
- A buffer behind a clock gate may now be split, since the gate grows in
  the next pass. The four gates of ``u_cor_port`` each drive two root cells.
- Tree cells keep 4 um from the ends of rows at a macro's edge, where the
  cell rail is fed from one side. 118 tree cells moved. The twins of r27 had
  stood 0.5 um from an SRAM's edge.

.. code-block:: text

   stage                          r27              r28
   tree (setup / hold)            +4.5 / +8.5      +3.2 / +8.0
   global route                   -12.1 / -9.1     -13.3 / -32.2
   detailed route                 6 rounds, 0      4 rounds, 0 (30 min)
   extracted                      +5.4 / -10.9     +7.7 / -35.8
   routed repair                  92 delay cells   30 delay cells, route clean
   final                          +5.4 / +4.5      +7.7 / +5.6
   sign-off slack                 +13.0 / +4.5     +7.7 / +1.0
   sign-off electrical            120.4 ps (fail)  108.4 ps on a D pin (pass)
   sign-off ir                    0.550% (fail)    0.398% VSS, 0.334% VDD (pass)

The hold misses at global route are scan paths from the ``u_sova.u_acs``
registers behind their gate to ``u_sova.u_bmu`` (203.5 against 259.0 ps of
clock). The routed repair mended them with 30 delay cells.

The first whole run failed only on the pending rows of ir and electrical,
whose items now pass. The rows were removed, and the second whole run reads
``SIGNOFF PASS jd_lane: 27 passed`` (setup +7.7 ps, hold +1.0 ps at FF,
rtl, drc, lvs, gatesim and mutants among them). The own checks on the same
database: scan shift passes (2 chains, 7,663 cycles), reset passes, and the
layout targets pass but the SRAM clock lead (-4.5 to 30.1 ps at SS against
15 to 45 ps).

One unwanted rerun started. A make of the top's GDS without a hold on the
lane's tree database began the lane's tree stage again and was stopped
after a few seconds. The lane's database was not touched, but that stage's
log was overwritten. The lane figures of its tree stage above come from
the commit message of cf78756.

Lane ECO revision
-----------------

The ECO script (``make jd_lane-eco-gds jd_lane-eco-views``) ran on the
signed-off base, with 10 ps of hold uncertainty and 90 ps of signal slew.
It added 426 slew and hold cells and resized 23, and its route ended
clean with no pin-access stop. The last hold stage added 2 delay cells.

.. code-block:: text

   ECO revision, lane                 result
   changed cells (own check)          469: 427 new, 23 resized, 19 moved (of 1,856 allowed)
   eco_changed_share (sign-off goal)  0.0092 (at most 0.03), pass
   frozen                             5 of 5 items, pass
   slack                              setup +2.6 ps, hold +4.9 ps, pass
   electrical                         fail: 4 tree pins over 90 ps at SS, worst
                                      clock_split4_twin_0/A 103.9 ps

The planted-fault run of the own layout checks (``make check-layout-fault``
on the base database) saw every target fail as planted, ``ECO cells`` and
``ECO limits`` among them.

The run reads ``SIGNOFF FAIL jd_lane_eco: 28 passed; failed: electrical``.
The four pins are inputs of split twins in the base's clock tree, which
the ECO revision must keep. The base tree stage must therefore bring every
tree pin under 90 ps. The own check ``ECO limits`` passes, because it counts
only signal pins against the revision's 90 ps, so it misses these pins.

Top
---

The top of r27, whose detailed route ended clean before the stop, was
finished here. Its routed repair added 38 slew buffers and 68 hold cells
and resized 4 cells (222 cells changed). Its route was clean in 3 rounds
(21 min, 29.6 GB peak), and it ended at +14.4 ps setup and +5.0 ps hold.
Its GDS was streamed again with the lane of this run.

Its whole run, on the signed-off lane of this run, reads
``SIGNOFF OPEN jd_top: 27 passed; open: clocks, electrical``. Slack passes
at every corner (setup +17.7 ps at SS, hold +4.9 ps at TT), ir reads 1.60%
against 2.5% with each lane at its own 33.7 mW, and drc (5,615 s), lvs,
rtl, levels and mutants pass. Electrical and clocks remain open:

- ``wire37496/A`` reads 508 ps. A slew buffer of the routed repair drives a
  net that the router took around lane ``u_lane2``, 213 um of M2 and 78 um
  of M3 for 77 um between its pins.
- Twelve tree pins are at up to 165 ps. The tree stage hung 39 gates'
  delay chains on the root net ``clknet_0_core_clk``, which has 42 loads
  against a fanout limit of 32.
- One register clock pin reads 62.0 ps at TT against 60 ps.

The tree stage now caps a pulled gate's net at 24 loads while another net
serves, and it splits tree nets once more after the partition pins, ahead
of the balancing. A gate that stays over twice the limit at ICGx5 gets a
root cell beside it, with a level of two root cells below that. Trial runs
of the top's tree stage alone gave the results below. The top was not laid
out again with them.

.. code-block:: text

   top tree stage trial                     gates from free registers   worst slew (estimate)
   r27 flow                                 up to +36.6 ps late         165.1 ps (routed)
   split after the balancing                -130.3 to +42.8 ps          not reported
   split ahead of the balancing             -17.3 to +44.0 ps           256.3 ps (twin behind ICGx5)
   with the gates' own buffers              -15.5 to +44.0 ps           215.8 ps (fe_clk gates on the port's net)
   port buffer's output as the last resort  -15.5 to +27.0 ps           149.7 ps (clkbuf_0_fe_clk/A)

The last trial ends its tree stage at +17.7 ps setup and +6.3 ps hold, with
no net over the fanout limit. Five tree pins stay over 120 ps on placement
estimates, the worst at the input of the fe_clk tree's root buffer, which
the port buffer drives across the die.

The own checks on the top's final database:

.. code-block:: text

   scan shift         12 chains, 7,663 cycles                 pass
   reset              5 control outputs known after reset     pass
   hold buffers       7.2% of cell area (4,984 cells)         pass
   SRAM clock lead    1.7 to 25.2 ps at SS (15 to 45 ps)      fail
   lane boundary      86.0 ps (SS), 66.4 ps (FF), within 20   fail
   flat timing        func setup -5.2 ps at SS on sig_valid to
                      u_config_parser.u_word_gate.u_icg/ENA   fail
                      hold +5.0 ps in both modes at SS and FF pass

The sign-off run's worst setup at SS is +17.7 ps, on another path into a
gate enable of ``u_config_parser``, so the two timers differ on this port
path by at least 22.9 ps. The flat session's miss stays an open own check. Against r24, hold in flat timing improved from -18.4 ps (SS)
and -23.5 ps (FF) to +5.0 ps.

Not run
-------

- The top's ECO revision.
- The top's tree stage with the latest code, through routing.
