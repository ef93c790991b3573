.. ============================================================================
.. r27_revisions_pairing.rst  Base and ECO revisions, two top RTL mends
.. ============================================================================

r27: base and ECO revisions, a priori hold and slot pairing
===========================================================

This run rebuilt both levels from synthesis on a new machine, after two
mends of the top's RTL and a new split of the flow into a base revision
and an ECO revision. The lane's stages ran at 8 threads
(``make NUM_THREADS=8 jd_lane-gds jd_lane-views``), the top's at 6, with
``TOP_TREE_VIEWS=cts`` so that its tree and routing read the lane's
clock-tree views and insertion while the lane routed. Figures are at SS on
the stage's own parasitics unless stated.

Top RTL: a priori packets and slot pairing
------------------------------------------

Two bench runs written from the interface and plan show two defects of the
top (commit 26335e8). Both fail on the RTL of 62c2082 and pass on the mended
RTL of f212cd8:

.. code-block:: text

   early_apriori  FAIL before: pass (2,0,1) header e51e000102060100
                  (apriori_missing = 1) at cycle 23,456, LLRs computed
                  without the packet; PASS after: four packets end at
                  cycle 7,105 (deadline 8,364)
   pairing        FAIL before: 32 of 42 packets, slots 247 and 248 both
                  discarded after configurations 79, 247, 248; PASS after,
                  7,275 cycles after slot 6's last packet (deadline 9,392)

An iteration-2 a priori packet that came before the iteration-1 pass of its
user and field was taken word by word and dropped, and the scheduler's
arrival flag was consumed by the iteration-1 pass. Such a header is now held
until that pass has finished, and only passes of iterations 2 and 3 consume
the flag. An iteration-3 packet before its iteration-2 pass has begun is
still dropped. The scheduler compared only the oldest complete slot with
the oldest stored configuration; a registered choice (``config_select``)
now offers a stale configuration first, then one of the slot's number from
either buffer, and a slot is discarded only when both buffers hold newer
configurations. The whole top bench passes (16 of 16 items, 45 s).

On the top's netlist of the mended RTL (scan flops in, not placed),
``signoff --only rtl`` passes 7 of 7 items with the ``[[retimed]]`` list of
fa01a80 and fails only on the pending row ``jd_top:rtl``, which is removed.
1,781 of 28,986 compare points rest on 20,000 random cycles.

Mixed-slot figure
-----------------

The mixed run now holds two slots back to back (one SF 4 and 12 SF 16
users, three iterations, a decoder stand-in answering within 2,000 cycles,
``llr_out_ready`` high) and measures from the first extrinsic header of
one slot to that of the next, as the workload run does:

.. code-block:: text

   FIGURE mixed_slot_cycles 50725     4,500,000 / (3 x 50,725) = 29.6 carrier-sectors
   earlier single-slot window  48,088 (23 of 24 pass intervals), 31.2

Lane mutants
------------

The new lane run ``reset_read`` (ext_ready stalls, a 3-cycle reset after
extrinsic word 22) kills mutant 93 (``read_stage[2]`` kept through reset),
which then returns an extrinsic word after the reset. Mutant 28 (bit 0 of
``held_candidate[15][1]`` stuck at 0) is equivalent: every branch metric of a
step has the parity of yI + yQ and every path metric starts at 0, so the
winner and the rival share one parity and spread bit 0, which no difference
reads, is all that the mutant changes. An assertion of that parity over all
lane runs never fired. It stays a survivor of the mutants check.

Clock-tree split in the tree stage
----------------------------------

The routed base revision's clock tree is now frozen, so the split of tree
nets over the clock slew limit moved from the ECO to the tree stage (nets
over 45 ps at SS on placement estimates). Three attempts:

.. code-block:: text

   one pass after the gates' balance   clkbuf_3_7__f_u_sig_port.data_clock
                                       82.3 ps -> 77.3 ps on its near half
   five passes, twins re-centred       converged, but twins behind clock
                                       gates made each ICGx1 drive two
                                       buffers (GCLK 86.7 ps in place of
                                       14 ps); port registers 127 ps late,
                                       hold -90.5 ps at global route
   ahead of the balance, no twin       tree stage setup +4.5 ps, hold
   behind a gate or the port           +8.5 ps (r26: +5.7, +8.8); global
                                       route setup -14.3 ps, hold -1.1 ps
                                       (r26: -14.8, -10.3)

The top's tree on the lane's clock-tree views first stopped with ODB-0440:
a lane's clock pin was hung on a chain buffer that its next attempt took off
again. Chain buffers are no longer candidates.

Lane, base revision
-------------------

