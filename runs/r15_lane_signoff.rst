.. ============================================================================
.. r15_lane_signoff.rst  Lane GDS and its first whole sign-off run
.. ============================================================================

r15: lane GDS and first whole sign-off run
==========================================

Commands, at commit 8416a93 with the fill fix and the GDS file name fix of
this record's commit:

.. code-block:: text

   make jd_lane-gds jd_lane-views ECO=0 NUM_THREADS=8
   make signoff-lane ECO=0 NUM_THREADS=8      # signoff run signoff/jd_lane.toml -j 8 --record
   make scan-shift-lane reset-x-lane check-layout-lane ECO=0

``ECO=0`` takes the routed database of r14 (14 router violations) to the
final stage as it is, since the ECO stage did not converge in time (r14).
Every figure below is therefore **before the ECO**.

Final stage
-----------

The fill step first stopped on ``DPL-0050`` (no fillers for the RVT
rows): the placer fills each gap with its neighbours' flavour, so all
three flavours' fill and decap cells are now offered. The GDS stream then
stopped because KLayout takes the format from the file's extension
(``final.gds.new``); it now writes ``final.part.gds`` and renames it.

.. code-block:: text

   final: 132795 cells with 61,297 fill, 13678.9 um2
   worst slack max -9.4        (extracted, SS)
   worst slack min -39.6       (extracted, FF)
   core_clk slow 365.3 763     (port-register insertion, ps; 320.4 on the tree database)
   core_clk fast 191.0 763     (169.3 on the tree database)

The routed lane's insertion is 45 ps longer at SS and 22 ps at FF than the
tree database's, which the top's tree of r14 was balanced to.

Picture: ``pictures/jd_lane_routed.png``.

Sign-off run
------------

The whole run took 11 minutes at ``-j 8`` (``build/signoff/jd_lane``,
figures in ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL jd_lane (not signed off): 19 passed; failed: rtl, structure, routing,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record
   figures: synth_cells=51236 die_area_um2=18115 core_area_um2=17768 cell_area_um2=9265.9
   wire_length_um=5.1136e+05 power_mw=34.574 period_ns=1.1111 setup_slack_ns=-0.016443
   hold_slack_ns=-0.032817 timed_endpoints=31560 exceptions=6 excepted_endpoints=1166

Passed: lock, placement, grid, size, design, equiv, parasitics, corners,
crossings, coverage, macros, bench, constrained, exceptions, sdc, power,
gatesim, ir, mutants. The failures, with their cause as far as found:

- **slack**: setup -16.4 ps at SS from the input ``cor_ready`` (a ready
  that fans out through two buffers to 160 port registers) to
  ``u_cor_port.out_data[19]``, 55 endpoints; hold -25.4 ps at SS and
  -32.8 ps at FF from the traceback into ``u_sig_port.out_data[11]/SI``,
  a scan path, 100 endpoints at FF.
  The ECO's repair had brought hold to -1.75 ps before its route failed.
- **electrical**: 176 pins over the 120 ps slew limit at SS, worst
  ``scan_out[1]`` at 410 ps (on the wire from the chain's last flop to its
  west pin) and the clock root's input at 225 ps (the port's BUFx2
  driver on the tree's first BUFx12f); five input ports (``apr_valid``,
  ``cor_ready``, ``ext_ready``, ``res_valid``, ``sig_valid``) reach logic
  with no buffer between.
- **clocks**: clock slew 166.9 ps at TT on ``u_sig_port.out_data[8]`` and
  46 more pins, over the 60 ps limit.
- **routing**: the technology rules on the routed database find 15,293
  M2 minimum-area and 10,751 corner-spacing markers, mostly at x = 180 to
  250 um, where the router itself reported none; and 12 M6 spacing
  violations between ``VDD`` and the east pins (the 14 of r14).
- **drc**: the kit's deck, on 42 of 208 windows, finds M2 and M3 corner
  spacing and V1 enclosure markers in the same corner, and five M2 wires of
  the database missing from the GDS.
- **lvs**: the same five missing wires, and two shorts, ``VDD`` to
  ``ext_data[46]`` and ``VSS`` to ``res_data[143]``: the lane's M6 supply
  pins on its east edge touch signal pins placed on the same tracks.
- **structure**: ``test_mode`` is an unread input of the lane. It is now
  listed under ``[[allow]]`` with its reason (the lane's clock gates take
  ``scan_en``, its reset comes synchronised); the next run judges it.
- **rtl**: 1,532 of 6,770 registers and 9 SRAM inputs of the final
  netlist are not matched to the RTL; 1,151 RTL registers and 1,027 final
  registers have no partner (``rtl/points.txt``). ``equiv`` (final against
  synthesised netlist) and ``gatesim`` pass, and the layout is not older
  than the RTL, so this is a register correspondence that the proof does
  not find. Keeping the flops' names through synthesis is the next step.

Second run
----------

With the failing items entered in ``signoff/pending`` and ``test_mode``
listed under ``[[allow]]``, the whole run was made again on the same
layout (``make signoff-lane ECO=0 NUM_THREADS=4``, 18 minutes at ``-j 4``):

.. code-block:: text

   PASS  structure    7 of 7 items passed
           note: unread inputs that are listed: 1
   SIGNOFF OPEN jd_lane (not signed off): 20 passed; open: rtl, routing, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
   goals, faults, record

Every failing item is on the pending list; nothing is signed off. The
figures equal those of the first run.

Own checks on the final lane
----------------------------

.. code-block:: text

   PASS scan shift: 2 chains, 7669 shift cycles
   PASS reset X jd_lane
   utilization routed         65.7%, 9266 um2 of cells                 at most 70.0%   PASS
   SLVT share                 10.5%, 7318 of 69536 cells               at most 32.0%   PASS
   hold buffers               3.4%, 3138 cells, 318.3 um2              under 10.0%     PASS
   register skew core_clk     90.5 ps (SS), 70.8 ps (FF)                               reported
   SRAM clock lead core_clk   -37.8 to 42.9 ps before registers        15 to 45 ps     FAIL
   port registers             571 ports, 317.7 to 378.8 ps after clock port (SS)       reported
   ECO targets func_slow      458: 435 nets, 23 hold ends              at most 2086    PASS
   ECO targets func_fast      179: 18 nets, 161 hold ends              at most 2086    PASS
