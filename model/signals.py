# ============================================================================
# signals.py  Test signal generation for the detector model
# ============================================================================

import numpy as np

from jd_model import (ANTENNAS, FIELD_CHIPS, SLOT_CHIPS, UserConfig, saturate)

TAPS          = 16
CHIP_RMS      = 28.0
R0_TARGET     = 250
DELAY_SPREAD  = 3.0


def ovsf_code(spreading, index):
    """Row index of the orthogonal variable spreading factor tree at SF Q."""
    code = np.array([1], dtype=np.int64)
    for level in range(int(np.log2(spreading))):
        bit = (index >> (int(np.log2(spreading)) - 1 - level)) & 1
        code = np.concatenate([code, code if bit == 0 else -code])
    return code


def scrambling_code(rng):
    """16 chips of +-1 whose 4-chip segments differ even in sign.

    Every phase of an SF 4 or SF 8 user then has its own signature, so a
    phase taken in error shows in the results.
    """
    while True:
        code = rng.choice([-1, 1], size=16).astype(np.int64)
        segments = {tuple(code[i:i + 4] * code[i]) for i in range(0, 16, 4)}
        if len(segments) == 4:
            return code


def channel(rng, amplitude, taps=TAPS, delay_spread=DELAY_SPREAD):
    """Complex taps [8][taps] with an exponential power delay profile.

    The power of each antenna's channel is amplitude^2, so a user adds
    amplitude^2 to the variance of each component of a received chip.
    """
    profile = np.exp(-np.arange(taps) / delay_spread)
    profile /= profile.sum()
    gain = rng.normal(size=(ANTENNAS, taps)) + 1j * rng.normal(size=(ANTENNAS, taps))
    return amplitude * gain * np.sqrt(profile / 2)


def signatures(code, scrambling, taps):
    """Quantized h_p[a][j] as int64 [P][8][L][2].

    The symbol of phase p is spread by the channelisation code times the
    scrambling chips pQ to pQ+Q-1, then passes the antenna's channel, so a
    signature is Q + 15 chips long. Samples are rounded and saturated to
    8 bits.
    """
    spreading = len(code)
    phases = 16 // spreading
    length = spreading + 15
    result = np.zeros((phases, ANTENNAS, length, 2), dtype=np.int64)
    for p in range(phases):
        chips = code * scrambling[p * spreading:(p + 1) * spreading]
        for a in range(ANTENNAS):
            shape = np.convolve(chips, taps[a])
            padded = np.zeros(length, dtype=complex)
            padded[:len(shape)] = shape
            result[p, a, :, 0] = saturate(np.round(padded.real).astype(np.int64), 8)
            result[p, a, :, 1] = saturate(np.round(padded.imag).astype(np.int64), 8)
    return result


def correlations(signature, spreading):
    """Raw R0, R1, R2 of each phase from the quantized signatures.

    R1_p = sum over a, j of conj(h_p[a][j]) h_p-1[a][j+Q], and R2_p the same
    with h_p-2 and j+2Q. Returned as int64 [P], [P][2], [P][2].
    """
    phases = 16 // spreading
    length = spreading + 15
    h = signature[..., 0] + 1j * signature[..., 1]
    r0 = np.zeros(phases, dtype=np.int64)
    r1 = np.zeros((phases, 2), dtype=np.int64)
    r2 = np.zeros((phases, 2), dtype=np.int64)
    for p in range(phases):
        r0[p] = int(round(np.sum(np.abs(h[p]) ** 2)))
        for lag, target in ((1, r1), (2, r2)):
            shift = lag * spreading
            if shift >= length:
                continue
            other = h[(p - lag) % phases]
            value = np.sum(np.conj(h[p][:, :length - shift]) * other[:, shift:])
            target[p] = [int(round(value.real)), int(round(value.imag))]
    return r0, r1, r2


def metric_shift(r0_raw):
    """Smallest S that brings every phase's R0 to at most 250."""
    shift = 0
    while (int(np.max(r0_raw)) >> shift) > R0_TARGET and shift < 15:
        shift += 1
    return shift


def make_user(rng, spreading, code_index, scrambling, amplitude):
    """A user with its channel, quantized signatures and scaled correlations.

    R = sat_9(R_raw >>> S) with S from metric_shift, so that R0 lies
    between about 125 and 250 and the matched filter keeps a wide margin
    inside 11 bits.
    """
    code = ovsf_code(spreading, code_index)
    taps = channel(rng, amplitude)
    signature = signatures(code, scrambling, taps)
    r0_raw, r1_raw, r2_raw = correlations(signature, spreading)
    shift = metric_shift(r0_raw)
    return UserConfig(spreading, shift, signature,
                      saturate(r0_raw >> shift, 9),
                      saturate(r1_raw >> shift, 9),
                      saturate(r2_raw >> shift, 9))


def symbol_values(symbols):
    """QPSK values (I, Q) of symbol indices."""
    return np.stack([1 - 2 * (symbols & 1), 1 - 2 * ((symbols >> 1) & 1)], axis=-1)


