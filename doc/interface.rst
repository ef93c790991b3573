.. ============================================================================
.. interface.rst  duchesne-jd ports, packets and ordering rules
.. ============================================================================

=====================================
duchesne-jd joint detector: interface
=====================================

1. jd_top ports
===============

Every stream uses valid/ready handshakes, and a word is transferred in a
cycle in which both are high. A source holds its word and ``valid`` until
the transfer. The ports of jd_top are listed in the following table.

===================  ====  =====  =======  =====================================
Port                 Dir   Width  Clock    Description
===================  ====  =====  =======  =====================================
core_clk             in    1      -        core clock, 900 MHz
core_rst_n           in    1      async    core reset, active low
fe_clk               in    1      -        front-end clock, 491.52 MHz
fe_rst_n             in    1      async    front-end reset, active low
chip_tvalid          in    1      fe_clk   chip beat valid
chip_tready          out   1      fe_clk   chip beat accepted
chip_tdata           in    128    fe_clk   one chip of eight antennas
chip_tlast           in    1      fe_clk   last chip of the slot (chip 735)
chip_tuser           in    9      fe_clk   slot number (7:0), start of slot (8)
sig_valid            in    1      core     configuration word valid
sig_ready            out   1      core     configuration word accepted
sig_data             in    64     core     configuration word
sig_last             in    1      core     last word of the packet
llr_out_valid        out   1      core     extrinsic word valid
llr_out_ready        in    1      core     extrinsic word accepted
llr_out_data         out   64     core     extrinsic word
llr_out_last         out   1      core     last word of the packet
llr_in_valid         in    1      core     a priori word valid
llr_in_ready         out   1      core     a priori word accepted
llr_in_data          in    64     core     a priori word
llr_in_last          in    1      core     last word of the packet
scan_en              in    1      -        scan shift enable
test_mode            in    1      -        test mode, holds resets inactive
scan_in              in    12     -        scan chain inputs
scan_out             out   12     -        scan chain outputs
===================  ====  =====  =======  =====================================

Antenna a (0 to 7) of ``chip_tdata`` is in bits 16a+15 to 16a, the I
sample in the low byte. Both samples are signed. ``chip_tuser`` is read on
every beat: bit 8 marks chip 0 of a slot, and bits 7 to 0 of that beat give
the slot number. Scan chains 0 to 2 hold the top's ``core_clk`` registers,
chain 3 its ``fe_clk`` registers, and chains 4 + 2 l and 5 + 2 l pass
through lane l. The scan outputs are 0 in the RTL and are connected when
the chains are stitched.

2. jd_lane ports
================

Every lane port is driven from a register and is captured into a register
on the other side, apart from ``ready`` signals, which are registered where
they are driven and may pass one gate on the receiving side. The ports of
jd_lane are listed in the following table. All are on ``core_clk``.

==================  ====  =====  ==================================================
Port                Dir   Width  Description
==================  ====  =====  ==================================================
core_clk            in    1      core clock
rst_n               in    1      synchronous reset, active low
res_valid           in    1      residual chip valid
res_ready           out   1      residual chip accepted
res_data            in    160    one chip of eight antennas, antenna a in 20a+19:20a
cor_valid           out   1      correction valid
cor_ready           in    1      correction accepted
cor_data            out   160    correction of one chip, same layout
sig_valid           in    1      signature SRAM write valid
sig_ready           out   1      signature SRAM write accepted
sig_data            in    64     a correlation or signature word in the layout of
                                 section 3.1
sig_addr            in    8      SRAM address, bit 7 is the buffer
sig_bank            in    1      0 for antennas 0 to 3 and correlations, 1 for 4 to 7
job_valid           in    1      pass command valid
job_ready           out   1      lane idle and its extrinsic range free, rises no
                                 earlier than the cycle after ``job_done``
