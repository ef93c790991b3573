.. ============================================================================
.. r20_tree_fixes_top_eco.rst  Tree fixes, whole-die abstract, lane and top rebuilt
.. ============================================================================

r20: tree fixes, whole-die abstract, both levels rebuilt
========================================================

The build folder of r19 survived. Both levels were built again from their
placement repair, which since r19 gives each tied pin a tie cell of its own.

Changes, each from a report of r19
----------------------------------

- **Abstract over the whole die** (``views.tcl``, commit 13b8da9). The
  routed lane's abstract reached y 0.031 to 72.221 um, since the lane's
  router uses the margin between core and die, while the placed abstract
  that the top was made with covered the core only (0.517 to 71.843 um).
  The top's router put two wires against the lane's own there: the top's
  macros and lvs failures of r19. Every abstract now obstructs the die.
- **Gates move only onto tree nets** (``cts.tcl``). A late clock gate moved
  up the tree could land on another gate's delay buffer. In the top of r19
  one such buffer drove three gates and the delay chains of four more (7
  loads), took 89 ps at FF when routed, and left
  ``u_broadcast.g_join[0]``'s registers 95 ps late: the hold misses of
  -107.6 ps at FF from lanes 0 and 1.
- **Leaf buffers at their loads** (``cts.tcl``). The tree builder puts the
  leaves of a gated clock's H-tree on the tree's tap points. In r19 such
  leaves stood 40 to 65 um from their registers, and their wires gave 80.7
  ps (lane, ``u_sova.u_traceback.competitor_clock``) and 207.8 ps (top,
  ``u_llr_interface.apr_clock``) of clock slew at TT against 60 ps. A leaf
  more than 15 um from the centre of its loads now moves there before
  legalization: 26 leaves in the lane, 111 in the top.
- **Gated branches again after the partition pins** (``cts.tcl``, levels
  with partitions only). The partition pins' chains, the clock nets' repair
  and the port buffers came after the gated branches were balanced, and
  left the top's gates 18 ps early to 52 ps late against their free
  registers (scratch trial of the tree stage on this run's top placement,
  r19's lane views). A last pass sheds delay buffers ahead of late gates,
  moves gates that stay late up the tree, and gives early ones delay
  buffers: -21 to +38 ps on the same scratch database.
- **ECO setup headroom** (``eco.tcl``). The lane's ECO of r19 repaired setup
  to +1.8 ps on its estimates and ended at -16.3 ps once its changed nets
  were routed and extracted; setup is now repaired with 15 ps over the
  level's margin, and hold repair keeps the same headroom.
- **Slew repair after hold repair** (``eco.tcl``): the lane's first ECO of
  this run left 8 pins over the slew limit behind hold cells (below).

Lane
----

Built at 10 threads from its placement repair (``make NUM_THREADS=10
jd_lane-gds jd_lane-views``), with the tree script of commit 360d2cb. The
tree stage was started twice before and stopped within minutes, for the
first two tree fixes above.

.. code-block:: text

   clock tree        26 leaf buffers moved; gates -13.5 to +13.4 ps from the free
                     registers; 3,041 hold buffers; setup +6.1 ps, hold +9.5 ps
                     (placement parasitics); SRAM pins 330.9 to 357.5 ps against a
                     target of 344.4 ps, mean register arrival 372.1 ps (SS)
   repair            349 buffers on 164 nets; setup 0.0 ps, hold -6.7 ps on
                     global-route parasitics
   global route      no overflow; setup -10.3 ps (TNS -46.3), hold -0.3 ps
   detailed route    28,125 violations after round 0, then 6,371, 5,555, 411, 24,
                     5, 5 and 0: none after 8 rounds, 30.8 minutes, 23.3 GB peak
   ECO, routed       setup -24.7 ps (TNS -252.7), hold -1.6 ps
   first ECO         commit f43f734; 760 cells, 1,393 nets; route 0 after 7 rounds, 13 minutes;
                     setup -30.6 ps (TNS -54.2), hold +7.7 ps
   first whole run   SIGNOFF FAIL, 23 passed: clocks passes (its pending row had
                     to go), slack -34.6 ps (cor_ready), electrical 8 pins at SS up
                     to 175.3 ps behind hold cells; the tie-held SRAM pins are gone
   second ECO        commit 07a7cca, same routed database, at 5 threads (make NUM_THREADS=5
                     -o build/jd_lane/cts/jd_lane.odb jd_lane-gds jd_lane-views),
                     with the slew repair after hold repair: 44 slew violations
                     mended after 212 hold buffers; 759 cells, 1,391 nets; route 0
                     after 9 rounds; setup -28.1 ps (TNS -43.7), hold +7.8 ps
   final             insertion at the ports 375.8 ps SS, 197.9 ps FF

The worst path starts at the input ``cor_ready``: the tree stage's hold
repair put a delay cell (``hold27187``, HB4xp67) ahead of the input's whole
fanout, which takes 149.4 ps when routed, and the OR3x1 after it 81.5 ps.
Neither ECO removed it: the ECO's setup repair keeps hold cells. The ECO's
hold repair with setup headroom changed nothing there, since the cell is
the tree stage's.

.. image:: pictures/jd_lane_routed_r20.png
   :width: 100%

Lane whole run
--------------

``signoff run signoff/jd_lane.toml -j 4 --record`` on the final lane of the
second ECO (about 20 minutes):

.. code-block:: text

   SIGNOFF FAIL jd_lane (not signed off): 23 passed; failed: clocks; open: rtl, slack,
   electrical
   FAIL clocks        pass, but the pending row jd_lane:clocks must go (clock slew
                      at TT passes: the leaf fix)
   OPEN slack         setup -33.1 ps at SS, cor_ready to u_cor_port.stored[1],
                      2 of 15,826 endpoints; hold passes (+7.8 ps)
   OPEN electrical    8 pins over 120 ps at SS, up to 159.8 ps
                      (u_cor_port.g_entry[2].word[145]/SI, hold27106/Y): tree-stage
                      hold cells driving long wires; TT and FF pass
   OPEN rtl           1,529 of 6,767 registers, 9 SRAM inputs (as in r19)

With the row for clocks removed, the lane's third run (same database, about
20 minutes) ends:

