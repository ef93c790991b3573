.. ============================================================================
.. r24_register_slices.rst  Register slices at the top, rebuilt top, whole run
.. ============================================================================

r24: register slices on the residual chip path and the LLR output, top rebuilt
==============================================================================

The routed top of r23 missed setup on two paths that no repair could fix
in the layout: the lanes' ``res_ready`` through the residual controller's
acceptance logic into its 960-register word load (-68.3 ps), and the port
``llr_out_ready`` into ``llr_out_data`` (-62.3 ps). Flat timing of that top,
grouped by start and end, gave 391 failing endpoints at SS: 313 from
``u_lane2/u_res_port`` to ``u_residual_controller.word_chip``, 37 from
``llr_out_ready`` into the LLR interface, 39 from ``sig_data``,
``sig_valid`` and ``sig_last`` into the configuration parser, and one
reset output. This run changed the RTL for the first two and rebuilt the top
from synthesis. The lane is unchanged (r23's build, the same views).

RTL change
----------

Commit 1a824c5, after the freeze, with the timing of r23 as its reason:

- ``u_chip_slice``: the two-entry register slice ``jd_skid_buffer`` (its
  ``in_ready`` is a flop) between the residual controller's chip output
  and the fork. The lanes' ``res_ready`` now reach only the slice's
  handshake flops and its two clock-gate enables; the interface lets a
  lane's ready pass one gate on the receiving side.
- ``u_llr_out_slice``: the same slice, 65 bits wide, between the LLR
  interface and the ``llr_out_`` ports. ``llr_out_last`` is the slice's
  flag gated with ``llr_out_valid``, so that it reads 0 while no word is
  valid and leaves reset known.

``signoff run --only lock,design,bench,coverage`` and ``--only mutants`` on
the new RTL: all pass; ``bench_field_cycles`` 1,591 (1,590 before) and
``bench_mixed_slot_cycles`` 48,088 (48,065), 31.2 carrier-sectors as
before. The mutation check keeps the five survivors listed in
``r04_mutants.rst``, with none added. CI (``.ci/run`` on a clean checkout of
47d59d4 with an empty HOME) passed in 47 minutes beside the top's build.

r23 top's ECO, stopped
----------------------

Beside the new build, the ECO of r23's routed top ran in a copy of the
build folder (6 threads): the clock step split 8 tree nets (twins only);
setup repair went from -73.3 to +15.2 ps and hold repair put 38 buffers,
both on estimates. Its route reached 58 violations after two rounds and then
stopped on a pin without access point (DRT-1231,
``u_broadcast.g_fork[1].chip_held[10]`` D). The retry took that net's
wires off inside an incremental global route and routed again from round 0:
6,131, then 624, and 584 at 70% of the third round when it was stopped at
05:26 to free 27 GB for the new top. The changed retry thus ran for the
first time and was converging; it costs a second detailed route.

Top
---

Built from synthesis with ``make NUM_THREADS=8 jd_top-gds`` (03:30), the
lane's build unchanged; the make was restarted at 14 threads when the
detailed route began (06:00).

.. code-block:: text

   synthesis         28,120 cells (r23: 26,849)
   global placement  4 chains (2,534, 2,534, 2,535 and 1,128 flops)
   placement         81 output buffers; slew repair 496 violations, 1,178 buffers
                     on 483 nets (r23: 3,033); setup +78.5 ps (r23: -5.8 ps)
   clock tree        141 leaf buffers moved; gates -14.3 to +7.8 ps after the
                     partition pins; no setup violation (r23: -144.7 ps on 305
                     endpoints); 4,856 hold buffers; setup +9.4 ps, hold +2.3 ps
                     (placement parasitics)
   repair            setup -49.8 ps before, -69.3 ps after the slew repair (1,145
                     buffers on 680 nets), global-route parasitics
   global route      886 overflow, all on M3, in five one-gcell columns of zero
                     capacity (x 46.7, 53.0, 128.8, 139.1 and 167.0 um, each a
                     single net running along it); 744,051 um; setup -72.9 ps
                     (TNS -358.3 ps), hold -38.8 ps
   detailed route    7,734 violations after round 0, then 538, 265, 27 and 0: none
                     after 5 rounds, 46 minutes at 14 threads, beside the ECO
                     above until 05:26 and CI until 05:12

The worst paths on global-route parasitics were clock-gate enables, whose
clock pins sit early in the tree: ``u_scheduler.group`` to
``u_scheduler.u_job_gate`` (-69.3 ps, launch 628.1 ps, gate 390.7 ps) and
``llr_out_ready`` to the output slice's skid gate (-49.8 ps, with the input
budget counted from the mean arrival of 666.6 ps).

Final without the ECO
---------------------

