.. ============================================================================
.. r05_top_placement.rst  First top placement attempts
.. ============================================================================

r05: first top placement attempts
=================================

The top was synthesized with the lane as a black box and placed with the
lane's abstract and timing views, written from the placed lane one corner a
session. Two attempts decided the next steps. Neither gave a placed top.

Synthesis
---------

The top's own logic is 26,677 cells in the CI run of 8ec959e (15,120 um2
with the SRAMs, 9.6% SLVT), 1.7 times the planned 16,000. About 8,300
flops follow from the plan's own structure: the residual SRAM wrappers' input and output registers (2,000),
the front-end FIFO (1,104), the word register (960), the packing register
(768), the fork and join registers (1,280) and the configuration entries
(about 900).

Attempt 1: grid check beside the keep-out
-----------------------------------------

This attempt ran on a stand-in netlist used to bring up the flow, so its
timing says nothing about the top's RTL. Its grid failure was real: rows
cut at the keep-out's north edge kept M1 rail pieces without a strap.

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (266.544um, 152.001um) - (267.138um, 152.019um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The flow now cuts the rows around the keep-out with a row and a micron to
spare, so that no rail piece is left without a strap.

Attempt 2: floorplan with the current lane
------------------------------------------

The lane with the current RTL places at 289.7 by 62.6 um (53% utilization,
r02). Four such lanes no longer fit west of the keep-out in the planned
outline, and the floorplan script stops.

.. code-block:: text

   [INFO IFP-0102] Core area:                       116076.818 um^2
   [INFO IFP-0103] Total instances area:             88527.846 um^2
   [INFO IFP-0104] Effective utilization:                0.763
   Error: floorplan_jd_top.run.tcl, 1 lanes of 289.7 um reach the keep-out at x = 265.0 um

Next
----

The top outline must be derived again from the lane's area, about 18,100
um2 a lane against the 14,000 of the plan. Trial runs with settings that
are not committed placed an outline of 480 by 320 um (3:2) with lanes of
250.1 by 72.4 um at 53%, the keep-out centred at (320, 160) and channels of
8.7 and 11 um: worst slack at SS was +13.7 ps in the lane and +6.8 ps in
the top, on ``llr_out_ready`` into the LLR interface, and the floorplan
check was clean. Adopting it changes the outline, keep-out and pin spans of
the top and the lane height, and is the next step.
