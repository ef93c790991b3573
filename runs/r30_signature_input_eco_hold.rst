.. ============================================================================
.. r30_signature_input_eco_hold.rst  Lane ECO signed off, signature input placed
.. ============================================================================

r30: lane ECO revision signed off, signature input placed in the channel
========================================================================

This run rebuilt the lane's ECO revision with a hold repair that uses only
the two smallest delay cells, and laid the top out twice from its floorplan
with the signature input's capture registers placed in the middle channel,
first at its west end and then half way along it. Figures are at SS on the
stage's own parasitics unless stated.

The lane's ECO stages ran at 4 threads. The top's first layout (west end)
ran its floorplan through detailed route at 8 threads. The second layout
(half way) ran its floorplan, placement and tree stage at 6 threads and
every later stage at 12. A rebuild repeats these results exactly only at the
same thread count for each stage.

Lane ECO revision
-----------------

In r29 the ECO revision failed setup by 4.7 ps on five ``res_data`` input
paths. On ``res_data[30]`` the routed repair had put a second HB4xp67 ahead
of the HB4xp67 that the base revision placed there. Sign-off of the base
database with the revision's 10 ps of hold uncertainty read 13.0 ps of hold
slack at FF on that path, and the new cell added 41 ps at FF and 117 ps at
SS; the older cell, now driven by the new one, became 12 ps slower at SS.

Commit 602182c lets the ECO revision's hold repair, in the routed repair and
in the last hold stage, use only HB1xp67 and HB2xp67. The routed repair then
met its 5 ps hold margin with 112 delay cells (171 in r29), without
RSZ-0064, and ended at +14.5 ps setup and +3.5 ps hold on its estimates.
The last hold stage added 5 cells.

Whole run of ``signoff/jd_lane_eco.toml`` (record in ``signoff.csv``):
**SIGNOFF PASS, 29 passed**. Setup +1.8 ps, hold +5.0 ps, 1.08% of the
cells changed by the goal, frozen, electrical, clocks, drc and ir pass. A
first whole run failed only because the pending row ``jd_lane_eco:slack``
no longer had a miss under it; the row was removed and the run repeated.

Own checks of the ECO revision (``make check-layout-lane-eco``): ECO cells
552 of 1,854 allowed (pass), ECO limits pass in all four timing sessions
(no slew pin, hold or setup end over the revision's limits), SRAM clock lead
33.2 to 45.1 ps at SS against 15 to 45 ps (**fails by 0.1 ps**). The base
revision's lead was 32.9 to 44.1 ps; the ECO revision cannot move the frozen
tree.

Signature input at the west end of the middle channel
-----------------------------------------------------

In r29 ``u_config_parser.word`` stood at the east end of the middle
channel, some 290 um from the ``sig_`` pins, and ``sig_data[57]`` to
``word[57]`` missed setup by 6.4 ps at sign-off. Commit 602182c places the
registers that capture ``sig_*`` alone (``word[63:0]``, ``word_last``), the
word gate and the AND on its enable (67 cells) FIRM in the middle channel
through global placement; the placement stage releases them. A fence region
made the global placer diverge (GPL-0304). Fencing ``word_valid`` and
``sig_ready_q`` too left a path that crossed the channel twice (0.0 ps at
placement with ideal clocks), so only registers whose data pins no other
register reaches join.

At the west end, placement with ideal clocks read +1.9 ps (``sig_valid`` to
``word_valid``). After the tree and on global-route parasitics the word's
own paths to the parser's decode crossed the whole lane column:
``word[0]`` to ``user_group[0][8]`` read -126.4 ps, with the word registers
clocked 690.7 ps late against 573.6 ps early at the capture. The routed and
extracted database read -110.3 ps of setup before its repair, and the run
was stopped there.

Signature input half way along the channel
------------------------------------------

Commit 4793d8b centres the same cells half way between the core's west edge
and the lanes' east faces (108.9 to 148.9 um), so that the input paths and
the word's paths each cross half the column. Placement with ideal clocks
read +73.3 ps worst (``u_core_reset_core.retime[1]`` to ``sig_ready``), with
the word's paths at +117.9 ps and no ``sig_`` input path among the 20
worst. The tree stage ended at +4.0 ps (repair margin 0) on placement
estimates.

.. list-table:: Setup of the second layout at SS
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst path
   * - placement, ideal clocks
     - +73.3
     - ``retime[1]`` to ``sig_ready``
   * - tree stage, placement estimates
     - +4.0
     - ``u_packer`` to ``u_residual0.write_data_q``
   * - global route, before its repair
     - -46.8
     -
   * - global route, after its repair
     - -50.3
     - ``word[46]`` to an entry gate's enable
   * - route stage's global route
     - -66.5
     -
   * - detailed route, extracted
     - -41.2 (hold -33.1)
     -

On global-route parasitics (trial session on the repaired database), the
``sig_`` input paths read +186.9 ps (``sig_data``), +41.2 ps (``sig_valid``
to ``word_valid``) and +237.6 ps (``sig_last``), and ``sig_ready``
+27.5 ps. The word's paths to the entry gates' enables of
``u_config_parser.g_buffer`` read -61.2 ps. Two causes add there: a clock
gate's enable must arrive 69.4 ps ahead of its clock pin, which the tree
reaches ahead of the gate's registers (485.4 ps early arrival at the gate
against 702.6 ps late at the word registers), and the word registers,
behind ``u_word_gate`` half way along the channel, are clocked 57 ps after
the mean of the registers (707.3 against about 650 ps). The input paths
keep some 145 ps more than the word's, so the fence stands too far west;
the gate's branch is balanced on placement estimates only.

