# ============================================================================
# jd_model.py  Bit-exact reference model of the joint detector
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Constants
# ============================================================================

FIELD_CHIPS   = 368
SLOT_CHIPS    = 736
ANTENNAS      = 8
STATES        = 16
BLOCK         = 16
DEPTH         = 16
UPDATE        = 8
METRIC_MASK   = 0xFFFF
METRIC_HALF   = 0x8000

SPREADING_CODE = {4: 0, 8: 1, 16: 2}
SPREADING      = {0: 4, 1: 8, 2: 16}

KIND_CONFIG    = 0xC5
KIND_EXTRINSIC = 0xE5

# QPSK symbol s = b0 + 2 b1, bit value 0 maps to +1
SYMBOL_I = np.array([1, -1, 1, -1], dtype=np.int64)
SYMBOL_Q = np.array([1, 1, -1, -1], dtype=np.int64)


# ============================================================================
# Arithmetic helpers
# ============================================================================

def saturate(value, bits):
    """Clamp to the signed range of the given width (sat_n)."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def metric_greater(a, b):
    """Modular path-metric comparison a > b."""
    difference = (a - b) & METRIC_MASK
    return (difference >= 1) & (difference < METRIC_HALF)


def metric_max_index(values):
    """Scan in order and keep the first value greater than all before it."""
    best = 0
    for index in range(1, len(values)):
        if metric_greater(int(values[index]), int(values[best])):
            best = index
    return best


def complex_multiply(a, b):
    """Exact product of integer complex arrays held as [..., (I, Q)]."""
    real = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    imag = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([real, imag], axis=-1)


def conjugate(a):
    return np.stack([a[..., 0], -a[..., 1]], axis=-1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    return int(value) & ((1 << bits) - 1)


# ============================================================================
# User configuration
# ============================================================================

@dataclass
class UserConfig:
    """One user's detector parameters, as carried by the configuration packet.

    spreading  4, 8 or 16 (Q)
    shift      metric shift S (0 to 15)
    signature  int64 [P][8][L][2], h_p[a][j] as (I, Q), 8 bit signed
    r0         int64 [P], 9 bit signed
    r1, r2     int64 [P][2], 9+9 bit signed
    """
    spreading: int
    shift: int
    signature: np.ndarray
    r0: np.ndarray
    r1: np.ndarray
    r2: np.ndarray

    @property
    def symbols(self):
        return FIELD_CHIPS // self.spreading

    @property
    def phases(self):
        return 16 // self.spreading

    @property
    def length(self):
        return self.spreading + 15

    @property
    def words(self):
        return (self.symbols + 3) // 4

    @property
    def footprint(self):
        return self.phases + self.phases * self.length

    @property
    def block_words(self):
        return 1 + self.phases + 2 * self.phases * self.length

    # ------------------------------------------------------------------------
    # Packet words
    # ------------------------------------------------------------------------

    def descriptor_word(self):
        return SPREADING_CODE[self.spreading] | (self.shift << 4)

    def correlation_word(self, phase):
        word = to_field(self.r0[phase], 9)
        word |= to_field(self.r1[phase][0], 9) << 9
        word |= to_field(self.r1[phase][1], 9) << 18
        word |= to_field(self.r2[phase][0], 9) << 27
        word |= to_field(self.r2[phase][1], 9) << 36
        return word

    def signature_words(self, phase, offset):
        """The two words of one chip offset: antennas 0 to 3, then 4 to 7."""
        result = []
        for bank in range(2):
            word = 0
            for t in range(4):
                antenna = 4 * bank + t
                word |= to_field(self.signature[phase][antenna][offset][0], 8) << (16 * t)
                word |= to_field(self.signature[phase][antenna][offset][1], 8) << (16 * t + 8)
            result.append(word)
        return result

    def block(self):
        """The user block of a configuration packet."""
        words = [self.descriptor_word()]
        words += [self.correlation_word(p) for p in range(self.phases)]
        for p in range(self.phases):
            for j in range(self.length):
                words += self.signature_words(p, j)
        return words

    @classmethod
    def from_sram(cls, spreading, shift, low, high):
        """Decode a footprint read from the two signature SRAMs.

        low and high are the footprint's words of SRAM 0 and SRAM 1, from
        the base word on (correlations, then phase p and offset j at
        P + p L + j).
        """
        phases = 16 // spreading
        words = [SPREADING_CODE[spreading] | (shift << 4)] + list(low[:phases])
        for index in range(phases, phases + phases * (spreading + 15)):
            words += [low[index], high[index]]
        return cls.from_block(words)

    @classmethod
    def from_block(cls, words):
        """Decode a user block (descriptor, correlations, signatures)."""
        spreading = SPREADING[words[0] & 3]
        shift = (words[0] >> 4) & 15
        phases = 16 // spreading
        length = spreading + 15
        r0 = np.zeros(phases, dtype=np.int64)
        r1 = np.zeros((phases, 2), dtype=np.int64)
        r2 = np.zeros((phases, 2), dtype=np.int64)
        for p in range(phases):
            word = words[1 + p]
            r0[p] = to_signed(word, 9)
            r1[p] = [to_signed(word >> 9, 9), to_signed(word >> 18, 9)]
            r2[p] = [to_signed(word >> 27, 9), to_signed(word >> 36, 9)]
        signature = np.zeros((phases, ANTENNAS, length, 2), dtype=np.int64)
        index = 1 + phases
        for p in range(phases):
            for j in range(length):
                for bank in range(2):
                    word = words[index]
                    index += 1
                    for t in range(4):
                        signature[p][4 * bank + t][j] = [to_signed(word >> (16 * t), 8),
                                                         to_signed(word >> (16 * t + 8), 8)]
        return cls(spreading, shift, signature, r0, r1, r2)


# ============================================================================
# Lane pass
# ============================================================================

@dataclass
class PassResult:
    """Outputs and intermediate results of one lane pass.

    Complex values are int64 arrays with a last axis of (I, Q). N is the
    number of symbols of the field, k the step (symbol) index.

    matched        [N][2]       m, exact correlation sums
    scaled         [N][2]       z = sat_11(m >>> S)
    addback        [N][2]       a, exact add-back sum
    output         [N][2]       y_k
    apriori        [N][2]       A_b as used in the branch metric
    branch         [N][4][16]   BM(u, prev) with prev = 4 v + w
    candidate      [N][16][4]   C(w) of new state 4 u + v, mod 2^16
    path_metric    [N][16]      PM after step k, mod 2^16
    decision       [N][16]      d_k(sigma)
    difference     [N][16][2]   D_0, D_1 of state sigma at step k
    best_state     [N]          best state after step k
    symbol         [N]          decided symbol s_i
    reliability    [N][2]       L[i][b]
    posterior      [N][2]       Lp
    extrinsic      [N][2]       Le
    soft           [N][2]       new soft symbols
    change         [N][2]       d = new - old soft symbols
    correction     [368][8][2]  cor[a][c], indexed by chip, then antenna
    """
    matched: np.ndarray
    scaled: np.ndarray
    addback: np.ndarray
    output: np.ndarray
    apriori: np.ndarray
    branch: np.ndarray
    candidate: np.ndarray
    path_metric: np.ndarray
    decision: np.ndarray
    difference: np.ndarray
    best_state: np.ndarray
    symbol: np.ndarray
    reliability: np.ndarray
    posterior: np.ndarray
    extrinsic: np.ndarray
    soft: np.ndarray
    change: np.ndarray
    correction: np.ndarray

    def extrinsic_words(self):
        """The W data words of the extrinsic packet."""
        return llr_words(self.extrinsic)

    def correction_words(self):
        """The 368 cor_data words, antenna a in 20a+19:20a, I low."""
        return [chip_word(self.correction[c], 10) for c in range(FIELD_CHIPS)]

    def soft_words(self):
        """The W words of the soft range, 6+6 bits a symbol."""
        return pack_symbols(self.soft, 6)

    def change_words(self):
        """The W words of the change range, 7+7 bits a symbol."""
        return pack_symbols(self.change, 7)


def pack_symbols(values, bits):
    """Pack [N][2] values four symbols a word, I then Q of each slot."""
    words = []
    for w in range((len(values) + 3) // 4):
        word = 0
        for t in range(min(4, len(values) - 4 * w)):
            word |= to_field(values[4 * w + t][0], bits) << (2 * bits * t)
            word |= to_field(values[4 * w + t][1], bits) << (2 * bits * t + bits)
        words.append(word)
    return words


def llr_words(llr):
    """Pack [N][2] LLRs four symbols a word (extrinsic and a priori layout)."""
    return pack_symbols(llr, 8)


def llr_unpack(words, count):
    """Unpack LLR words into [count][2]."""
    llr = np.zeros((count, 2), dtype=np.int64)
    for k in range(count):
        word = words[k // 4] >> (16 * (k % 4))
        llr[k] = [to_signed(word, 8), to_signed(word >> 8, 8)]
    return llr


def chip_word(chip, bits):
    """Pack one chip of eight antennas [8][2] at the given sample width."""
    word = 0
    for a in range(ANTENNAS):
        word |= to_field(chip[a][0], bits) << (2 * bits * a)
        word |= to_field(chip[a][1], bits) << (2 * bits * a + bits)
    return word


def chip_unpack(word, bits):
    chip = np.zeros((ANTENNAS, 2), dtype=np.int64)
    for a in range(ANTENNAS):
        chip[a] = [to_signed(word >> (2 * bits * a), bits),
                   to_signed(word >> (2 * bits * a + bits), bits)]
    return chip


def matched_filter(residual, user):
    """Correlate the field's residual with each symbol's signature (m)."""
    q = user.spreading
    n = user.symbols
    length = user.length
    padded = np.zeros((FIELD_CHIPS + length, ANTENNAS, 2), dtype=np.int64)
    padded[:FIELD_CHIPS] = residual
    chips = np.arange(n)[:, None] * q + np.arange(length)[None, :]
    window = padded[chips]
    taps = user.signature.transpose(0, 2, 1, 3)[np.arange(n) % user.phases]
    real = np.sum(taps[..., 0] * window[..., 0] + taps[..., 1] * window[..., 1], axis=(1, 2))
    imag = np.sum(taps[..., 0] * window[..., 1] - taps[..., 1] * window[..., 0], axis=(1, 2))
    return np.stack([real, imag], axis=-1)


def add_back(old_soft, user):
    """Own soft-symbol contribution a of every symbol."""
    n = user.symbols
    phase = np.arange(n) % user.phases
    padded = np.zeros((n + 4, 2), dtype=np.int64)
    padded[2:n + 2] = old_soft
    current = padded[2:n + 2]
    before1 = padded[1:n + 1]
    before2 = padded[0:n]
    after1 = padded[3:n + 3]
    after2 = padded[4:n + 4]
    total = user.r0[phase][:, None] * current
    total = total + complex_multiply(user.r1[phase], before1)
    total = total + complex_multiply(user.r2[phase], before2)
    total = total + complex_multiply(conjugate(user.r1[(phase + 1) % user.phases]), after1)
    total = total + complex_multiply(conjugate(user.r2[(phase + 2) % user.phases]), after2)
    return total


def branch_metrics(output, apriori, user, step):
    """The 64 metrics BM(u, 4 v + w) of one step as [u][prev]."""
    phase = step % user.phases
    previous = np.arange(STATES)
    v = previous >> 2
    w = previous & 3
    real = np.full(STATES, output[step][0], dtype=np.int64)
    imag = np.full(STATES, output[step][1], dtype=np.int64)
    if step >= 1:
        r1 = user.r1[phase]
        real -= r1[0] * SYMBOL_I[v] - r1[1] * SYMBOL_Q[v]
        imag -= r1[0] * SYMBOL_Q[v] + r1[1] * SYMBOL_I[v]
    if step >= 2:
        r2 = user.r2[phase]
        real -= r2[0] * SYMBOL_I[w] - r2[1] * SYMBOL_Q[w]
        imag -= r2[0] * SYMBOL_Q[w] + r2[1] * SYMBOL_I[w]
    metric = np.zeros((4, STATES), dtype=np.int64)
    for u in range(4):
        prior = 4 * (SYMBOL_I[u] * apriori[step][0] + SYMBOL_Q[u] * apriori[step][1])
        metric[u] = SYMBOL_I[u] * real + SYMBOL_Q[u] * imag + prior
    return metric


# previous state and input symbol of each (new state, w)
PREVIOUS = np.array([[4 * (state & 3) + w for w in range(4)] for state in range(STATES)])
INPUT    = np.array([[state >> 2] * 4 for state in range(STATES)])

# candidates whose bit b differs from the winner's, ascending
RIVALS = np.array([[[w for w in range(4) if ((w ^ winner) >> b) & 1]
                    for winner in range(4)] for b in range(2)])


def add_compare_select(metric, branch):
    """One trellis step: candidates, decisions and differences.

    Returns (candidate [16][4], new metric [16], decision [16],
    difference [16][2]).
    """
    rows = np.arange(STATES)
    candidate = (metric[PREVIOUS] + branch[INPUT, PREVIOUS]) & METRIC_MASK
    decision = np.zeros(STATES, dtype=np.int64)
    for w in range(1, 4):
        decision = np.where(metric_greater(candidate[:, w], candidate[rows, decision]), w, decision)
    new_metric = candidate[rows, decision]
    difference = np.zeros((STATES, 2), dtype=np.int64)
    for b in range(2):
        first = RIVALS[b][decision, 0]
        second = RIVALS[b][decision, 1]
        rival = np.where(metric_greater(candidate[rows, second], candidate[rows, first]), second, first)
        spread = (new_metric - candidate[rows, rival]) & METRIC_MASK
        difference[:, b] = np.minimum(63, spread >> 3)
    return candidate, new_metric, decision, difference


def final_difference(metric, best, position_bit):
    """Reliability from the final metrics, position_bit selects s_e or s_e-1."""
    result = []
    for b in range(2):
        if position_bit == 0:
            rivals = [s for s in range(STATES) if (((s >> 2) ^ (best >> 2)) >> b) & 1]
        else:
            rivals = [s for s in range(STATES) if (((s & 3) ^ (best & 3)) >> b) & 1]
        rival = rivals[metric_max_index([metric[s] for s in rivals])]
        spread = (int(metric[best]) - int(metric[rival])) & METRIC_MASK
        result.append(min(63, spread >> 3))
    return result


def traceback(decision, difference, best_state, final_metric):
    """Block soft-output traceback; returns (symbol [N], reliability [N][2])."""
    n = len(decision)
    symbol = np.zeros(n, dtype=np.int64)
    reliability = np.full((n, 2), 63, dtype=np.int64)
    for block in range((n + BLOCK - 1) // BLOCK):
        low = BLOCK * block
        high = min(n, low + BLOCK) - 1
        end = min(n - 1, high + 2 + UPDATE + DEPTH)
        stop = max(low + 2, 2)

        # survivor path
        state = {end: int(best_state[end])}
        decided = {end: state[end] >> 2, end - 1: state[end] & 3}
        for m in range(end, stop - 1, -1):
            choice = int(decision[m][state[m]])
            decided[m - 2] = choice
            state[m - 1] = 4 * (state[m] & 3) + choice

        # merges and competitors
        local = {i: [63, 63] for i in range(low, high + 1)}
        for m in range(end, stop - 1, -1):
            if m > high + 2 + UPDATE:
                continue
            for b in range(2):
                delta = int(difference[m][state[m]][b])
                if m - 2 in local:
                    local[m - 2][b] = min(local[m - 2][b], delta)
                rival = 4 * (state[m] & 3) + (decided[m - 2] ^ (1 << b))
                step = m - 1
                for _ in range(UPDATE - 1):
                    position = step - 2
                    if position < low:
                        break
                    choice = int(decision[step][rival])
                    if position in local:
                        differs = choice ^ decided[position]
                        for bit in range(2):
                            if (differs >> bit) & 1:
                                local[position][bit] = min(local[position][bit], delta)
                    rival = 4 * (rival & 3) + choice
                    step -= 1

        # final metrics
        if end == n - 1:
            best = int(best_state[end])
            for position, position_bit in ((n - 1, 0), (n - 2, 1)):
                if position in local:
                    values = final_difference(final_metric, best, position_bit)
                    for b in range(2):
                        local[position][b] = min(local[position][b], values[b])

        for i in range(low, high + 1):
            symbol[i] = decided[i]
            reliability[i] = local[i]
    return symbol, reliability


def regenerate(change, user):
    """Corrections cor[a][c] of the field from the soft changes."""
    q = user.spreading
    n = user.symbols
    length = user.length
    taps = user.signature[np.arange(n) % user.phases]
    total = np.zeros((FIELD_CHIPS + length + q, ANTENNAS, 2), dtype=np.int64)
    for j in range(length):
        product = complex_multiply(taps[:, :, j, :], change[:, None, :])
        total[j:j + n * q:q] += product
    return saturate((total[:FIELD_CHIPS] + 16) >> 5, 10)


def lane_pass(residual, user, old_soft=None, apriori=None, first=False, zero_apriori=False):
    """One pass of one lane over one field of one user.

    residual      int64 [368][8][2], the field's residual chips r[a][c]
                  indexed by chip, then antenna, as (I, Q), 10 bit signed
    user          UserConfig (signatures, R0/R1/R2 of each phase, S, SF)
    old_soft      int64 [N][2], soft symbols of the previous iteration
                  (ignored when first)
    apriori       int64 [N][2], a priori LLRs La[k][b], 8 bit signed
                  (ignored when first or zero_apriori)
    first         iteration 1: old soft symbols and a priori are 0
    zero_apriori  a priori LLRs are taken as 0

    Returns a PassResult. Example:

        user = UserConfig.from_block(block_words)
        result = lane_pass(residual, user, old_soft, apriori)
        result.correction_words()    # 368 cor_data words
        result.extrinsic_words()     # W ext_data words
        result.decision[k][sigma]    # ACS decision of step k
    """
    n = user.symbols
    if first or old_soft is None:
        old_soft = np.zeros((n, 2), dtype=np.int64)
    if first or zero_apriori or apriori is None:
        used = np.zeros((n, 2), dtype=np.int64)
    else:
        used = np.clip(saturate(np.asarray(apriori, dtype=np.int64), 7), -63, 63)
    old_soft = np.asarray(old_soft, dtype=np.int64)
    residual = np.asarray(residual, dtype=np.int64)

    # matched filter and add-back
    matched = matched_filter(residual, user)
    scaled = saturate(matched >> user.shift, 11)
    addback = add_back(old_soft, user)
    output = saturate(scaled + (addback >> 5), 11)

    # trellis
    branch = np.zeros((n, 4, STATES), dtype=np.int64)
    candidate = np.zeros((n, STATES, 4), dtype=np.int64)
    path_metric = np.zeros((n, STATES), dtype=np.int64)
    decision = np.zeros((n, STATES), dtype=np.int64)
    difference = np.zeros((n, STATES, 2), dtype=np.int64)
    best_state = np.zeros(n, dtype=np.int64)
    metric = np.zeros(STATES, dtype=np.int64)
    for k in range(n):
        branch[k] = branch_metrics(output, used, user, k)
        candidate[k], metric, decision[k], difference[k] = add_compare_select(metric, branch[k])
        path_metric[k] = metric
        best_state[k] = metric_max_index(metric)

    # traceback
    symbol, reliability = traceback(decision, difference, best_state, path_metric[n - 1])

    # LLRs and soft symbols
    bits = np.stack([symbol & 1, (symbol >> 1) & 1], axis=-1)
    posterior = np.where(bits == 0, reliability, -reliability)
    extrinsic = posterior - used
    soft = np.sign(posterior) * np.minimum(31, 2 * np.abs(posterior))
    change = soft - old_soft

    # regeneration
    correction = regenerate(change, user)

    return PassResult(matched, scaled, addback, output, used, branch, candidate,
                      path_metric, decision, difference, best_state, symbol,
                      reliability, posterior, extrinsic, soft, change, correction)


def correlation_pairs(spreading):
    """Pairs of chip and covering symbol in a field (sum of n_c)."""
    length = spreading + 15
    return sum(min(length, FIELD_CHIPS - k * spreading)
               for k in range(FIELD_CHIPS // spreading))


# ============================================================================
# User placement
# ============================================================================

LANES      = 4
LANE_USERS = 4
LANE_WORDS = 128


@dataclass
class Placement:
    lane: int
    position: int
    base: int
    soft_base: int


def place_users(users):
    """Assign users to lanes in configuration order; None when one finds no lane."""
    count = [0] * LANES
    words = [0] * LANES
    soft = [0] * LANES
    result = []
    for user in users:
        fits = [lane for lane in range(LANES)
                if count[lane] < LANE_USERS and words[lane] + user.footprint <= LANE_WORDS]
        if not fits:
            return None
        lane = min(fits, key=lambda candidate: (count[candidate], candidate))
        result.append(Placement(lane, count[lane], words[lane], soft[lane]))
        count[lane] += 1
        words[lane] += user.footprint
        soft[lane] += 2 * user.words
    return result


# ============================================================================
# Configuration parser
# ============================================================================

@dataclass
class Configuration:
    slot: int
    iterations: int
    users: list
    placement: list

    @property
    def groups(self):
        return max((place.position + 1 for place in self.placement), default=0)


def config_header(slot, users, iterations, length):
    return (KIND_CONFIG << 56) | (slot << 48) | (users << 40) | (iterations << 32) | (length << 16)


def config_packet(slot, users, iterations):
    """Words of a good configuration packet, as (last, data)."""
    body = [word for user in users for word in user.block()]
    words = [config_header(slot, len(users), iterations, len(body))] + body
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


def decode_configuration(words):
    """A Configuration from one packet's words, or None for a bad packet."""
    header = words[0]
    kind = header >> 56
    slot = (header >> 48) & 0xFF
    count = (header >> 40) & 0xFF
    iterations = (header >> 32) & 0xFF
    length = (header >> 16) & 0xFFFF
    if kind != KIND_CONFIG or header & 0xFFFF or count > 16 or not 1 <= iterations <= 3:
        return None
    users = []
    index = 1
    for _ in range(count):
        if index >= len(words):
            return None
        descriptor = words[index]
        if descriptor & 3 == 3 or descriptor & ~0xF3:
            return None
        size = 1 + 16 // SPREADING[descriptor & 3] * (1 + 2 * (SPREADING[descriptor & 3] + 15))
        if index + size > len(words):
            return None
        users.append(UserConfig.from_block(words[index:index + size]))
        index += size
    if index - 1 != length or len(words) != length + 1:
        return None
    placement = place_users(users)
    if placement is None:
        return None
    return Configuration(slot, iterations, users, placement)