def field_signal(user, symbols):
    """Noiseless chips of one user in one field, [368][8][2] exact.

    The tail of the last symbols beyond chip 367 is dropped, since it falls
    into the midamble and never reaches the other field.
    """
    q = user.spreading
    length = user.length
    values = symbol_values(np.asarray(symbols))
    taps = user.signature[np.arange(user.symbols) % user.phases]
    total = np.zeros((FIELD_CHIPS + length + q, ANTENNAS, 2), dtype=np.int64)
    for j in range(length):
        h = taps[:, :, j, :]
        x = values[:, None, :]
        real = h[..., 0] * x[..., 0] - h[..., 1] * x[..., 1]
        imag = h[..., 0] * x[..., 1] + h[..., 1] * x[..., 0]
        total[j:j + user.symbols * q:q] += np.stack([real, imag], axis=-1)
    return total[:FIELD_CHIPS]


def slot_chips(users, symbols, rng=None, noise=0.0):
    """Received 8+8 bit chips of a slot, int64 [736][8][2].

    symbols[u][f] holds the symbol indices of user u in field f. Noise of
    the given standard deviation is added to each component before the
    samples are rounded and saturated.
    """
    total = np.zeros((SLOT_CHIPS, ANTENNAS, 2), dtype=np.float64)
    for user, fields in zip(users, symbols):
        for f in range(2):
            total[f * FIELD_CHIPS:(f + 1) * FIELD_CHIPS] += field_signal(user, fields[f])
    if noise > 0:
        total += rng.normal(scale=noise, size=total.shape)
    return saturate(np.round(total).astype(np.int64), 8)


def user_amplitude(rng, users, spread_db=2.0):
    """Per-user amplitudes that keep the received chips near CHIP_RMS."""
    base = CHIP_RMS / np.sqrt(max(users, 1))
    return base * 10 ** (rng.uniform(-spread_db, spread_db, size=users) / 20)


def random_slot(rng, spreadings, noise=0.0):
    """Users of the given spreading factors with random symbols and chips.

    Codes are taken from the OVSF tree without overlap, largest SF last, so
    that users of different spreading factors stay orthogonal before the
    channel. Returns (users, symbols, chips).
    """
    scrambling = scrambling_code(rng)
    amplitudes = user_amplitude(rng, len(spreadings))
    used = []
    users = []
    for spreading, amplitude in zip(spreadings, amplitudes):
        index = free_code(spreading, used)
        used.append((spreading, index))
        users.append(make_user(rng, spreading, index, scrambling, amplitude))
    symbols = [[rng.integers(0, 4, size=user.symbols) for _ in range(2)] for user in users]
    chips = slot_chips(users, symbols, rng, noise)
    return users, symbols, chips


def free_code(spreading, used):
    """First OVSF index at this SF not blocked by an assigned code."""
    for index in range(spreading):
        blocked = False
        for other_spreading, other_index in used:
            if other_spreading <= spreading:
                blocked |= (index * other_spreading // spreading) == other_index
            else:
                blocked |= (other_index * spreading // other_spreading) == index
        if not blocked:
            return index
    raise ValueError("code tree full at SF %d" % spreading)


# ============================================================================
# Full-scale test signals
# ============================================================================

EXTREME_LLRS    = [-128, -127, -65, -64, -63, -62, -1, 0, 1, 62, 63, 64, 65, 126, 127]
EXTREME_SAMPLES = [-128, -127, 126, 127]
EXTREME_EDGE    = 0.25


def extreme_values(rng, shape, low, high, ends):
    """Uniform integers in [low, high] with a share EXTREME_EDGE taken from ends."""
    values = rng.integers(low, high + 1, size=shape)
    edge = rng.random(size=shape) < EXTREME_EDGE
    values[edge] = rng.choice(ends, size=int(np.count_nonzero(edge)))
    return values.astype(np.int64)


def extreme_user(rng, spreading, shift):
    """A user whose signatures and correlations use the whole of their formats.

    The values need not come from a channel, since the detector takes them
    as given. Every phase has its own draw.
    """
    phases = 16 // spreading
    length = spreading + 15
    ends = [-256, -255, 254, 255]
    signature = extreme_values(rng, (phases, ANTENNAS, length, 2), -128, 127, EXTREME_SAMPLES)
    return UserConfig(spreading, shift, signature,
                      extreme_values(rng, phases, -256, 255, ends),
                      extreme_values(rng, (phases, 2), -256, 255, ends),
                      extreme_values(rng, (phases, 2), -256, 255, ends))


def strong_chips(rng, users, noise=200.0, gain=1.0, bits=10):
    """Residual of a slot at the given width, [736][8][2].

    At a gain of 1 about half the samples are saturated. A small gain gives
    a residual far weaker than the correlations, so that the trellis
    decisions depend on the state.
    """
    total = np.zeros((SLOT_CHIPS, ANTENNAS, 2), dtype=np.float64)
    for user in users:
        for f in range(2):
            symbols = rng.integers(0, 4, size=user.symbols)
            total[f * FIELD_CHIPS:(f + 1) * FIELD_CHIPS] += gain * field_signal(user, symbols)
    total += rng.normal(scale=noise, size=total.shape)
    return saturate(np.round(total).astype(np.int64), bits)
