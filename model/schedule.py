#!/usr/bin/env python3
import argparse
import random
import sys
from functools import lru_cache
from pathlib import Path

import numpy as np

# bg follows the descriptor bit: 0 is base graph 1, 1 is base graph 2
INFO_COLUMNS = (22, 10)
CHECK_ROWS = (46, 42)
TOTAL_COLUMNS = (68, 52)
BANKS = 4
BANK_ROWS = 17
TABLE_WORDS = 256
ENTRIES_PER_WORD = 4
INDEX_WORDS = 2
ROW_MASK_WORDS = 2
SETS = 8

# Pipeline of the encoder, in cycles from the step that reads a row's last entry
WRITE_LATENCY = 5
CORE_WRITE_LATENCY = 8
START_LATENCY = 8

LIFTING_SIZES = sorted(a << j for a in (2, 3, 5, 7, 9, 11, 13, 15) for j in range(8) if (a << j) <= 384)

# Shifts of the double-diagonal core that core_solve is built for: the shift of
# the first parity column in rows 0 and 3 (a) and the one left after the four
# core rows are summed (b).
CORE_SHIFTS = {
    (0, 6): (0, 105),
    (1, 3): (1, 0),
    (1, 7): (1, 0),
}


class TableError(Exception):
    pass


def set_index(z):
    for index, a in enumerate((2, 3, 5, 7, 9, 11, 13, 15)):
        j = 0
        while (a << j) <= z:
            if (a << j) == z:
                return index
            j += 1
    raise ValueError(f"{z} is not a lifting size")


@lru_cache(maxsize=None)
def shift_table(bg, set_index):
    from py3gpp.nrLDPCEncode import _load_basegraph

    table = _load_basegraph(set_index, bg + 1).astype(np.int64)
    table.setflags(write=False)
    return table


def core_shifts_rtl(bg, set_index):
    if (bg, set_index) in CORE_SHIFTS:
        return CORE_SHIFTS[(bg, set_index)]
    return (1, 0) if bg == 0 else (0, 1)


def core_shifts_table(bg, set_index):
    table = shift_table(bg, set_index)
    column = [int(v) for v in table[:4, INFO_COLUMNS[bg]]]
    used = [v for v in column if v >= 0]
    if len(used) != 3:
        raise TableError(f"base graph {bg + 1} set {set_index}: core column has {len(used)} entries")
    odd = [v for v in set(used) if used.count(v) % 2]
    pair = [v for v in set(used) if used.count(v) == 2]
    if len(odd) != 1 or len(pair) != 1 or column[0] != pair[0] or column[3] != pair[0]:
        raise TableError(f"base graph {bg + 1} set {set_index}: core is not double diagonal")
    return pair[0], odd[0]


def lane_entries(bg):
    """Columns read by the lanes for each row, without the solved core parity entries."""
    table = shift_table(bg, 0)
    kb = INFO_COLUMNS[bg]
    rows = []
    for row in range(CHECK_ROWS[bg]):
        last = kb if row < 4 else kb + 4
        rows.append([c for c in range(last) if table[row, c] >= 0])
    return rows


# COLUMN TO BANK MAP

def _bank_loads(bg):
    loads = [0] * TOTAL_COLUMNS[bg]
    for cols in lane_entries(bg):
        for c in cols:
            loads[c] += 1
    for c in range(INFO_COLUMNS[bg], TOTAL_COLUMNS[bg]):
        loads[c] += 1
    return loads


@lru_cache(maxsize=None)
def bank_map(bg):
    kb = INFO_COLUMNS[bg]
    per_bank = TOTAL_COLUMNS[bg] // BANKS
    loads = _bank_loads(bg)
    bank = [None] * TOTAL_COLUMNS[bg]

    # core parity columns go one to a bank so that core_solve writes them in one cycle
    for b in range(BANKS):
        bank[kb + b] = b

    # heaviest columns first to the lightest bank with room
    total = [sum(loads[c] for c in range(len(bank)) if bank[c] == b) for b in range(BANKS)]
    count = [sum(1 for c in range(len(bank)) if bank[c] == b) for b in range(BANKS)]
    order = sorted((c for c in range(len(bank)) if bank[c] is None), key=lambda c: (-loads[c], c))
    for c in order:
        choice = min((b for b in range(BANKS) if count[b] < per_bank), key=lambda b: (total[b], b))
        bank[c] = choice
        total[choice] += loads[c]
        count[choice] += 1
    return tuple(bank)