The detailed route left four violations, all on ``net37942``: a repair
wire between ``wire37942`` (side channel under ``u_lane2``) and
``wire37943`` (middle channel) that crosses ``u_lane2`` on M7, which the
router took 67 um east to the lane's edge and down onto its M6 obstruction
(two shorts on M6 and two cut spacings on V6). The routed repair (176 cells
new or resized) kept them for 60 rounds. Commit 6a1e97b routes the nets
that the input's route left with violations again with the changed nets,
and retries its own violating nets twice. In its run the net was taken off
before the route, and its route of 64 rounds ended with the same four
violations at the same places; the first retry ended the same way, and the
second was stopped at the end of the session, with 8 violations in its
first round. The router keeps the net
on the same guides: a net that crosses a lane may only use M7 there, and
M6, the only horizontal layer under M8, is blocked over the lane, so a jog
between M7 tracks has to be made in a channel. The layout did not reach its
last hold stage in this session, and no sign-off run was made on it.

Tree stage
----------

Commit 602182c splits a tree net that reaches a register more than 50 um
from its buffer (``clock_split_distance``, top only), as one over the slew
limit. In r29, ``correction[102]`` of ``u_broadcast.g_join[0]`` stood
73.4 um from its leaf buffer and read 69.4 ps at TT on routed wires against
60 ps, while the tree stage's estimate had read under 45 ps. On r29's tree
database the split leaves that pin at 22.6 ps on estimates. The second
layout's tree made 7 such splits. Its lanes' clock pins end 15.1 to 43.8 ps
before their targets, and the residual SRAM pins 29.9 ps after to 64.8 ps
before theirs.

Repeater for a driver at its strongest size
--------------------------------------------

The last hold stage sizes a buffer or inverter over the signal slew limit
up to its strongest size. A driver already there now gets a repeater of
that size half way to its loads over the limit, unless that point lies
over a block. On r29's final database the stage found ``wire33761``
(BUFx12f) at 164.5 ps, whose midpoint lies over ``u_lane1``, which the net
crosses on M7: no repeater is placed there, and such a net stays open.

State and next steps
--------------------

The lane's base revision (r29) and ECO revision (r30) are signed off. The
top's last whole run is r29's (SIGNOFF FAIL); neither r30 layout of the top
reached sign-off, and the top's ECO revision is not built. CI passed on
4793d8b (17.6 minutes) and on 6a1e97b (19.9 minutes) with an empty HOME;
later commits change only records, README, pending and pictures.

1. Place the signature input further east, so that the word's paths to the
   entry gates keep about as much slack as the input paths (``sig_valid``
   to ``word_valid`` and ``sig_ready`` do not depend on its place).
2. Balance the word gate's branch on global-route parasitics, or hang it
   earlier on the tree.
3. Keep repair wires off the lanes' M7 near their edges, or route a net
   that crosses a lane on M7 straight over it.
4. Then the top's routed repair, last hold stage, final stage, whole run and
   ECO revision.

Pictures: ``pictures/jd_lane_eco_routed_r30.png`` (lane ECO revision,
routed, signed off) and ``pictures/jd_top_tree_r30.png`` (the top's second
layout after its tree stage).
