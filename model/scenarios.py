# ============================================================================
# scenarios.py  Top-level and lane runs of the generated test cases
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from jd_model import (FIELD_CHIPS, SLOT_CHIPS, SPREADING_CODE, Placement, chip_word,
                      config_header, config_packet, lane_pass, llr_words, saturate)
from signals import EXTREME_LLRS, extreme_user, random_slot, strong_chips

NONE        = 0xFFFFFFFF
NOISE       = 12.0
LANE_RESETS = 3
DEADLINES   = 2

# a priori faults whose pass waits out the limit and runs without them
MISSING_FAULTS = (1, 7, 10)

# quiet cycles after the last packet, one pass at the last slot's largest SF
QUIET = {4: 4000, 8: 3000, 16: 2500}


# ============================================================================
# Top-level runs
# ============================================================================

@dataclass
class Segment:
    chip: list = field(default_factory=list)
    sig: list = field(default_factory=list)


@dataclass
class TopRun:
    name: str
    segments: list
    faults: list = field(default_factory=list)
    latency: int = 2000
    fe_reset: int = NONE
    core_reset: int = NONE
    seed: int = 0
    stall_after: int = NONE
    stall_length: int = 0
    figure: int = 0
    passes: int = 0
    first: int = 0
    count: int = 0
    quiet: int = QUIET[4]
    hold_after: int = NONE
    deadlines: list = field(default_factory=list)

    def params(self):
        assert len(self.deadlines) <= DEADLINES
        unused = [(0, NONE, NONE)] * (DEADLINES - len(self.deadlines))
        return [self.latency, self.fe_reset, self.core_reset, self.seed, self.stall_after,
                self.stall_length, self.figure, self.passes, self.first, self.count, self.quiet,
                self.hold_after] + \
               [value for deadline in self.deadlines + unused for value in deadline]


def slot_beats(number, chips, count=SLOT_CHIPS, tlast=True):
    """Beats of one slot; tlast comes with the last beat sent, if at all."""
    return [(tlast and index == count - 1, number | (0x100 if index == 0 else 0), chip_word(chips[index], 8))
            for index in range(count)]


def add_slot(rng, segment, number, spreadings, iterations, send_chips=True, send_config=True):
    """Draw users and chips of one slot and append them to the segment."""
    users, _, chips = random_slot(rng, spreadings, NOISE)
    if send_chips:
        segment.chip += slot_beats(number, chips)
    if send_config:
        segment.sig += config_packet(number, users, iterations)
    return users, chips


def packet(words):
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


# Packets that break the rule for a packet with no users (length 0 and
# last on its header), or that have length 0 and last on the header but
# are not a good packet with no users. None draws from the generator.
EMPTY_PACKETS = {
    "users_empty": lambda number: packet([config_header(number, 2, 1, 0)]),
    "empty_length": lambda number: packet([config_header(number, 0, 1, 1)]),
    "empty_open": lambda number: packet([config_header(number, 0, 1, 0), 0]),
    "kind_empty": lambda number: packet([config_header(number, 0, 1, 0) ^ (0x01 << 56)]),
}


def bad_packet(rng, name, number):
    """A configuration packet for the slot that the parser must drop."""
    if name in EMPTY_PACKETS:
        return EMPTY_PACKETS[name](number)
    users, _, _ = random_slot(rng, [16, 16], NOISE)
    good = config_packet(number, users, 1)
    header = good[0][1]
    body = [data for _, data in good[1:]]
    if name == "short":
        return packet([header] + body[:100])
    if name == "long":
        return packet([header] + body + [0])
    if name == "kind":
        return packet([header ^ (0x01 << 56)] + body)
    if name == "reserved":
        return packet([header | 0x0008] + body)
    if name == "spreading":
        body[64] |= 3
        return packet([header] + body)
    if name == "descriptor":
        body[0] |= 0x100
        return packet([header] + body)
    crowd, _, _ = random_slot(rng, [4] * 4, NOISE)
    crowd_words = [word for user in crowd + crowd[:1] for word in user.block()]
    return packet([config_header(number, 5, 1, len(crowd_words))] + crowd_words)


