.. ============================================================================
.. r18_clean_rebuild.rst  Lane rebuilt from synthesis with its pin and port fixes
.. ============================================================================

r18: lane rebuilt from synthesis, top crossings, top tree on trial
==================================================================

The build folder of r17 was lost with its machine, so every result here
was built again from committed files, starting at synthesis. The lane was
built at 12 threads through placement and at 10 threads from its tree on
(``make NUM_THREADS=12 jd_lane-place``, then ``make ECO=0 NUM_THREADS=10
jd_lane-gds jd_lane-views``), and the top through placement at 4 threads
(``make NUM_THREADS=4 jd_top-place``), all at commit 0415e03.

A first attempt ran a lane make and a top make side by side from an empty
folder: both makes found the lane's placement stages stale and ran them at
the same time. Those results were deleted and the lane's placement was
built again by one make. Two makes are started side by side only once the
prerequisites they share are built.

Changes of commit 0415e03
-------------------------

- **Pins off the supply straps' tracks.** The lane's M6 straps end on its
  east and west edges as supply pins, and r17's routing and lvs failures
  were signal pins on their tracks. ``place_global.tcl`` now gives
  ``place_pins`` an ``-exclude`` interval for each strap that ends on the
  die edge, widened by 0.2 um: 56 intervals on the lane. A scratch check on
  the placed lane found none of its 575 pins within 64 nm of a strap's
  track.
- **Flop names.** Synthesis splits the nets and names each flop after the
  bit it drives before mapping (``splitnets``, ``rename -wire``): 7,653 of
  the lane's 7,654 flops now carry their RTL register's name, for
  sign-off's rtl check, which left 1,532 final registers unmatched in r17.
  The lane has 51,388 cells (51,236 before).
- **Input buffers.** ``buffer_ports -inputs`` before the placement repair
  (273 buffers on the lane, 4 on the top), for r15's five lane inputs that
  met logic directly.
- **Scan-out buffers at their ports**, so that the wire from a chain's
  last flop is an inner net that repair buffers (r15: ``scan_out[1]`` at
  410 ps).