The final stage was made from the routed database without the ECO in a
copy of the build folder (``make NUM_THREADS=4 ECO_jd_top=0 jd_top-gds``),
so that a whole run could start while the ECO ran. On the lane's views and
the final stage's own extraction: setup -2.7 ps (one endpoint,
``sig_valid`` to ``u_config_parser.sig_ready_q``), hold -23.5 ps (into the
residual SRAMs' write data). r23 read -68.3 and -46.2 ps here.

.. image:: pictures/jd_top_routed_r24.png
   :width: 100%

Whole run of the top without the ECO
------------------------------------

``signoff run signoff/jd_top.toml -j 3 --record`` on that final database,
from a checkout of 47d59d4 outside the project folder (so ``lock`` had
nothing to compare; it passes from the project folder):

Started at 07:00 at 3 jobs beside the ECO below. The items that ended
before this record was written (08:24):

.. code-block:: text

   PASS   size, structure, design, equiv, placement, grid, parasitics,
          corners, lvs, crossings, macros, power, ir, routing, bench,
          coverage, exceptions, constrained, sdc, gatesim
   OPEN   slack       setup passes at every corner and mode; hold fails:
                      -18.4 ps at SS (28 of 19,909 endpoints,
                      u_config_parser.user_lane[0][21] to a scan input),
                      -14.0 ps at TT (18), -23.5 ps at FF (178, into the
                      residual SRAMs' write data)
   OPEN   electrical  50 pins over the 120 ps slew limit at SS, 26 at TT, 25
                      at FF; worst u_residual0.u_macro/clk 202.7 ps and
                      clkbuf_leaf_102_core_clk_regs/A 201.8 ps
   FAIL   clocks      one clock pin over the 60 ps clock slew at TT:
                      u_config_parser.lane_sig_valid[0] CLK, 92.7 ps (func and
                      shift); no pending row covered it, so the item fails
   N/A    lock (no lock outside the project folder), antenna, rebuilt, frozen

The items rtl, drc, levels, goals, faults and record had not ended; the
run has no verdict in this record. Its folder is kept in the build folder
copy for the next session.

Own routed-layout check of the same top (``make check-layout-top``):

.. code-block:: text

   utilization 10.2% routed; outline 480.0 x 320.0 um (1.500); widest lane
   channel 10.78 um; keep-out empty; SLVT 5.8%; hold buffers 7.1% (4,856
   cells): all PASS
   core_clk registers 147.0 to 526.6 ps at SS (379.6 ps of skew)
   SRAM clock lead   -33.7 to 38.6 ps at SS against 15 to 45 ps: FAIL
   lane boundary     87.7 ps (SS) and 72.1 ps (FF) against 20 ps: FAIL, worst
                     u_config_parser.lane_sig_valid[0] against u_lane0/sig_ready
   ECO targets       369 at SS, 362 at FF against 1,379: PASS

ECO of the new top
------------------

``make NUM_THREADS=14 jd_top-gds`` went on from the routed database into
the ECO at 06:47:

.. code-block:: text

   routed            setup -2.7 ps, hold -23.5 ps; u_residual0.u_macro/clk 202.7 ps
   clock step        9 twins and 1 repeater on tree nets over 90 ps at SS (worst
                     clkbuf_5_23__f_core_clk_regs, 17 loads, 202.7 ps, then 12.7 and
                     38.4 ps); gates -69.0 to +35.6 ps, then -15.5 to +21.6 ps
                     after 30 delay buffers shed and 30 added
   repair            369 slew buffers on 315 nets; setup 2 endpoints to +20.6 ps;
                     hold 625 endpoints, 45 buffers, +11.0 ps (estimates);
                     999 cells new, resized or moved, 1,957 nets changed
   route             4,803 violations after round 0, 94 after round 1, then
                     DRT-1231 on u_broadcast.g_fork[1].chip_held[103] D, the
                     same register group as in r23's ECO; the retry routed again
                     from round 0 (7,476)

A watchdog stopped the ECO at 07:46, when the machine had 1.3 GB of memory
left with the ECO's retry (28 GB) beside the whole run, so that the whole
run could go on. The new top therefore has no ECO in this run. Both ECO
routes of this run met DRT-1231 on a D pin of ``u_broadcast.g_fork[1]
.chip_held``; the cause there (a pin that a new cell leaves without access)
is not yet found.

Own checks and flat timing
--------------------------

On the final top without the ECO (its final netlist and the lane's of
r23):

.. code-block:: text

   scan shift        PASS, 12 chains, 7,669 shift cycles
   reset X           PASS, 5 control outputs, none unknown after 400 cycles
                     (llr_out_last among them)

``scripts/flat_timing.tcl`` on the netlists and SPEF that
``check-layout-top`` and ``check-layout-lane`` wrote, four sessions at once:

.. code-block:: text

   func  SS  setup +6.9 ps (0 failing); hold -18.4 ps (28 endpoints);
             lane boundary skew 98.3 ps at u_lane0/sig_ready          FAIL
   func  FF  setup +246.7 ps; hold -23.5 ps (178 endpoints);
             lane boundary skew 78.5 ps at u_lane0/ext_valid           FAIL
   shift SS  setup +514.2 ps, hold +24.7 ps                            PASS
   shift FF  setup +743.7 ps; hold -23.5 ps (125 endpoints)            FAIL

Setup now passes in flat timing as on the lane's views (r23: -85.7 ps on
391 endpoints). What remains is hold, which the ECO repairs, the clock
slews that its clock step splits, and the boundary skew.

Next
----

The ECO of this routed top (``make jd_top-gds`` from the routed database,
with no other large job beside it), then a whole run of the ECO'd top, and
the cause of DRT-1231 at ``u_broadcast.g_fork[1].chip_held``.
