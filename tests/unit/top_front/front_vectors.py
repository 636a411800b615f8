"""Input beats and expected dispatch for the cluster input side, and the check of a run."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from nr_params import DESCRIPTOR_FIELDS, derive, pack_header, put_field  # noqa: E402

BEAT_MASK = (1 << 256) - 1


def header_fields(rng, **given):
    fields = {
        "A": rng.randint(24, 60000),
        "R": rng.randint(30, 948),
        "rv": rng.randint(0, 3),
        "Qm": rng.choice((2, 4, 6, 8)),
        "NL": rng.randint(1, 4),
        "G": 0,
        "I_LBRM": 0,
        "output": rng.randint(0, 1),
        "TBS_LBRM": 0,
        "n_RNTI": rng.randint(0, 65535),
        "n_ID": rng.randint(0, 1023),
        "q": rng.randint(0, 1),
    }
    fields.update(given)
    if fields["G"] == 0:
        probe = dict(fields, G=fields["NL"] * fields["Qm"] * 100000)
        tb, _ = derive(probe)
        blocks = tb.C if tb else 1
        symbols = blocks * rng.randint(1, 1500) + rng.randint(0, blocks - 1)
        fields["G"] = symbols * fields["NL"] * fields["Qm"]
    return fields


def workload_header(output):
    # Base graph 1, Z = 384, six blocks, 8,464 symbols of 256QAM
    return {
        "A": 50520, "R": 800, "rv": 0, "Qm": 8, "NL": 1, "G": 8464 * 8, "I_LBRM": 0,
        "output": output, "TBS_LBRM": 0, "n_RNTI": 0x1234, "n_ID": 77, "q": 0,
    }


def packets(rng, count):
    """A list of (header word, data beat count to send, extra beats, tlast on the header)."""
    plan = []
    plan.append({"stray": 3})
    plan.append({"fields": workload_header(0)})
    plan.append({"fields": workload_header(1)})
    plan.append({"fields": header_fields(rng, A=100, R=120, output=0)})
    plan.append({"fields": header_fields(rng, A=30000, R=900, I_LBRM=1, TBS_LBRM=30000, rv=2)})
    plan.append({"fields": header_fields(rng, A=10), "bad": True})
    plan.append({"fields": header_fields(rng, A=10), "bad": True, "header_last": True})
    plan.append({"fields": header_fields(rng, Qm=5), "bad": True})
    plan.append({"fields": header_fields(rng, A=20000, R=700), "cut": 3})
    plan.append({"fields": header_fields(rng, A=4000, R=500), "header_last": True})
    plan.append({"fields": header_fields(rng, A=2000, R=300), "extra": 4})
    plan.append({"stray": 2})
    # rejected only when E is known, after rows were staged during the decode
    plan.append({"fields": header_fields(rng, A=40000, R=500, NL=1, Qm=2, G=2), "bad": True})
    plan.append({"fields": header_fields(rng, A=40000, R=200, NL=2, Qm=4, G=16), "bad": True, "beats": 30})
    # packets that end while the header is decoded
    plan.append({"fields": header_fields(rng, A=40000, R=500), "send": 2})
    plan.append({"fields": header_fields(rng, A=12000, R=150), "send": 1})
    for _ in range(count):
        choice = rng.random()
        if choice < 0.1:
            plan.append({"fields": header_fields(rng), "cut": rng.randint(1, 5)})
        elif choice < 0.2:
            plan.append({"fields": header_fields(rng), "extra": rng.randint(1, 3)})
        elif choice < 0.25:
            plan.append({"fields": header_fields(rng, G=rng.randint(1, 1000)), "maybe_bad": True})
        else:
            plan.append({"fields": header_fields(rng)})
    return plan


def descriptor(tb, r, sequence):
    values = {
        "Z": tb.Z, "set_index": tb.set_index, "bg": tb.bg - 1, "Qm": tb.header["Qm"],
        "sequence": sequence & 0xFF, "K_prime": tb.K_prime, "F": tb.F, "E": tb.E[r],
        "N_cb": tb.N_cb, "k0": tb.k0,
    }
    word = 0
    for name, bits in DESCRIPTOR_FIELDS.items():
        word = put_field(word, bits, values[name])
    return word


def workload(count):
    return [{"fields": workload_header(index % 2)} for index in range(count)]


def build(seed, count, gaps, steady=False):
    rng = random.Random(seed)
    beats = []
    expected = {0: [], 1: []}
    counters = {"bad": 0, "short": 0, "long": 0, "discard": 0, "header": 0, "block": 0}
    sequence = 0

    def emit(data, user, last):
        gap = rng.choice((0, 0, 0, 1, 2)) if gaps else 0
        beats.append((gap << 258) | (last << 257) | (user << 256) | data)

    for item in (workload(count) if steady else packets(rng, count)):
        if "stray" in item:
            for _ in range(item["stray"]):
                emit(rng.getrandbits(256), 0, 0)
            counters["discard"] += item["stray"]
            continue

        fields = item["fields"]
        tb, _ = derive(fields)
        header_last = int(item.get("header_last", False))
        if tb is None:
            counters["bad"] += 1
            emit(pack_header(fields), 1, header_last)
            if not header_last:
                beats_sent = item.get("beats", 3)
                for index in range(beats_sent):
                    emit(rng.getrandbits(256), rng.randint(0, 1), int(index == beats_sent - 1))
            continue

        counters["header"] += 1
        counters["block"] += tb.C
        per_block = -(-tb.K_prime // 256)
        total = tb.C * per_block
        sent = 0 if header_last else max(0, total - item.get("cut", 0))
        sent = item.get("send", sent)
        header_last = int(sent == 0)
        extra = item.get("extra", 0)
        data = [rng.getrandbits(256) for _ in range(sent)]
        emit(pack_header(fields), 1, int(header_last))
        for index, word in enumerate(data):
            emit(word, rng.randint(0, 1) if index else 0, int(index == sent - 1 and extra == 0))
        for index in range(extra):
            emit(rng.getrandbits(256), rng.randint(0, 1), int(index == extra - 1))
        if sent < total:
            counters["short"] += 1
        if extra:
            counters["long"] += 1
        data += [0] * (total - sent)

        for r in range(tb.C):
            value = 0
            for k in range(per_block):
                value |= data[r * per_block + k] << (256 * k)
            value &= (1 << tb.K_prime) - 1
            count128 = -(-tb.K_prime // 128)
            block = [(0, descriptor(tb, r, sequence))]
            for k in range(count128):
                block.append((int(k == count128 - 1), (value >> (128 * k)) & ((1 << 128) - 1)))
            entry = (tb.E[r], tb.header["Qm"], int(r == 0), int(r == tb.C - 1), tb.c_init)
            expected[fields["output"]].append((block, entry))
            sequence += 1

    return beats, expected, counters


def read_log(path):
    received = {part: [] for part in range(4)}
    current = {part: [] for part in range(4)}
    orders = {0: [], 1: []}
    counts = {}
    times = {}
    cover = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "dsp":
            part, last, data = int(words[1]), int(words[2]), int(words[3], 16)
            current[part].append((last, data))
            if last:
                received[part].append(current[part])
                current[part] = []
        elif words[0] == "ord":
            output = int(words[1])
            orders[output].append(tuple(int(word) for word in words[2:]))
        elif words[0] == "count":
            counts = {words[i]: int(words[i + 1]) for i in range(1, len(words), 2)}
        elif words[0] == "time":
            times = {words[i]: int(words[i + 1]) for i in range(1, len(words), 2)}
        elif words[0] == "cover":
            cover = {words[i]: int(words[i + 1]) for i in range(1, len(words), 2)}
    return received, orders, counts, times, cover, current


def check(args):
    beats, expected, counters = build(args.seed, args.count, args.gaps, args.workload)
    received, orders, counts, times, cover, leftover = read_log(args.log)
    errors = []

    for output in (0, 1):
        if len(orders[output]) != len(expected[output]):
            errors.append(f"output {output}: {len(orders[output])} order entries, expected {len(expected[output])}")
        parts = []
        for index, (order, (block, entry)) in enumerate(zip(orders[output], expected[output])):
            part = 2 * output + order[0]
            parts.append(order[0])
            if order[1:] != entry:
                errors.append(f"output {output} entry {index}: {order[1:]} expected {entry}")
            if not received[part]:
                errors.append(f"output {output} entry {index}: partition {part} has no block")
                continue
            got = received[part].pop(0)
            if got != block:
                errors.append(f"output {output} entry {index}: block on partition {part} differs")
        if args.alternate and any(parts[i] == parts[i + 1] for i in range(len(parts) - 1)):
            errors.append(f"output {output}: the pair was not used in turn: {parts}")

    for part in range(4):
        if received[part] or leftover[part]:
            errors.append(f"partition {part}: blocks without an order entry")
    if counts != counters:
        errors.append(f"events {counts}, expected {counters}")
    if times.get("param", 99) > 40:
        errors.append(f"a header takes {times.get('param')} cycles to decode")
    if not args.gaps and times.get("hold", 99) > 40:
        errors.append(f"the input is held for {times.get('hold')} cycles while a header is decoded")

    for error in errors[:20]:
        print("ERROR:", error)
    print(f"blocks {sum(len(v) for v in expected.values())}, header decode {times.get('param')} cycles, "
          f"input held at most {times.get('hold')} cycles during a decode, {len(beats)} input beats in "
          f"{times.get('input')} cycles, most blocks held {times.get('held')}, run {times.get('cycles')} cycles")
    print(f"rows staged during a decode {cover.get('early')}, rejections that took rows back {cover.get('cancel')}")
    print("PASS" if not errors else "FAIL")
    return 0 if not errors else 1


def make(args):
    beats, _, _ = build(args.seed, args.count, args.gaps, args.workload)
    Path(args.beats).write_text("".join(f"{beat:067x}\n" for beat in beats))
    print(len(beats))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("make", "check"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--gaps", action="store_true")
    parser.add_argument("--beats", default="beats.hex")
    parser.add_argument("--log", default="front.log")
    parser.add_argument("--alternate", action="store_true")
    parser.add_argument("--workload", action="store_true", help="only workload packets, outputs in turn")
    args = parser.parse_args()
    return make(args) if args.action == "make" else check(args)


if __name__ == "__main__":
    sys.exit(main())
