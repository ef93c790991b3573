.. ============================================================================
.. r01_lane_synthesis.rst  First syntheses of the lane and MULTIPLIERS
.. ============================================================================

r01: first syntheses of the lane and the multiplier count
=========================================================

The lane was synthesized at the SS corner with ``flow/synth.tcl`` as soon as
its RTL was complete, to set ``MULTIPLIERS`` and to see how far the lane is
from its planned 26,000 cells.

Figures
-------

The counts below are whole-lane cells of the synthesized netlist, SRAMs
excluded, at each setting that was tried. The generic column is a plain
Yosys mapping (``read_slang``, ``synth -flatten``, ABC at 1,111 ps, RVT) and
serves only as a cross-check.

=====================================  ==============  ==============
Run                                    project flow    generic
=====================================  ==============  ==============
first complete engine, stand-in core   32,458          -
MULTIPLIERS = 8, with the real core    52,773          -
MULTIPLIERS = 8, after area work       51,206          46,139
MULTIPLIERS = 6, after area work       about 47,550    41,704
=====================================  ==============  ==============

The detector core alone is about 22,000 to 26,600 cells, of which the
add-compare-select array is 18,175 (6,300 of it the difference stage with
its registered candidates). Eight complex multipliers take 14,000 to 17,000
cells with this mapping.

Decision
--------

``MULTIPLIERS`` stays at 8. Six multipliers save about 3,700 cells but need
two cycles a pair, so a pass at SF 16 would take about 2,800 cycles against
the budget of 1,736. The lane is about twice its planned size at every
setting, and no function was cut or padded to change that. The plan's
estimate of 26,000 cells a lane does not hold for this architecture. The
sign-off size limit (1.5 times 52,000 cells) is met.

Area work that followed the first runs, each with the lane cases passing:
radix-4 Booth complex multipliers in two register stages, branch metrics for
u = 1 and 3 taken as negatives of those for u = 0 and 2 (32 registered
metrics instead of 64), a scanned best state instead of a tree, and the
regeneration sums held in the multipliers' product registers.
