.. ============================================================================
.. r29_tree_split_apriori.rst  Tree split for the ECO limit, new top
.. ============================================================================

r29: tree split for the ECO limit, early a priori packets, new top
==================================================================

This run mended the top's LLR interface so that an early iteration-2 a
priori packet is taken at once, rebuilt the lane from its tree stage with a
tree split that keeps every tree net under the ECO revision's 90 ps, and
laid the top out again from synthesis on that RTL. Figures are at SS on the
stage's own parasitics unless stated.

The lane's tree, global-route repair and global route ran at 4 threads, and
its detailed route, routed repair, last hold stage, final stage and views at
8. The top's tree, global-route repair and global route ran at 4 threads,
and its synthesis through placement, detailed route, routed repair, last
hold stage and final stage at 8. A rebuild repeats these results exactly
only at the same thread count for each stage.

Early a priori packets
----------------------

The mend of f212cd8 held an iteration-2 a priori header until the
iteration-1 pass of its user and field had finished, begun or not. A pass
that has not begun waits for the lanes' extrinsic packets of the pass
before it, so ``llr_in_ready`` waited for ``llr_out_``. A decoder that
holds ``llr_out_ready`` low while its own a priori word waits then stopped
both streams. Commit 14e4af1 takes an iteration-2 packet at once, since no
iteration-1 pass reads a priori LLRs. An iteration-3 packet still waits
while its iteration-2 pass runs and is dropped when that pass has not
begun.

Bench run ``early_apriori`` gained slot 32, with four SF 16 users and a
decoder stand-in that holds ``llr_out_ready`` low while its early a priori
word waits. On the RTL before 14e4af1 it reads ``BENCH FAIL: 17 of 32
packets by the deadline at cycle 44106``, and on 14e4af1 it passes. It also
catches mutant 96 of the top. Bench run ``core_reset`` now sends a packet
of the slot that a core reset ended, read in the cycle in which the next
slot starts, which catches mutant 100. The top's function check of ab45988
passes design, bench, coverage and mutants (28 of 30 and 19 of 20 caught,
survivors 14, 16 and 95), with ``FIGURE field_cycles 1591``.

Tree split
----------

The lane's ECO revision of r28 failed electrical on the net of the ICGx5
of ``u_sig_port.u_data_gate``, which fed a root buffer and two split twins
55 and 62 um away. It read 103.5 ps at SS against the revision's 90 ps. The
tree stage now mends a tree net over its 45 ps estimate in these ways
(commits 4f90fe9 and 2d01337):

- Behind the port, a port buffer or a clock gate, and where the driver is
  its feeder's only load, two root cells go below the driver, halfway to
  each half of its loads. A twin there loads the feeder's net. Twins of a
  chain of root delay buffers had climbed the chain one pass at a time, to
  97.3 ps on the last pass of a trial.
- A twin that takes its feeder's net over the limit is taken back, and two
  root cells go below the driver instead.
- The split runs up to eight passes, and once more after the macro pins'
  delay buffers, the port buffers and the gates' late balancing, which load
  tree nets after the split.

.. code-block:: text

   tree stage, worst tree net on estimates   before              after
   lane                                       97.3 ps (trial)     49.2 ps
   top                                        149.7 ps (r28 trial) 54.1 ps

The lane's tree was built by the flow of 4f90fe9, before the twin guard of
2d01337 and with four passes of the last split. Its last split ended in
its second pass with no change, and its late split runs only on a level
with partitions, so neither change alters it. Its mean register arrival
rose from 377.6 to 414.3 ps at SS, and its insertion from 363.5 to 408.5 ps
at SS once routed.

Lane
----

.. code-block:: text

   stage                          r28              r29
   tree (setup / hold)            +3.2 / +8.0      +2.9 / +8.6
   global-route repair            -                +10.0
   global route                   -13.3 / -32.2    -10.7 / -24.6
   detailed route                 4 rounds, 0      7 rounds, 0 (24 min, 18.9 GB)
   extracted                      +7.7 / -35.8     +1.6 / -20.3
   routed repair                  30 delay cells   72 cells, route clean
   last hold stage                -                10 delay cells, +1.7 / +2.4

The last hold stage first left eight ``sig_data`` endpoints under its 5 ps
margin, the worst ``u_sig_port.out_data[25]/D`` at -4.2 ps at FF. The
resizer's hold repair put in two cells and changed nothing
(RSZ-0064). The stage now puts a delay cell ahead of each endpoint that the
repair leaves, where 60 ps of setup remain (commit aae3b0e), and the lane
was finished again from that stage.

The whole run of the lane reads ``SIGNOFF PASS jd_lane: 27 passed``: setup
+1.7 ps at SS, hold +5.1 ps at FF, IR drop 0.371% at most, worst slew
109.5 ps on a D pin, worst clock pin 38.0 ps. Its own checks pass: every
routed-layout target, the SRAM clock lead now among them (32.9 to 44.1 ps
at SS against 15 to 45 ps, -4.5 to 30.1 ps in r28), scan shift through both
chains and reset.

Lane ECO revision
-----------------

The ECO script ran on the signed-off database. Its first build kept 5 ps of
setup margin in the routed repair, and its whole run failed slack at -7.4
ps on eight ``res_data`` input paths, while electrical passed with no tree
pin over 90 ps. The routed repair of the ECO revision now keeps 15 ps, as
the base's does (commit d08993a), and the revision was built again.

