.. ============================================================================
.. design_review.rst  Review findings and their coverage
.. ============================================================================

===================================
duchesne-jd joint detector: review
===================================

1. Findings
===========

The plan was reviewed by working concrete cases through it. Each finding
below gives the failing case, its severity, the fix that the specification
now carries, and the test or run that covers it. A row whose coverage is
still missing says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One SF 4 user among 12 SF 16 users holds every lane for its longer
       pass, so the slot takes about 16,200 cycles an iteration against
       13,900.
     - serious
     - The target stays at 16 users at SF 16. The mixed slot is measured
       and its carrier-sector count is stated (plan section 8).
     - bench run ``mixed`` (``FIGURE mixed_slot_cycles``)
   * - R2
     - An SF 4 user has four code phases and needs 76 signature words, an
       SF 8 user 46, against 32 in the first plan.
     - serious
     - Footprints of 80, 48 and 32 words with the correlation words, phase
       from the symbol index, at most 128 words a lane and buffer.
     - bench run ``sf4_sf8``, lane runs ``sf4`` and ``sf8``
   * - R3
     - One metric difference a state cannot give both bits their own
       reliability (candidates 100, 102, 105, 107 give bit 1 a reliability
       of 2 instead of 5).
     - serious
     - Two 6-bit differences a state, each against the best competitor that
       differs in that bit, and a block traceback over 64 steps.
     - model test of the directed case, lane run ``sf4`` (92 steps)
   * - R4
     - Twelve multipliers cannot be fed from two signature reads a cycle.
     - serious
     - ``MULTIPLIERS`` takes 6 to 8, with two cycles a pair below 8.
     - trial synthesis at each setting (``runs/``)
   * - R5
     - The platform models of fakeram_256x128 and fakeram_256x64 OR a write
       into the old word, and fakeram7_64x256 has no model, so a residual
       written back as 2 over 5 would read 7.
     - serious
     - Own overwrite models in ``rtl/models/``, named to sign-off.
     - ``tests/sram`` write-over-write test of each wrapper
   * - R6
     - The engine reads both signature SRAMs in every active cycle, so
       signature writes had no slot and the lane port had no ready.
     - minor
     - Writes use cycles without engine reads, and ``sig_`` has a ready.
     - bench run ``workload`` (next slot's configuration during detection)
   * - R7
     - A reset of one domain alone left the FIFO pointers apart or kept
       ``chip_tready`` high while the core was in reset.
     - serious
     - Each reset clears both FIFO sides, ``chip_tready`` stays low until
       both are out of reset, and the receiver drops beats until a new
       slot starts.
     - bench runs ``fe_reset`` and ``core_reset``
   * - R8
     - A pass with fewer than four users waited for four corrections.
     - serious
     - Pass commands mark lanes idle, and fork and join leave them out. A
       slot with no users ends when paired.
     - bench run ``user_counts`` (13, 1 and 0 users)
   * - R9
     - A stalled decoder lost extrinsic LLRs, and a priori LLRs could be
       read while being written.
     - serious
     - Readys on ``ext_`` and ``apr_``, and a pass starts only with its
       extrinsic range free and its a priori LLRs in.
     - bench run ``llr_flow``
   * - R10
     - A reset in mid-packet made the parser take a data word as a header.
     - serious
     - A header follows reset and each ``last``, bad packets are dropped
       through ``last``, and the LLR ports reset with ``core_rst_n``.
     - bench runs ``core_reset`` and ``packets``, the latter with four
       bad packets that have no users or length 0 (the good packet with
       no users is in ``user_counts``)
   * - R11
     - Lane flops clocked 85 ps after the top's miss hold on 1,200
       boundary bits.
     - serious
     - The top's tree is balanced to the routed lanes' insertion delay,
       with SRAM clock pins about 30 ps early.
     - not yet covered: flat timing and the hold-buffer share need the
       routed top; the top's tree, which hangs each lane's clock pin at
       the lane's insertion ahead of the top's boundary registers, has
       been built only on the lane's clock-tree views (runs/r11: lane pins
       3 to 41 ps after their targets), since the lane is not yet routed
   * - R12
     - Base repair to 120 ps leaves too many nets over the ECO revision's
       90 ps.
     - serious
     - The base revision (5 ps hold uncertainty, 120 ps signal slew) is
       repaired to 90 ps slew and 11 ps hold over the uncertainty. The ECO
       revision (10 ps, 90 ps) repairs slew aiming at 90 ps.
     - base repair at 90 ps in the placement, clock-tree and global-route
       stages and at 11 ps in the clock-tree stage; the ECO revision's
       sign-off against 10 ps and 90 ps is not yet run
   * - R13
     - A packed fill word of 960 bits would cross the middle channel.
     - serious
     - Packing in the hub, so the channel carries the 128-bit beat.
     - not yet covered: a three-round scratch global route of the top
       (runs/r11) left 13 to 320 overflow in each 40 um square along the
       lane column, against up to 13,304 at the lanes' east faces; the top
       has not been routed clean
   * - R14
     - The top's own area had no power grid.
     - minor
     - Rails and M5 and M6 straps in the top's area, bump feed points, IR
       share of 2.5% and 0.5%.
     - IR drop of each level in its sign-off run (not yet run)
   * - R15
     - After a front-end reset or at power-up, the next complete slot was
       detected with the signatures of the lost slot, and every later slot
       one configuration late.
     - serious
     - Slot number on ``chip_tuser`` and in the configuration header,
       pairing by number with a discard only when the partner can no longer
       come (plan section 6.4), and a start-of-slot flag so the receiver
       resumes at the next slot.
     - bench runs ``fe_reset`` and ``pairing``
   * - R16
     - Signature base words chosen by the sender clash when the scheduler
       deals users to lanes in another order.
     - serious
     - The base word left the packet. The configuration parser places each
       user and allocates its base word and soft base.
     - bench run ``user_counts`` and ``mixed``, model placement test
   * - R17
     - A reset synchronizer cleared asynchronously drove synchronous
       resets, so assertion reached running logic at an arbitrary time.
     - serious
     - Each synchronizer is followed by two ordinary flops, and every
       synchronous reset and ready gate comes from the last.
     - bench runs ``fe_reset`` and ``core_reset``, lane run ``resets``;
       the crossings check of the final netlist is not yet run
   * - R18
     - A dropped a priori packet stopped every lane forever.
     - serious
     - The wait ends after 16,384 cycles, the pass runs with zero a priori
       LLRs for that user and the extrinsic header flags it. Slot and
       iteration in the packet header reject late packets.
     - bench run ``packets`` (fault code 1)
   * - R19
     - The top's IR analysis carried no current for the four lanes.
     - serious
     - Each lane draws the power of its own sign-off run at the top, the
       tool's default for a hardened block.
     - IR drop of jd_top in its sign-off run (not yet run, since the top
       is not routed)
   * - R20
     - With four SF 4 users, a pass gives 704 extrinsic LLRs, which no top
       memory could hold.
     - serious
     - Each lane holds its pass's extrinsic LLRs in a range of its
       soft-symbol SRAM and takes no pass until they are sent.
     - bench run ``llr_flow`` (four SF 4 users with a stalled decoder)