def run_workload():
    """Slot 1 is measured from its first packet to the first packet of slot 2.

    The window holds the 24 passes of slot 1 and starts and ends on a pass
    of four SF 16 users, so the slots around it need only one group and one
    iteration. Slot 2 is filled while slot 1 runs, as in a steady stream.
    """
    rng = np.random.default_rng(101)
    segment = Segment()
    for number, users, iterations in ((0, 4, 1), (1, 16, 3), (2, 4, 1)):
        add_slot(rng, segment, number, [16] * users, iterations)
    return TopRun("workload", [segment], latency=6000, figure=1, passes=24, first=1, count=1,
                  quiet=QUIET[16])


def run_mixed():
    """Slot 0 is measured from its first packet to the first packet of slot 1.

    Both slots hold one SF 4 and 12 SF 16 users with three iterations, so
    the window holds the 24 passes of slot 0 and its change to slot 1, as
    a steady stream of such slots does. Slot 1 is filled while slot 0 runs.
    """
    rng = np.random.default_rng(102)
    segment = Segment()
    for number in range(2):
        add_slot(rng, segment, number, [4] + [16] * 12, 3)
    return TopRun("mixed", [segment], latency=2000, figure=2, passes=1, first=0, count=1)


def run_sf4_sf8():
    """The early packet of fault 8 meets the field 0 pass of iteration 2 running."""
    rng = np.random.default_rng(103)
    segment = Segment()
    add_slot(rng, segment, 7, [4, 8, 4, 8], 3)
    return TopRun("sf4_sf8", [segment], faults=[(8, 3, 1, 2)], latency=3000)


def run_user_counts():
    rng = np.random.default_rng(104)
    segment = Segment()
    add_slot(rng, segment, 20, [16] * 13, 1)
    segment.chip.append(("gap", 500))
    add_slot(rng, segment, 21, [8], 2)
    segment.chip.append(("gap", 500))
    add_slot(rng, segment, 22, [], 1)
    return TopRun("user_counts", [segment], quiet=QUIET[8])


def run_llr_flow():
    rng = np.random.default_rng(105)
    segment = Segment()
    add_slot(rng, segment, 3, [4] * 4, 2)
    return TopRun("llr_flow", [segment], latency=12000, stall_after=5, stall_length=8000)


# The last chip of a slot started at reset comes about 1,420 core cycles
# after the release (736 beats at 491.52 MHz after the receiver's settling),
# and a whole slot takes 1,348 cycles; a pass at SF 16 may take 1,736
# cycles (plan, section 8), about 700 of them after its extrinsic packet.
FIRST_SLOT_CYCLES = 1420
SLOT_CYCLES       = 1348
PASS_BUDGET       = 1736
PASS_TAIL         = 700


def run_fe_reset():
    """Slot 1 is lost to the fe reset, and slots 4 and 6 are cut by tlast.

    Each cut slot fills the half that the slot in detection leaves free, and
    must give it back at once so that the next slot fills there while the
    slot before the cut is still detected. Slot 5 then follows slot 3, and
    slot 7 follows slot 5, without waiting for a slot of chips. The first
    packet of each ends within the rest of the pass before it and one pass
    of the budget. The two cuts fall in different halves.

    The cut slots send no configuration. A stored one would keep the next
    slot's configuration out until that slot is complete, and its signature
    words, which wait for cycles without an engine read, would then take
    thousands of cycles to load.
    """
    rng = np.random.default_rng(106)
    segment = Segment()
    for number in range(3):
        add_slot(rng, segment, number, [16] * 4, 1)
    add_slot(rng, segment, 3, [16] * 4, 1)
    for cut, number in ((4, 5), (6, 7)):
        _, chips = add_slot(rng, segment, cut, [16] * 4, 1, send_chips=False, send_config=False)
        segment.chip += slot_beats(cut, chips, count=100)
        add_slot(rng, segment, number, [16], 1)
    slot_change = PASS_TAIL + PASS_BUDGET
    return TopRun("fe_reset", [segment], fe_reset=SLOT_CHIPS + 300, quiet=QUIET[16],
                  deadlines=[(24, 25, slot_change), (26, 27, slot_change)])


