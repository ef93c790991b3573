.. ============================================================================
.. r31_signature_skew_top_route.rst  Top laid out with the word's branch early
.. ============================================================================

r31: top laid out with the signature word's branch aimed early
==============================================================

This run laid the top out twice from its floorplan on the lane of r29: with
the signature input's capture registers at 0.9 of the middle channel
(stopped at detailed route), then half way with the word gate's branch
aimed 100 ps early, through the final stage and a whole sign-off run.
Figures are at SS on the stage's own parasitics unless stated.

Signature input at 0.9 of the column
------------------------------------

Commit 3d03663 moved the fence of the signature input's capture registers
to 0.9 of the way from the core's west edge to the lanes' east faces
(211.2 to 251.2 um), on the reasoning that the word's paths to the
parser's entry gates, which start late on the word gate's branch and end
early on the entry gates, should take the shorter part of the crossing.
The floorplan, placement, tree, repair and global-route stages ran at 7
threads.

- Placement, ideal clocks: +42.7 ps (``u_core_reset_core.retime[1]`` to
  ``sig_ready``), against +73.3 ps half way in r30.
- Tree stage: +3.4 ps (``sig_valid`` to ``u_config_parser.word_valid``,
  whose clock came at 526.5 ps against the input budget's reference of
  665.6 ps).
- Repair stage: -43.3 ps on global-route parasitics before repair_design,
  -73.1 ps after it; this level repairs setup on the routed and extracted
  database only.
- Global route: -73.0 ps setup, -31.4 ps hold at FF, 759 overflow (all on
  M3). The worst paths run from ``u_config_parser.word[1]`` to
  ``user_group[0][8]`` and its neighbours: the word registers' clock came
  at 702.8 ps and the user registers' at 561.1 ps.

On the route-stage database, with the route repeated at 8 threads: the
``sig_data`` paths kept +175.9 ps, ``sig_last`` +222.1 ps, ``sig_valid`` to
the word gate's enable +52.4 ps (the gate's clock at 529.7 ps early),
``sig_valid`` to ``word_valid`` -28.0 ps and to ``sig_ready_q`` -8.5 ps, and
the word's paths -73.0 ps. The repair stage's database routed again with
``global_route -resistance_aware -critical_nets_percentage 5`` read -75.9 ps
against -73.1 ps: no gain. M6 and M7 carried 3.3% and 0.2% of their capacity.

So moving the word's registers east gained the word's paths nothing past
half way (-66.5 ps there in r30), since their worst paths then ran to the
user registers, whose clock came early, and the enable of the word gate,
which moved east with the registers, lost the margin that a skew of the
word's branch would need. The run was stopped at the start of detailed
route.

Half way, with the word's branch aimed early
--------------------------------------------

Commit 2c5f672 put the fence back half way (108.9 to 148.9 um) and lets a
level aim a named clock gate's registers off the mean of their clock's free
registers (``gate_skew``, tree stage): the top aims
``u_config_parser.u_word_gate`` 100 ps early, since the word's registers
capture only ports, whose paths kept +175.9 ps and more, and launch the
paths that missed. Every stage from the floorplan ran at 12 threads.

