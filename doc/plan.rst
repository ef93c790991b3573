.. ============================================================================
.. plan.rst  duchesne-jd specification and implementation plan
.. ============================================================================

==========================================
duchesne-jd joint detector: specification
==========================================

1. Design
=========

duchesne-jd is the iterative multi-user joint detector of a TD-SCDMA
base-station baseband chip. It detects QPSK users at spreading factors (SF)
4, 8 and 16 from eight receive antennas, exchanges LLRs with the turbo
decoder between iterations, and serves 36 carrier-sectors at three
iterations. It is built on ASAP7 and runs at 900 MHz at the SS corner
(0.63 V, 100 C).

The design has two levels. ``jd_lane`` is one detector lane, hardened once
and placed four times (``u_lane0`` to ``u_lane3``). ``jd_top`` holds the
lanes, the eight residual SRAMs, the stream interfaces and the scheduler.
The planned sizes are 26,000 cells a lane and 16,000 cells for the top's own
logic, so about 120,000 cells and 24 SRAMs in all.

The detector is a parallel interference canceller with a soft-output
sequence detector for each user. The residual memory holds the received
chips less the soft chips of every user detected so far. For each user in
turn, a lane correlates the residual with the user's signatures, adds back
the user's own soft symbols, runs a 16-state soft-output Viterbi detector
over the user's symbols, maps the new LLRs to soft symbols, and returns the
change in the user's soft chips so that the top can correct the residual.

2. Data flow
============

2.1 Slots and fields
--------------------

A slot of one carrier-sector arrives on ``chip_`` as 736 beats. Each beat is
one chip of eight antennas, 8+8 bits each. A slot holds two data fields of
368 chips. Field 0 is chips 0 to 367 and field 1 is chips 368 to 735. A
field carries 368/SF symbols of each user, so 23 at SF 16, 46 at SF 8 and
92 at SF 4.

The configuration of the slot arrives on ``sig_`` as one packet. It gives
the slot number, the user count (0 to 16), the iteration count (1 to 3) and,
for each user, its spreading factor, its metric shift, its signature
correlations and its signatures. The slot number also travels with the
chips (``chip_tuser``), and a slot is detected only with the configuration
of the same number (section 6.4).

2.2 Passes
----------

Users are assigned to lanes when the configuration arrives (section 5.2).
Each lane holds up to four users, and the user at position g of a lane
belongs to group g. The lanes work in lockstep passes. In a pass, each lane
with a user in the current group detects one field of that user, and every
other lane is idle. A slot is detected in the following order:

.. code-block:: text

   for iteration = 1 .. iterations
     for group = 0 .. groups - 1
       for field = 0, 1
         pass (iteration, group, field)

A pass has four steps.

1. Correlate. The top broadcasts the field's residual chips in chip order,
   160 bits a beat, to the active lanes. Each lane correlates each chip
   with the signature of every symbol that the chip falls in, and forms the
   matched-filter output of each symbol, with the user's own soft symbols
   added back.
2. Detect. The branch-metric unit forms 64 metrics a symbol. The
   add-compare-select array takes one trellis step a symbol. The traceback
   gives a hard decision and two reliabilities a symbol.
3. Regenerate. The mapper turns the a posteriori LLRs into new soft
   symbols. The chip engine computes the change in the user's soft chips
   and returns it as a 160-bit correction a chip, in chip order.
4. Cancel. The top joins the corrections of the active lanes for each chip,
   adds them up and subtracts the sum from the stored residual by a
   read-modify-write.

Passes do not overlap. A pass starts only when the previous pass has
written all its corrections, so every broadcast sees the residual that all
earlier passes left.

2.3 LLR exchange
----------------

Each active lane sends the extrinsic LLRs of its pass to the turbo decoder
as one packet on ``llr_out_``. The decoder returns a priori LLRs for the
same user and field on ``llr_in_`` for the next iteration. A pass of
iteration 2 or 3 starts when the a priori LLRs of every active user for
that field and iteration have arrived, or when the wait has lasted 16,384
cycles. The wait is counted from the first cycle in which every other
start condition holds. In the second case the missing users run with zero a priori LLRs
and the flag ``apriori_missing`` is set in their extrinsic packet header.
A pass also starts only when every lane has sent the extrinsic packet of
its previous pass, since each lane holds the extrinsic LLRs of one pass
(section 4.3).