.. code-block:: text

   SIGNOFF OPEN jd_lane (not signed off): 24 passed; open: rtl, slack, electrical

Own checks on the final lane
----------------------------

.. code-block:: text

   scan shift        PASS, 2 chains, 7,669 shift cycles
   reset X           PASS, 8 control outputs, none unknown after 300 cycles
   layout            utilization 53.0% (floorplan), 65.4% routed; SLVT 13.2%;
                     hold buffers 3.6% (3,253 cells); ECO targets 40 at SS, 2 at FF
                     against 2,078 (pass); register skew 71.9 ps at SS
                     SRAM clock lead 12.7 to 32.5 ps at SS against 15 to 45 ps: FAIL
                     (r19: 25.2 to 39.2 ps)

The SRAM clock pins land within a delay buffer's step of their targets at
the tree stage (the tap SRAM 0 and decision SRAM pins 12.6 and 13.1 ps
late), and one of them ends 2.3 ps short of the lead when routed.

Top
---

Placed again on the lane's new placed views at 4 threads (``make
NUM_THREADS=4 jd_top-place``), then built from its tree stage at 10 threads
on the lane's final views of the first ECO (``make NUM_THREADS=10 -o
build/jd_lane/cts/jd_lane.odb jd_top-gds``, tree script of commit
eb76048). ``-o`` holds the lane's tree database, built with the script of
commit 360d2cb, against the later commit, whose only change, the pass for
levels with partitions, does not run on the lane. The lane's second ECO
replaced its final views while the top was in its repair stage, so the
top's tree, repair and routes were made with the views of the first ECO
(lane insertion 376.2 ps at SS) and its ECO and final stages with those of
the second (375.8 ps). A make without ``-o`` builds the lane again from its
tree and the top from its tree.