.. code-block:: text

   lane ECO revision              r28              r29 (first)      r29
   routed repair                  469 cells        501 cells        505 cells
   last hold stage                -                9 delay cells    9 delay cells
   changed (own check)            469 of 1,856     544 of 1,854     551 of 1,854
   electrical (90 ps)             4 tree pins over pass             pass
   frozen                         pass             pass             pass
   sign-off setup at SS           +2.6 ps          -7.4 ps (8 ends) -4.7 ps (5 ends)
   sign-off hold                  +4.9 ps          -                +5.0 ps
   changed (sign-off goal)        0.92%            -                1.08%

Its whole run reads ``SIGNOFF FAIL jd_lane_eco: 28 passed; failed: slack``. Electrical, frozen, drc, ir (0.355%) and the goal of at most 3% of the cells changed pass. The five endpoints are
``res_data`` inputs to ``u_res_port.out_data``, whose delay cells for the
revision's 10 ps of hold uncertainty cost the setup that the routed repair's
sizing could not win back. The own check agrees (``ECO limits func_slow``:
5 setup ends).

Top
---

The top was synthesized again on 14e4af1 and laid out with the tree stage
of 2d01337, balanced to the lane's tree-stage views of this run.

.. code-block:: text

   stage                          r27/r28          r29
   placement (ideal clocks)       -                -7.9 ps
   tree (setup / hold)            +17.7 / +6.3 (trial)  +1.1 / +3.9
   global-route repair            -                -88.2 ps
   global route                   -45.3 / -21.3    -108.6 / -17.4, 504 overflow
   detailed route                 4 rounds, 0      5 rounds, 0 (23 min, 27.7 GB)

The worst global-route path runs from ``lane_rst_n[0]`` to
``u_lane3/rst_n``. The lanes' clock pins ended 46 ps before (``u_lane3``)
to 58 ps after (``u_lane0``) their targets. The tree stage added no root
delay, since it left room only for a pin's own branch, while the chain from
the clock port to ``u_lane0`` (288 um) takes 126 ps. Commit 9b2a8ca leaves
room for that chain at 0.5 ps a micrometre. A trial of the tree stage
alone with it adds four root delay buffers and ends with the lanes' pins
-37.8 to +14.8 ps from their targets (-0.4 / +3.6 ps on estimates). The top
of this run was laid out before that change.

After detailed routing the top read -85.5 ps of setup and -8.8 ps of hold
on its extracted parasitics. Its routed repair added 96 cells and resized 89
(route clean in 4 rounds), and ended at -23.3 ps of setup and +5.1 ps of
hold. The last hold stage found one net over the slew limit whose driver,
``wire33761``, is a BUFx12f already (164.5 ps), and nothing to repair for
hold. The final stage reads -23.3 / +5.1 ps.

Its whole run, on the lane of this run, reads ``SIGNOFF FAIL jd_top: 26
passed; failed: slack; open: clocks, electrical``. Slack fails on setup at
SS in func, -6.4 ps on ``sig_data[57]`` to ``u_config_parser.word[57]`` (3
of 19,897 endpoints). The ``sig_`` pins stand at the left edge beside the
lanes, and the path crosses the lane column through a chain of wire
buffers. Hold passes at every corner (+5.1 ps). Electrical has one pin over
120 ps (``wire39137/A``, 164.5 ps), and clocks one register clock pin over
60 ps at TT (``u_broadcast.g_join[0].correction[102]``, 69.4 ps). The run
read the pending rows of r28 for electrical and clocks, which now carry the
figures of this run. ir (1.60% against 2.5%), drc (3,902 s), lvs, rtl,
levels and mutants pass.

.. code-block:: text

   top own checks (r29 final)     result
   scan shift                     12 chains pass
   reset                          pass
   hold buffers                   6.2% of cell area (pass)
   SLVT share                     6.4% (pass)
   SRAM clock lead                0.3 to 48.0 ps at SS (fail)
   lane boundary skew             156.2 ps SS, 98.9 ps FF (fail)
   flat timing, func              setup -67.1 ps SS (46 ends), hold -9.3 ps FF (14 ends) (fail)
   flat timing, shift             setup +488.7 ps, hold +5.1 ps (pass)

Flat timing shows what the lanes' timing views hide: ``u_lane0`` is clocked
58 ps late against the top's registers, so paths into and out of it lose
that much. The top's ECO revision was not built. Its tree is frozen, and the
base's tree already misses the clock slew limit, so it cannot pass.

Second top layout with root delay
---------------------------------

The top was laid out a second time from the same placement with 9b2a8ca, as
far as global route, in its own build folder. Its tree stage added four
root delay buffers, and the lanes' pins ended -37.8 to +14.8 ps from their
targets. Its global-route repair ended at -93.1 ps and its global route at
-106.1 ps of setup (the first layout: -88.2 and -108.6 ps), on ``sig_data``
to ``u_config_parser.word``. There the word registers behind
``u_config_parser.u_word_gate`` are clocked at 580.5 ps, 90 ps before the
input ports' reference of 670.7 ps. It was not taken further, since its repair
and sign-off would not end within the session.

Not run
-------

The top's ECO revision, its whole run and its own check were not run. The
second top layout was not taken past global route. The lane's tree stage
of this run comes from 4f90fe9's flow and the top's from 2d01337's, while
the committed tree stage is that of 9b2a8ca, so a make from a clean
checkout builds both trees again. The lane's ECO revision was built with
the lane's final database held, whose routed-repair stage stamp no longer
matches the committed script (only the ECO revision's margin changed in
it).