With 16 users at SF 16, the field-0 pass of a user's next iteration starts
six passes after the field-1 pass of its current one, so about 8,000 cycles
of decoder latency are hidden. With fewer users the scheduler waits for the
decoder.

3. Algorithm and number formats
===============================

Every rule in this section is bit-exact. The reference model
(``model/jd_model.py``) implements it and the RTL must match it.

3.1 Notation
------------

Q is the spreading factor, N = 368/Q the symbols in a field, P = 16/Q the
code phases and L = Q + 15 the chips of a signature. Symbol k (0 to N-1) of
a field has code phase p(k) = k mod P and starts at chip kQ of the field.
x >>> n is an arithmetic shift right (floor division by 2^n). sat_n(x)
clamps x to the n-bit two's-complement range. Complex values are held as
separate real (I) and imaginary (Q) integers.

A QPSK symbol is an index s = b0 + 2 b1 with bits b0 (I) and b1 (Q). Its
value is x_s = (1 - 2 b0) + j (1 - 2 b1), so bit value 0 maps to +1.

3.2 Stored values
-----------------

The stored values and their formats are listed in the following table.

=====================  ===========================  =============================
Value                  Format                       Source
=====================  ===========================  =============================
residual r[a][c]       10+10 bit signed             chip sample, sign-extended
signature h_p[a][j]    8+8 bit signed               configuration packet
correlations R0_p      9 bit signed, real           configuration packet
correlations R1_p      9+9 bit signed               configuration packet
correlations R2_p      9+9 bit signed               configuration packet
metric shift S         4 bit unsigned               configuration packet
soft symbol x^_k       6+6 bit signed, 32 = 1.0     mapper
soft change d_k        7+7 bit signed               mapper
a priori LLR La_k[b]   8 bit signed                 ``llr_in_``
extrinsic LLR Le_k[b]  8 bit signed                 traceback
=====================  ===========================  =============================

R1_p is the correlation of the signature of a phase-p symbol with that of
the symbol before it (Σ_a Σ_j conj(h_p[a][j]) h_{p-1}[a][j+Q]), scaled to
metric units by the sender, and R2_p likewise with the symbol two before.
R0_p is the energy of the phase-p signature in metric units. The detector
takes them as given. A positive LLR favours bit value 0.

3.3 Matched filter
------------------

For each symbol k of the field, with p = p(k), the chip engine accumulates
over the antennas a = 0 to 7 and the chips j = 0 to L-1 with kQ + j < 368:

.. code-block:: text

   mI = Σ hI_p[a][j] rI[a][kQ+j] + hQ_p[a][j] rQ[a][kQ+j]
   mQ = Σ hI_p[a][j] rQ[a][kQ+j] - hQ_p[a][j] rI[a][kQ+j]

The sums are exact (27 bits are enough). The residual is the one broadcast
in this pass. Chips of a signature that fall past chip 367 are left out, in
the matched filter and in regeneration alike. The own soft symbols are then added back:

.. code-block:: text

   z  = sat_11(m >>> S)                               (each component)
   a  = R0_p x^_k + R1_p x^_{k-1} + R2_p x^_{k-2}
        + conj(R1_{p(k+1)}) x^_{k+1} + conj(R2_{p(k+2)}) x^_{k+2}
   y  = sat_11(z + (a >>> 5))                         (each component)

The products in a are exact complex products. x^ of a symbol outside 0 to
N-1 is 0, and every x^ is 0 in iteration 1. R0_p is real, so its product
is (R0 x^I, R0 x^Q).

3.4 Branch metrics
------------------

The trellis state after step k is sigma = 4 s_k + s_{k-1}. For step k the
branch from state (v, w) = 4 v + w with input symbol u has the metric