job_active          in    1      the lane has a user in this pass
job_buffer          in    1      signature buffer of the slot
job_sig_base        in    7      the user's base word
job_soft_base       in    7      the user's soft base
job_sf              in    2      spreading factor: 0 for 4, 1 for 8, 2 for 16
job_shift           in    4      metric shift S
job_field           in    1      field of the pass
job_first           in    1      iteration 1: old soft symbols and a priori are 0
job_zero_apriori    in    1      a priori LLRs are taken as 0
job_done            out   1      one-cycle pulse, pass finished
ext_valid           out   1      extrinsic word valid
ext_ready           in    1      extrinsic word accepted
ext_data            out   64     extrinsic word, layout of section 3.3
ext_last            out   1      last word of the pass
apr_valid           in    1      a priori word valid
apr_ready           out   1      a priori word accepted
apr_addr            in    7      word in the a priori range (0 to 79)
apr_data            in    64     a priori word
scan_en             in    1      scan shift enable
test_mode           in    1      test mode
scan_in             in    2      scan chain inputs
scan_out            out   2      scan chain outputs
==================  ====  =====  ==================================================

Within 20 bits of ``res_data`` and ``cor_data``, I is in the low 10 bits.
The job fields are read in the cycle in which ``job_valid`` and
``job_ready`` are both high. ``job_done`` comes within four cycles of the
last accepted correction of an active pass, or of the accepted command of
an idle pass. The lane sends W = ceil(N/4) extrinsic words for each
active pass, after its traceback has finished.

3. Packets
==========

3.1 Configuration packet on ``sig_``
------------------------------------

A configuration packet is a header followed by one block for each user.
The header is listed in the following table.

=======  ==========  ==================================================
Bits     Field       Value
=======  ==========  ==================================================
63:56    kind        0xC5
55:48    slot        slot number
47:40    users       0 to 16
39:32    iterations  1 to 3
31:16    length      words after the header
15:0     reserved    0
=======  ==========  ==================================================

A user block is a descriptor word, P correlation words (phases 0 to P-1)
and then, for each phase p and chip offset j, two signature words, the
first for antennas 0 to 3 and the second for antennas 4 to 7. A block has
64 words at SF 16, 95 at SF 8 and 157 at SF 4. The words are listed in the
following table.

===========  =======  ==========================================================
Word         Bits     Field
===========  =======  ==========================================================
descriptor   1:0      spreading factor: 0 for 4, 1 for 8, 2 for 16
descriptor   7:4      metric shift S
descriptor   others   0
correlation  8:0      R0
correlation  17:9     R1 I
correlation  26:18    R1 Q
correlation  35:27    R2 I
correlation  44:36    R2 Q
correlation  63:45    ignored
signature    16t+7:   I of antenna t (first word) or 4 + t (second word),
             16t      t = 0 to 3
signature    16t+15:  Q of the same antenna
             16t+8
===========  =======  ==========================================================

The packet is bad, and is dropped through its ``last``, when the kind is
wrong, a reserved bit of the header or a descriptor is set, the user count
exceeds 16, the iteration count is 0 or above 3, a descriptor holds
spreading-factor code 3, a user finds no lane, ``length`` differs from the
user blocks' total, or ``last`` does not come with the last word of the
blocks. A packet with no users has length 0 and ``last`` on its header.
The parser accepts a header only when one of the two configuration buffers
is free.

3.2 A priori packet on ``llr_in_``
----------------------------------

An a priori packet is a header followed by W = ceil(N/4) words in the
layout of section 3.3. The header is listed in the following table.

=======  ==========  ==================================================
Bits     Field       Value
=======  ==========  ==================================================
63:56    kind        0xA5
55:48    slot        slot number of the slot in detection
47:40    user        user index, in configuration order
39:32    field       0 or 1
31:24    iteration   the iteration that uses these LLRs, 2 or 3
23:16    words       W
15:0     reserved    0
=======  ==========  ==================================================

A packet is taken when every field matches a pass that is still to come.
A packet for iteration 2 is taken at once, whether the iteration-1 pass of
its user and field is still to come, running or finished, since no
iteration-1 pass reads a priori LLRs (plan, section 3.4). A packet for
iteration 3 is taken once the iteration-2 pass of its user and field has
finished. While that pass runs, the packet waits after its header, with
``llr_in_ready`` low, until the pass has finished; a pass that has begun
ends without any transfer on ``llr_out_``, so ``llr_in_ready`` never waits
for ``llr_out_``. A packet for iteration 3 that arrives before the
iteration-2 pass of its user and field has begun is dropped, since both
iterations share one a priori range (plan, section 4.3). Any other packet,
or one whose ``last`` does not come with word W, is dropped through its
``last``. A dropped packet
whose header is good for a pass still to come, and which has a word after
its header, revokes an earlier packet for that pass. Any other dropped
packet changes nothing. A second good packet for the same pass replaces
the first.

