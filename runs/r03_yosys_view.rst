.. ============================================================================
.. r03_yosys_view.rst  Lane bench on the RTL as Yosys reads it
.. ============================================================================

r03: lane bench on the RTL as Yosys reads it
============================================

The first mutation run of the lane stopped before drawing a mutant, because
the bench failed on the unmutated RTL in the form that Yosys gives it.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 63 s
           error run: with no mutant on, run test=sf16 of jd_lane_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL: extrinsic word 0 of
           pass 0: got 000000000000002a last 0, expected 1b1fe5d3d71cd72a

Cause
-----

Swapping one module at a time for its Yosys reading isolated the mapper. Its
extrinsic, soft and change words were written through part-selects at a
variable offset (``extrinsic[16*slot + 8 +: 8] <= ...``). A four-line module
reproduces it: Yosys writes such a store as a part-select of a shifted
vector at a negative offset, which Verilator reads as zero, so only slot 0 of
the word survives. The same module with the slot decoded by a loop over
constant offsets reads the same in both tools.

Fix
---

The mapper builds each slot of its words under a generate loop with a
constant offset. The remaining variable part-selects in the RTL are reads or
stores inside loops whose index is constant after unrolling.

===============================  ==============  ===============
Check                            before          after
===============================  ==============  ===============
lane sf16 on the Yosys reading   BENCH FAIL      BENCH PASS
lane mutants                     not drawn       24 of 30 caught
===============================  ==============  ===============

Not checked: whether the synthesized netlist itself was affected. The gate
simulation of the sign-off run will show it once the lane is routed.
