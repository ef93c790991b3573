.. ============================================================================
.. r02_lane_placement.rst  Lane placement at the slow corner
.. ============================================================================

r02: lane placement at the slow corner
======================================

The lane was taken through synthesis, scan flop swap, floorplan, power grid,
global placement with scan stitching by location, and detailed placement
with repair (``make jd_lane-place``, 4 threads). Timing is at the SS corner
with scan flops, clock gates, 5% derates, 10% on the SRAMs and 35 ps of
setup uncertainty, with ideal clocks.

First placement
---------------

The first placement of the complete lane RTL met timing at +11.9 ps. An
earlier figure of -53.6 ps that circulated for this run came from a
stand-in netlist used to bring up the flow, not from the lane RTL, and is
withdrawn.

Changes that followed
---------------------

The loop itself stays one step a cycle. Around it the RTL changed for
margin and area: the complex multiplier was split into a carry-save and an
adder stage, the accumulator is read a stage early with forwarding, and
the add-back soft symbol is addressed a cycle ahead.

Result
------

.. code-block:: text

   Startpoint: u_sova.u_acs.metric[1][96]$_SDFF_PP0_
   Endpoint: u_sova.u_acs.metric[0][124]$_SDFF_PP0_
   Corner: slow
                               9.1   slack (MET)

===========================  ============  ============
Figure                       first         current
===========================  ============  ============
worst slack at SS (ps)       +11.9         +2.9
TNS at SS (ps)               0.0           0.0
placed cells                 -             61,559
SLVT share of cells          -             11.5%
utilization, placed          -             59.0%
===========================  ============  ============

The worst functional path is the add-compare-select loop at +9.1 ps
apart from a scan input path at +2.9 ps. The picture is
``runs/pictures/jd_lane_placed.png``.

Not checked at this stage: clock tree, hold, routing and parasitics.