@lru_cache(maxsize=None)
def bank_index(bg):
    bank = bank_map(bg)
    index = [0] * len(bank)
    seen = [0] * BANKS
    for c, b in enumerate(bank):
        index[c] = seen[b]
        seen[b] += 1
    return tuple(index)


def column_bank(bg, col):
    return bank_map(bg)[col]


def column_index(bg, col):
    return bank_index(bg)[col]


# SCHEDULE

class Trace:
    def __init__(self, lanes):
        self.lanes = lanes
        self.streams = [[] for _ in range(lanes)]  # (row, column, end) in issue order
        self.reads = []                            # (step, lane, row, column, end)
        self.writes = []                           # (step, bank, column)
        self.core_write = None
        self.steps = 0

    @property
    def cycles(self):
        return max(step for step, _, _ in self.writes) + 1


def priority(bg, lanes):
    """Issue order of the lanes. It is reversed for base graph 2 so that the
    lanes that take the most entries differ between the graphs."""
    order = list(range(lanes))
    return order if bg == 0 else order[::-1]


def _simulate(bg, lanes, fill_heads, rng):
    """Cycle model of the issue logic of sched_seq.

    fill_heads names the next entry of every lane whose next entry is still
    open. Lanes issue in priority order, and a lane issues its next entry when
    its bank is neither written nor read by an earlier lane in that step, a
    core parity column has been written, and a row end finds its write slot
    free. A lane that ends a row takes the next row at once."""
    kb = INFO_COLUMNS[bg]
    rows = lane_entries(bg)
    nrows = len(rows)
    bank = bank_map(bg)
    trace = Trace(lanes)
    order = priority(bg, lanes)
    first_rows = [None] * lanes
    for n, l in enumerate(order[:nrows]):
        first_rows[l] = n
    state = {
        "row": first_rows,
        "remaining": [list(rows[r]) if r is not None else [] for r in first_rows],
        "head": [None] * lanes,
        "next_row": min(lanes, nrows),
        "core_write": None,
        "reserved": {},
    }
    lane_row = state["row"]
    remaining = state["remaining"]
    head = state["head"]
    reserved = state["reserved"]
    core_done = 0
    step = 0

    def issuable(l, col, step, taken=()):
        if bank[col] in reserved.get(step, ()) or bank[col] in taken:
            return False
        if col >= kb and (state["core_write"] is None or step <= state["core_write"]):
            return False
        if len(remaining[l]) == 1 and lane_row[l] >= 4:
            wbank = bank[lane_row[l] + kb]
            if wbank in reserved.get(step + WRITE_LATENCY, ()):
                return False
        return True

    state["issuable"] = issuable
    while any(r is not None for r in lane_row):
        if step > 1000:
            raise TableError(f"base graph {bg + 1}: schedule does not finish")
        fill_heads(state, step, rng)
        taken = set()
        write_taken = set()
        for l in order:
            row = lane_row[l]
            if row is None:
                continue
            col = head[l]
            end = len(remaining[l]) == 1
            if not issuable(l, col, step, taken):
                continue
            if end and row >= 4 and bank[row + kb] in write_taken:
                continue
            remaining[l].remove(col)
            head[l] = None
            taken.add(bank[col])
            trace.streams[l].append((row, col, end))
            trace.reads.append((step, l, row, col, end))
            if not end:
                continue
            if row >= 4:
                write_taken.add(bank[row + kb])
                reserved.setdefault(step + WRITE_LATENCY, set()).add(bank[row + kb])
                trace.writes.append((step + WRITE_LATENCY, bank[row + kb], row + kb))
            else:
                core_done += 1
                if core_done == 4:
                    core_write = step + CORE_WRITE_LATENCY
                    state["core_write"] = core_write
                    reserved.setdefault(core_write, set()).update(range(BANKS))
                    for b in range(4):
                        trace.writes.append((core_write, bank[kb + b], kb + b))
            if state["next_row"] < nrows:
                lane_row[l] = state["next_row"]
                remaining[l] = list(rows[state["next_row"]])
                state["next_row"] += 1
            else:
                lane_row[l] = None
        step += 1

    trace.core_write = state["core_write"]
    trace.steps = step
    return trace