3.3 Extrinsic packet on ``llr_out_``
------------------------------------

Each active lane of a pass gives one extrinsic packet, a header followed by
W words. Symbol 4 w + t of the field is in slot t of word w, with the LLR of
bit 0 in bits 16t+7 to 16t and that of bit 1 in bits 16t+15 to 16t+8.
Slots past the last symbol are 0. The header is listed in the following
table.

=======  ===============  ==================================================
Bits     Field            Value
=======  ===============  ==================================================
63:56    kind             0xE5
55:48    slot             slot number
47:40    user             user index
39:32    field            0 or 1
31:24    iteration        1 to 3
23:16    words            W
15:9     reserved         0
8        apriori_missing  the pass ran with zero a priori LLRs, 0 in
                          iteration 1
7:0      reserved         0
=======  ===============  ==================================================

Packets leave in the order of the passes, and within a pass in ascending
lane order. A packet is sent whole.

4. Requests that meet
=====================

The places where two requests can meet on one address or resource, and the
outcome at each, are listed in the following table.

==============================  ==============================================
Meeting                         Outcome
==============================  ==============================================
fill write and broadcast read   The broadcast and the correction write win the
or correction write, same SRAM  cycle, and the fill write waits in the packing
                                register, so no chip is lost. They never share
                                a word, since they use different halves.
broadcast read and correction   The read waits until every accepted correction
write, same word                of that word has been written. Passes do not
                                overlap, so this arises only across passes.
correction write of word 61     Only the chips of the pass's own field change,
                                and the other chips are written back as read.
corrections of several lanes    They are summed for the same chip. A chip's
                                sum is applied once, when every active lane has
                                given its correction.
signature write and engine      The write waits for a cycle without an engine
read                            read. A write never targets the buffer of the
                                slot in detection.
two configuration packets       The second waits for a free buffer, and is
                                taken in full after the first.
decision write and traceback    A step is written once, before any read of it,
read                            and is overwritten 64 steps later, after its
                                last read. The write wins a shared cycle.
soft-symbol SRAM                The chip engine's reads win, then the mapper's
                                writes, then reads for ``ext_``, then writes
                                from ``apr_``. Each waits, and none is lost.
a priori write and a pass       A packet for iteration 3 of the user and
                                field of a running iteration-2 pass waits after
                                its header, with ``llr_in_ready`` low, until
                                that pass has finished, so the words that a
                                pass reads never change during it. A packet for
                                iteration 2 is written at once, also while the
                                iteration-1 pass of its user and field runs or
                                is still to come, since that pass reads no a
                                priori LLRs. A packet for the running pass
                                itself is dropped at once, and so is one for
                                iteration 3 whose iteration-2 pass has not yet
                                begun.
extrinsic range                 A lane takes a new pass only when the previous
                                pass's packet has been sent, so extrinsic LLRs
                                are never overwritten before they leave.
extrinsic packets of lanes      Sent in pass order, then lane order. A lane
                                that is ready early waits for its turn.
late or duplicate a priori      Dropped when its pass has started or its slot
packet                          has ended. A duplicate before the pass starts
                                replaces the first.
slot and configuration          Paired by slot number, with the configuration
                                in either buffer. A slot or a configuration is
                                discarded only when its partner can no longer
                                come (plan, section 6.4).
==============================  ==============================================

5. Throughput figures
=====================

The sustained workload and the mixed slot print the figures listed in the
following table.

==========================  ==============================================
Line                        Meaning
==========================  ==============================================
FIGURE field_cycles N       mean cycles a pass, 16 users at SF 16, steady
                            state, three iterations
FIGURE mixed_slot_cycles N  cycles of a slot of one SF 4 and 12 SF 16 users
==========================  ==============================================
