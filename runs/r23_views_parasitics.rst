.. ============================================================================
.. r23_views_parasitics.rst  Lane views with their parasitics, rebuild from empty
.. ============================================================================

r23: lane views with their parasitics, both levels rebuilt from an empty build folder
=====================================================================================

The machine was new and its build folder empty, so both levels were built
again from synthesis, by make targets from the committed files. The run
found the cause of the short clock-to-output arcs of the lane's timing
views (``lane_view_clock`` of r22), fixed it before the top's tree stage,
and added two changes for the top's electrical misses.

Cause of the short views
------------------------

``views.tcl`` extracted the routed lane with ``extract_parasitics`` and
wrote the timing view at once. Extraction fills the database, not the
timer: the final stage writes the SPEF and reads it back, the view session
did not, so the view was timed with no wire load at all. A small test first
ruled out the view writer: a flop behind six buffers on its clock, written
with ``write_timing_model``, kept the whole clock path in its arc (280.6 ps
at 5.76 fF against 280.1 ps in the timer), with and without an output delay
on a reference pin. On the lane's tree-stage database with placement
estimates, the view's arc to ``res_ready`` (475.0 ps at 5.76 fF) matched
the timer (485.2 ps at 7.7 fF). A session on that database without any
parasitics left all of its 62,597 drivers unannotated.

Changes
-------

- **Views read the SPEF back** (``views.tcl``, commit 3a74f0a): a routed
  database is extracted, its SPEF written beside the view and read into the
  timer before ``write_timing_model``.
- **Stage check of the annotation** (``annotation.tcl``,
  ``check_annotation``): a view's session stops when more than 10% of the
  nets have no parasitics. The routed lane's view sessions read 715 of
  62,667 nets without parasitics (1.1%), nets that load nothing among them.
  Its planted fault (``make check-flow-faults``, case ``annotation``) times
  the placed lane without parasitics and is caught at 100.0%.
- **Output ports buffered at their pins** (``place_detail.tcl``, with
  ``buffer_outputs`` in the top's settings): the top gets 81 output buffers,
  so that the wire from a distant driver is an inner net that the slew
  repair splits. On the placed top, ``chip_tready`` and ``sig_ready`` now
  reach their port buffers through chains of ``wire*`` repeaters.
- **Clock nets split in the ECO** (``clock_split.tcl``, commit 34e381b):
  each tree driver whose loads still see over 90 ps at SS after the ECO's
  clock resizing is mended: a delay buffer becomes the root cell; a driver
  with two loads or more gets a twin, fed from the same net, for the half of
  its loads beyond their median along the longer side; a one-load wire gets
  a root cell halfway. Tried on the lane's tree-stage database at limits of
  30 and 12 ps (scratch sessions): 9 resized and 68 twins at 30 ps; 525,
  970 and 10 repeaters at 12 ps, legal after detailed placement.
  ``insert_buffer`` stopped with EST-0104 after the twins' nets had been
  estimated, so the repeater is made by hand like the twin.

Lane
----

Built from synthesis at 8 threads (``make NUM_THREADS=8 jd_lane-gds``,
21:05 to 00:02), then its views. Every stage from global placement on gave
the figures of r22 to the last digit (same inputs, same thread count):

.. code-block:: text

   placement         342 buffers on 144 nets for slew; setup -24.4 ps after repair
                     (placement parasitics, one endpoint)
   clock tree        setup +8.8 ps, hold +9.4 ps (placement parasitics)
   detailed route    19,839 violations after round 0, then 3,340, 2,625, 122, 9,
                     1 and 0: none after 7 rounds, 53 minutes (r22: 30.4), 19.4 GB
                     peak, beside the top's placement at 6 threads
   ECO, routed       setup -12.7 ps, hold -2.0 ps; clock nets split: none;
                     gates -30.0 to +14.0 ps, -14.3 to +14.0 ps after 23 delay
                     buffers; 470 cells, 893 nets changed
   after the ECO     setup +6.9 ps, hold +9.4 ps (own extraction)

The ECO's log was overwritten: the top's make saw the ECO stage's input
list lengthened by ``clock_split.tcl`` after the lane's make had started,
and began the ECO again. It was stopped within six minutes, the inputs'
hashes were checked against the stamp (all equal), and the ECO's database
was kept. The figures above were read from the first log during the run.

Lane views
----------

.. code-block:: text

   view            core_clk to res_ready at 5.76 fF   clock tree path (max)
   r22 slow view   342.2 ps                          -
   r23 slow view   465.3 ps                          (in the view)
   lane timer      494.7 ps at 7.7 fF, views' mode, final SPEF, with the
                   5% late derate; 471.1 ps without it

The view carries no derate; the top applies its own 5% to the lane's arcs.
What remains, some 8 ps, is the load of the wire inside the lane, which the
view's table counts from the port.

The whole run, ``signoff run signoff/jd_lane.toml -j 4 --record`` (38
minutes, beside the top's tree stage at 10 threads):

.. code-block:: text

   SIGNOFF OPEN jd_lane (not signed off): 26 passed; open: rtl
   figures     setup +6.9 ps at SS, hold +9.1 ps, wire 358,384 um, cell area
               8,738 um2, power 33.87 mW (all equal to r22)
   OPEN rtl    1,542 of 6,767 registers' next states differ (cor_count[0] and
               others), 9 tap SRAM inputs; 1,158 RTL and 1,039 final registers
               without partner

Own checks on the final lane:

.. code-block:: text

   scan shift        PASS, 2 chains, 7,669 shift cycles
   reset X           PASS, 8 control outputs, none unknown after 300 cycles
   layout            as r22: utilization 53.0% / 61.8%, SLVT 11.5%, hold buffers
                     4.6%, ECO targets 11 at SS; SRAM clock lead 2.1 to 37.9 ps
                     at SS against 15 to 45 ps: FAIL

Top
---

Placed at 6 threads on the placed lane's views while the lane was built
(``make NUM_THREADS=6 jd_top-place`` with ``-o`` on the lane's placement
databases and placed views), then built from its tree stage at 10 threads
on the final lane's new views (``make NUM_THREADS=10 jd_top-gds``). The placed views came out byte for byte as before the change, so the
top's placement stamps held.

.. code-block:: text

   global placement  4 chains (2,382, 2,382, 2,383 and 1,128 flops), mean hop 2.04
                     to 3.44 um, longest 132.5 um (as r22)
   placement         81 output buffers; slew repair 1,151 violations, 3,033 buffers
                     on 1,125 nets; setup -5.8 ps; chip_tready and sig_ready reach
                     their port buffers through BUFx16f repeaters
   clock tree        128 leaf buffers moved; 5 delay buffers shed, 24 gates moved,
                     57 delay buffers added, gates -16.9 to +22.8 ps
                     setup repair from -144.7 ps (TNS -11,381.4, 305 endpoints,
                     worst u_residual_controller.word_chip[0][128]) to +3.2 ps;
                     4,964 hold endpoints, 4,719 hold buffers (r22: 5,169);
                     setup +4.3 ps, hold +3.8 ps (placement parasitics)
   repair            764 slew violations, 1,085 buffers on 711 nets;
                     setup -80.8 ps before, -101.3 ps after (global-route parasitics)
   global route      126 overflow, all on M3 (as r22); 753,319 um;
                     setup -95.8 ps, hold -38.2 ps
   detailed route    8,265 violations after round 0, then 935, 381, 25 and 0: none
                     after 5 rounds, 37.9 minutes, 28.4 GB peak (r22: 22.9 minutes)
   final, no ECO     setup -68.3 ps (TNS -8,927.6 ps), hold -46.2 ps on the lane's
                     new views and the final stage's own extraction; GDS written

In r22 the tree stage's repair saw no miss on the lane-to-top paths, since
the views gave the lanes' ``res_ready`` about 150 ps early; on the new
views it finds the path that flat timing failed by 141.0 ps
(``res_ready`` to ``u_residual_controller.word_chip``) at -144.7 ps and
repairs it on placement parasitics.

The top's ECO stage began at 02:18 and was stopped: on this machine the
top's stages ran slower than in r22 (detailed route 37.9 minutes against
22.9), and the ECO, the final stage and a whole run would have ended after
the session's time for landing. The final stage was made from the routed
database without the ECO (``make NUM_THREADS=14 ECO_jd_top=0 jd_top-gds``),
so that the top has a GDS and a layout for flat timing. No whole sign-off
run of the top was made in this run; r22's stays the last.