# After the core reset the first slot starts 1,386 cycles after the reset
# ends, on the current RTL. A stale packet released then has its header read
# in that very cycle, the only one in which a header check that ignores
# whether a slot is in detection would take it. Retune it when that start
# moves.
STALE_CYCLES = 1386


def run_core_reset():
    """Core reset after three packets of slot 255, then slots 0 and 1.

    Slot 0 of the first segment holds a configuration of the number of the
    first slot after the reset, which must not survive it. After the reset
    the stand-in sends user 1's packet for field 1 of iteration 2 of slot
    255, which the reset has ended, and its header is read in the cycle in
    which the new slot 0 starts. It must be dropped. Up to that cycle the
    header check still holds slot 255's number, four users and two
    iterations, and no pass has started. In slot 0 fault 10 keeps back user
    1's own packet for field 1 of iteration 2, so pass (2, 0, 1) waits out
    the limit and runs user 1 with apriori_missing, where the stale packet
    would let it start at once with the wrong LLRs.
    """
    rng = np.random.default_rng(107)
    first = Segment()
    add_slot(rng, first, 255, [16] * 4, 2)
    add_slot(rng, first, 0, [16] * 4, 2)
    second = Segment()
    add_slot(rng, second, 0, [8, 16, 16], 2)
    add_slot(rng, second, 1, [16] * 5, 1)
    faults = [(10, 1, 1, 2, 0), (11, 1, 1, 2, 255, STALE_CYCLES)]
    return TopRun("core_reset", [first, second], faults=faults, core_reset=3, quiet=QUIET[16])


def run_packets():
    rng = np.random.default_rng(108)
    segment = Segment()
    order = [["short", "long", "users_empty"], ["kind", "spreading", "empty_length"],
             ["reserved", "descriptor", "no_lane", "kind_empty", "empty_open"]]
    for number, names in enumerate(order):
        for name in names:
            segment.sig += bad_packet(rng, name, number)
        if number < 2:
            add_slot(rng, segment, number, [16, 16], 1)
        else:
            add_slot(rng, segment, number, [16] * 8, 3)
    faults = [(1, 2, 0, 2), (7, 3, 0, 2), (2, 3, 1, 2), (3, 4, 0, 3), (4, 5, 1, 2),
              (5, 6, 0, 2), (6, 7, 1, 3)]
    return TopRun("packets", [segment], faults=faults, quiet=QUIET[16])


def run_backpressure():
    rng = np.random.default_rng(109)
    segment = Segment()
    add_slot(rng, segment, 40, [16] * 16, 1)
    add_slot(rng, segment, 41, [16] * 4, 2)
    return TopRun("backpressure", [segment], seed=0x5EED1, quiet=QUIET[8])


def run_pairing():
    """Slot 6 needs a residual half freed by one of the two cut slots 3 and 5.

    Then the configurations for slots 79, 247 and 248 follow in that order,
    and slots 247 and 248. Once slot 6 is done, the first two fill both
    buffers and the third waits for one. Slot 247 is detected with the
    configuration in the second buffer and slot 248 with its own once that
    buffer is free; the configuration of slot 79, newer by modulo-256
    order, waits for its slot. After the last packet of slot 6, the ten
    packets of slots 247 and 248 end within the rest of slot 6's pass, a
    whole slot of chips, their four passes of the budget and 200 cycles
    for each configuration load.
    """
    rng = np.random.default_rng(110)
    segment = Segment()
    add_slot(rng, segment, 0, [16] * 4, 1)
    add_slot(rng, segment, 1, [16] * 4, 1, send_config=False)
    add_slot(rng, segment, 2, [16] * 4, 1)
    users, chips = add_slot(rng, segment, 3, [16] * 4, 1, send_chips=False)
    segment.chip += slot_beats(3, chips, count=700)
    segment.sig.append(("gap", 2000))
    add_slot(rng, segment, 4, [16] * 4, 1)
    users, chips = add_slot(rng, segment, 5, [16] * 4, 1, send_chips=False)
    segment.chip += slot_beats(5, chips, tlast=False)
    add_slot(rng, segment, 6, [16] * 4, 1)
    add_slot(rng, segment, 79, [16], 1, send_chips=False)
    add_slot(rng, segment, 247, [16] * 2, 1)
    add_slot(rng, segment, 248, [16] * 3, 1)
    return TopRun("pairing", [segment], quiet=QUIET[16],
                  deadlines=[(32, 42, PASS_TAIL + SLOT_CYCLES + 4 * PASS_BUDGET + 2 * 200)])


