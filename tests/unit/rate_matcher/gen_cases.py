#!/usr/bin/env python3
import argparse
import os
import random

LIFTING_SIZES = sorted({a * 2 ** j for a in (2, 3, 5, 7, 9, 11, 13, 15)
                        for j in range(8) if a * 2 ** j <= 384})

# k0 numerators per redundancy version, over 66Z (base graph 1) or 50Z (base graph 2)
K0_NUMERATOR = {0: (0, 17, 33, 56), 1: (0, 13, 25, 43)}


def row_carry(case):
    """A row start of the interleaver and the row length add up to 128 columns or more."""
    z = case["z"]
    k = (22 if case["bg"] == 0 else 10) * z
    first_filler = case["k_prime"] - 2 * z
    end_filler = k - 2 * z
    ncb = case["ncb"]
    usable = ncb - max(0, min(ncb, end_filler) - first_filler)
    start = case["k0"] - max(0, min(case["k0"], end_filler) - first_filler)
    if start >= usable:
        start = 0
    step = (case["e"] // case["qm"]) % usable
    for _ in range(case["qm"] - 1):
        total = start + step
        if total // z >= 128:
            return True
        start = total - usable if total >= usable else total
    return False


def make_row_carry_case(rng):
    # Base graph 1 at the whole buffer, rows of nearly one buffer, rv 0 or 1
    while True:
        z = rng.choice((32, 64, 352)) if rng.random() < 0.75 else rng.choice(LIFTING_SIZES)
        k = 22 * z
        n = 66 * z
        k_prime = k - rng.randrange(2 * z) if rng.random() < 0.5 else k
        rv = rng.choice((0, 0, 1))
        qm = 8 if rv == 1 else rng.choice((4, 6, 8))
        usable = n - (k - k_prime)
        for _ in range(400):
            length = rng.randrange(62 * z, usable)
            if z <= 64 and rng.random() < 0.3:
                length += usable
            case = dict(bg=0, z=z, qm=qm, k_prime=k_prime, filler=k - k_prime, e=qm * length,
                        ncb=n, k0=K0_NUMERATOR[0][rv] * z)
            if row_carry(case):
                case["columns"] = [rng.getrandbits(384) for _ in range(68)]
                return case


def make_case(rng, mode, rate_qm):
    if mode == "row_carry":
        return make_row_carry_case(rng)
    if mode == "random":
        bg = rng.randrange(2)
        z = rng.choice(LIFTING_SIZES + [384, 384, 16, 2, 3])
        qm = rng.choice((2, 4, 6, 8))
    else:
        bg = 0
        z = {"rate384": 384, "rate128": 128, "rate16": 16}[mode]
        qm = rate_qm

    k = (22 if bg == 0 else 10) * z
    n = (66 if bg == 0 else 50) * z

    if mode == "random" and rng.random() < 0.6:
        k_prime = rng.randrange(2 * z + 1, k + 1)
    else:
        k_prime = k
    filler = k - k_prime

    # Limited buffers, some of them ending near or inside the fillers
    ncb = n
    if mode == "random":
        shape = rng.random()
        if shape < 0.15:
            ncb = rng.randrange(z, n + 1)
        elif shape < 0.45:
            edge = rng.choice((k_prime - 2 * z, k - 2 * z))
            ncb = min(n, max(z, edge + rng.randrange(-130, 131)))

    rv = rng.randrange(4) if mode == "random" else 0
    k0 = (K0_NUMERATOR[bg][rv] * ncb // ((66 if bg == 0 else 50) * z)) * z
    if mode == "random" and rng.random() < 0.2:
        k0 = rng.randrange(0, (ncb - 1) // z + 1) * z

    usable = ncb - max(0, min(ncb, k - 2 * z) - (k_prime - 2 * z))
    if mode == "random":
        shape = rng.random()
        if shape < 0.3:
            e = rng.randrange(1, min(k, 3000) + 1)
        elif shape < 0.8:
            e = rng.randrange(1, 2 * usable + 2)
        else:
            e = rng.randrange(usable, 5 * usable + 2)
        e = min(e, 120000)
        e = max(qm, (e // qm) * qm)
    else:
        e = (11280 // qm) * qm

    # Bits past Z in a column are random too, so a read past the column end shows.
    columns = [rng.getrandbits(384) for _ in range(68)]
    return dict(bg=bg, z=z, qm=qm, k_prime=k_prime, filler=filler, e=e, ncb=ncb,
                k0=k0, columns=columns)


def reference(case):
    z = case["z"]
    bg = case["bg"]
    k = (22 if bg == 0 else 10) * z
    first_filler = case["k_prime"] - 2 * z
    end_filler = k - 2 * z

    def d_bit(p):
        column = p // z + 2
        return (case["columns"][column] >> (p % z)) & 1

    e_bits = []
    p = case["k0"]
    while len(e_bits) < case["e"]:
        if not first_filler <= p < end_filler:
            e_bits.append(d_bit(p))
        p += 1
        if p == case["ncb"]:
            p = 0

    qm = case["qm"]
    rows = case["e"] // qm
    f_bits = [0] * case["e"]
    for i in range(qm):
        for j in range(rows):
            f_bits[i + j * qm] = e_bits[i * rows + j]

    beats = []
    for start in range(0, case["e"], 128):
        word = 0
        for bit, value in enumerate(f_bits[start:start + 128]):
            word |= value << bit
        beats.append(word)
    return beats


def descriptor(case, sequence):
    word = case["z"]
    word |= case["bg"] << 12
    word |= case["qm"] << 16
    word |= (sequence & 0xFF) << 24
    word |= case["k_prime"] << 32
    word |= case["filler"] << 48
    word |= case["e"] << 64
    word |= case["ncb"] << 96
    word |= case["k0"] << 112
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--mode", default="random",
                        choices=("random", "rate384", "rate128", "rate16", "row_carry"))
    parser.add_argument("--qm", type=int, default=8, choices=(2, 4, 6, 8))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    total_beats = 0
    tally = dict.fromkeys(("E<K", "E>2Ncb", "Ncb<N", "k0 in fillers", "fillers", "bg2",
                           "row carry"), 0)
    sizes = set()
    with open(os.path.join(args.out, "desc.hex"), "w") as desc_file, \
            open(os.path.join(args.out, "cols.hex"), "w") as cols_file, \
            open(os.path.join(args.out, "expect.hex"), "w") as expect_file:
        for sequence in range(args.count):
            case = make_case(rng, args.mode, args.qm)
            desc_file.write("%032x\n" % descriptor(case, sequence))
            for column in case["columns"]:
                cols_file.write("%096x\n" % column)
            for beat in reference(case):
                expect_file.write("%032x\n" % beat)
                total_beats += 1

            z = case["z"]
            k = (22 if case["bg"] == 0 else 10) * z
            n = (66 if case["bg"] == 0 else 50) * z
            tally["E<K"] += case["e"] < k
            tally["E>2Ncb"] += case["e"] > 2 * case["ncb"]
            tally["Ncb<N"] += case["ncb"] < n
            tally["k0 in fillers"] += case["k_prime"] - 2 * z <= case["k0"] < k - 2 * z
            tally["fillers"] += case["filler"] > 0
            tally["bg2"] += case["bg"]
            tally["row carry"] += row_carry(case)
            sizes.add(z)

    print("%d cases, %d lifting sizes: %s" % (args.count, len(sizes),
          ", ".join("%s %d" % item for item in tally.items())))
    with open(os.path.join(args.out, "plusargs"), "w") as plus_file:
        plus_file.write("+cases=%d +beats=%d\n" % (args.count, total_beats))


if __name__ == "__main__":
    main()
