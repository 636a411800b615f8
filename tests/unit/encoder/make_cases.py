import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import schedule  # noqa: E402


def column_word(bits):
    value = 0
    for i, bit in enumerate(bits):
        value |= int(bit) << i
    return f"{value:096x}"


def check_against_py3gpp(bg, z, info, columns):
    # py3gpp picks its own set for short base graph 2 blocks, so only the
    # cases where its choice is the set of Z are compared
    if bg == 1 and z <= 64:
        return
    from py3gpp.nrLDPCEncode import nrLDPCEncode

    bits = info.reshape(-1, 1).astype(np.int8)
    coded = nrLDPCEncode(bits, bg + 1)[:, 0]
    if not np.array_equal(coded, columns[2:].reshape(-1)):
        raise SystemExit(f"reference differs from py3gpp at base graph {bg + 1}, Z = {z}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sizes", default="all", help="comma-separated Z, or all")
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    sizes = schedule.LIFTING_SIZES if args.sizes == "all" else [int(z) for z in args.sizes.split(",")]

    lines = []
    count = 0
    for z in sizes:
        for bg in (0, 1):
            set_index = schedule.set_index(z)
            kb = schedule.INFO_COLUMNS[bg]
            slot = int(rng.integers(0, 15))
            info = rng.integers(0, 2, size=(kb, z), dtype=np.uint8)
            columns = schedule.encode_reference(bg, set_index, info)
            if not schedule.syndrome_ok(bg, set_index, columns):
                raise SystemExit(f"reference codeword fails its checks at base graph {bg + 1}, Z = {z}")
            check_against_py3gpp(bg, z, info, columns)

            cycles = schedule.encode_cycles(bg, set_index, args.lanes)
            header = z | (set_index << 9) | (bg << 12) | (slot << 16) | (cycles << 20)
            lines.append(f"{header:096x}")
            for col in range(68):
                lines.append(column_word(columns[col]) if col < len(columns) else "0" * 96)
            count += 1

    (out / "cases.hex").write_text(f"{count:096x}\n" + "\n".join(lines) + "\n")
    schedule.write_image(out, args.lanes)

    # only the table words that some block reads are loaded
    load = [0] * 1024
    for bg in (0, 1):
        for set_index in range(schedule.SETS):
            for memory, word in schedule.table_words(bg, set_index, args.lanes):
                load[256 * memory + word] = 1
    (out / "load.hex").write_text("".join(f"{bit}\n" for bit in load))

    column_map = []
    for key in range(256):
        bg, col = key >> 7, key & 127
        if bg < 2 and col < schedule.TOTAL_COLUMNS[bg]:
            column_map.append((schedule.column_bank(bg, col) << 5) | schedule.column_index(bg, col))
        else:
            column_map.append(0)
    (out / "map.hex").write_text("".join(f"{value:02x}\n" for value in column_map))
    print(f"{count} cases in {out}")


if __name__ == "__main__":
    main()
