#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import numpy as np

from balsam_model import COUNTERS, Beat, InputPort, run_stream
from nr_params import (A_RANGE, HEADER_FIELDS, R_RANGE, ModelError, base_graph, derive,
                       field_width, pack_header, put_field, segment, unpack_header)

PACKET_KEYS = tuple(HEADER_FIELDS)
OPTIONAL_KEYS = ("send_beats", "extra_beats", "stray_beats", "raw")
TABLE_LANES = 4
TABLE_WORDS = 256


class CaseError(Exception):
    pass


# CASE FILE CHECKS

def _integer(value, where, low=None, high=None):
    if isinstance(value, bool) or not isinstance(value, int):
        raise CaseError(f"{where} must be an integer, not {value!r}")
    if low is not None and value < low:
        raise CaseError(f"{where} = {value} is below {low}")
    if high is not None and value > high:
        raise CaseError(f"{where} = {value} is above {high}")
    return value


def check_packet(packet, where):
    if not isinstance(packet, dict):
        raise CaseError(f"{where} must be an object")
    unknown = set(packet) - set(PACKET_KEYS) - set(OPTIONAL_KEYS)
    if unknown:
        raise CaseError(f"{where} has unknown keys {sorted(unknown)}")
    for name in PACKET_KEYS:
        if name not in packet:
            raise CaseError(f"{where} lacks {name}")
        width = field_width(HEADER_FIELDS[name])
        _integer(packet[name], f"{where}.{name}", 0, (1 << width) - 1)
    for name in ("send_beats", "extra_beats", "stray_beats"):
        if name in packet:
            _integer(packet[name], f"{where}.{name}", 1)
    if "send_beats" in packet and "extra_beats" in packet:
        raise CaseError(f"{where} has both send_beats and extra_beats")
    if "raw" in packet:
        raw = packet["raw"]
        if not isinstance(raw, dict) or set(raw) != {"bits", "value"}:
            raise CaseError(f"{where}.raw must hold exactly bits and value")
        bits = raw["bits"]
        if not isinstance(bits, list) or len(bits) != 2:
            raise CaseError(f"{where}.raw.bits must be [hi, lo]")
        high = _integer(bits[0], f"{where}.raw.bits[0]", 0, 255)
        low = _integer(bits[1], f"{where}.raw.bits[1]", 0, high)
        _integer(raw["value"], f"{where}.raw.value", 0, (1 << (high - low + 1)) - 1)

    header = header_word(packet)
    total = 1 + packet_data_beats(packet, header)
    if packet.get("send_beats", total) > total:
        raise CaseError(f"{where}: send_beats = {packet['send_beats']} is above the packet's "
                        f"{total} beats")
    try:
        derive(unpack_header(header))
    except ModelError as error:
        raise CaseError(f"{where}: {error}") from None


def check_case(case, name):
    if not isinstance(case, dict):
        raise CaseError(f"{name}: the file must hold an object")
    unknown = set(case) - {"phases", "table", "seed"}
    if unknown:
        raise CaseError(f"{name}: unknown keys {sorted(unknown)}")
    for key in ("phases", "table", "seed"):
        if key not in case:
            raise CaseError(f"{name}: lacks {key}")
    _integer(case["seed"], f"{name}: seed", 0)
    if case["table"] not in ("needed", "full"):
        raise CaseError(f"{name}: table must be \"needed\" or \"full\", not {case['table']!r}")
    phases = case["phases"]
    if not isinstance(phases, list) or not phases:
        raise CaseError(f"{name}: phases must be a non-empty list")
    for k, phase in enumerate(phases):
        if not isinstance(phase, dict) or set(phase) != {"packets"}:
            raise CaseError(f"{name}: phase {k} must be an object with packets only")
        if not isinstance(phase["packets"], list):
            raise CaseError(f"{name}: phase {k} packets must be a list")
        for p, packet in enumerate(phase["packets"]):
            check_packet(packet, f"{name}: phase {k} packet {p}")


def load_cases(folder):
    runs = {}
    files = sorted(Path(folder).glob("*.json"))
    for path in files:
        try:
            case = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise CaseError(f"{path.name}: not valid JSON ({error})") from None
        check_case(case, path.name)
        runs[path.stem] = case
    return runs


# INPUT BEATS

def header_word(packet):
    header = pack_header({name: packet[name] for name in PACKET_KEYS})
    if "raw" in packet:
        high, low = packet["raw"]["bits"]
        header = put_field(header, (high, low), packet["raw"]["value"])
    return header


