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

The first placement of the complete lane missed by 53.6 ps. The worst paths
ran from the path metric registers through the add-compare-select array,
the architecture's own critical loop, and from the multipliers' product
registers through the correlation sum.

.. code-block:: text

   tns max -8374.8
   wns max -53.6
   Startpoint: pm[0][0]$_SDFF_PN0_
   Endpoint: dec[0][0]$_DFF_P_

Fixes in the RTL
----------------

The loop itself was left one step a cycle. Around it the RTL changed: the
four candidates are compared pairwise in parallel with a one-hot select, the
differences D_b are formed a cycle later from registered candidates, the
complex multiplier was split into a carry-save and an adder stage, the
accumulator is read a stage early with forwarding, and the add-back soft
symbol is addressed a cycle ahead, so the two longest engine paths lose
their select ahead of the adder.

Result
------

.. code-block:: text

   Startpoint: u_sova.u_acs.metric[1][96]$_SDFF_PP0_
   Endpoint: u_sova.u_acs.metric[0][124]$_SDFF_PP0_
   Corner: slow
                               9.1   slack (MET)

===========================  ============  ============
Figure                       first         after fixes
===========================  ============  ============
WNS at SS (ps)               -53.6         0.0 (worst +2.9)
TNS at SS (ps)               -8,374.8      0.0
placed cells                 -             61,559
SLVT share of cells          -             11.5%
design area (um2)            8,991         12,023
===========================  ============  ============

The worst path after the fixes is the add-compare-select loop at +9.1 ps
apart from a scan input path at +2.9 ps. The picture is
``runs/pictures/jd_lane_placed.png``.

Not checked at this stage: clock tree, hold, routing and parasitics.