def parse_configurations(entries):
    """Good configurations of a sig_ stream in arrival order.

    entries are (last, data) words; other entries (gaps) are skipped. A
    packet is collected through its last word and then judged whole, which
    matches a parser that drops a bad packet through its last.
    """
    result = []
    packet = []
    for entry in entries:
        if entry[0] == "gap":
            continue
        last, data = entry
        packet.append(data)
        if last:
            configuration = decode_configuration(packet)
            if configuration is not None:
                result.append(configuration)
            packet = []
    return result


# ============================================================================
# Chip stream framing
# ============================================================================

def parse_slots(entries, fe_reset_beat=None):
    """Complete slots of a chip_ stream as (slot number, chips [736][8][2]).

    entries are (tlast, tuser, tdata) beats; gaps are skipped. A slot is
    kept when it starts with tuser[8] and tlast comes with chip 735. An fe
    reset after beat fe_reset_beat discards the slot being filled, and the
    receiver then drops beats until the next start.
    """
    result = []
    number = None
    chips = []
    beat = -1
    for entry in entries:
        if entry[0] == "gap":
            continue
        beat += 1
        tlast, tuser, tdata = entry
        if tuser >> 8 & 1:
            number = tuser & 0xFF
            chips = []
        if number is not None:
            chips.append(chip_unpack(tdata, 8))
            if tlast or len(chips) == SLOT_CHIPS:
                if tlast and len(chips) == SLOT_CHIPS:
                    result.append((number, np.array(chips, dtype=np.int64)))
                number = None
        if beat == fe_reset_beat:
            number = None
    return result