- Tree stage (its log gives an aimed gate's offset from its target, in
  the line that names the free registers): the first balancing left the
  word gate 14.0 ps behind its
  target (86 ps ahead of the free registers' mean), the balancing after
  the lanes' pins and port buffers 40.0 ps behind it. The word gate's clock
  pin then hangs on ``clock_last0_repeater_2``, at the end of a 63 ps wire
  from the hub's tree to the middle of the channel; no tree net lies nearer
  that arrives early enough. The stage ended with setup met on its
  estimates and hold at +4.0 ps, and its free registers' mean at 652.4 ps;
  on the repair stage's database the word's registers arrived at 632.5 ps
  on placement estimates.
- Repair stage: -54.0 ps on global-route parasitics before repair_design,
  -69.4 ps after it (``word[1]`` to the entry gate of
  ``g_buffer[1].g_lane[1].g_group[1]``; the word's registers at 646.7 ps,
  the entry gate at 483.0 ps against a mean of 656.2 ps).
- Global route: -85.6 ps setup and -21.9 ps hold at FF, 1,140 overflow
  (all on M3). The ten worst endpoints are the word's paths to the entry
  gates' enables, through an AND5x1 (97.9 ps) and an AND3x1 (84.0 ps) that
  this level's repair before routing does not size, since it repairs
  setup on the routed and extracted database only.

- Detailed route: clean after 52 rounds (31.7 minutes at 12 threads, 29.2
  GB peak). From round 5 to round 44 it held 20 to 34 violations on three
  nets: ``net38363`` and ``net38712``, repair wires between the side
  channel under ``u_lane2`` and the middle channel, and ``net24552``, the
  ``apr_data[49]`` net of ``u_lane2`` and ``u_lane3``. As with r30's
  ``net37942``, the router jogged them on M6 over ``u_lane2`` (shorts with
  the lane's obstruction and its VDD pins), and this time it found another
  way before its round cap.
- Routed repair, on the extracted database: -41.1 ps setup and -29.2 ps
  hold before it. Sizing and pin swaps (17 cells) met setup at +17.0 ps on
  its estimates, 41 slew buffers and 117 hold cells went in (175 cells new
  or resized in all), and the changed nets routed clean in 4 rounds. Once
  routed and extracted again: +12.1 ps setup, +4.9 ps hold.
- Last hold stage: 4 delay cells and 7 drivers sized; its route took 49
  rounds (27.2 minutes). Two drivers over the slew limit were not mended:
  ``wire38765`` (BUFx12f, 129.6 ps), whose midpoint lies over ``u_lane1``,
  and ``wire38497`` (BUFx16f, 253.6 ps), which the stage swapped for the
  weaker BUFx12f, since its list of strongest sizes stops at BUFx12f.
- Final stage: setup met, hold +5.1 ps, 90,898 um2 of cells (60% of the
  core).

Nets round the lanes
--------------------

Both unmended nets cross ``u_lane1`` from the middle channel to the channel
north of it: ``wire38497`` at (72.5, 162.9) um drives ``wire38496`` at
(67.0, 239.9) um, a straight crossing of 77 um. Their routes do not cross
the lane on M7. Global route sent ``net38496`` west along the middle
channel on M2 to the corridor west of the lanes, up the corridor on M3 and
back east on M2, about 200 um, and the detailed route followed. On the
route stage's database, global route gives no net an M7 guide inside a
lane (17 M7 guides in all), though the lanes' abstract blocks only M1 to
M6; giving M7 no layer adjustment changed nothing. The repair stage before
routing buffers such nets as if they crossed on M7, and the legalizer puts
the buffers in the channels on both sides, so each becomes one long net
round the lane.

Whole run
---------

Whole run of ``signoff/jd_top.toml`` on the final database (4 jobs, record
in ``signoff.csv``): **SIGNOFF OPEN, not signed off** (28 passed; open: electrical). Setup
+12.1 ps and hold +5.1 ps; clocks, ir (1.60% on VDD against 2.5%), drc (258
rules, 67.6 minutes), lvs, routing, rtl, gatesim, mutants (28 of 30 and 19
of 20 caught) and levels pass. Electrical is open on five loads over the
120 ps slew limit at every corner: ``wire38496/A`` 257.7 ps at SS,
``wire38363/A`` 133.0, ``wire38356/A`` 132.8, ``wire38360/A`` 129.6 and
``wire38368/A`` 126.6 ps, each at the end of a repair wire of a net that
crosses a lane between two channels. The run took 68 minutes. At sign-off the word's
registers arrive 5.1 ps ahead of the mean of the 7,597 core_clk registers at
SS (553.8 against 558.9 ps): the tree stage's aim of 100 ps did not survive
its own later steps and routing.

Own checks (``make check-layout-top``, ``make flat-timing``,
``make scan-shift-top reset-x-top``, at 2 threads):

- Utilization, outline, channels, keep-out, SLVT share (5.8%), hold buffers
  (7.5% of the cell area, 5,348 cells) and routing pass.
- Lane boundary pairs 108.0 ps apart at SS and 69.4 ps at FF against 20 ps
  (fail; 156.2 and 98.9 ps in r29), worst at ``u_chip_slice.in_ready`` and
  ``u_lane0/res_ready``. The core_clk registers spread from 188.0 to
  637.3 ps at SS.
- SRAM clock lead -8.9 to 67.1 ps at SS against 15 to 45 ps (fail).
- Flat timing: func setup +1.7 ps at SS (-67.1 ps in r29), shift passes;
  func hold -4.5 ps at FF on 11 endpoints across the lane boundary (fail),
  worst ``u_lane1/u_cor_port.out_data[82]`` to
  ``u_broadcast.g_join[1].correction[82]``; lane boundary pairs 106.6 and
  69.3 ps apart.
- Scan shift through all 12 chains (8 through the lanes) and four-state
  reset pass on the final netlists.

Last hold stage, repeaters beside a block
-----------------------------------------

Commit 0486884 changes the last hold stage after this run's final database
was built (on a79fd0b): a driver at the strongest listed size or above gets
a repeater rather than a swap, a repeater whose midpoint lies over a block
goes 2 um outside the block's edge that a detour round it passes (west or
east for a net that crosses it from south to north), and a second pass
gives a repeater to a driver that the first pass sized up and that still
drives loads over the limit. Run on this layout's routed repair database at
2 threads, it sized the same 6 drivers and placed five repeaters: for
``wire38497`` and ``wire38765`` in the west corridor at (5.1, 201.4) and
(5.1, 201.2) um, for ``wire38369`` at (5.1, 118.3) um, and for
``wire38357`` and ``wire38364`` beside the lanes' east faces at (258.8,
201.4) and (258.8, 118.4) um; it also put in 9 delay cells. Its route was
still running when the session ended, so whether the repeaters close the
five loads is not known.

State and next steps
--------------------

The lane's base revision (r29) and ECO revision (r30) are signed off. The
top's base revision reads SIGNOFF OPEN (electrical), and its ECO revision
is not built.
CI passed on a79fd0b with an empty HOME (21.0 minutes).

1. Let global route cross the lanes on M7, or keep the repair stage's wire
   buffers from making single nets across a lane, so that no crossing net
   is routed round a lane; then the slew loads close.
2. Run the last hold stage of 0486884 through its route on the top.
3. The lane boundary pairs and the SRAM clock lead: the tree stage balances
   the lanes' and SRAMs' pins on placement estimates only.
4. The top's ECO revision and its whole run.

Pictures: ``pictures/jd_top_routed_r31.png`` (the top's second layout,
final).
