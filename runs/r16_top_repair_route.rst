.. ============================================================================
.. r16_top_repair_route.rst  Top repair on global-route parasitics
.. ============================================================================

r16: top repair stage on global-route parasitics
================================================

``make jd_top-repair-global NUM_THREADS=3`` on the tree database of r14
(rebuilt from the floorplan with the same figures after the settings
gained ``repair_route_relaxed``).

Global route with the tree's rules on
-------------------------------------

The first run kept the tree's non-default rules. Its global route ran all
50 rounds without clearing the overflow (3 to 4 minutes a round at the
end), dropped the rule of ``clknet_0_u_receiver.u_fifo.g_entry[7].entry_clock``
(``GRT-0273``) and began another 50 rounds, and was stopped after about 85
minutes. The stage now takes the rules off first when the level's settings
ask for it, as the route stage does for every level, and leaves overflow
after 20 rounds to the route stage. The lane's settings do not ask, and its
repair stage, run again to check, gave the same area and slack (the
database differed by 32 bytes at 3 threads against 12; the 12-thread
database of r12 was kept).

Global route with the rules off
-------------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1926016        406725           21.12%             2 /  0 / 22
   M3             2419044       1094029           45.23%             0 /  2 / 176
   M4             1859751        256989           13.82%             8 /  0 / 133
   M5             1921083        603792           31.43%             0 /  1 / 26
   M6             1338919         96008            7.17%             4 /  0 / 53
   M7             1338695        110220            8.23%             0 /  2 / 19
   Total         10803508       2567763           23.77%            14 /  5 / 429
   [INFO GRT-0303] Global routing runtime = 00:10:06
   worst slack max -461.6
   worst slack min -262.3

The spread placement of r13 holds: 429 overflow after 20 rounds, against
118,823 after three rounds in r11.

Timing on global-route parasitics
---------------------------------

A scratch session on the same tree database (same route, then reports;
not part of the flow) gives the cause of the -461.6 ps:

.. code-block:: text

   sig_data[12] (in)                              1210.0
   ... seven wire buffers across the lane column  1435.6
   wire60362/Y (BUFx6f)      48.2 fF               1562.6
   place29324/Y (BUFx3)      53.5 fF   149.1 slew  1821.6
   place29323/Y (BUFx3)                 333.8 ps  2155.4
   u_config_parser.word[12]/D                     2184.4   slack -461.6

   u_residual0..3.u_macro/wd_in[120..127]   max slew 1,738 to 1,802 ps (limit 120)
   tns max -99233.7

A few nets carry 48 to 54 fF on global-route wires where placement
estimated far less, driven by BUFx3 and BUFx6f: the ``sig_data`` path from
the west pins crosses the lane column and the hub, and the residual SRAMs'
top write-data bits see 1.8 ns of slew. These are the repair's work. The
stage's ``repair_design`` took about an hour at 3 threads and found 1,239
slew violations, resized 265 cells and put 2,162 buffers on 1,200 nets;
setup repair then started at -634.7 ps with 773 endpoints failing, and
was still on its first pass 20 minutes later, when this session landed.
The stage did not finish, and the top's route stage was not reached.

Hold on the same parasitics reads -238.1 ps at FF inside
``u_llr_interface`` (``packet_index[1]`` to ``apr_address[2]``), with the
launching register clocked at 259.6 ps and the capturing one at 623.4 ps:
the tree's 428.7 ps of register skew (r14) shows again here, and it is
the top's tree, not the wires, that needs the next fix.