def pair_slots(slots, configurations):
    """Pair slots and configurations by number, two configurations stored.

    Slots are taken in order. The two configurations stored when the oldest
    complete slot is decided are the first two not yet taken or discarded,
    in arrival order, since the parser takes a header only into a free
    buffer. A stored configuration older by modulo-256 order than the slot
    (the difference, taken mod 256, lies in 1 to 127) is discarded first,
    its slot having passed. Then the slot is paired with a stored
    configuration of its number, the first stored winning. A slot is
    discarded when two newer configurations are stored, since no further
    configuration can be taken before it is gone. With fewer than two stored
    the slot waits, and pairing ends when the configurations run out.

    Returns (pairs, discarded slot numbers, discarded configuration numbers).
    """
    pairs = []
    lost_slots = []
    lost_configurations = []
    slot_index = 0
    waiting = list(configurations)
    while slot_index < len(slots):
        number, chips = slots[slot_index]
        stored = range(min(2, len(waiting)))
        stale = [index for index in stored if 1 <= (number - waiting[index].slot) % 256 <= 127]
        match = [index for index in stored if waiting[index].slot == number]
        if stale:
            lost_configurations.append(waiting.pop(stale[0]).slot)
        elif match:
            pairs.append((waiting.pop(match[0]), chips))
            slot_index += 1
        elif len(stored) == 2:
            lost_slots.append(number)
            slot_index += 1
        else:
            break
    return pairs, lost_slots, lost_configurations