def add_extreme_slot(rng, segment, number, spreadings, shifts, iterations, noise, gain):
    """A slot of full-scale users, as in the lane's extreme runs, at 8-bit chips."""
    users = [extreme_user(rng, spreading, shift) for spreading, shift in zip(spreadings, shifts)]
    segment.chip += slot_beats(number, strong_chips(rng, users, noise, gain, bits=8))
    segment.sig += config_packet(number, users, iterations)


def run_extremes():
    """Saturated corrections in every lane, then state-dependent tracebacks.

    In slot 0 lane 3 holds the SF 4 user and so finishes each pass of group
    0 last, and every lane has an SF 4 or SF 8 user, whose corrections
    saturate. In slot 1 every lane runs an SF 4 or SF 8 user on a residual far
    weaker than its correlations, and the SF 8 lanes, paced by the SF 4 lane,
    trace their last blocks long before step N-1 is written.
    """
    rng = np.random.default_rng(115)
    segment = Segment()
    add_extreme_slot(rng, segment, 0, [16, 8, 8, 4, 8, 16, 16, 16], [12] * 8, 1, noise=60.0, gain=1.0)
    add_extreme_slot(rng, segment, 1, [4, 8, 8, 8], [14, 12, 12, 12], 1, noise=4.0, gain=1 / 64)
    return TopRun("extremes", [segment])




def run_early_apriori():
    """A priori packets for iteration 2 before the field 1 pass of iteration 1.

    In slot 30 (one user, two iterations) fault 9 sends the packets for
    iteration 2 of fields 1 and 0 as soon as the extrinsic packet of pass
    (1, 0, 0) has left, before pass (1, 0, 1) begins. Pass (2, 0, 1) must
    use them, so the four packets of the slot end within four passes of
    the budget after its last chip, where the full wait alone would add
    16,384 cycles. In slot 31 fault 9 does the same for user 0, and fault
    10 sends user 1's packet for field 1 of iteration 3 with the iteration
    2 packets, before pass (2, 0, 1) begins: it must be dropped, so pass
    (2, 0, 1) reads the LLRs of iteration 2 and pass (3, 0, 1) waits out
    the limit and runs user 1 with apriori_missing.

    Slot 32 holds four SF 16 users in one group, so each lane runs one
    user, with two iterations, and fault 9 applies to all four. The
    stand-in holds llr_out_ready low while an llr_in_ word has waited more
    than two cycles. An early header held until pass (1, 0, 1) has finished
    then stops both streams, because that pass waits for the other lanes'
    packets of pass (1, 0, 0). A dropped one makes pass (2, 0, 1) wait out
    the limit. The slot's 16 packets must end within the rest of slot 31's
    last pass and four passes of the budget.
    """
    rng = np.random.default_rng(116)
    segment = Segment()
    add_slot(rng, segment, 30, [16], 2)
    add_slot(rng, segment, 31, [16, 16], 3)

    # Slot 32 draws from its own seed, so slots 30 and 31 keep their users
    add_slot(np.random.default_rng(117), segment, 32, [16] * 4, 2)

    # User 0 has fault 9 in every slot
    faults = [(9, 0, 1, 2), (10, 1, 1, 3, 31)] + [(9, user, 1, 2, 32) for user in range(1, 4)]
    return TopRun("early_apriori", [segment], faults=faults, quiet=QUIET[16], hold_after=2,
                  deadlines=[(0, 4, FIRST_SLOT_CYCLES + 4 * PASS_BUDGET),
                             (16, 32, PASS_TAIL + 4 * PASS_BUDGET)])


