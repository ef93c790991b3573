.. ============================================================================
.. r17_final_extraction_top_tree.rst  Final stage fix, lane sign-off, top tree
.. ============================================================================

r17: wires rewritten by extraction, lane sign-off again, top tree balanced
==========================================================================

Final database written after extraction
---------------------------------------

The lane's whole runs of r15 found 15,293 M2 minimum-area markers, 10,751
corner-spacing markers, shorts and five M2 wires missing from the GDS,
where the detailed router had ended with 14 violations. The router's own
check (``drt::check_drc``) on a 15 x 14 um box of the lane gave:

.. code-block:: text

   route_detail/jd_lane.odb   9 markers
   final/final.odb            31,217 markers (4,850 Min Area M2, 6,300 Short M3,
                              6,998 Rect Only M3, ...)

The placement of both databases is the same. The wire of net ``_06413_``
has 98 entries in the routed database and 16 in the final one. Stepping
through the final stage on the routed database, the count stays at 98 after
fill, ``global_connect``, ``check_placement`` and the supply check, and drops
to 16 at ``extract_parasitics`` (a session with only ``read_db`` and
``extract_parasitics`` shows the same drop). The final stage wrote its
database, DEF and netlist after the extraction, so every result taken from
the final database since r09 was read from rewritten wires: the sign-off
routing, drc and lvs markers of r15, and the wires of the GDS. The ECO's
crashes in r14 ("guides that missed pins", "broken wires") came after the
same extraction in the same session.

The final stage now writes the database, DEF, netlist, SDC and picture
before it extracts (commit a4d0c7c). The ECO stage extracts in a session
of its own (``flow/extract.tcl``), which saves nothing.

Lane final stage and whole run again
------------------------------------

``make ECO=0 NUM_THREADS=3 -o build/jd_lane/route_detail/jd_lane.odb
jd_lane-gds jd_lane-views``, that is the final stage, the GDS and the views
from the routed database of r14. The tree stage's script changed in this
run (below), so the lane's earlier stages were held with ``-o``; a build
from a clean checkout would build the lane's tree again. The lane's views
came out byte-identical to those of r15, since the view sessions extract
in sessions that save nothing.

``signoff run signoff/jd_lane.toml -j 4 --record`` (17 minutes):