# ============================================================================
# Slot detection
# ============================================================================

@dataclass
class LaneRecord:
    lane: int
    user: int
    placement: Placement
    result: PassResult
    apriori: np.ndarray
    missing: bool


@dataclass
class PassRecord:
    slot: int
    iteration: int
    group: int
    field: int
    lanes: list
    residual: np.ndarray


def extrinsic_header(slot, user, field_index, iteration, words, missing):
    return ((KIND_EXTRINSIC << 56) | (slot << 48) | (user << 40) | (field_index << 32)
            | (iteration << 24) | (words << 16) | (int(missing) << 8))


def detect_slot(configuration, chips, timeouts=frozenset(), early=frozenset()):
    """Detect one paired slot in pass order.

    chips are the slot's 8+8 bit samples [736][8][2]. timeouts holds the
    (user, field, iteration) whose a priori packet never arrives, so that
    pass runs with zero a priori and apriori_missing. Every other a priori
    LLR is the stand-in's Le >>> 1 of the iteration before. early holds the
    (user, iteration) whose a priori LLRs of both fields are the Le >>> 1 of
    field 0 in the iteration before, as the stand-in sends them before the
    field 1 pass of that iteration.

    Returns (llr_out words as (last, data), list of PassRecord).
    """
    residual = np.asarray(chips, dtype=np.int64).copy()
    soft = {}
    extrinsic = {}
    words = []
    records = []
    for iteration in range(1, configuration.iterations + 1):
        for group in range(configuration.groups):
            for field_index in range(2):
                chips_of_field = slice(field_index * FIELD_CHIPS, (field_index + 1) * FIELD_CHIPS)
                broadcast = residual[chips_of_field].copy()
                total = np.zeros_like(broadcast)
                lanes = sorted((place.lane, user) for user, place in enumerate(configuration.placement)
                               if place.position == group)
                record = PassRecord(configuration.slot, iteration, group, field_index, [], broadcast)
                for lane, user in lanes:
                    settings = configuration.users[user]
                    missing = iteration > 1 and (user, field_index, iteration) in timeouts
                    if iteration == 1 or missing:
                        apriori = np.zeros((settings.symbols, 2), dtype=np.int64)
                    else:
                        source = 0 if (user, iteration) in early else field_index
                        apriori = extrinsic[(user, source, iteration - 1)] >> 1
                    result = lane_pass(broadcast, settings, soft.get((user, field_index)), apriori,
                                       first=iteration == 1, zero_apriori=missing)
                    soft[(user, field_index)] = result.soft
                    extrinsic[(user, field_index, iteration)] = result.extrinsic
                    total += result.correction
                    header = extrinsic_header(configuration.slot, user, field_index, iteration,
                                              settings.words, missing)
                    packet = [header] + result.extrinsic_words()
                    words += [(index == len(packet) - 1, word) for index, word in enumerate(packet)]
                    record.lanes.append(LaneRecord(lane, user, configuration.placement[user],
                                                   result, apriori, missing))
                residual[chips_of_field] = saturate(broadcast - total, 10)
                records.append(record)
    return words, records