TOP_RUNS = [run_workload, run_mixed, run_sf4_sf8, run_user_counts, run_llr_flow,
            run_fe_reset, run_core_reset, run_packets, run_backpressure, run_pairing, run_extremes,
            run_early_apriori]


# ============================================================================
# Lane runs
# ============================================================================

@dataclass
class LaneJob:
    active: int
    buffer: int = 0
    sig_base: int = 0
    soft_base: int = 0
    sf: int = 0
    shift: int = 0
    field: int = 0
    first: int = 0
    zero_apriori: int = 0

    def word(self):
        return ((self.active << 24) | (self.buffer << 23) | (self.sig_base << 16)
                | (self.soft_base << 9) | (self.sf << 7) | (self.shift << 3)
                | (self.field << 2) | (self.first << 1) | self.zero_apriori)


@dataclass
class LanePass:
    job: LaneJob
    apriori: list = field(default_factory=list)
    residual: list = field(default_factory=list)
    correction: list = field(default_factory=list)
    extrinsic: list = field(default_factory=list)


@dataclass
class LaneRun:
    name: str
    signature: list
    passes: list
    seed: int = 0
    resets: list = field(default_factory=list)

    def params(self):
        points = [(step << 16) | (length << 8) | words for step, length, words in self.resets]
        return [self.seed] + points + [NONE] * (LANE_RESETS - len(points))


def lane_signature_writes(users, placement, buffer):
    """SRAM writes (bank, address, data) of every user's footprint."""
    writes = []
    for user, place in zip(users, placement):
        base = 128 * buffer + place.base
        for p in range(user.phases):
            writes.append((0, base + p, user.correlation_word(p)))
        for p in range(user.phases):
            for j in range(user.length):
                low, high = user.signature_words(p, j)
                address = base + user.phases + p * user.length + j
                writes.append((0, address, low))
                writes.append((1, address, high))
    return writes


def lane_sequence(name, rng, spreadings, iterations, buffer=0, idle=(), zero=(), seed=0,
                  noise=NOISE, coupling=1):
    """Passes of users that all sit in one lane, other lanes absent.

    coupling scales every user's R1 and R2 (saturated to 9 bits), so that
    the detector weighs its neighbours more than the signatures warrant.
    """
    users, _, chips = random_slot(rng, spreadings, noise)
    for user in users:
        user.r1 = saturate(user.r1 * coupling, 9)
        user.r2 = saturate(user.r2 * coupling, 9)
    return lane_passes(name, users, chips, iterations, buffer, idle, zero, seed)


def lane_resets(name, rng, spreadings, iterations, resets, seed=0):
    """Resets inside passes, each (pass, length, extrinsic words before it).

    The bench issues such a pass again and expects it in full, so the pass
    must belong to iteration 1.
    """
    run = lane_sequence(name, rng, spreadings, iterations, seed=seed)
    assert len(resets) <= LANE_RESETS
    assert all(run.passes[step].job.first for step, _, _ in resets)
    run.resets = list(resets)
    return run


def lane_extremes(name, rng, spreadings, shifts, iterations, seed=0, noise=200.0, gain=1.0):
    """Full-scale signatures and correlations, a priori LLRs at the limits."""
    users = [extreme_user(rng, spreading, shift) for spreading, shift in zip(spreadings, shifts)]
    chips = strong_chips(rng, users, noise, gain)
    draw = lambda shape: rng.choice(EXTREME_LLRS, size=shape)
    return lane_passes(name, users, chips, iterations, seed=seed, apriori=draw)


