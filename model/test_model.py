# ============================================================================
# test_model.py  Tests of the detector reference model
# ============================================================================

import os
import sys
import time
import traceback as trace

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from jd_model import (KIND_EXTRINSIC, STATES, Configuration, UserConfig, add_compare_select,
                      config_packet, correlation_pairs, detect_slot, lane_pass, llr_unpack, llr_words,
                      metric_greater, metric_max_index, pair_slots, parse_configurations,
                      place_users, saturate, top_segment, traceback)
from scenarios import bad_packet, lane_signature_writes, slot_beats
from signals import EXTREME_LLRS, extreme_user, random_slot, strong_chips


# ============================================================================
# Helpers
# ============================================================================

def blank_user(spreading):
    phases = 16 // spreading
    return UserConfig(spreading, 0, np.zeros((phases, 8, spreading + 15, 2), dtype=np.int64),
                      np.zeros(phases, dtype=np.int64), np.zeros((phases, 2), dtype=np.int64),
                      np.zeros((phases, 2), dtype=np.int64))


def bit_errors(records, symbols):
    """Symbol bit errors of each iteration over all users and fields."""
    errors = {}
    for record in records:
        for lane in record.lanes:
            sent = symbols[lane.user][record.field]
            wrong = lane.result.symbol ^ sent
            count = int(np.sum(wrong & 1) + np.sum(wrong >> 1))
            errors[record.iteration] = errors.get(record.iteration, 0) + count
    return errors


def noiseless_errors(spreadings, seed):
    rng = np.random.default_rng(seed)
    users, symbols, chips = random_slot(rng, spreadings)
    configuration = Configuration(0, 3, users, place_users(users))
    _, records = detect_slot(configuration, chips)
    return bit_errors(records, symbols)


def candidates_step(values):
    """Metrics and branches that give every state the candidates values[w]."""
    metric = np.zeros(STATES, dtype=np.int64)
    branch = np.zeros((4, STATES), dtype=np.int64)
    for previous in range(STATES):
        branch[:, previous] = values[previous & 3]
    return metric, branch


# ============================================================================
# Noiseless detection
# ============================================================================

def test_noiseless_sf16():
    errors = noiseless_errors([16] * 16, 1)
    assert errors[3] == 0, errors


def test_noiseless_sf8():
    errors = noiseless_errors([8] * 8, 2)
    assert errors[3] == 0, errors


def test_noiseless_sf4():
    errors = noiseless_errors([4] * 4, 3)
    assert errors[3] == 0, errors


def test_noiseless_streams():
    rng = np.random.default_rng(4)
    users, symbols, chips = random_slot(rng, [4] + [16] * 12)
    result = top_segment(slot_beats(9, chips), config_packet(9, users, 3))
    assert bit_errors(result.passes, symbols)[3] == 0
    assert result.packets == 3 * 2 * len(users)
    headers = [data for index, (_, data) in enumerate(result.words)
               if index == 0 or result.words[index - 1][0]]
    assert all(header >> 56 == KIND_EXTRINSIC and (header >> 48) & 0xFF == 9 for header in headers)


# ============================================================================
# Chip engine
# ============================================================================

def test_chip_engine_against_definition():
    rng = np.random.default_rng(10)
    users, _, _ = random_slot(rng, [8])
    user = users[0]
    residual = rng.integers(-512, 512, size=(368, 8, 2))
    old_soft = rng.integers(-31, 32, size=(user.symbols, 2))
    result = lane_pass(residual, user, old_soft=old_soft, apriori=np.zeros((user.symbols, 2), int))
    h = user.signature[..., 0] + 1j * user.signature[..., 1]
    r = residual[..., 0] + 1j * residual[..., 1]
    x = old_soft[:, 0] + 1j * old_soft[:, 1]
    r1 = user.r1[:, 0] + 1j * user.r1[:, 1]
    r2 = user.r2[:, 0] + 1j * user.r2[:, 1]
    q = user.spreading
    phases = user.phases
    for k in range(user.symbols):
        p = k % phases
        m = sum(np.conj(h[p][a][j]) * r[k * q + j][a]
                for a in range(8) for j in range(user.length) if k * q + j < 368)
        near = lambda index: x[index] if 0 <= index < user.symbols else 0
        a = (user.r0[p] * near(k) + r1[p] * near(k - 1) + r2[p] * near(k - 2)
             + np.conj(r1[(k + 1) % phases]) * near(k + 1) + np.conj(r2[(k + 2) % phases]) * near(k + 2))
        assert result.matched[k].tolist() == [m.real, m.imag]
        assert result.addback[k].tolist() == [a.real, a.imag]
    change = result.change[:, 0] + 1j * result.change[:, 1]
    for c in range(0, 368, 7):
        for a in range(8):
            g = sum(h[k % phases][a][c - k * q] * change[k]
                    for k in range(user.symbols) if 0 <= c - k * q < user.length)
            expected = [min(511, max(-512, (int(g.real) + 16) >> 5)),
                        min(511, max(-512, (int(g.imag) + 16) >> 5))]
            assert result.correction[c][a].tolist() == expected


