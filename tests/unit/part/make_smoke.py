#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

MODEL = Path(__file__).resolve().parents[3] / "model"
sys.path.insert(0, str(MODEL))

from encode import codeword_columns, encode_block  # noqa: E402
from nr_params import start_position  # noqa: E402
from rate_match import rate_match  # noqa: E402
from schedule import set_index, table_image, table_words  # noqa: E402

# (bg as in the descriptor, Z, K', E, Qm, rv)
SMOKE_BLOCKS = (
    (0, 384, 8448 - 200, 11280, 8, 0),
    (0, 384, 8448, 11288, 8, 2),
    (1, 104, 1000, 3000, 4, 3),
)

# short base-graph-2 blocks of one set, mostly at Qm = 2, so that the return beats of a block
# arrive apart and its last ones are still in the rate matcher after the slot is freed
IDLE_BLOCKS = (
    (1, 104, 1000, 1200, 2, 0),
    (1, 52, 500, 300, 2, 2),
    (1, 104, 1040, 2000, 4, 3),
    (1, 208, 2000, 130, 2, 0),
)

# maximum blocks back to back, as in the workload of the rate figures
def rate_blocks(count):
    return tuple((0, 384, 8448, 11280 + 8 * (n % 2), 8, 0) for n in range(count))


def pack(bits, width):
    value = 0
    for n, bit in enumerate(bits[:width]):
        value |= int(bit) << n
    return value


def beats(bits):
    count = -(-len(bits) // 128)
    padded = np.zeros(count * 128, dtype=np.uint8)
    padded[:len(bits)] = bits
    return [pack(padded[128 * n:128 * n + 128], 128) for n in range(count)]


def descriptor(bg, z, kprime, e, qm, n_cb, k0, sequence):
    columns = 10 if bg else 22
    fields = (
        (0, z), (9, set_index(z)), (12, bg), (16, qm), (24, sequence),
        (32, kprime), (48, columns * z - kprime), (64, e), (96, n_cb), (112, k0),
    )
    value = 0
    for low, field in fields:
        value |= field << low
    return value


def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected return of the partition smoke test")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rate", type=int, default=0, help="this many maximum blocks instead of the smoke blocks")
    parser.add_argument("--idle", action="store_true", help="the blocks of the idle status bench")
    args = parser.parse_args()
    blocks = rate_blocks(args.rate) if args.rate else IDLE_BLOCKS if args.idle else SMOKE_BLOCKS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # TABLE WORDS
    image = table_image()
    needed = set()
    for bg, z, *_ in blocks:
        needed.update(table_words(bg, set_index(z)))
    with open(out / "table.hex", "w") as table:
        for lane, word in sorted(needed):
            table.write(f"{lane:x}{word:02x}{image[lane][word]:016x}\n")

    # BLOCKS
    inputs = []
    expects = []
    columns = []
    for sequence, (bg, z, kprime, e, qm, rv) in enumerate(blocks):
        bits = rng.integers(0, 2, kprime, dtype=np.uint8)
        d, filler = encode_block(bits, bg + 1, z, set_index(z))
        n_cb = d.size
        k0 = start_position(bg + 1, rv, n_cb, z)
        f = rate_match(d, filler, n_cb, k0, e, qm)
        block_columns = codeword_columns(bits, bg + 1, z, set_index(z))
        for c in range(68):
            columns.append(pack(block_columns[c], z) if c < len(block_columns) else 0)

        data = beats(bits)
        inputs.append((0, descriptor(bg, z, kprime, e, qm, n_cb, k0, sequence)))
        inputs.extend((int(n == len(data) - 1), word) for n, word in enumerate(data))
        returned = beats(f)
        expects.extend((int(n == len(returned) - 1), word) for n, word in enumerate(returned))

    with open(out / "input.hex", "w") as stream:
        for last, word in inputs:
            stream.write(f"{last:x}{word:032x}\n")
    with open(out / "expect.hex", "w") as stream:
        for last, word in expects:
            stream.write(f"{last:x}{word:032x}\n")
    with open(out / "columns.hex", "w") as stream:
        for word in columns:
            stream.write(f"{word:096x}\n")
    with open(out / "counts.vh", "w") as counts:
        counts.write(f"localparam int TABLE_WORDS = {len(needed)};\n")
        counts.write(f"localparam int INPUT_BEATS = {len(inputs)};\n")
        counts.write(f"localparam int EXPECT_BEATS = {len(expects)};\n")
        counts.write(f"localparam int BLOCKS = {len(blocks)};\n")
    with open(out / "counts.hex", "w") as counts:
        for value in (len(needed), len(inputs), len(expects), len(blocks)):
            counts.write(f"{value:08x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