.. code-block:: text

   w  = y_k - R1_p x_v - R2_p x_w          (complex, exact)
   BM = xI_u wI + xQ_u wQ + 4 (β0(u) A0 + β1(u) A1)

where β_b(u) = +1 if bit b of u is 0 and -1 otherwise, and A_b =
sat_7(La_k[b]), clamped to -63 to +63. The R1 term is left out at k = 0 and
the R2 term at k = 0 and k = 1. A_b is 0 in iteration 1 and for a user that
runs with ``apriori_missing``. BM fits in 14 bits signed.

3.5 Add-compare-select
----------------------

Path metrics are 16-bit values modulo 2^16. Before step 0 every state has
metric 0. A comparison a > b means that (a - b) mod 2^16 lies in 1 to
32767. At step k the new state (u, v) = 4 u + v has the four candidates

.. code-block:: text

   C(w) = PM[4 v + w] + BM(u, 4 v + w)   mod 2^16,   w = 0 .. 3

and takes the largest, the smallest w winning a tie. The decision
d_k(4u + v) is the winning w. For each bit b, the difference

.. code-block:: text

   D_b = min(63, ((C(w*) - max{C(w) : bit b of w differs from w*}) mod 2^16) >>> 3)

is stored beside the decision. The path metric spread stays below 2^15,
since BM spans less than 2^14 and every state is reached in two steps.

The best state after step k is found by scanning sigma = 0 to 15 and
keeping the first state whose metric is greater than all before it.

3.6 Soft-output traceback
-------------------------

The traceback works in blocks of B = 16 symbols, with decision depth
D = 16 and update length U = 8. Block n covers the positions lo = 16 n to
hi = min(N, 16 n + 16) - 1. It starts after step e = min(N-1,
hi + 2 + U + D) from the best state after step e, and works back to step
max(lo + 2, 2). A block is computed on its own, so its result depends only
on the decisions, differences and best state that it reads.

Going back from the state sigma_m at step m, the state before is
sigma_{m-1} = 4 (sigma_m mod 4) + d_m(sigma_m), and the symbol decided at
position m - 2 is s_{m-2} = d_m(sigma_m). Symbols e and e-1 are read from
sigma_e itself.

Every reliability starts at 63. Each step m with m <= hi + 2 + U is a merge
that starts two competitors, one a bit b. Competitor b starts at step m - 1
in state 4 (sigma_m mod 4) + (s_{m-2} XOR (1 << b)) with the difference
δ_b = D_b stored for sigma_m at step m. At position m - 2 it updates the
reliability of bit b to min(L[m-2][b], δ_b). It then follows its own
decisions back for U - 1 more steps (positions m - 3 down to m - 1 - U, and
never below position 0). At each of these positions, for each bit in which
its symbol differs from the decided symbol, the reliability of that bit
becomes the minimum of itself and δ_b.

In the last block (e = N - 1), positions N - 1 and N - 2 also take the
differences of the final metrics. For position N - 1 and bit b, the value
is min(63, (PM[best] - max{PM[sigma] : bit b of (sigma >> 2) differs from
that of best}) >>> 3), with the differences taken mod 2^16, and for position
N - 2 bit b of (sigma mod 4) is used instead.

The block gives, for each position i from lo to hi, the symbol s_i and the
reliabilities L[i][0] and L[i][1] (0 to 63). Blocks are issued in order, so
positions leave the traceback in order.

3.7 LLRs and soft symbols
-------------------------

For each position i and bit b, the a posteriori LLR is Lp = +L[i][b] if bit
b of s_i is 0 and -L[i][b] otherwise. The extrinsic LLR sent to the decoder
is Le = Lp - A_b, with A_b as used in the branch metric. The new soft
symbol component is

.. code-block:: text

   x^new = sign(Lp) min(31, 2 |Lp|)        (0 for Lp = 0)

and the soft change is d = x^new - x^old, with x^old = 0 in iteration 1.

3.8 Regeneration and cancellation
---------------------------------

For each chip c = 0 to 367 of the field and each antenna a, the lane forms

