.. ============================================================================
.. r25_eco_route_rtl_names.rst  Top ECO route, register names for the rtl check
.. ============================================================================

r25: the top's ECO route fails a third time; register names for the rtl check
=============================================================================

This run took the routed top of r24 through its ECO once more, alone on the
machine at 12 threads, and looked for the cause of the rtl check's open
item at both levels. The lane and the top's routed database are r24's.

Top ECO (``make NUM_THREADS=12 jd_top-gds``, commit 580bca9)
-------------------------------------------------------------

The stage repeated r24's steps on the same database, with the same figures
up to its route:

- Clock step: 9 tree drivers split with a twin and one repeater added, two
  repeaters resized; gates -69.0 to +35.6 ps from their free registers,
  -15.5 to +21.6 ps after 30 delay buffers were shed and 30 added.
- Slew repair: 369 buffers on 315 nets (the ECO margin of 90 ps).
- Setup: worst +20.6 ps after one resize and one buffer; hold: -34.6 ps
  (``u_llr_interface.apr_pass[3]`` SI) to +11.0 ps with 45 buffers and
  2 resizes, on the stage's own estimates.
- 999 cells new, resized or moved and 1,957 nets changed.

Detailed route of the changed nets:

.. list-table::
   :header-rows: 1

   * - call
     - violations by round
     - end
   * - first
     - 5,213; 94
     - DRT-1231 in round 2: ``u_broadcast.g_fork[1].chip_held[103]`` D has
       no access point (pin access had found none missing:
       ``#stdCellPinNoAp = 0``)
   * - retry (the net's wires taken off, new guides)
     - 10,542; 1,005; 479; 98; 71; then 69 to 71 from round 5 to round 64
     - 46.7 minutes; one net left unrouted, so the stage stopped with
       ``1 unrouted nets remain`` and wrote no database

The 69 violations of round 60 (``route_drc.rpt-60.rpt``): 19 shorts,
7 cut spacing, 4 end-of-line keep-out, 2 metal spacing and one end-of-line
spacing among the rest; 25 lie on M2 at y = 162.3 to 162.8 um, the middle
channel between ``u_lane1`` and ``u_lane2`` from x = 4 to 221 um, and 20
near x = 257.8 to 261 um, in front of the lanes' east faces.

This is the third ECO route of the top to meet the same pin group (r24 ran
it on the r23 top and on the new top). The cause of the lost access point
is still not found. What the run shows is that the stage changes far more
than its repairs need: of the 999 cells, 369 are slew buffers that the
margin of 90 ps adds to nets under the sign-off limit of 120 ps, and most of
the rest are cells that detailed placement moved to make room. The next
attempt should repair slew at the ECO only on nets over the limit (the
plan's margin is the base repair's), and keep the cells that the ECO does
not touch in place, so that the router meets far fewer changed nets in the
two channels that already carry the lanes' buses.

The top therefore still has no ECO'd final; its GDS and final database are
those of r24 without the ECO.

Register names for the rtl check
--------------------------------

The rtl check pairs the final netlist's flops with the RTL's registers by
name. Its folder of r22's lane run lists, for example,
``u_sova.u_acs.held_greater[10][1]`` only in the RTL and
``u_sova.u_acs.held_greater[0][10]`` only in the netlist. The RTL declares
``held_greater [16][6]``, and the check names its flops by the array's own
words. The flow's generic synthesis first merged the array's 16 write ports
into wider words (a memory of 2 words of 48 bits, 4 of 240 for
``held_candidate``), and its flops took those words' names. The recoded
state machine of the traceback (``phase``) left the rest.

The synthesis script now maps each array as written, right after reading the
RTL (``proc -norom``, ``flatten``, ``memory_collect``, ``memory_map``), and
keeps the RTL's state encoding (``synth -nofsm``). The lane was synthesized
with it, its flops swapped to scan flops by the flow's scan stage, and the
result read as the final netlist by ``signoff run --only rtl`` (a copy of
the lane's configuration with only ``files.synth`` and ``files.odb``
changed):

.. list-table::
   :header-rows: 1

   * - netlist
     - registers that differ
     - unpaired (RTL / netlist)
     - time
   * - r22 final (whole run)
     - 1,542 of 6,767
     - 1,158 / 1,039
     - 38 min
   * - arrays mapped as written
     - 360 of 7,834
     - 19 / 2
     - 6.0 min
   * - and ``-nofsm``
     - 140 of 7,852
     - 6 / 0
     - 4.4 min
   * - and six bits listed in ``[[retimed]]``
     - rtl PASS, 7 of 7 items
     - 0 / 0
     - 7.1 min

The six bits are ones that synthesis removes: ``symbol_count[2]`` and
``block_stop[1]`` are 1 for every pass and block, ``read_floor[0]`` and
``[2]`` equal ``read_floor[3]``, and ``symbol_count[0]`` and
``block_high[0]`` were merged with kept flops; the check says every
difference came through them. They are listed in the lane's configuration
with that reason. The passing run notes that 202 of 24,132 compare points
rest on its random cycles and that ``u_sova.sym_ready``, behind the listed
bits, never changed in them; that is a weak point of the listing.

The lane netlist of the new script has 51,127 cells (10,472.0 um2) against
51,240 before (10,511.8 um2) at the same stage.

Not done: neither level is rebuilt with the new script, so both final
netlists, GDS and every figure of the whole runs still come from the old
one; the rtl check has not been run on the top's new netlist, whose list
of removed bits is not known. Both levels must be rebuilt from synthesis.

Whole run of the r24 top without its ECO
----------------------------------------

Started again at 14:14 at 8 jobs from a checkout of 47d59d4 (``lock`` is
N/A there) with the pending list of 580bca9, beside CI and the lane's
rebuild. By 15:20 these had ended: size, placement, design, structure,
parasitics, corners, equiv, grid, crossings, exceptions, constrained, sdc,
bench, power, coverage, macros, gatesim, lvs, ir, routing and mutants pass;
electrical, slack and clocks are open with the figures of r24 (50 slew pins
at SS, hold -18.4 ps at SS and -23.5 ps at FF, one clock pin 92.7 ps at TT);
rtl is open after 63.5 minutes: 2,106 of 8,847 registers and 85 of 2,484
SRAM inputs differ (r22: 3,481 of 8,390). drc, levels, goals, faults and
record had not ended when this record was committed, so the run has no
verdict.

CI (``.ci/run`` on a clean checkout of d9d4355, empty HOME) passed in
51 minutes beside that run and the lane's rebuild.