def _greedy(bg, lanes):
    bank = bank_map(bg)
    kb = INFO_COLUMNS[bg]
    rows = lane_entries(bg)

    def fill_heads(state, step, rng):
        remaining = state["remaining"]
        head = state["head"]
        issuable = state["issuable"]
        load = [0] * BANKS
        for l in range(lanes):
            for c in remaining[l]:
                load[bank[c]] += 1
        for r in range(state["next_row"], len(rows)):
            for c in rows[r]:
                load[bank[c]] += 1

        # committed heads keep their banks
        taken = set()
        for l in priority(bg, lanes):
            if state["row"][l] is not None and head[l] is not None and issuable(l, head[l], step, taken):
                taken.add(bank[head[l]])
                if len(remaining[l]) == 1 and state["row"][l] >= 4:
                    taken.add(("w", bank[state["row"][l] + kb]))

        # open lanes, most constrained first
        open_lanes = [l for l in range(lanes) if state["row"][l] is not None and head[l] is None]
        rng.shuffle(open_lanes)

        def options(l):
            result = []
            for c in remaining[l]:
                if not issuable(l, c, step, taken):
                    continue
                if len(remaining[l]) == 1 and state["row"][l] >= 4 and ("w", bank[state["row"][l] + kb]) in taken:
                    continue
                result.append(c)
            return result

        while open_lanes:
            open_lanes.sort(key=lambda l: len({bank[c] for c in options(l)}))
            l = open_lanes.pop(0)
            candidates = options(l)
            if candidates:
                plain = [c for c in candidates if c < kb]
                candidates = plain or candidates
                col = max(candidates, key=lambda c: (load[bank[c]] + rng.random() * 3, c))
                taken.add(bank[col])
                if len(remaining[l]) == 1 and state["row"][l] >= 4:
                    taken.add(("w", bank[state["row"][l] + kb]))
            else:
                plain = [c for c in remaining[l] if c < kb] or list(remaining[l])
                col = max(plain, key=lambda c: (load[bank[c]] + rng.random(), c))
            head[l] = col

    return fill_heads


