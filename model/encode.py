from functools import lru_cache

import numpy as np

from nr_params import CHECK_ROWS, INFO_COLUMNS, ModelError


@lru_cache(maxsize=None)
def shift_table(bg, set_index):
    """Shift values V of TS 38.212 tables 5.3.2-2 and 5.3.2-3, -1 where empty."""
    from py3gpp.nrLDPCEncode import _load_basegraph

    table = _load_basegraph(set_index, bg).astype(np.int64)
    table.setflags(write=False)
    return table


def circulant_entries(bg, set_index):
    """(row, column, V) of every circulant, row by row."""
    table = shift_table(bg, set_index)
    rows, columns = np.nonzero(table >= 0)
    return [(int(r), int(c), int(table[r, c])) for r, c in zip(rows, columns)]


def rotate(column, shift):
    # I(P) times x takes bit (k + P) mod Z into bit k
    return np.roll(column, -shift)


def codeword_columns(bits, bg, Z, set_index):
    """All 68 or 52 columns of the codeword of K' bits, fillers as zeros."""
    k_b = INFO_COLUMNS[bg]
    rows = CHECK_ROWS[bg]
    K = k_b * Z
    K_prime = len(bits)
    if K_prime > K:
        raise ModelError(f"K' = {K_prime} above K = {K}")

    table = shift_table(bg, set_index)
    shifts = np.where(table >= 0, table % Z, -1)
    columns = np.zeros((k_b + rows, Z), dtype=np.uint8)
    columns[:k_b].reshape(-1)[:K_prime] = bits

    # INFORMATION PART OF THE CORE ROWS
    core_sums = np.zeros((4, Z), dtype=np.uint8)
    for row in range(4):
        for col in range(k_b):
            if shifts[row, col] >= 0:
                core_sums[row] ^= rotate(columns[col], shifts[row, col])

    # FIRST PARITY COLUMN
    # Two of the three circulants in column k_b share a shift and cancel in the
    # sum of the four core rows; the remaining one sets the first parity column.
    core_shifts = [int(s) for s in shifts[:4, k_b] if s >= 0]
    odd = [s for s in set(core_shifts) if core_shifts.count(s) % 2]
    if len(odd) != 1:
        raise ModelError(f"core column of base graph {bg} set {set_index} is not double diagonal")
    total = np.bitwise_xor.reduce(core_sums, axis=0)
    columns[k_b] = np.roll(total, odd[0])

    # DOUBLE DIAGONAL
    for row in range(3):
        target = k_b + row + 1
        if shifts[row, target] != 0 or (shifts[row, target + 1:k_b + 4] >= 0).any():
            raise ModelError(f"row {row} of base graph {bg} is not in double-diagonal form")
        value = core_sums[row].copy()
        for col in range(k_b, target):
            if shifts[row, col] >= 0:
                value ^= rotate(columns[col], shifts[row, col])
        columns[target] = value

    # LAST CORE ROW AS A CHECK
    check = core_sums[3].copy()
    for col in range(k_b, k_b + 4):
        if shifts[3, col] >= 0:
            check ^= rotate(columns[col], shifts[3, col])
    if check.any():
        raise ModelError("core parity check failed")

    # EXTENSION ROWS
    for row in range(4, rows):
        value = np.zeros(Z, dtype=np.uint8)
        for col in range(k_b + 4):
            if shifts[row, col] >= 0:
                value ^= rotate(columns[col], shifts[row, col])
        columns[k_b + row] = value

    return columns


def encode_block(bits, bg, Z, set_index):
    """Return d (length N) and its filler mask, the <NULL> bits of section 5.3.2."""
    K = INFO_COLUMNS[bg] * Z
    K_prime = len(bits)
    columns = codeword_columns(bits, bg, Z, set_index)

    # PUNCTURE AND MARK FILLERS
    d = columns.reshape(-1)[2 * Z:].copy()
    filler = np.zeros(d.size, dtype=bool)
    filler[K_prime - 2 * Z:K - 2 * Z] = True
    return d, filler


def syndrome(columns, bg, Z, set_index):
    """H times the codeword, one row of Z bits per check row."""
    result = np.zeros((CHECK_ROWS[bg], Z), dtype=np.uint8)
    for row, col, value in circulant_entries(bg, set_index):
        result[row] ^= rotate(columns[col], value % Z)
    return result