.. code-block:: text

   g[a][c] = Σ_k h_{p(k)}[a][c - kQ] d_k      over 0 <= c - kQ <= L - 1
   cor[a][c] = sat_10((g[a][c] + 16) >>> 5)   (each component)

with exact complex products. The top subtracts the sum of the active
lanes' corrections from the stored residual, r = sat_10(r - Σ cor), each
component.

3.9 Cycle counts
----------------

The number of symbols whose signature covers chip c is n_c. Correlation and
regeneration each take one cycle for every pair of chip and covering symbol
when ``MULTIPLIERS`` is 8, and two cycles a pair below 8. The pairs of a
field number 698 at SF 16 (n_c is 2 except where c mod 16 = 15 and for the
first 16 chips), 1,036 at SF 8 and 1,712 at SF 4.

4. Memories
===========

4.1 Instances
-------------

Every SRAM is a single-port fakeram macro of the ASAP7 platform, behind a
wrapper. The 24 instances are listed in the following table.

=======  ===========================  ===============  =====  =============================
Level    Use                          Macro            Count  Wrapper
=======  ===========================  ===============  =====  =============================
jd_top   residual, one an antenna     fakeram_256x128  8      ``jd_sram_256x128``
jd_lane  signatures, antennas 0 to 3  fakeram_256x64   1      ``jd_sram_256x64``
jd_lane  signatures, antennas 4 to 7  fakeram_256x64   1      ``jd_sram_256x64``
jd_lane  decisions and differences    fakeram7_64x256  1      ``jd_sram_64x256``
jd_lane  soft symbols and LLRs        fakeram_256x64   1      ``jd_sram_256x64``
=======  ===========================  ===============  =====  =============================

SRAM inputs are driven from registers, and read data is registered before
any logic. A write replaces the stored word. The platform's behavioural
models of fakeram_256x128 and fakeram_256x64 OR a write into the old word,
and fakeram7_64x256 has no model, so the project's own models
(``rtl/models/``) are used in every simulation of its own and are named to
sign-off.

4.2 Residual SRAMs
------------------

Each antenna has one 256x128 SRAM. A word holds six consecutive chips of
one antenna, chip slot i (0 to 5) in bits 20i+19 to 20i, with I in the low
10 bits. Bits 127 to 120 are zero. Chip c of the slot is in word c / 6,
slot c mod 6. The two halves (words 0 to 127 and 128 to 255) hold the slot
in detection and the next slot. A slot uses 123 words of its half.

4.3 Lane SRAMs
--------------

The two signature SRAMs hold two buffers of 128 words each (address bit 7
selects the buffer). A user placed at base word B in a buffer occupies the
footprint F = P + P L words: the correlation words of phases 0 to P-1 at
B + p, and the signature of phase p and chip offset j at B + P + p L + j.
The footprint is 32 words at SF 16, 48 at SF 8 and 80 at SF 4, and a lane
holds at most 128 words of users in each buffer. Signature SRAM 0 holds
antennas 0 to 3 and the correlation words, and signature SRAM 1 holds
antennas 4 to 7 at the same addresses.

The decision SRAM holds one trellis step a word, written at address k mod
64. State sigma uses bits 14 sigma + 13 to 14 sigma: the decision in the
low 2 bits, then D_0 and D_1 of 6 bits each. Bits 255 to 224 are zero. The
traceback never reads a step more than 60 steps older than the step being
written.

The soft-symbol SRAM has four address ranges, so that no write needs a
mask. A user's soft symbols and a priori LLRs for field f start at its soft
base plus f W, with W = ceil(N/4) words (6 at SF 16, 12 at SF 8 and 23 at
SF 4). Four symbols share a word, symbol 4 w + t in slot t.

=========  ==========  ======================================  ============
Range      Words       Contents of slot t                      Written by
=========  ==========  ======================================  ============
soft       0 to 79     x^I in 12t+5:12t, x^Q in 12t+11:12t+6   mapper
a priori   80 to 159   La[0] in 16t+7:16t, La[1] 16t+15:16t+8  ``apr_`` port
extrinsic  160 to 182  Le as for a priori, one pass            mapper
change     184 to 206  dI in 14t+6:14t, dQ in 14t+13:14t+7     mapper
=========  ==========  ======================================  ============