def _lane_words(trace):
    return [-(-len(s) // ENTRIES_PER_WORD) for s in trace.streams]


@lru_cache(maxsize=None)
def schedule(bg, lanes=4, trials=200):
    if not 2 <= lanes <= 4:
        raise TableError(f"{lanes} lanes: the encoder takes 2 to 4")
    fill_heads = _greedy(bg, lanes)
    best = None
    for seed in range(trials):
        trace = _simulate(bg, lanes, fill_heads, random.Random(seed))
        score = (trace.cycles, max(_lane_words(trace)))
        if best is None or score < best[0]:
            best = (score, trace)
    trace = best[1]
    replay = replay_streams(bg, [[(c, e) for _, c, e in s] for s in trace.streams])
    if replay.reads != trace.reads or sorted(replay.writes) != sorted(trace.writes):
        raise TableError(f"base graph {bg + 1}: replay of the streams differs from the schedule")
    check_trace(bg, replay)
    return trace


def replay_streams(bg, streams):
    """Runs the issue logic on fixed streams of (column, end), as the RTL does."""
    position = [0] * len(streams)

    def fill_heads(state, step, rng):
        for l in range(len(streams)):
            if state["row"][l] is None or state["head"][l] is not None:
                continue
            col, _ = streams[l][position[l]]
            position[l] += 1
            if col not in state["remaining"][l]:
                raise TableError(f"lane {l}: column {col} is not in row {state['row'][l]}")
            state["head"][l] = col

    return _simulate(bg, len(streams), fill_heads, None)


def check_trace(bg, trace):
    kb = INFO_COLUMNS[bg]
    bank = bank_map(bg)
    reads = {}
    for step, lane, row, col, end in trace.reads:
        reads.setdefault(step, []).append(bank[col])
        if col >= kb and step <= trace.core_write:
            raise TableError(f"step {step}: core parity column {col} read before it is written")
    writes = {}
    for step, b, col in trace.writes:
        writes.setdefault(step, []).append(b)
    for step, banks in reads.items():
        if len(set(banks)) != len(banks):
            raise TableError(f"step {step}: two lanes read one bank")
        if set(banks) & set(writes.get(step, [])):
            raise TableError(f"step {step}: a parity write meets a lane read")
    for step, banks in writes.items():
        if len(set(banks)) != len(banks):
            raise TableError(f"step {step}: two parity writes to one bank")
    expected = sum(len(r) for r in lane_entries(bg))
    if len(trace.reads) != expected:
        raise TableError(f"{len(trace.reads)} reads against {expected} entries")


def encode_cycles(bg, set_index, lanes=4):
    return schedule(bg, lanes).cycles


# TABLE IMAGE

def entry_word(col, shift, end):
    return (end << 14) | (col << 9) | shift


def table_memory(lane, set_index, lanes):
    """Table SRAM that holds a lane's entries for a set. With two lanes each
    lane owns two SRAMs, one for sets 0 to 3 and one for sets 4 to 7."""
    if lanes == 4:
        return lane
    if lanes == 2:
        return lane + 2 * (set_index // 4)
    raise TableError(f"tables for {lanes} lanes do not fit: a lane's entries need more than one SRAM")


def pack_streams(streams, lanes=4, words=TABLE_WORDS, memories=4, row_masks=None):
    """streams[(bg, set)][lane] is a list of 16-bit entries; returns the images
    and, for every (lane, bg, set), its SRAM, first word and word count.
    row_masks[bg][lane], when given, goes into word INDEX_WORDS + bg of every
    SRAM that the lane reads."""
    image = [[0] * words for _ in range(memories)]
    next_word = [INDEX_WORDS + ROW_MASK_WORDS] * memories
    starts = {}
    for key in sorted(streams):
        bg, set_index = key
        for lane, entries in enumerate(streams[key]):
            memory = table_memory(lane, set_index, lanes)
            address = next_word[memory]
            length = -(-len(entries) // ENTRIES_PER_WORD)
            if address + length > words or address > 255:
                raise TableError(
                    f"table of SRAM {memory} does not fit: lane {lane} of base graph {bg + 1} set {set_index} "
                    f"needs words {address} to {address + length - 1} of {words}")
            starts[(lane, bg, set_index)] = (memory, address, length)
            for n, entry in enumerate(entries):
                image[memory][address + n // ENTRIES_PER_WORD] |= entry << (16 * (n % ENTRIES_PER_WORD))
            image[memory][bg] |= address << (8 * set_index)
            if row_masks is not None:
                image[memory][INDEX_WORDS + bg] = row_masks[bg][lane]
            next_word[memory] = address + length
    return image, starts


def row_mask(trace, lane):
    """Rows that a lane works on, one bit per row. The sequencer takes them
    in this order rather than in the order in which the lanes end their rows,
    so a lane that waits for a packer write keeps to its own rows."""
    mask = 0
    for row, _, _ in trace.streams[lane]:
        mask |= 1 << row
    return mask


@lru_cache(maxsize=None)
def _tables(lanes):
    streams = {}
    masks = {}
    for bg in (0, 1):
        trace = schedule(bg, lanes)
        masks[bg] = [row_mask(trace, l) for l in range(lanes)]
        for s in range(SETS):
            table = shift_table(bg, s)
            streams[(bg, s)] = [
                [entry_word(col, int(table[row, col]), int(end)) for row, col, end in trace.streams[l]]
                for l in range(lanes)
            ]
    return pack_streams(streams, lanes, row_masks=masks)


def table_image(lanes=4):
    image, _ = _tables(lanes)
    return [list(words) for words in image]


def table_words(bg, set_index, lanes=4):
    """(SRAM, word) pairs that a block of this base graph and set reads. The
    SRAM is the lane itself with four lanes."""
    _, starts = _tables(lanes)
    words = []
    for lane in range(lanes):
        memory, address, length = starts[(lane, bg, set_index)]
        words.append((memory, bg))
        words.append((memory, INDEX_WORDS + bg))
        words.extend((memory, address + n) for n in range(length))
    return words


def write_image(folder, lanes=4):
    image = table_image(lanes)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "table.hex").write_text("".join(f"{word:016x}\n" for memory in image for word in memory))


# REFERENCE ENCODER

def rotate(column, shift):
    return np.roll(column, -shift)


def encode_reference(bg, set_index, info):
    """All columns of the codeword from the (kb, Z) information columns."""
    kb = INFO_COLUMNS[bg]
    z = info.shape[1]
    table = shift_table(bg, set_index)
    columns = np.zeros((TOTAL_COLUMNS[bg], z), dtype=np.uint8)
    columns[:kb] = info
    sums = np.zeros((4, z), dtype=np.uint8)
    for row in range(4):
        for col in range(kb):
            if table[row, col] >= 0:
                sums[row] ^= rotate(columns[col], int(table[row, col]) % z)
    a, b = core_shifts_table(bg, set_index)
    total = np.bitwise_xor.reduce(sums, axis=0)
    columns[kb] = rotate(total, (-b) % z)
    pa = rotate(columns[kb], a % z)
    columns[kb + 1] = sums[0] ^ pa
    columns[kb + 2] = sums[1] ^ columns[kb + 1] ^ (total if bg == 0 else 0)
    columns[kb + 3] = sums[3] ^ pa
    for row in range(4, CHECK_ROWS[bg]):
        acc = np.zeros(z, dtype=np.uint8)
        for col in range(kb + 4):
            if table[row, col] >= 0:
                acc ^= rotate(columns[col], int(table[row, col]) % z)
        columns[kb + row] = acc
    return columns


def syndrome_ok(bg, set_index, columns):
    z = columns.shape[1]
    table = shift_table(bg, set_index)
    for row in range(CHECK_ROWS[bg]):
        acc = np.zeros(z, dtype=np.uint8)
        for col in range(TOTAL_COLUMNS[bg]):
            if table[row, col] >= 0:
                acc ^= rotate(columns[col], int(table[row, col]) % z)
        if acc.any():
            return False
    return True


# OUTPUT

def column_map_verilog():
    lines = [
        "// Generated by model/schedule.py from the NR base graphs, do not edit.",
        "module column_map (",
        "    input  wire       bg,",
        "    input  wire [6:0] col,",
        "    output reg  [1:0] bank,",
        "    output reg  [4:0] index",
        ");",
        "",
        "    always @(*) begin",
        "        case ({bg, col})",
    ]
    for bg in (0, 1):
        for col in range(TOTAL_COLUMNS[bg]):
            key = (bg << 7) | col
            lines.append(
                f"            8'd{key}: {{bank, index}} = {{2'd{column_bank(bg, col)}, "
                f"5'd{column_index(bg, col)}}};")
    lines += [
        "            default: {bank, index} = 7'd0;",
        "        endcase",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def report(lanes):
    print(f"{lanes} lanes, first step {START_LATENCY} cycles after the start, parity write "
          f"{WRITE_LATENCY} steps after a row's last read, core parity {CORE_WRITE_LATENCY} steps "
          f"after the last core read")
    print(f"{'graph':<6} {'set':>3} {'reads':>6} {'steps':>6} {'core write':>11} {'cycles':>7}")
    for bg in (0, 1):
        trace = schedule(bg, lanes)
        for s in range(SETS):
            print(f"BG{bg + 1:<4} {s:>3} {len(trace.reads):>6} {trace.steps:>6} "
                  f"{trace.core_write:>11} {encode_cycles(bg, s, lanes):>7}")
    for bg in (0, 1):
        loads = [0] * BANKS
        for c, load in enumerate(_bank_loads(bg)):
            loads[column_bank(bg, c)] += load
        print(f"BG{bg + 1} bank loads (reads and writes): {loads}")
    _, starts = _tables(lanes)
    used = [max([a + n for m, a, n in starts.values() if m == memory] or [0]) for memory in range(4)]
    print(f"table words used per SRAM: {used} of {TABLE_WORDS}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Column map and schedule tables of the encoder")
    parser.add_argument("--rtl", help="write column_map.v here")
    parser.add_argument("--image", help="write table.hex into this folder")
    parser.add_argument("--report", action="store_true", help="print step and cycle counts")
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args(argv)
    try:
        for bg in (0, 1):
            for s in range(SETS):
                if core_shifts_table(bg, s) != core_shifts_rtl(bg, s):
                    raise TableError(f"base graph {bg + 1} set {s}: core shifts differ from core_solve")
        if args.rtl:
            Path(args.rtl).write_text(column_map_verilog())
        if args.image:
            write_image(args.image, args.lanes)
        if args.report:
            report(args.lanes)
    except TableError as error:
        print(f"schedule.py: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