- **A buffer at each clock port**, so that the port drives one short net
  (r15: the lane's clock root input at 225 ps). Every sink gains the same
  delay.
- **Abstracts** obstruct M1 to M6 and all six threshold implant layers at
  every stage, so that the placed lane's abstract that the top is made with
  lists the same layers as the final one (r17's macros failure).

Lane
----

.. code-block:: text

   synthesis         51,388 cells, 10,511.8 um2
   placement         12,197 um2 design (69%), worst setup +2.8 ps (SS, ideal clocks);
                     7,129 buffers on 2,468 nets for 2,490 slew violations
   clock tree        mean register arrival 400.6 ps (SS); SRAM clock pins 11.2 to
                     32.7 ps ahead of it (targets 27.5 ps); 435 hold buffers
                     (3,493 endpoints); setup +4.8 ps, hold +8.7 ps (placement)
                     insertion at the ports 384.1 ps SS, 201.5 ps FF
   repair            global route without overflow: setup -30.4, hold -27.4 ps;
                     1,000 buffers on 359 nets; setup +0.8 ps after repair
   global route      no overflow; setup -195.1 ps, hold -49.2 ps

The route of the repaired placement loses 196 ps on the lane's ``apr_data``
inputs. On ``apr_data[61]`` the hold cell (``HB4xp67``) stands at the pin,
but the input buffer that follows it was legalized 19 um south of the pin,
and the buffer drives a long wire to the port register: 313.9 ps in the
hold cell and 165.5 ps in the buffer. Input pins, their buffers, their hold
cells and the port registers crowd the east face.

Picture of the lane after its tree stage: ``pictures/jd_lane_tree_r18.png``
(east pin face on the right).

Detailed route (10 threads, from 17:05): 33,926 violations after round 0,
11,075 after round 1, 182 after round 14, 17 after round 30 and 8 after
round 43, three hours in. The rest are M3 shorts and spacing faults
against the supply via stacks at x = 233.1, 238.5 and 243.9 um, y = 17 to
35 um, within 17 um of the east face. Round 44 was still at 90% with 5
violations after 45 minutes, and the route was stopped: the stage saves
nothing before its last round, so this lane has no routed database, no
GDS and no views, and neither level's whole run could be made.

Changes for the next run (commit c113db4), each from this run's reports:

- The lane's detailed route stops after 40 rounds
  (``route_end_iteration``), leaving what remains to the ECO.
- A band of 50% density, 16 um wide, in front of the lane's east face
  during global placement (``face_band``), as the top has in front of the
  lanes' faces. It keeps other logic back from the pins, their buffers,
  hold cells and port registers.

Top
---

Placement (4 threads): 49,524 repair buffers on 6,350 nets, worst setup
-4.8 ps (SS, ideal clocks) on the front-end FIFO's word into the core
clock's ``u_receiver.chip[4]``.

Crossings
---------

With ``[[crossing]]`` entries for both resets (``reset`` in func, ``other``
in shift, where ``test_mode`` holds the synchronized resets inactive), the
front-end FIFO's Gray pointers, its words (``qualified``) and the scan
inputs into the lanes (func), the crossings check passes 7 of 7 items on
the placed top's netlist (1,256 crossings). That run used a scratch copy
of the top's configuration that points at the placed database and the
placed lane's views; the final netlist is judged by the next whole run.
The first such run found 10 crossings without an entry: synthesis had
merged each Gray pointer's top bit with the binary pointer's equal top
bit, and the scan inputs go straight into the lanes' chains.

Top tree on trial
-----------------

To see the top's tree before the lane was routed, the top's tree stage
ran in a scratch folder on the placed top with the lane's clock-tree views
and insertion (384.1 ps), at 4 threads. It is not a flow result:

.. code-block:: text

   core_clk mean register arrival 506.4 ps, fe_clk 304.2 ps (SS)
   gated branches: 72 gates moved up the tree, 60 buffers; gates -9.0 to +18.0 ps
   lane clock pins: +84.4, +68.0, +31.5, -12.7 ps from their targets
   residual SRAM pins: -9.2 to +101.6 ps from their targets
   setup +1.9 ps, hold +6.2 ps on placement parasitics

The lane pins land late because the tree net chosen for each pin is judged
by its own arrival, without the long wire to the lane's clock pin, which
the clock-net repair then buffers. A second trial added a pass that sheds
a late pin's delay buffers, moves it to a tree net earlier by its lateness
and repairs the wires again (scratch copy of the tree script, not
committed). After three rounds the lane pins stood at +81.5, +65.1, +28.5
and +12.3 ps, and the SRAM pins at -8.4 to +39.7 ps: no better for lanes 0
to 2, whose pins lie some 300 um from the clock port, so the wire alone
takes more than the lead leaves. A third trial with a larger allowance for
a pin's own branch (``root_branch`` 150 ps), meant to put root delay into
the register tree, inserted no root delay buffer: at that point of the
stage the lanes' targets read about 200 ps, since the clock port's buffer
comes later and the port's own driver still drives the long net.

A fourth trial at 300 ps found a fault in the tree stage: the root delay
chain looked each new buffer up by the name it had asked for, but
``insert_buffer`` appends a number to it, so the chain broke after its
first buffer (``STA-0363``, ``RSZ-3015``). The stage now finds the buffer
through the loads' new driver (``buffer_input``); the lane and the top's
committed settings never needed the chain, so no earlier result used it.
With the fix and 300 ps (8 threads, scratch, not committed as a setting):

.. code-block:: text

   root delay of core_clk: 6 buffers
   core_clk mean register arrival 780.5 ps (506.4 in the first trial)
   lane clock pins: -101.9, -22.2, -0.7, +26.2 ps from their targets
   residual SRAM pins: -6.1 to +89.9 ps from their targets
   setup -4.1 ps, hold +6.2 ps on placement parasitics; 1,919 hold buffers

Lanes 1 to 3 come closer, lane 0 lands 102 ps early, and every register's
insertion grows by 274 ps, so the setting was not adopted. Placing each
lane pin by its measured arrival, with delay buffers for early pins and a
tap nearer the lanes for late ones, remains to be done.

Lane with the face band, to global route
-----------------------------------------

``make NUM_THREADS=6 jd_lane-route-global`` at commit c113db4 (floorplan
to global route again, with the band and the same netlist):

.. code-block:: text

                      r18 without band          with band (6 threads)
   placement          +2.8 ps, 7,129 buffers     +5.4 ps, 7,442 buffers
   clock tree         mean register 400.6 ps     mean register 372.1 ps
                      SRAM leads 11.2 to 32.7    SRAM leads 23.5 to 40.6 ps (15 to 45 asked)
                      setup +4.8, hold +8.7      setup +15.3, hold +9.1; 2,990 hold buffers
   repair stage       setup -30.4, hold -27.4    setup -17.3, hold -4.1 before repair;
                      1,000 buffers              375 buffers; setup +0.8 after
   global route       0 overflow                 0 overflow
                      setup -195.1, hold -49.2   setup -8.2 ps (TNS -33.0), hold +0.6 ps

The apr_data inputs no longer lead the list: the worst path is the ACS
loop (``u_sova.u_bmu.metric_u2[210]`` to ``u_sova.u_acs.metric[1][20]``).
All four SRAM clock pins now lie within the 15 to 45 ps lead. Picture:
``pictures/jd_lane_tree_band_r18.png``. Detailed route was not started,
since it takes more than the two hours that were left; the global-route
database is the next run's start if its build folder survives.

What was not run
----------------

No level reached detailed route's end, so there is no GDS, no whole
sign-off run, no scan shift or reset simulation of a final netlist, no
routed-layout check and no flat timing in this run. The continuous
integration test ran on a clean checkout of 0415e03 with an empty home
folder and passed in about 26 minutes.