The soft base of a user is the sum of 2W over the users placed before it
in the same lane, so at most 70 words are used. A lane holds the
extrinsic LLRs of one pass until they are sent, and accepts no new pass
until then.

5. Units
========

5.1 Lane
--------

The units of the lane are listed in the following table.

=========================  =====================================================
Unit                       Function
=========================  =====================================================
port registers             registered ``res_``, ``cor_``, ``sig_``, ``job_``,
                           ``ext_`` and ``apr_`` ports next to the pins
chip engine                ``MULTIPLIERS`` complex multipliers, correlation,
                           add-back and regeneration
branch-metric unit         64 metrics a symbol, pipelined ahead of the array
add-compare-select array   16 states, radix 4, one step a cycle, modulo metrics
soft-output traceback      block traceback of section 3.6, decision SRAM
mapper                     LLRs to soft symbols, soft-symbol SRAM arbitration,
                           extrinsic packets
=========================  =====================================================

The add-compare-select recursion is one step a cycle by architecture and is
not retimed or interleaved. Path metrics wrap, so no normalization is in
the loop. The four candidates of a state are compared pairwise in parallel,
and the differences D_b are formed a cycle later from registered
candidates. Every other long path (multipliers, branch metrics, traceback,
SRAM reads) is pipelined.

A pass in a lane runs as follows. The lane accepts a pass command on
``job_`` when it is idle and its extrinsic range is free. It reads the
user's correlation words, then takes the field's residual beats and
correlates. Matched-filter outputs are completed as their last chip
passes, and branch metrics and trellis steps follow at most one a cycle.
Traceback blocks run as soon as their start step is written, in the cycles
between trellis steps. When the last block is done, the lane regenerates
the field in chip order and sends corrections on ``cor_``, and it sends
the pass's extrinsic packet on ``ext_``. It asserts ``job_done`` for one
cycle when its last correction has been accepted. An idle pass command is
acknowledged with ``job_done`` at once.

Signature words from ``sig_`` are written in cycles in which the chip
engine does not read the signature SRAMs, and ``sig_ready`` is low in the
other cycles.

5.2 Top
-------

The units of the top are listed in the following table.

=====================  =========================================================
Unit                   Function
=====================  =========================================================
front-end receiver     AXI4-Stream slave on ``fe_clk``, slot framing, 8-entry
                       asynchronous FIFO of beats into ``core_clk``
residual controller    packing of 6 chips a word, the eight residual SRAMs,
                       arbitration of fill, broadcast read and correction
                       read-modify-write
broadcast and combine  160-bit fork to the active lanes behind a register
                       slice, join and sum of their corrections
configuration parser   ``sig_`` packets, user placement, routing of signature
                       words to lanes
scheduler              slot pairing, pass sequencing, iteration control, LLR
                       flow control and the a priori wait limit
LLR interface          extrinsic packets of the lanes onto ``llr_out_``
                       through a register slice, ``llr_in_`` packets to the
                       lanes' a priori ranges
=====================  =========================================================

User placement. Users are placed in the order of the configuration packet.
Each goes to the lane with the fewest users that has fewer than four and
room for its footprint, the lowest lane number winning a tie. Its base word
is the sum of the footprints of the users already in that lane. A
configuration in which a user finds no lane is dropped as a bad packet.
With 16 users at SF 16 every lane gets four users. One SF 4 user and 12 SF
16 users give two, four, four and three users and four groups.

Residual access. The controller serves at most one access to each SRAM a
cycle. A broadcast reads one word for six chips and holds it. The
correction of a chip is subtracted in a word buffer, and a word is written
back when its last chip of the field has been corrected. Field 0 ends in
word 61 at slot 1, and field 1 starts in the same word at slot 2, so a
read-modify-write changes only the chips of its own field. Fill writes of
the next slot use the other half and wait for a free cycle. A broadcast read
of a word waits until every correction already accepted for that word has
been written.