# ============================================================================
# Top level
# ============================================================================

@dataclass
class SegmentResult:
    words: list
    passes: list
    detected: list
    lost_slots: list
    lost_configurations: list
    configurations: list = field(default_factory=list)

    @property
    def packets(self):
        return sum(1 for last, _ in self.words if last)


def top_segment(chip_entries, sig_entries, faults=(), fe_reset_beat=None):
    """Expected llr_out words of one segment, from reset to its end.

    chip_entries  (tlast, tuser, tdata) beats, or ("gap", cycles)
    sig_entries   (last, data) words, or ("gap", cycles)
    faults        (code, user, field, iteration[, slot[, cycles]]) of the
                  decoder stand-in, a fault with a slot applying to that
                  slot alone;
                  only codes 1 (never a good packet) and 9 (both fields'
                  packets from field 0, before the field 1 pass of the
                  iteration before) change the output
    fe_reset_beat accepted beat index after which fe_rst_n is asserted
    """
    slots = parse_slots(chip_entries, fe_reset_beat)
    configurations = parse_configurations(sig_entries)
    pairs, lost_slots, lost_configurations = pair_slots(slots, configurations)
    words = []
    passes = []
    detected = []
    for configuration, chips in pairs:
        own = [fault[:4] for fault in faults if len(fault) < 5 or fault[4] == configuration.slot]
        timeouts = frozenset((user, field_index, iteration)
                             for code, user, field_index, iteration in own if code == 1)
        early = frozenset((user, iteration)
                          for code, user, field_index, iteration in own if code == 9)
        slot_words, records = detect_slot(configuration, chips, timeouts, early)
        words += slot_words
        passes += records
        detected.append(configuration)
    return SegmentResult(words, passes, detected, lost_slots, lost_configurations, configurations)