.. code-block:: text

   SIGNOFF FAIL jd_lane (not signed off): 20 passed; failed: drc; open: rtl,
   routing, lvs, slack, clocks, electrical
   FAIL  drc      3 of 4 items passed
           fail pending/*: nothing fails under the pending row jd_lane:drc: remove the row
   OPEN  routing  4 of 7 items passed
           fail rules/Metal_Spacing/M6: 12 (VDD and cor_data[13] at 250.303 28.274 um, ...)
           fail rules/Short/M6: 2 (VDD and ext_data[46], VSS and res_data[143])
   OPEN  lvs      6 of 7 items passed
           fail shorts: 2 shorts: VDD to ext_data[46], VSS to res_data[143]

drc passes, routing keeps only the 14 M6 violations at the east edge, and
lvs only the two shorts there: the minimum-area, corner-spacing and
missing-wire markers are gone. The ``jd_lane:drc`` row left
``signoff/pending``. Slack, electrical, clocks and rtl read as in r15. The
remaining M6 faults are signal pins placed on the tracks of the lane's M6
supply stripes (pitch 5.4 um, 0.288 um wide, pins across the whole east
edge); the pin placement has to leave those tracks free, which needs the
lane rebuilt from its floorplan and the top from its floorplan after it.

Top clock tree with late gates moved up
---------------------------------------

r16 traced the top's hold misses to 428.7 ps of register skew. Grouped by
clock gate on the tree database of r14 (own scratch session):

.. code-block:: text

   free core_clk registers   2,558   331.6 to 500.8 ps, mean 469.0
   u_config_parser entry gates (32 x 24 registers)   mean 611 to 663 ps
   u_scheduler.u_job_gate    108   mean 648.6 ps
   u_broadcast.g_join[3]     160   mean 651.9 ps
   u_receiver.u_fifo entries (fe_clk, 8 x 138)   mean 468 to 473 ps

The gated branches came up to 190 ps after the free registers, and the
tree stage only delayed early gates. It now moves a late gate's clock pin up
its clock's tree to the nearest net whose driver arrives 10 to 150 ps ahead
of the gate's target (the port's net if none), repairs the clock nets and
then delays early gates, three passes, each clock against its own free
registers. The stamp of the top's stages also changed with the settings
(``repair_global_setup 0``), so the top ran again from its floorplan:
``make jd_top-gds ECO=0 NUM_THREADS=12`` with the lane's files held by
``-o`` (the lane's route and final databases, views and GDS).

.. code-block:: text

   gated branches, pass 0: 68 gates moved up the tree, 131 buffers at 30.9 ps each
   gated branches, pass 1: 10 gates moved up the tree, 33 buffers at 30.9 ps each
   gated branches, pass 2: 18 gates moved up the tree, 17 buffers at 30.9 ps each
   gates: -14.5 to +36.8 ps from their clock's free registers
   core_clk registers  7,151   472.8 to 566.4 ps (1st to 99th percentile 502.9 to 563.4)
   fe_clk registers    1,132   357.8 to 412.1 ps
   hold cells 3,940; setup +0.8 ps, hold +5.4 ps on placement parasitics

Register skew at SS fell from 428.7 ps to 93.6 ps for ``core_clk``. The lane
clock pins land at +39.4, +48.7, -5.5 and +23.2 ps from their targets
(lanes 0 to 3), and the residual SRAM pins at -1.2 to +66.9 ps: the chosen
net's own arrival does not count the wire to a distant pin, which the
clock-net repair then buffers. Boundary register pairs are not yet within
20 ps.

Top repair, route, final and GDS
--------------------------------

Same make run (12 threads). Repair stage: global route 327 to 356
overflow after 20 rounds, -451.0 ps setup and -125.9 ps hold on its
parasitics (hold was -262.3 ps in r16); ``repair_design`` found 1,254 slew
violations, resized 367 cells and put 1,951 buffers on 1,109 nets in about
30 minutes; setup repair is left out here. Route stage: 327 overflow, then
detailed route in 16 rounds and 53 minutes, ending at 56 violations (peak
35.2 GB). Final stage: 355,478 cells with fill, setup -397.9 ps and hold
-171.0 ps on extracted parasitics, SLVT 13.9% of cells; the GDS was
streamed. Picture: ``pictures/jd_top_routed.png``. Routed, the register
tree reads 75.9 (a lane pin) to 725.1 ps at SS: the skew of the tree stage
(93.6 ps) did not survive routing, cause not yet found.

Lane ECO with the extraction in its own session
-----------------------------------------------

``make ECO=1 NUM_THREADS=6 -o build/jd_lane/route_detail/jd_lane.odb
jd_lane-eco``, with the repair inside an incremental global route and only
the 1,925 changed nets' wires taken off: the first detailed route stopped
on ``DRT-1231`` (``held_candidate[1][23]/SE`` without access point). The
stage now takes that pin's net's wires off and routes again; the second
route went on, with 30,242 violations after round 0 and 19,577, 18,558,
17,821, 17,328 and 17,049 after rounds 1 to 5 (the lane's first route had
2,431 after round 3). It was stopped so that the top's detailed route had
the memory; the ECO does not yet converge.

Top whole run and own checks
----------------------------

``signoff run signoff/jd_top.toml -j 14 --record`` was started on the
top's GDS about 80 minutes before this landing and had not ended at
landing. Its items so far:

.. code-block:: text

   PASS lock, size, placement, bench, structure, equiv, grid, design, coverage,
        gatesim, power, parasitics, corners
   FAIL crossings  1,256 crossings with no [[crossing]] entry (core_rst_n, fe_rst_n, ...)
   FAIL macros     lef/jd_lane: 12 differences from the LEF the layout was made with
                   (obstructions on the threshold layers and 7 more)
   FAIL electrical slew at SS 406 pins, worst u_residual3.u_macro/wd_in[127] 1.93 ns
   FAIL slack      setup -303.9 ps at SS (sig_data[14] to u_config_parser.word[14], 454
                   endpoints); hold -170.9 ps at SS and -141.7 ps at FF
                   (u_lane1/cor_data[72] to u_broadcast.g_join[1].correction[72],
                   2,221 endpoints at FF)
   clocks (partial) port skew 90.4 ps at SS against 55.6; clock slew 212.5 ps at TT

The run's verdict, and drc, lvs, routing, ir, rtl, mutants and the rest,
are not known. Own checks on the final top netlist (same session):

.. code-block:: text

   PASS scan shift: 12 chains, 7669 shift cycles
   PASS reset X: 5 control outputs, 0 unknown after reset, 400 cycles checked

The top's routed-layout targets and flat timing were not run.