Register slices. Two-entry slices with a registered ``ready`` stand between
the residual controller and the fork and between the LLR interface and the
``llr_out_`` ports. The lanes' ``res_ready`` and the port ``llr_out_ready``
then reach only the slices' handshake registers and clock-gate enables, and
not the controller's acceptance logic and its 960-register word load or the
interface's packet logic (the routed top of run r23 missed setup on both
paths). Each slice adds one cycle of latency and keeps one word a cycle.
``llr_out_last`` is the slice's flag gated with ``llr_out_valid``, so it
reads 0 while no word is valid.

6. Clocks, resets and modes
===========================

6.1 Clocks and modes
--------------------

The clocks and modes are listed in the following table.

============  ====================  ===================  ===================
Name          Kind                  ``func``             ``shift``
============  ====================  ===================  ===================
core_clk      clock, both levels    1.1111 ns (900 MHz)  10 ns
fe_clk        clock, jd_top only    2.0345 ns            10 ns
scan_en       input                 held at 0            held at 1
test_mode     input                 held at 0            held at 1
============  ====================  ===================  ===================

``fe_clk`` (491.52 MHz) is asynchronous to ``core_clk``. Setup uncertainty
is 35 ps on ``core_clk`` and 60 ps on ``fe_clk``. Hold uncertainty is 5 ps,
and 10 ps in the ECO revision (section 7.4). Signal nets are limited to
120 ps of transition (90 ps in the ECO revision), clock nets to 60 ps.
Timing is signed off at SS with maximum RC and FF with minimum RC, with 5%
OCV on cells and nets and 10% on the SRAMs, which have a typical view only.

6.2 Resets
----------

``core_rst_n`` and ``fe_rst_n`` are active low and asynchronous at the
ports. Each is synchronized in its own domain and in the other domain by a
synchronizer that is cleared asynchronously and released after two clock
edges. Each synchronizer is followed by two ordinary flops on its clock,
and every synchronous reset and every ready gate is driven from the last of
these, so that assertion reaches the logic synchronously as well. Only the
synchronizers are reset asynchronously, and they are kept out of the scan
chains. In test mode the synchronized resets are held inactive. A reset
released less than four cycles of its clock before ``test_mode`` falls may
still act. The lane's ``rst_n`` is the top's core reset, registered once
more beside each lane.

The effect of each reset alone is listed in the following table.

================  ============================================================
Reset             Effect
================  ============================================================
``fe_rst_n``      Both FIFO pointers, the packing state and the fill address
                  are cleared, and the slot being filled is discarded.
                  Detection, configuration and the LLR streams go on.
``core_rst_n``    Every core unit and every lane returns to idle, both FIFO
                  pointers are cleared, every stored slot and every
                  configuration are discarded, and the ``sig_`` and
                  ``llr_in_`` parsers expect a header.
================  ============================================================

``chip_tready`` stays low until both domains are out of reset, 15 cycles
have passed on each side so that both pointers are settled, and the FIFO
has room. After any reset the receiver drops beats until a beat that
starts a slot (``chip_tuser[8]``). No port accepts a transfer while the
logic behind it is in reset.

6.3 Packets and framing
-----------------------

The ``sig_`` and ``llr_in_`` parsers take the first word after reset, and
the word after each ``last``, as a header. A packet with a bad header, or
whose ``last`` does not come with its final word, is dropped through its
``last``. A slot on ``chip_`` whose ``tlast`` does not come with chip 735,
or which is cut by a new start, is discarded. Beats between a ``tlast`` and
the next start are dropped.

6.4 Slot pairing
----------------

A slot is detected only with the configuration of the same slot number,
and a complete slot is detected with a stored configuration of its number
in either configuration buffer. A configuration is older than a slot when
the slot's number less the configuration's, taken mod 256, lies in 1 to
127, and newer when it lies in 128 to 255. A slot or a configuration is
discarded only when its partner can no longer come: a stored configuration
older than the oldest complete slot, and the oldest complete slot when both
buffers hold newer configurations. At a difference of 128 the
configuration is newer, so only the slot can be discarded. A slot with no
users is complete as soon as it is paired.

7. Floorplan and power
======================

