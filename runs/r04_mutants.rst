.. ============================================================================
.. r04_mutants.rst  Mutation runs of both levels
.. ============================================================================

r04: mutation runs of both levels
=================================

Once both benches passed, the sign-off mutation check was run at each level
(``signoff run signoff/NAME.toml --only mutants -j 4``).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 368 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved
           equivalent, 1 set aside)

The lane's survivors sat where the cases never reached: the correction and
add-back saturations, the a priori clamp at 63, the competitor differences
of the traceback that only a state-dependent field exercises, and the
block-end capture of the best state. The top's survivors were in the held a
priori header, the final-state capture and the correction saturation.

Fix
---

New generated cases, no change to the RTL: lane runs ``extremes``,
``extremes8``, ``coupled`` and ``weak`` (saturated matched filter, add-back
and corrections, a priori values of +-127, +-64 and +-63, strong coupling
between symbols so the traceback depends on the state), lane resets of 1 to
3 cycles inside passes, a top run ``extremes`` with saturated corrections in
every lane, an early a priori packet for a running pass, and a slot whose
chip 735 comes without ``tlast``. The top runs were trimmed at the same
time (one measured workload slot, shorter stalls), about 26% fewer simulated
cycles with one run more.

=========  ========================  ========================
Level      before                    after
=========  ========================  ========================
jd_lane    24 of 30 (80%), control   29 of 30, control 18 of 20
           passed
jd_top     25 of 30 (83%), control   27 of 30, control 18 of 20
           17 of 20
=========  ========================  ========================

Coverage after these runs is 99.5% of lines and 98.6% of branches in the
lane, and 98.9% and 96.6% in the top. The a priori clamp is reached only in
the lane's own runs, since the decoder stand-in returns halved extrinsic
LLRs.

Survivors
---------

The survivors of the last draw are listed with the reason why no short run
shows them. Each stays listed until a test catches it.

========================================  ====================================
Survivor                                  Why no run shows it
========================================  ====================================
lane: bit 0 of a held candidate in the    every branch metric of a step has the
difference stage                          same parity, and D uses bits 8 to 3
lane: reset of one soft-memory read       needs a granted extrinsic read in the
stage                                     cycle that reset begins
lane: block-end compare of the best       needs N - 1 = 9 mod 16, and N is 23,
state at the last step                    46 or 92
top: lane 3 ``job_done`` on its first     the scheduler also waits for every
correction                                correction to be written (the lane
                                          bench catches this kind)
top: idle turn of the residual            a word is released on its last chip,
controller                                so the condition never arises
top: aborted fill in the slot packer      costs only throughput (a residual
                                          half waits longer); no run bounds it
top: lane 1 read stage reset              the lanes' reset lasts 20 cycles, and
                                          the stale valid is cleared by the
                                          next pass
top: a priori header check outside        outside detection every header fails
detection                                 the other tests
========================================  ====================================

The mutation check is now part of CI at both levels.
