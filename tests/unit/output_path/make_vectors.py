import argparse
import os

import numpy as np
from py3gpp import nrPRBS, nrSymbolModulate

MODULATION = {2: "QPSK", 4: "16QAM", 6: "64QAM", 8: "256QAM"}
ENERGY = {2: 2, 4: 10, 6: 42, 8: 170}
LEVELS = {
    2: [11585],
    4: [5181, 15543],
    6: [2528, 7584, 12641, 17697],
    8: [1257, 3770, 6283, 8796, 11309, 13823, 16336, 18849],
}


def block_lengths(g_bits, layers, qm, blocks):
    """E of each code block, TS 38.212 section 5.4.2.1."""
    g_prime = g_bits // (layers * qm)
    lengths = []
    for j in range(blocks):
        if j <= blocks - (g_prime % blocks) - 1:
            lengths.append(layers * qm * (g_prime // blocks))
        else:
            lengths.append(layers * qm * -(-g_prime // blocks))
    return lengths


def expected_symbols(bits, qm, cinit):
    scrambled = (bits ^ np.asarray(nrPRBS(cinit, len(bits)), dtype=np.uint8)).astype(np.int64)
    points = np.asarray(nrSymbolModulate(scrambled, MODULATION[qm])) * np.sqrt(ENERGY[qm])
    table = LEVELS[qm]
    result = []
    for point in points:
        pair = []
        for axis in (point.real, point.imag):
            amplitude = int(round(abs(axis)))
            value = table[(amplitude - 1) // 2]
            pair.append(value if axis > 0 else -value)
        result.append(pair)
    return result


def random_codewords(rng, count):
    codewords = []
    for index in range(count):
        qm = int(rng.choice([2, 4, 6, 8]))
        layers = int(rng.integers(1, 5))
        blocks = int(rng.integers(1, 7))
        shape = index % 4
        if shape == 0:
            per_block = int(rng.integers(1, 12))
        elif shape == 1:
            per_block = 128 * int(rng.integers(1, 4)) // (layers * qm) + int(rng.integers(0, 2))
        else:
            per_block = int(rng.integers(16, 700))
        g_prime = blocks * max(per_block, 1) + int(rng.integers(0, blocks))
        codewords.append((qm, layers, blocks, g_prime * layers * qm))
    return codewords


def workload_codewords(count):
    return [(8, 1, 6, 8464 * 8)] * count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=["random", "workload"], required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--codewords", type=int, default=40)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    if args.case == "random":
        codewords = random_codewords(rng, args.codewords)
    else:
        codewords = workload_codewords(args.codewords)

    os.makedirs(args.out, exist_ok=True)
    orders = open(os.path.join(args.out, "orders.hex"), "w")
    returns = [open(os.path.join(args.out, f"ret{p}.hex"), "w") for p in range(2)]
    expect = open(os.path.join(args.out, "expect.hex"), "w")

    part = 0
    block_count = [0, 0]
    beat_count = 0
    symbol_count = 0
    for qm, layers, blocks, g_bits in codewords:
        cinit = int(rng.integers(0, 2**31))
        lengths = block_lengths(g_bits, layers, qm, blocks)
        bits = rng.integers(0, 2, g_bits, dtype=np.uint8)

        start = 0
        for j, e_bits in enumerate(lengths):
            if args.case == "random" and rng.random() < 0.25:
                part ^= 1
            entry = part
            entry |= e_bits << 1
            entry |= qm << 21
            entry |= int(j == 0) << 25
            entry |= int(j == blocks - 1) << 26
            entry |= cinit << 27
            orders.write(f"{entry:015x}\n")

            block = bits[start:start + e_bits]
            start += e_bits
            beats = -(-e_bits // 128)
            padded = np.zeros(beats * 128, dtype=np.uint8)
            padded[:e_bits] = block
            for k in range(beats):
                word = 0
                for position in np.nonzero(padded[128 * k:128 * (k + 1)])[0]:
                    word |= 1 << int(position)
                word |= int(k == beats - 1) << 128
                returns[part].write(f"{word:033x}\n")
            block_count[part] += 1
            part ^= 1

        symbols = expected_symbols(bits, qm, cinit)
        symbol_count += len(symbols)
        for k in range(0, len(symbols), 16):
            group = symbols[k:k + 16]
            word = 0
            for s, (i_value, q_value) in enumerate(group):
                word |= (i_value & 0xFFFF) << (32 * s)
                word |= (q_value & 0xFFFF) << (32 * s + 16)
            word |= len(group) << 512
            word |= int(k + 16 >= len(symbols)) << 517
            expect.write(f"{word:0130x}\n")
            beat_count += 1

    for handle in [orders, expect] + returns:
        handle.close()
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"{beat_count} {len(codewords)} {block_count[0]} {block_count[1]} "
                     f"{symbol_count}\n")


if __name__ == "__main__":
    main()