# ============================================================================
# Traceback
# ============================================================================

def directed_traceback(symbols):
    """Survivor in state 0, every other state decides 1, falling differences."""
    decision = np.ones((symbols, STATES), dtype=np.int64)
    decision[:, 0] = 0
    difference = np.zeros((symbols, STATES, 2), dtype=np.int64)
    steps = np.arange(symbols)
    difference[:, 0, 0] = np.maximum(0, 60 - steps)
    difference[:, 0, 1] = np.maximum(0, 62 - steps)
    final = np.array([1000] + [1000 - 16 * state for state in range(1, STATES)], dtype=np.int64)
    return traceback(decision, difference, np.zeros(symbols, dtype=np.int64), final)


def test_traceback_sf16():
    symbol, reliability = directed_traceback(23)
    assert not symbol.any()
    for i in range(21):
        last_merge = min(i + 9, 22)
        assert reliability[i].tolist() == [min(58 - i, 60 - last_merge), 60 - i], i
    assert reliability[22].tolist() == [8, 16]
    assert reliability[21].tolist() == [2, 4]


def test_traceback_blocks():
    symbol, reliability = directed_traceback(46)
    assert not symbol.any()
    for i in range(44):
        block_high = min(46, 16 * (i // 16) + 16) - 1
        last_merge = min(i + 9, block_high + 10, 45)
        assert reliability[i].tolist() == [min(58 - i, 60 - last_merge), 60 - i], i


# ============================================================================
# Add-compare-select
# ============================================================================

def test_differences_use_each_bit_rival():
    metric, branch = candidates_step([800, 816, 840, 880])
    _, new_metric, decision, difference = add_compare_select(metric, branch)
    assert list(decision) == [3] * STATES
    assert list(new_metric) == [880] * STATES
    assert difference[0].tolist() == [5, 8]


def test_tie_takes_smallest_candidate():
    metric, branch = candidates_step([900, 900, 860, 820])
    _, _, decision, difference = add_compare_select(metric, branch)
    assert decision[0] == 0
    assert difference[0].tolist() == [0, 5]


def test_difference_limit():
    metric, branch = candidates_step([0, 100, 200, 2000])
    _, _, _, difference = add_compare_select(metric, branch)
    assert difference[0].tolist() == [63, 63]


# ============================================================================
# Modulo path metrics
# ============================================================================

def test_metric_comparison_wraps():
    assert metric_greater(5, 65530)
    assert not metric_greater(65530, 5)
    assert not metric_greater(7, 7)
    assert metric_greater(40000, 10000)
    assert metric_max_index([65530, 3, 65520, 10]) == 3


def test_candidates_across_wrap():
    metric, branch = candidates_step([65530, 3, 65520, 10])
    _, new_metric, decision, difference = add_compare_select(metric, branch)
    assert decision[0] == 3 and new_metric[0] == 10
    assert difference[0].tolist() == [2, 0]


def test_detection_across_wrap():
    rng = np.random.default_rng(5)
    users, symbols, chips = random_slot(rng, [4])
    sent = symbols[0][0]
    apriori = 63 * np.stack([1 - 2 * (sent & 1), 1 - 2 * (sent >> 1)], axis=-1)
    result = lane_pass(chips[:368], users[0], apriori=apriori)
    best = result.path_metric[np.arange(len(sent)), result.best_state]
    assert np.any(np.diff(best) < 0), "best metric never wraps"
    assert np.array_equal(result.symbol, sent)
    assert np.all(result.reliability == 63)


# ============================================================================
# Placement and packets
# ============================================================================

def lane_counts(placement):
    return [sum(place.lane == lane for place in placement) for lane in range(4)]


def test_placement_full_load():
    placement = place_users([blank_user(16)] * 16)
    assert lane_counts(placement) == [4, 4, 4, 4]
    assert [place.base for place in placement if place.lane == 0] == [0, 32, 64, 96]


def test_placement_mixed():
    placement = place_users([blank_user(4)] + [blank_user(16)] * 12)
    assert lane_counts(placement) == [2, 4, 4, 3]
    assert max(place.position for place in placement) + 1 == 4
    assert (placement[4].lane, placement[4].base, placement[4].soft_base) == (0, 80, 46)


def test_placement_no_lane():
    assert place_users([blank_user(4)] * 5) is None


def test_configuration_round_trip():
    rng = np.random.default_rng(6)
    users, _, _ = random_slot(rng, [4, 8, 16])
    parsed = parse_configurations(config_packet(12, users, 2))
    assert len(parsed) == 1 and parsed[0].slot == 12 and parsed[0].iterations == 2
    for sent, received in zip(users, parsed[0].users):
        assert sent.block() == received.block()
    writes = lane_signature_writes(users[:1], [parsed[0].placement[0]], 0)
    low = [data for bank, _, data in writes if bank == 0]
    high = [0] * users[0].phases + [data for bank, _, data in writes if bank == 1]
    stored = UserConfig.from_sram(4, users[0].shift, low, high)
    assert stored.block() == users[0].block()


def test_llr_words_round_trip():
    llr = np.array([[-126, 5], [0, -1], [63, 127], [-128, 2], [9, -9]], dtype=np.int64)
    words = llr_words(llr)
    assert len(words) == 2 and words[1] >> 16 == 0
    assert np.array_equal(llr_unpack(words, len(llr)), llr)


def test_bad_configurations_dropped():
    rng = np.random.default_rng(7)
    for name in ("short", "long", "kind", "reserved", "spreading", "descriptor", "no_lane",
                 "users_empty", "empty_length", "empty_open", "kind_empty"):
        assert parse_configurations(bad_packet(rng, name, 3)) == [], name


def test_configuration_without_users():
    parsed = parse_configurations(config_packet(9, [], 2))
    assert len(parsed) == 1 and parsed[0].slot == 9 and parsed[0].users == [], parsed


def test_pairing_discards_older():
    configurations = [Configuration(number, 1, [], []) for number in (0, 2, 3, 4)]
    slots = [(number, None) for number in (0, 1, 2, 4)]
    pairs, lost_slots, lost_configurations = pair_slots(slots, configurations)
    assert [configuration.slot for configuration, _ in pairs] == [0, 2, 4]
    assert lost_slots == [1] and lost_configurations == [3]


def test_pairing_wraps():
    configurations = [Configuration(number, 1, [], []) for number in (254, 1, 2)]
    slots = [(number, None) for number in (255, 1)]
    pairs, lost_slots, lost_configurations = pair_slots(slots, configurations)
    assert [configuration.slot for configuration, _ in pairs] == [1]
    assert lost_configurations == [254] and lost_slots == [255]


def test_pairing_either_buffer():
    configurations = [Configuration(number, 1, [], []) for number in (79, 247, 248)]
    slots = [(number, None) for number in (247, 248)]
    pairs, lost_slots, lost_configurations = pair_slots(slots, configurations)
    assert [configuration.slot for configuration, _ in pairs] == [247, 248]
    assert lost_slots == [] and lost_configurations == []


def test_pairing_swapped():
    configurations = [Configuration(number, 1, [], []) for number in (6, 5, 7)]
    slots = [(number, None) for number in (5, 6, 7)]
    pairs, lost_slots, lost_configurations = pair_slots(slots, configurations)
    assert [configuration.slot for configuration, _ in pairs] == [5, 6, 7]
    assert lost_slots == [] and lost_configurations == []


def test_early_apriori_from_field_0():
    rng = np.random.default_rng(9)
    users, _, chips = random_slot(rng, [16])
    beats = slot_beats(30, chips)
    sig = config_packet(30, users, 2)
    normal = top_segment(beats, sig)
    early = top_segment(beats, sig, faults=[(9, 0, 1, 2)])
    apriori = {(record.iteration, record.field): record.lanes[0].apriori for record in early.passes}
    extrinsic = {(record.iteration, record.field): record.lanes[0].result.extrinsic
                 for record in early.passes}
    assert np.array_equal(apriori[(2, 1)], extrinsic[(1, 0)] >> 1)
    assert np.array_equal(apriori[(2, 0)], extrinsic[(1, 0)] >> 1)
    assert normal.words[:3 * 7] == early.words[:3 * 7] and normal.words != early.words
    assert not any(lane.missing for record in early.passes for lane in record.lanes)


def test_timeout_sets_apriori_missing():
    rng = np.random.default_rng(8)
    users, _, chips = random_slot(rng, [16] * 2)
    beats = slot_beats(5, chips)
    sig = config_packet(5, users, 2)
    result = top_segment(beats, sig, faults=[(1, 1, 0, 2), (2, 0, 0, 2)])
    flags = {(record.iteration, lane.user, record.field): lane.missing
             for record in result.passes for lane in record.lanes}
    assert flags[(2, 1, 0)] and sum(flags.values()) == 1
    headers = [data for index, (_, data) in enumerate(result.words)
               if index == 0 or result.words[index - 1][0]]
    assert sum((header >> 8) & 1 for header in headers) == 1


def test_fault_of_one_slot():
    rng = np.random.default_rng(8)
    beats = []
    sig = []
    for number in (5, 6):
        users, _, chips = random_slot(rng, [16] * 2)
        beats += slot_beats(number, chips)
        sig += config_packet(number, users, 2)
    result = top_segment(beats, sig, faults=[(1, 1, 0, 2, 6), (9, 0, 1, 2, 5)])
    missing = {(record.slot, lane.user, record.iteration, record.field)
               for record in result.passes for lane in record.lanes if lane.missing}
    assert missing == {(6, 1, 2, 0)}
    apriori = {(record.slot, lane.user, record.iteration, record.field): lane.apriori
               for record in result.passes for lane in record.lanes}
    extrinsic = {(record.slot, lane.user, record.iteration, record.field): lane.result.extrinsic
                 for record in result.passes for lane in record.lanes}
    assert np.array_equal(apriori[(5, 0, 2, 1)], extrinsic[(5, 0, 1, 0)] >> 1)
    assert np.array_equal(apriori[(6, 0, 2, 1)], extrinsic[(6, 0, 1, 1)] >> 1)


def test_fe_reset_discards_slot():
    rng = np.random.default_rng(9)
    beats = []
    sig = []
    for number in range(3):
        users, _, chips = random_slot(rng, [16])
        beats += slot_beats(number, chips)
        sig += config_packet(number, users, 1)
    result = top_segment(beats, sig, fe_reset_beat=736 + 300)
    assert [config.slot for config in result.detected] == [0, 2]
    assert result.lost_configurations == [1]


# ============================================================================
# Cycle figures
# ============================================================================

def test_correlation_pairs():
    assert correlation_pairs(16) == 698
    assert correlation_pairs(8) == 1036
    assert correlation_pairs(4) == 1712


# ============================================================================
# Stand-alone runner
# ============================================================================

# ============================================================================
# Full-scale cases
# ============================================================================

def both_ends(values, low, high):
    return bool(np.any(values == low)) and bool(np.any(values == high))


def test_extremes_reach_limits():
    rng = np.random.default_rng(20)
    user = extreme_user(rng, 4, 11)
    chips = strong_chips(rng, [user])[:368]
    first = lane_pass(chips, user, first=True)
    apriori = rng.choice(EXTREME_LLRS, size=(user.symbols, 2))
    second = lane_pass(saturate(chips - first.correction, 10), user, first.soft, apriori)
    for result in (first, second):
        assert both_ends(result.scaled, -1024, 1023)
        assert both_ends(result.output, -1024, 1023)
        assert both_ends(result.correction, -512, 511)
    assert both_ends(second.apriori, -63, 63)
    assert np.any((np.abs(apriori) > 63) & (np.abs(second.apriori) == 63))
    assert both_ends(second.change, -62, 62)


def test_extremes_use_whole_formats():
    rng = np.random.default_rng(21)
    user = extreme_user(rng, 4, 0)
    assert both_ends(user.signature, -128, 127)
    assert both_ends(np.concatenate([user.r0, user.r1.ravel(), user.r2.ravel()]), -256, 255)
    assert len({tuple(user.r1[p]) for p in range(user.phases)}) == user.phases


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    start = time.time()
    for name, function in tests:
        try:
            function()
            passed += 1
            print("PASS %s" % name)
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            trace.print_exc()
    print("%.1f s" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