.. code-block:: text

   synthesis         51,127 cells, 10,472.0 um2
   clock tree        setup +4.5 ps, hold +8.5 ps; 18 twins in three passes,
                     9 drivers behind a clock gate or the port left unsplit
                     (up to 68 ps on estimates)
   repair (global)   setup margin 10 ps: +10.1 ps after
   global route      setup -12.1 ps, hold -9.1 ps
   detailed route    20,069 / 3,239 / 2,517 / 127 / 4 / 0 violations by round
   extracted         setup +5.4 ps, hold -10.9 ps
   routed repair     92 delay cells, no resize; route 78 / 2 / 1 / 0;
                     setup +5.4 ps, hold +4.5 ps
   last hold repair  nothing to add within its margin; route clean
   final             125,976 cells with fill and taps: L 28.5%, R 62.3%,
                     SL 9.2%; cell area 12,408 um2

The routed repair of the first attempts resized 92 cells for -1.7 ps of
setup (global-route repair without margin), and its route met DRT-1231 on
``u_sova.u_best_state.snapshot[4][1]`` D, with one and with two free sites
beside new cells. The retry, a whole reroute, stalled at 29 violations
(29 from round 8 to 33, when it was stopped). Two crashes on the way: the
resizer's buffering moves read partial global routes (RSZ-0074), and without
an incremental global route every resize crashed in the router's callback
(``addDirtyNet``). The global-route repair now keeps 10 ps of setup margin,
and the routed repair repairs slew and setup only where the extracted
database misses them, so this attempt changed no existing cell.

``signoff run signoff/jd_lane.toml -j 3 --record`` (28 minutes):

.. code-block:: text

   SIGNOFF FAIL jd_lane: 24 passed; failed ir, clocks, electrical
   slack        36 of 36: setup +13.0 ps, hold +4.5 ps
   clocks       every clock pin within 60 ps; fails only on the stale
                pending row jd_lane:clocks (removed)
   electrical   2 pins over 120 ps at SS: clkbuf_0_u_soft_memory.u_sram.
                read_clock/A 120.4 ps, u_read_gate.u_icg/GCLK 120.2 ps
                (ICGx1 drives its tree's root buffer 20 um away)
   ir           VDD 0.550% (share 0.5%) at clock_split4_twin_0
   rtl          PASS, 196 of 24,132 points on random cycles
   mutants      PASS, survivor 28 only
   passed       drc, lvs, routing, equiv, gatesim, bench, coverage, power,
                crossings, sdc, constrained, exceptions and the rest

With jd_lane:clocks removed from the pending list and the two failures
listed, ``signoff run signoff/jd_lane.toml --only clocks,electrical,ir``
reads clocks PASS (10 of 10), electrical and ir OPEN. A whole run with this
list was not made.

Both open items come from the tree stage and need the lane rebuilt from
its clock tree: a stronger gate (ICGx2 to ICGx5), or the root buffer placed
beside the gate, for a gate whose output is over the limit, and the split
twins placed so that they do not gather on one strap. Own checks on the
final netlist: scan shift passes (2 chains, 7,663 shift cycles), and the
four-state reset check passes (8 control outputs, none unknown).

Lane, ECO revision
------------------

The ECO script on the base final (``make -o build/jd_lane/final/final.odb
jd_lane-eco-gds``, 8 threads):

.. code-block:: text

   extracted         setup +5.4 ps, hold -0.5 ps at 10 ps of uncertainty;
                     224 pins over 90 ps
   repair            312 slew buffers on 215 nets, 23 resized, 84 hold cells;
                     423 cells new or resized of 62,547 instances (0.7%)
   route             1,904 / 133, then DRT-1231 on u_engine.g_multiplier[7].
                     u_multiplier.partial_i_carry[10] SI

It was stopped in the retry, a whole reroute, to give the machine to the
top's route, so the ECO revision has no layout and no sign-off run yet.

Top
---

.. code-block:: text

   synthesis         28,202 cells with the four lanes as blocks
   detailed place    setup +48.4 ps (placement estimates)
   clock tree        setup +18.1 ps, hold +8.3 ps; 70 twins in five passes
   global route      setup -45.3 ps, hold -21.3 ps; 1,012 overflow (r24: 886)

The top's first detailed route (6 threads) was ended by the kernel's
out-of-memory killer at 29 GB, in round 4 with 19 violations, while the
lane's routed repair also routed. One detailed route now runs at a time.
The top's route was started again at 10 threads after the lane's base; its
routed repair, final stage and whole run are not done in this run.

Not done in this run
--------------------

- The lane's base revision is not signed off (electrical and ir above).
- Neither level's ECO revision has a layout, so its sign-off, its own
  check (``check-layout-lane-eco``, ``check-layout-top-eco``) and the planted
  fault of that check were not run.
- The top is not routed; its routed repair, final, views, own checks, flat
  timing and whole run are not done.
- Mutant 28 stays a survivor (equivalent, shown above).

Next
----

- Tree stage: a stronger clock gate, or the root buffer beside the gate,
  where a gate's output is over the limit; split twins kept off one strap.
  Rebuild the lane from its tree stage.
- A route retry after DRT-1231 that does not reroute the whole level, for
  the ECO revision's route.
- The top's detailed route alone on the machine, then its routed repair,
  final stage and whole run; then both ECO revisions.