def _data_beats(fields):
    A = fields["A"]
    R = fields["R"]
    if not (A_RANGE[0] <= A <= A_RANGE[1] and R_RANGE[0] <= R <= R_RANGE[1]):
        return None
    _, C, K_prime = segment(A, base_graph(A, R))
    return C * -(-K_prime // 256)


def packet_data_beats(packet, header):
    # A header whose own A and R are out of range is sent with the length the
    # case fields give, or alone when those are out of range too.
    data = _data_beats(unpack_header(header))
    if data is None:
        data = _data_beats(packet) or 0
    return data


def _random_word(rng):
    return int.from_bytes(rng.bytes(32), "little")


def packet_beats(packet, rng):
    """Input beats of one packet of a case file, stray beats first."""
    beats = []
    stray = packet.get("stray_beats", 0)
    for index in range(stray):
        beats.append(Beat(_random_word(rng), 0, int(index == stray - 1)))

    header = header_word(packet)
    beats.append(Beat(header, 1, 0))
    sent = packet.get("send_beats", 1 + packet_data_beats(packet, header))
    for _ in range(sent - 1):
        beats.append(Beat(_random_word(rng), 0, 0))
    beats[-1].tlast = 1

    extra = packet.get("extra_beats", 0)
    if extra:
        beats[-1].tlast = 0
        for index in range(extra):
            beats.append(Beat(_random_word(rng), 0, int(index == extra - 1)))
    return beats


# FILE WRITING

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def load_schedule():
    try:
        import schedule
    except ImportError:
        schedule = None
    here = Path(__file__).resolve().parent
    if schedule is None or Path(schedule.__file__).resolve().parent != here:
        print("make_vectors: WARNING: model/schedule.py not found, the table files hold ZEROS "
              "and no block will encode correctly", file=sys.stderr)
        return None
    return schedule


def table_lines(schedule, table, used):
    if schedule is None:
        image = [[0] * TABLE_WORDS for _ in range(TABLE_LANES)]
    else:
        image = schedule.table_image(lanes=TABLE_LANES)

    if table == "full":
        words = [(lane, word) for lane in range(TABLE_LANES) for word in range(TABLE_WORDS)]
    elif schedule is None:
        words = []
    else:
        words = sorted({entry for bg, set_index in used
                        for entry in schedule.table_words(bg, set_index, lanes=TABLE_LANES)})
    return [(lane << 72) | (word << 64) | image[lane][word] for lane, word in words]


def build_run(name, case, out, schedule):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    rng = np.random.default_rng(case["seed"])
    port = InputPort()
    used = set()
    for k, phase in enumerate(case["phases"]):
        beats = []
        for packet in phase["packets"]:
            beats.extend(packet_beats(packet, rng))
        try:
            result = run_stream(beats, port)
        except ModelError as error:
            raise CaseError(f"{name}: phase {k}: {error}") from None

        # The schedule generator numbers base graphs as the descriptor bit does
        used.update((codeword.tb.bg - 1, codeword.tb.set_index) for codeword in result.codewords)

        write_lines(folder / f"in{k}.hex",
                    [(beat.tlast << 257) | (beat.tuser << 256) | beat.tdata for beat in beats], 65)
        counts = [len(beats)]
        for output in (0, 1):
            lines = [(tlast << 576) | (tkeep << 512) | tdata
                     for tdata, tkeep, tlast in result.outputs(output)]
            write_lines(folder / f"out{k}_{output}.hex", lines, 145)
            counts.append(len(lines))
        write_lines(folder / f"len{k}.hex", counts, 8)
        padding = [0] * len(beats)
        for index, generated in result.padding:
            padding[index] = generated
        write_lines(folder / f"pad{k}.hex", padding, 8)
        write_lines(folder / f"regs{k}.hex",
                    [result.counters[counter] & 0xFFFFFFFF for counter in COUNTERS], 8)

    try:
        lines = table_lines(schedule, case["table"], used)
    except Exception as error:
        raise CaseError(f"{name}: the schedule generator failed: {type(error).__name__}: {error}") \
            from None
    write_lines(folder / "tbl.hex", lines, 19)
    write_lines(folder / "tbl_len.hex", [len(lines)], 8)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files from the case files.")
    parser.add_argument("--cases", default="tests/cases", help="folder of <run>.json case files")
    parser.add_argument("--out", default="build/bench", help="folder that receives <run>/")
    parser.add_argument("--list", action="store_true", help="print the runs and stop")
    parser.add_argument("--run", action="append", help="build only this run (repeatable)")
    args = parser.parse_args()

    try:
        runs = load_cases(args.cases)
        if args.list:
            for name, case in runs.items():
                packets = sum(len(phase["packets"]) for phase in case["phases"])
                print(f"{name}\t{len(case['phases'])} phases\t{packets} packets")
            return 0
        if args.run:
            missing = set(args.run) - set(runs)
            if missing:
                raise CaseError(f"no case file for {sorted(missing)}")
            runs = {name: runs[name] for name in args.run}
        schedule = load_schedule()
        out = Path(args.out)
        for name, case in runs.items():
            build_run(name, case, out, schedule)
    except (CaseError, ModelError) as error:
        print(f"make_vectors: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
