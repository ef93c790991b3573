.. ============================================================================
.. r07_lane_clock_tree.rst  Lane clock tree, SRAM clock pins and repair
.. ============================================================================

r07: lane clock tree
====================

The clock tree stage (``make jd_lane-cts``, 8 threads) builds the register
tree with the SRAM clock pins taken off, hangs each SRAM clock pin on the
tree about 30 ps ahead of the mean register arrival, and repairs slew,
setup and hold with the ECO's headroom (slew to 90 ps, hold 11 ps over the
uncertainty). Figures are at SS with placement parasitics.

Attempt 1: EST-0104
-------------------

.. code-block:: text

   [INFO RSZ-0058] Using max wire length 151um.
   [ERROR EST-0104] inconsistent parasitics state

The SRAM clock pins were joined to tree nets through the database, after
which ``repair_clock_nets`` found the parasitics stale. The tree's own nets
are now repaired right after the tree is built, and parasitics are
estimated again after the pins are hung.

Attempt 2: turned SRAMs
-----------------------

The tree met setup at -3.1 ps and hold at +8.8 ps with 5,042 hold buffers
(5.4% of area). The mean register arrival was 426 ps, and the SRAM clock
pins arrived 378 to 396 ps against a target of 391 ps. The registers
behind each clock gate arrived 386 to 471 ps on average, against 465 ps
for the ungated registers, so the tree builder left the gated branches up
to 80 ps early. Routing then stopped in pin access (r06).

Attempt 3: upright SRAMs, gated branches delayed
-------------------------------------------------

Each clock gate whose registers arrive more than 8 ps ahead of the ungated
registers now gets delay buffers ahead of its clock pin (12 buffers of
27.8 ps). The SRAM pins were first chosen by a cost of one picosecond a
micron of wire, which put the decision SRAM 86 ps early on a distant net,
and then by a fifth of that, which put all four 3 to 69 ps late.

============================  ===========  ===========  ===========
Figure                        attempt 2    attempt 3a   attempt 3b
============================  ===========  ===========  ===========
mean register arrival (ps)    426          418          425
SRAM clock pins (ps)          378 to 396   304 to 390   428 to 466
worst setup slack (ps)        -3.1         -4.8         -24.1
worst hold slack (ps)         +8.8         +7.3         +3.2
hold buffers                  5,042        3,479        2,505
============================  ===========  ===========  ===========

The worst setup paths in 3b enter at ``res_data`` and end at the port
register ``u_res_port.out_data``. The input budget counts from the mean
clock arrival, so a 420 ps tree with 5% derates costs the port paths about
40 ps, early on setup and late on hold. Hold repair then put five buffers
(about 270 ps at SS) on each such input where about three were needed,
and the path misses setup by up to 24 ps.

Left open
---------

The routed lane carries attempt 3b. The SRAM clock pins end up late
rather than 30 ps early, and the port paths miss setup, so the next tree
should measure each candidate net's arrival at the pin before it is
chosen, and hold repair on port inputs needs a bound. The ECO stage
repairs setup on extracted parasitics after routing (r08).
