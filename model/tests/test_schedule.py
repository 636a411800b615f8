import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL))

import schedule  # noqa: E402

GRAPHS = (0, 1)


# COLUMN MAP

@pytest.mark.parametrize("bg", GRAPHS)
def test_map_fills_every_bank(bg):
    per_bank = schedule.TOTAL_COLUMNS[bg] // schedule.BANKS
    banks = [schedule.column_bank(bg, c) for c in range(schedule.TOTAL_COLUMNS[bg])]
    assert [banks.count(b) for b in range(schedule.BANKS)] == [per_bank] * schedule.BANKS
    slots = {(schedule.column_bank(bg, c), schedule.column_index(bg, c)) for c in range(len(banks))}
    assert len(slots) == len(banks)
    assert max(index for _, index in slots) < schedule.BANK_ROWS


@pytest.mark.parametrize("bg", GRAPHS)
def test_core_parity_column_k_in_bank_k(bg):
    kb = schedule.INFO_COLUMNS[bg]
    assert [schedule.column_bank(bg, kb + k) for k in range(4)] == [0, 1, 2, 3]


def test_generated_column_map_is_current():
    text = (MODEL.parent / "rtl" / "part" / "column_map.v").read_text()
    assert text == schedule.column_map_verilog()


# CORE SHIFTS

@pytest.mark.parametrize("bg", GRAPHS)
@pytest.mark.parametrize("set_index", range(8))
def test_core_shifts_match_core_solve(bg, set_index):
    assert schedule.core_shifts_table(bg, set_index) == schedule.core_shifts_rtl(bg, set_index)


def test_set_six_shift_is_one_up_to_104():
    sizes = [z for z in schedule.LIFTING_SIZES if schedule.set_index(z) == 6]
    assert sizes == [13, 26, 52, 104, 208]
    assert [105 % z for z in sizes] == [1, 1, 1, 1, 105]


# SCHEDULE

@pytest.mark.parametrize("bg", GRAPHS)
def test_schedule_rules(bg):
    trace = schedule.schedule(bg)
    schedule.check_trace(bg, trace)
    reads = sum(len(row) for row in schedule.lane_entries(bg))
    assert reads == (265, 150)[bg]
    assert len(trace.reads) == reads


@pytest.mark.parametrize("bg", GRAPHS)
def test_rows_have_two_entries(bg):
    assert min(len(row) for row in schedule.lane_entries(bg)) >= 2


def test_base_graph_1_meets_128_cycles():
    for set_index in range(8):
        assert schedule.encode_cycles(0, set_index) <= 128


@pytest.mark.parametrize("bg", GRAPHS)
def test_every_row_written_once(bg):
    trace = schedule.schedule(bg)
    columns = sorted(col for _, _, col in trace.writes)
    assert columns == list(range(schedule.INFO_COLUMNS[bg], schedule.TOTAL_COLUMNS[bg]))


# TABLE IMAGE

def _decode(image, bg, set_index):
    streams = []
    for lane, planned in enumerate(schedule.schedule(bg).streams):
        start = (image[lane][bg] >> (8 * set_index)) & 0xFF
        entries = []
        for n in range(len(planned)):
            entry = (image[lane][start + n // 4] >> (16 * (n % 4))) & 0xFFFF
            entries.append(((entry >> 9) & 31, entry & 511, (entry >> 14) & 1))
        streams.append(entries)
    return streams


@pytest.mark.parametrize("bg", GRAPHS)
@pytest.mark.parametrize("set_index", (0, 3, 6, 7))
def test_image_replays_to_the_same_schedule(bg, set_index):
    image = schedule.table_image()
    streams = _decode(image, bg, set_index)
    table = schedule.shift_table(bg, set_index)
    replay = schedule.replay_streams(bg, [[(col, bool(end)) for col, _, end in s] for s in streams])
    assert replay.reads == schedule.schedule(bg).reads
    for lane, stream in enumerate(streams):
        rows = [row for row, _, _ in schedule.schedule(bg).streams[lane]]
        for (col, shift, _), row in zip(stream, rows):
            assert shift == table[row, col]


def test_image_size_and_words():
    image = schedule.table_image()
    assert len(image) == 4 and all(len(words) == 256 for words in image)
    assert all(0 <= w < 1 << 64 for words in image for w in words)
    entries = sum(len(s) for bg in GRAPHS for s in schedule.schedule(bg).streams) * 8
    assert entries == 3320
    words = schedule.table_words(0, 5)
    assert (0, 0) in words and len(set(words)) == len(words)


def test_overfull_table_fails():
    entries = [schedule.entry_word(1, 1, 0)] * 300
    streams = {(bg, s): [entries] * 4 for bg in GRAPHS for s in range(8)}
    with pytest.raises(schedule.TableError, match="does not fit"):
        schedule.pack_streams(streams)


def test_command_line_fails_when_the_table_does_not_fit(tmp_path):
    run = subprocess.run([sys.executable, str(MODEL / "schedule.py"), "--lanes", "3",
                          "--image", str(tmp_path)], capture_output=True, text=True)
    assert run.returncode != 0
    assert "do not fit" in run.stderr
    assert not (tmp_path / "table.hex").exists()


def test_two_lanes_use_two_memories_each():
    image = schedule.table_image(lanes=2)
    assert all(any(words[2:]) for words in image)
    assert {memory for memory, _ in schedule.table_words(0, 2, lanes=2)} == {0, 1}
    assert {memory for memory, _ in schedule.table_words(1, 5, lanes=2)} == {2, 3}


def test_image_file(tmp_path):
    schedule.write_image(tmp_path)
    lines = (tmp_path / "table.hex").read_text().split()
    assert len(lines) == 1024 and all(len(line) == 16 for line in lines)
    assert int(lines[256], 16) == schedule.table_image()[1][0]


# REFERENCE ENCODER

@pytest.mark.parametrize("bg", GRAPHS)
@pytest.mark.parametrize("z", schedule.LIFTING_SIZES)
def test_reference_codeword_meets_every_check(bg, z):
    rng = np.random.default_rng(z)
    set_index = schedule.set_index(z)
    info = rng.integers(0, 2, size=(schedule.INFO_COLUMNS[bg], z), dtype=np.uint8)
    assert schedule.syndrome_ok(bg, set_index, schedule.encode_reference(bg, set_index, info))


@pytest.mark.parametrize("bg, z", [(0, 2), (0, 208), (0, 352), (0, 384), (1, 72), (1, 384)])
def test_reference_matches_py3gpp(bg, z):
    from py3gpp.nrLDPCEncode import nrLDPCEncode

    rng = np.random.default_rng(7)
    info = rng.integers(0, 2, size=(schedule.INFO_COLUMNS[bg], z), dtype=np.uint8)
    columns = schedule.encode_reference(bg, schedule.set_index(z), info)
    coded = nrLDPCEncode(info.reshape(-1, 1).astype(np.int8), bg + 1)[:, 0]
    assert np.array_equal(coded, columns[2:].reshape(-1))


def test_51_lifting_sizes():
    assert len(schedule.LIFTING_SIZES) == 51
    assert [schedule.set_index(z) for z in (2, 384, 352, 208, 240)] == [0, 1, 5, 6, 7]