Own checks on the final top (no ECO): scan shift PASS (12 chains, 7,669
shift cycles), reset X PASS (5 control outputs, none unknown after 400
cycles). The routed-layout check of the top was not run.

Flat timing on the new views
----------------------------

``scripts/flat_timing.tcl`` in func mode at SS and FF, on both final
netlists and the final stages' own SPEF files (every lane copy), against the
top's own timing of the same layout on the lane's views:

.. code-block:: text

   func SS   setup -85.7 ps (391 endpoints, TNS -12,037.2 ps), hold -24.3 ps,
             boundary pairs 86.8 ps apart (u_lane0/sig_ready)
   func FF   setup +162.1 ps, hold -26.2 ps (61 endpoints), boundary 73.6 ps
   views     setup -68.3 ps at SS, hold -46.2 ps (final stage, no ECO)

Flat setup now reads 17.4 ps worse than the views, where r22's read 130 ps
worse: the views carry the lanes' clock-to-output. The worst path is the one
of r22, ``u_lane2`` ``res_ready`` (484.0 ps after the lane's clock pin, with
the top's 5% derate) through some 20 cells of the residual controller's accept
logic and the fanout of ``word_load`` to ``word_chip[2][75]``: the
controller combines the four lanes' readies with the word position and
loads 960 word registers in the same cycle. The tree stage's repair met it
on placement parasitics (+3.2 ps); routed, it misses by 68.3 ps. The hold
misses are those that the ECO stage repairs; they were not repaired here.

Assessment
----------

The views were the cause of the gap between the top's sign-off slack and
flat timing; with the SPEF read back, the two agree within 17.4 ps, and the
top's tree stage sees and works on the lanes' ``res_ready`` paths. The
path itself is long by design of the accept logic, and a repair on the
routed top is unlikely to recover 68 ps: a register on the combined ready
in the residual controller, an RTL change that this path calls for, is the
next step, with the top's ECO and whole run after it.

Not done in this run: the top's ECO stage and whole sign-off run (r22's are
the last), and with them the ECO's new clock-net split on the top (the
lane's ECO found no net to split), the top's routed-layout check, ``make signoff`` as one command,
and the rtl register match.

Process note
------------

The Makefile gained ``clock_split.tcl`` as an input of the ECO stage while
the lane's make, started earlier with the old input list, was running. The
top's make then found the lane's ECO stamp changed and began that stage
again; it was stopped, the stamp's hashes checked equal, and the database
kept (see Lane). A stage's input list is now changed only between makes.

.. image:: pictures/jd_lane_routed_r23.png
   :width: 100%

.. image:: pictures/jd_top_routed_r23.png
   :width: 100%