def lane_passes(name, users, chips, iterations, buffer=0, idle=(), zero=(), seed=0, apriori=None):
    """Passes of the given users over the given slot residual.

    idle holds the numbers of active passes before which an idle job is
    issued (the count of active passes means after the last), zero holds
    (user, field, iteration) that run with job_zero_apriori. The residual
    carries only this lane's corrections. A priori LLRs are the previous
    extrinsic LLRs shifted right by one, or drawn by apriori(shape).
    """
    placement = lane_placement(users)
    residual = np.asarray(chips, dtype=np.int64).copy()
    soft = {}
    extrinsic = {}
    passes = []
    active = 0
    for iteration in range(1, iterations + 1):
        for index, (user, place) in enumerate(zip(users, placement)):
            for field_index in range(2):
                if active in idle:
                    passes.append(LanePass(LaneJob(0)))
                active += 1
                missing = (index, field_index, iteration) in zero
                job = LaneJob(1, buffer, place.base, place.soft_base, SPREADING_CODE[user.spreading],
                              user.shift, field_index, int(iteration == 1), int(missing))
                step = LanePass(job)
                llr = None
                if iteration > 1:
                    if apriori is None:
                        llr = extrinsic[(index, field_index, iteration - 1)] >> 1
                    else:
                        llr = apriori((user.symbols, 2))
                    start = place.soft_base + field_index * user.words
                    step.apriori = [(start + w, word) for w, word in enumerate(llr_words(llr))]
                chips_of_field = slice(field_index * FIELD_CHIPS, (field_index + 1) * FIELD_CHIPS)
                broadcast = residual[chips_of_field].copy()
                result = lane_pass(broadcast, user, soft.get((index, field_index)), llr,
                                   first=iteration == 1, zero_apriori=missing)
                soft[(index, field_index)] = result.soft
                extrinsic[(index, field_index, iteration)] = result.extrinsic
                residual[chips_of_field] = saturate(broadcast - result.correction, 10)
                step.residual = [chip_word(chip, 10) for chip in broadcast]
                step.correction = result.correction_words()
                step.extrinsic = result.extrinsic_words()
                passes.append(step)
    if active in idle:
        passes.append(LanePass(LaneJob(0)))
    return LaneRun(name, lane_signature_writes(users, placement, buffer), passes, seed)


def lane_placement(users):
    """Positions, base words and soft bases of users that share one lane."""
    result = []
    base = 0
    soft = 0
    for position, user in enumerate(users):
        result.append(Placement(0, position, base, soft))
        base += user.footprint
        soft += 2 * user.words
    return result


def lane_runs():
    return [
        lane_sequence("sf16", np.random.default_rng(201), [16] * 4, 3),
        lane_sequence("sf8", np.random.default_rng(202), [8, 8], 3, buffer=1, zero={(1, 0, 3)}),
        lane_sequence("sf4", np.random.default_rng(203), [4], 3, buffer=1),
        lane_sequence("idle", np.random.default_rng(204), [16, 8], 2, idle={0, 2, 5, 8}),
        lane_sequence("stalls", np.random.default_rng(205), [16] * 4, 3, seed=0x57A11),
        lane_extremes("extremes", np.random.default_rng(206), [4, 16], [11, 13], 3),
        lane_extremes("extremes8", np.random.default_rng(208), [8, 8, 16], [15, 0, 7], 3, seed=0xE8),
        lane_sequence("coupled", np.random.default_rng(207), [4, 8], 3, noise=40.0, coupling=8),
        lane_extremes("weak", np.random.default_rng(212), [4, 8], [14, 12], 2, noise=4.0, gain=1 / 64),
        lane_resets("resets", np.random.default_rng(209), [16, 8, 16], 2, [(1, 1, 2), (3, 2, 2), (5, 3, 2)]),
        # A 3-cycle reset after the extrinsic word whose handshake comes two
        # cycles after the chip engine's read of a change word, with the next
        # extrinsic read issued in the reset's first cycle: a soft-SRAM read
        # still in its return pipeline must be dropped by the reset, or it
        # returns after the reset as an extrinsic word. The stalls of seed
        # 0xA on ext_ready stretch the SF 4 packet over that read.
        lane_resets("reset_read", np.random.default_rng(213), [4], 1, [(0, 3, 22)], seed=0xA),
    ]