.. code-block:: text

   clock tree        111 leaf buffers moved; gated branches 69, 19, 8 gates moved up
                     the tree, 149 delay buffers; after the partition pins 12 delay
                     buffers shed, 40 gates moved, 107 delay buffers added, gates
                     -25.3 to +37.2 ps from their free registers; 3,922 hold
                     buffers; setup +4.6 ps, hold +7.5 ps (placement parasitics)
                     mean register arrival 587.4 ps core_clk, 307.2 ps fe_clk (SS);
                     lane pins 215.6, 204.7, 193.4, 224.6 ps against 211.2 ps
                     (mean less the lane's insertion)
   repair            global route 911 overflow; 1,149 slew violations, 412 resized,
                     1,671 buffers on 909 nets; setup -165.5 ps, hold -123.2 ps
   global route      952 overflow; setup -162.5 ps (TNS -6,439.7), hold -114.6 ps
   detailed route    19,716 violations after round 0, then 3,494, 2,960, 370, 256,
                     187, 103 ... 2 from round 15 to 36, 1, 0: none after 39 rounds,
                     44.5 minutes, 37.9 GB peak
   ECO, routed       setup -178.1 ps (TNS -12,255.8), hold -118.8 ps
   ECO               1,053 slew violations (898 buffers), 292 setup and 1,901 hold
                     endpoints (2,279 hold buffers), 197 slew violations after hold
                     repair; 3,571 cells new, resized or moved, 6,778 nets changed;
                     route 21,074 violations after round 0, 1,290 after round 1,
                     21,976 after round 2, 12,212 at 60% of round 3 after 46
                     minutes: stopped as not converging
   final             from the routed database without the ECO (make NUM_THREADS=10
                     ECO_jd_top=0 with -o on the lane's tree database and on the
                     top's tree, repair, global-route and route databases, whose
                     stamps the lane's second views had changed): setup -178.1 ps
                     (TNS -12,255.8), hold -118.8 ps on the stage's extraction;
                     insertion 603.5 ps SS, 318.1 ps FF (core_clk)

A first attempt at that final make, without the ``-o`` on the top's stage
databases, began the top's tree stage again and was stopped within a
minute; it overwrote the tree stage's log, so the tree figures above are
those read from the log before.

The ECO's repairs on extracted parasitics are fast at the top: a scratch
run of them alone (``eco.tcl`` up to the legalization, 4 threads) on the
routed top of r19 took 2 minutes and ended at +15.7 ps setup and +11.0 ps
hold on its estimates, where the repair stage's slew repair on global-route
parasitics takes some 50 minutes. What the top's ECO stage lacks is a route
that converges for some 6,800 changed nets.

.. image:: pictures/jd_top_routed_r20.png
   :width: 100%

Top sign-off groups
-------------------

The top's rebuild ended too late in the session for a whole run (about 30
minutes). The groups that were open or failing in r19's whole run, save
rtl and levels, ran on the final top:
``signoff run signoff/jd_top.toml --only slack,electrical,clocks,macros,lvs,routing -j 8
--out build/signoff/jd_top_r20``.

.. code-block:: text

   macros            pass, but the pending row jd_top:macros must go: the lane's
                     abstract now matches the sign-off's view of the final lane
   lvs               pass, but the pending row jd_top:lvs must go: the two shorts
                     of r19 in the lanes' margins are gone
   slack             setup -130.4 ps at SS (250 endpoints, u_config_parser.word to
                     the configuration gates' enables; r19 -172.1 ps); hold -118.8 ps
                     SS, -95.2 ps TT, -85.8 ps FF (749 to 1,265 endpoints; r19 -147.0
                     and -107.6 ps)
   electrical        259 pins over 120 ps at SS, 126 at TT, 92 at FF, up to 481.2 ps
                     (place22549/A); r19: 349 at SS up to 1,485 ps behind one tie cell
   clocks            slew 110.8 ps at TT on 33 of 8,283 clock pins (r19: 207.8 ps on
                     72); port skew 99.8 ps at SS against 55.6 ps, 129 of 210 port
                     registers over (u_config_parser.word[11] at 638.2 ps, mean
                     538.3 ps), which r19 did not fail
   routing           pass, 6 of 6 items (867 s)

   SIGNOFF FAIL jd_top (not signed off): 1 passed; failed: macros, lvs (their
   pending rows only); open: slack, clocks, electrical; the rest not run

Both rows were removed from ``signoff/pending``.

Own checks on the final top
---------------------------

.. code-block:: text

   scan shift        PASS, 12 chains, 7,669 shift cycles
   reset X           PASS, 5 control outputs, none unknown after 400 cycles
   layout            utilization 15.0% routed; aspect 1.500; widest lane channel
                     10.78 um; keep-out empty; SLVT 16.8%; hold buffers 4.7% (4,821
                     cells); ECO targets 1,856 at SS, 1,644 at FF against 2,739: pass
                     core_clk registers 155.7 to 656.9 ps at SS, mean 538.1 ps
                     SRAM clock lead 1.3 to 60.7 ps at SS against 15 to 45 ps: FAIL
                     lane boundary skew 138.4 ps (SS), 97.1 ps (FF) against 20 ps: FAIL
                     (worst u_config_parser.lane_sig_data[16] against u_lane2)
   flat timing       (make flat-timing FLAT_FROM=checks; both netlists, every lane copy)
                     func SS: setup -143.2 ps (955 endpoints), hold -118.8 ps (551),
                              boundary pairs 139.2 ps apart
                     func FF: setup +175.1 ps, hold -85.8 ps (790), boundary 96.9 ps
                     shift SS: setup +460.3 ps, hold -0.3 ps (1 endpoint)
                     shift FF: setup +714.6 ps, hold -19.3 ps (30 endpoints)
                     FAIL in both modes (r19: func SS setup -172.1, hold -87.0;
                     shift FF hold -49.0 ps)

Assessment
----------

The tree fixes did what their reports asked at the lane: its clock slew
passes, and its hold passes at every corner. At the top they cut the clock
slew and the setup and hold misses, but the port registers and the lane
boundary pairs spread further: the gated branches are balanced on placement
estimates, and the gates that move up the tree hang on the port net's
repeaters, whose routed delays exceed the estimates. Next, from these
reports: balance the gated branches on extracted parasitics in the ECO
stage, give the gates their own trunk rather than the port net's repeaters,
route the top's ECO in smaller rounds (the hold buffers alone, then the
rest), and keep the tree stage's hold repair off the lane's inputs, whose
hold the ECO mends with setup headroom.
