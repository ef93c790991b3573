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
with the SRAMs, 9.6% SLVT), 1.7 times the planned 16,000. A synthesis
during the attempts below, with earlier settings, gave 32,892. About 8,300
flops follow from the plan's own structure: the residual SRAM wrappers' input and output registers (2,000),
the front-end FIFO (1,104), the word register (960), the packing register
(768), the fork and join registers (1,280) and the configuration entries
(about 900).

Attempt 1: detailed placement with repair
-----------------------------------------

With the outline of 420 by 280 um and the lanes of that time, repair ended
with 41 failing endpoints, all on the path into the ``llr_out_`` output
register at the east edge, and the grid check then stopped the stage.

.. code-block:: text

   final |  59 |  923 |  16 |  0 |  19 |  -0.0% | -231.006 | -54829.2 | -4350.0 |  41 | llr_out_data\[63\]$_DFF_P_/D
   [WARNING PSM-0038] Unconnected shape on net VDD at (266.544um, 152.001um) - (267.138um, 152.019um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

Diagnosis: the extrinsic words travel from the lanes on the west side to
the east edge through one register stage, about 250 um of wire past the
keep-out, and the M1 rails cut at the keep-out's north edge left row pieces
without a strap. The flow now cuts the rows around the keep-out with a row
and a micron to spare, so that no rail piece is left without a strap.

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
um2 a lane against the 14,000 of the plan, keeping the outline near 3:2,
the keep-out one third in from the east edge and channels of at most 12 um.
The lane's aspect ratio can be chosen to suit it. The ``llr_out_`` path
needs a register stage near the keep-out, which is an RTL change with a
reason from this report.