7.1 Lane
--------

The lane outline follows from a utilization of 53% of the core less the
SRAMs. Its four SRAMs stand upright along the south edge in two pairs, and
the pin faces of each pair meet across an 18 um channel whose rows hold the
buffers at the pins. The SRAM pins are reached along M4, which a macro
turned by 90 degrees does not allow for every pin. Data pins lie on the east face, toward the hub, and the scan
and reset pins on the west face. The lane routes on M1 to M6. It has M1
and M2 rails, M5 straps, which also reach the SRAMs' M4 supply pins, and
M6 straps that are its supply pins.

7.2 Top
-------

The top outline is 480 by 320 um (3:2), derived from the lane. The first
synthesis gives 7,467 um2 of lane cells after scan, which at 53% with the
3,663 um2 of SRAMs makes a lane of 250.1 by 72.4 um. Four lanes stacked
with an 11 um middle channel and two 8.7 um side channels fill a core of
317.8 um, so the die is 320 um high, and 480 um wide for 3:2. A 6 um
corridor west of the lanes and the keep-out from x = 305 um leave 49 um
between the lanes' east faces and the keep-out for the broadcast trunk. The
four lanes form a column along the west side with channels of at most 12 um
between them. The eight
residual SRAMs sit in the hub east of the lanes in two banks of four
(antennas 0 to 3 north, 4 to 7 south), pins facing west. The broadcast
runs as a vertical trunk along the lanes' east faces, and the corrections
converge east onto the SRAMs. The keep-out of 30 by 24 um for the thermal
sensor and process monitor is centred one third of the width in from the
east edge, at (320, 160) um, and holds no cells and no M1 to M4. Chip and signature pins lie
on the west edge, in the middle channel, and LLR pins on the east edge.
The registers that capture the signature stream's word, their clock gate
and its enable logic stand half way along the middle channel, and the
tree stage aims the word's registers 100 ps ahead of the free registers:
the input paths have the 611 ps that the 500 ps budget leaves for their
half of the crossing, and the word's paths cross the other half and then
the parser's decode to its clock gates and user registers in one period.
The top routes signals to M7. M8 and M9 carry power only. The top adds M7
straps, an M8 and M9 mesh and feed points modelled as bump pads on M9, and
its own area gets M1 and M2 rails and M5 and M6 straps.

7.3 IR-drop share
-----------------

The static drop limit of 3% a rail is shared as 2.5% for jd_top and 0.5%
for jd_lane, since the drops add. SRAMs are counted at 3 mW for each
256x128 and 2 mW for each other SRAM. At the top, each lane draws the
power of its own sign-off run.

7.4 ECO revision
----------------

Both revisions of each level ship. The ECO revision is made from the routed
base revision by a script that resizes or adds cells, at most 3% of the
level's instances, to meet 10 ps of hold uncertainty and 90 ps of signal
transition. Existing cells move only by legalization and no flop is added.
Macros, pins, the clock tree and the scan chains are unchanged, so every
repair of the clock tree is made in the base revision's clock-tree stage.
Setup stays closed at every corner. The top's ECO revision holds the lane's.

8. Throughput
=============

The target is set at the dimensioning load of 16 users at SF 16 in every
slot, with three iterations. Three uplink slots a 5 ms sub-frame give
4,500,000 cycles at 900 MHz for 36 carrier-sectors. With 4 users a lane, 2
fields and 3 iterations that is 2,592 passes a lane, so a pass may take at
most 1,736 cycles on average. The testbench's sustained workload prints
``FIGURE field_cycles N``, the mean cycles of a pass in steady state.

A pass at SF 16 takes at least 2 x 698 = 1,396 cycles of correlation and
regeneration, plus the final traceback blocks and the pipeline latency.
Mixed spreading factors cost more in lockstep, because an SF 4 pass (2 x
1,712 cycles) holds the other lanes. The workload's mixed slot (one SF 4
user and 12 SF 16 users) prints ``FIGURE mixed_slot_cycles N``, the cycles
of the whole slot, and the carrier-sector count it allows is 4,500,000 / (3
N) at that mix.
