import math

import numpy as np

from nr_params import ModelError

GOLD_OFFSET = 1600
SYMBOLS_PER_BEAT = 16

# Average energy of the odd-amplitude grid, per Qm
ENERGY = {2: 2, 4: 10, 6: 42, 8: 170}


def _m_sequence(initial, taps, length):
    x = np.zeros(length + 31, dtype=np.uint8)
    x[:31] = initial

    # x(n + 31) needs x(n + 3) at most, so 28 new bits can be made at a time
    n = 0
    while n < length:
        step = min(28, length - n)
        value = np.zeros(step, dtype=np.uint8)
        for tap in taps:
            value ^= x[n + tap:n + tap + step]
        x[n + 31:n + 31 + step] = value
        n += step
    return x[:length]


def gold_sequence(c_init, length):
    """c(n) of TS 38.211 section 5.2.1 for n = 0 to length - 1."""
    first = np.zeros(31, dtype=np.uint8)
    first[0] = 1
    second = np.array([(c_init >> bit) & 1 for bit in range(31)], dtype=np.uint8)
    x1 = _m_sequence(first, (0, 3), length + GOLD_OFFSET)
    x2 = _m_sequence(second, (0, 1, 2, 3), length + GOLD_OFFSET)
    return (x1 ^ x2)[GOLD_OFFSET:]


def scramble(bits, c_init):
    return bits ^ gold_sequence(c_init, bits.size)


def levels(Qm):
    """Output levels for the odd amplitudes 1, 3, ... 2^(Qm/2) - 1."""
    scale = (1 << 14) / math.sqrt(ENERGY[Qm])
    return [round(amplitude * scale) for amplitude in range(1, 1 << (Qm // 2), 2)]


def _amplitude(bits):
    """Odd amplitude of one axis from its bits b(2), b(4), ... of TS 38.211 section 5.1.

    The nesting of the section is evaluated from the innermost (last) bit out.
    """
    amplitude = np.ones(bits.shape[0], dtype=np.int64)
    for depth, column in enumerate(range(bits.shape[1] - 1, -1, -1)):
        amplitude = (2 << depth) - (1 - 2 * bits[:, column]) * amplitude
    return amplitude


def map_symbols(bits, Qm):
    """Return (I, Q) as signed integer levels for G / Qm symbols."""
    if bits.size % Qm:
        raise ModelError(f"{bits.size} bits are not a whole number of symbols at Qm = {Qm}")
    groups = bits.reshape(-1, Qm).astype(np.int64)
    table = np.array(levels(Qm), dtype=np.int64)
    axes = []
    for axis in (0, 1):
        sign = 1 - 2 * groups[:, axis]
        amplitude = _amplitude(groups[:, axis + 2::2])
        axes.append(sign * table[(amplitude - 1) // 2])
    return axes[0], axes[1]


def symbol_beats(I, Q):
    """Pack symbols into output beats as (tdata, tkeep, tlast) integers.

    Symbol lanes past the end of a codeword carry zeros.
    """
    words = ((Q & 0xFFFF) << 16) | (I & 0xFFFF)
    beats = []
    count = words.size
    for start in range(0, count, SYMBOLS_PER_BEAT):
        chunk = words[start:start + SYMBOLS_PER_BEAT]
        tdata = 0
        for lane, word in enumerate(chunk):
            tdata |= int(word) << (32 * lane)
        tkeep = (1 << (4 * chunk.size)) - 1
        tlast = int(start + SYMBOLS_PER_BEAT >= count)
        beats.append((tdata, tkeep, tlast))
    return beats
