import json
import subprocess
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import pytest

from balsam_model import (Beat, InputPort, block_bits, codeword_beats, descriptor,
                          dispatch_beats, int_to_bits, partition_block, return_beats,
                          run_stream, unpack_descriptor)
import make_vectors
from make_vectors import packet_beats
from nr_params import derive, unpack_header

MAKE_VECTORS = Path(__file__).resolve().parents[1] / "make_vectors.py"


def _packet(**fields):
    packet = {"A": 2000, "R": 600, "rv": 1, "Qm": 4, "NL": 1, "G": 4000, "I_LBRM": 0,
              "TBS_LBRM": 0, "output": 0, "n_RNTI": 77, "n_ID": 5, "q": 0}
    packet.update(fields)
    return packet


def _beats(*packets, seed=1):
    rng = np.random.default_rng(seed)
    beats = []
    for packet in packets:
        beats.extend(packet_beats(packet, rng))
    return beats


def _blocks(tb, data):
    per_block = tb.beats_per_block
    blocks = []
    for r in range(tb.C):
        words = data[r * per_block:(r + 1) * per_block]
        bits = np.concatenate([int_to_bits(word, 256) for word in words])
        blocks.append(bits[:tb.K_prime])
    return blocks


def _expected(header_beat, data):
    tb, _ = derive(unpack_header(header_beat.tdata))
    return codeword_beats(tb, _blocks(tb, data))


def test_normal_packet():
    packet = _packet(A=9000, R=900)
    beats = _beats(packet)
    tb, _ = derive(packet)
    assert len(beats) == 1 + tb.C * -(-tb.K_prime // 256)
    assert [beat.tuser for beat in beats] == [1] + [0] * (len(beats) - 1)
    assert [beat.tlast for beat in beats] == [0] * (len(beats) - 1) + [1]

    result = run_stream(beats)
    counters = result.counters
    assert counters["TB_COUNT"] == 1 and counters["BLOCK_COUNT"] == tb.C == 2
    assert counters["CODEWORD_COUNT0"] == 1 and counters["CODEWORD_COUNT1"] == 0
    assert result.outputs(0) == _expected(beats[0], [beat.tdata for beat in beats[1:]])
    assert len(result.outputs(0)) == -(-packet["G"] // packet["Qm"] // 16)
    assert result.outputs(1) == []


def test_unused_bits_of_last_beat_are_ignored():
    packet = _packet(A=300)
    beats = _beats(packet)
    cleared = [Beat(beats[0].tdata, 1, 0)]
    tb, _ = derive(packet)
    for index, beat in enumerate(beats[1:]):
        data = beat.tdata
        if (index + 1) % tb.beats_per_block == 0:
            data &= (1 << (tb.K_prime - 256 * (tb.beats_per_block - 1))) - 1
        cleared.append(Beat(data, 0, beat.tlast))
    assert run_stream(beats).outputs(0) == run_stream(cleared).outputs(0)


def test_stray_beats_are_discarded():
    beats = _beats(_packet(stray_beats=3, output=1))
    assert [beat.tlast for beat in beats[:3]] == [0, 0, 1]
    result = run_stream(beats)
    assert result.counters["DISCARD_COUNT"] == 3
    assert result.counters["CODEWORD_COUNT1"] == 1
    assert result.outputs(1) == _expected(beats[3], [beat.tdata for beat in beats[4:]])


def test_short_packet_is_padded_with_zeros():
    packet = _packet(A=9000, R=900, send_beats=4)
    beats = _beats(packet)
    assert len(beats) == 4 and beats[-1].tlast == 1
    tb, _ = derive(packet)
    result = run_stream(beats)
    assert result.counters["SHORT_PACKET_COUNT"] == 1
    assert result.counters["BLOCK_COUNT"] == tb.C
    padded = [beat.tdata for beat in beats[1:]] + [0] * (tb.data_beats - 3)
    assert result.outputs(0) == _expected(beats[0], padded)
    assert result.padding == [(3, tb.data_beats - 3)]


def test_header_alone_with_tlast_is_short():
    beats = _beats(_packet(send_beats=1))
    result = run_stream(beats)
    assert result.counters["SHORT_PACKET_COUNT"] == 1
    tb, _ = derive(_packet())
    assert result.outputs(0) == _expected(beats[0], [0] * tb.data_beats)
    assert result.padding == [(0, tb.data_beats)]


def test_long_packet_is_cut():
    first = _packet(extra_beats=2)
    second = _packet(A=500, output=1)
    beats = _beats(first, second)
    tb, _ = derive(first)
    end = 1 + tb.data_beats
    assert beats[end - 1].tlast == 0 and [beat.tlast for beat in beats[end:end + 2]] == [0, 1]
    result = run_stream(beats)
    counters = result.counters
    assert counters["LONG_PACKET_COUNT"] == 1 and counters["DISCARD_COUNT"] == 0
    assert counters["TB_COUNT"] == 2
    assert result.outputs(0) == _expected(beats[0], [beat.tdata for beat in beats[1:end]])
    assert result.outputs(1) == _expected(beats[end + 2],
                                          [beat.tdata for beat in beats[end + 3:]])


def test_bad_header_drops_its_packet():
    bad = _packet(raw={"bits": [62, 60], "value": 0})
    good = _packet(output=1)
    beats = _beats(bad, good)
    tb, _ = derive(good)
    assert len(beats) == 2 * (1 + tb.data_beats)
    result = run_stream(beats)
    counters = result.counters
    assert counters["BAD_HEADER_COUNT"] == 1 and counters["DISCARD_COUNT"] == 0
    assert counters["TB_COUNT"] == 1 and counters["CODEWORD_COUNT1"] == 1
    assert result.outputs(0) == []


def test_bad_header_out_of_range_length():
    beats = _beats(_packet(A=10, R=10), _packet())
    assert beats[0].tlast == 1
    result = run_stream(beats)
    assert result.counters["BAD_HEADER_COUNT"] == 1 and result.counters["TB_COUNT"] == 1


def test_tuser_is_ignored_on_data_beats():
    beats = _beats(_packet())
    marked = [beats[0]] + [Beat(beat.tdata, 1, beat.tlast) for beat in beats[1:]]
    assert run_stream(marked).outputs(0) == run_stream(beats).outputs(0)


def test_state_carries_across_phases():
    beats = _beats(_packet(A=9000, R=900))
    port = InputPort()
    first = run_stream(beats[:3], port)
    second = run_stream(beats[3:], port)
    assert first.counters["TB_COUNT"] == 1 and first.codewords == []
    assert second.counters["TB_COUNT"] == 0 and second.counters["CODEWORD_COUNT0"] == 1
    assert second.outputs(0) == run_stream(beats).outputs(0)


# PARTITION FORMATS

def test_descriptor_and_partition_return():
    tb, _ = derive(_packet(A=10000, R=800, rv=2, Qm=8, NL=2, G=14400, I_LBRM=1,
                           TBS_LBRM=20000))
    rng = np.random.default_rng(3)
    bits = rng.integers(0, 2, tb.K_prime).astype(np.uint8)
    word = descriptor(tb, 1, sequence=300)
    fields = unpack_descriptor(word)
    assert fields == {"Z": 240, "set_index": 7, "bg": 0, "Qm": 8, "sequence": 44,
                      "K_prime": 5036, "F": 244, "E": 7200, "N_cb": 15000, "k0": 7440}
    assert word & ~((1 << 127) - 1) == 0

    beats = dispatch_beats(word, bits)
    assert len(beats) == 1 + 40 and [last for _, last in beats] == [0] * 40 + [1]
    assert beats[1][0] & 1 == bits[0] and (beats[40][0] >> (5035 % 128)) & 1 == bits[5035]

    returned = partition_block(word, bits)
    assert returned == return_beats(block_bits(tb, 1, bits))
    assert len(returned) == 57 and returned[-1][0] >> (7200 - 56 * 128) == 0


# VECTOR FILES

def _case(packets, table="needed", seed=5):
    return {"seed": seed, "table": table, "phases": [{"packets": packets}, {"packets": []}]}


# The table words are stood in for here, so that these checks cover the file
# format alone. test_real_table covers the schedule generator's image.
def _fake_image(lanes=4):
    return [[(lane << 16) | word for word in range(256)] for lane in range(lanes)]


def _fake_words(bg, set_index, lanes=4):
    assert bg in (0, 1), "base graph must be given as the descriptor bit"
    return [(set_index % lanes, 16 * (1 - bg) + set_index)]


FAKE_SCHEDULE = SimpleNamespace(table_image=_fake_image, table_words=_fake_words)


def _make(tmp_path, case, name="run", monkeypatch=None, capsys=None):
    cases = tmp_path / "cases"
    cases.mkdir(exist_ok=True)
    (cases / f"{name}.json").write_text(case if isinstance(case, str) else json.dumps(case))
    out = tmp_path / "bench"
    monkeypatch.setattr(make_vectors, "load_schedule", lambda: FAKE_SCHEDULE)
    monkeypatch.setattr(sys, "argv", ["make_vectors", "--cases", str(cases), "--out", str(out)])
    code = make_vectors.main()
    return code, capsys.readouterr().err, out / name


def test_vector_files(tmp_path, monkeypatch, capsys):
    case = _case([_packet(stray_beats=2), _packet(A=500, output=1, send_beats=2),
                  _packet(raw={"bits": [20, 0], "value": 5})])
    code, error, folder = _make(tmp_path, case, monkeypatch=monkeypatch, capsys=capsys)
    assert code == 0, error

    lines = {path.name: path.read_text().splitlines() for path in folder.glob("*.hex")}
    assert lines["in1.hex"] == [] and lines["out1_0.hex"] == [] and lines["out1_1.hex"] == []
    assert lines["len1.hex"] == ["00000000"] * 3
    assert lines["len0.hex"] == [f"{len(lines[name]):08x}"
                                 for name in ("in0.hex", "out0_0.hex", "out0_1.hex")]
    assert all(len(line) == 65 for line in lines["in0.hex"])
    assert all(len(line) == 145 for line in lines["out0_0.hex"] + lines["out0_1.hex"])
    assert [int(line, 16) for line in lines["regs0.hex"]] == [1, 1, 0, 2, 2, 2, 1, 1]
    assert all(len(line) == 19 for line in lines["tbl.hex"])
    tb_first, _ = derive(_packet())
    tb_second, _ = derive(_packet(A=500))
    expected_words = sorted({(tb.set_index % 4, 16 * (2 - tb.bg) + tb.set_index)
                             for tb in (tb_first, tb_second)})
    assert [(int(line, 16) >> 72, int(line, 16) >> 64 & 0xFF) for line in lines["tbl.hex"]] == \
        expected_words
    assert lines["tbl_len.hex"] == [f"{len(expected_words):08x}"]

    beats = [Beat(int(line, 16) & ((1 << 256) - 1), int(line, 16) >> 256 & 1,
                  int(line, 16) >> 257) for line in lines["in0.hex"]]
    result = run_stream(beats)
    expected = [(tlast << 576) | (tkeep << 512) | tdata
                for tdata, tkeep, tlast in result.outputs(0)]
    assert [int(line, 16) for line in lines["out0_0.hex"]] == expected

    code, _, _ = _make(tmp_path, case, monkeypatch=monkeypatch, capsys=capsys)
    assert code == 0
    assert {path.name: path.read_text() for path in folder.glob("*.hex")} == \
        {name: "".join(line + "\n" for line in text) for name, text in lines.items()}


def test_full_table(tmp_path, monkeypatch, capsys):
    code, error, folder = _make(tmp_path, _case([], table="full"), monkeypatch=monkeypatch,
                                capsys=capsys)
    assert code == 0, error
    assert (folder / "tbl_len.hex").read_text() == "00000400\n"
    words = [int(line, 16) for line in (folder / "tbl.hex").read_text().splitlines()]
    assert [(word >> 72, word >> 64 & 0xFF, word & ((1 << 64) - 1)) for word in words] == \
        [(lane, index, (lane << 16) | index) for lane in range(4) for index in range(256)]


def test_real_table(tmp_path):
    import schedule

    cases = tmp_path / "cases"
    cases.mkdir()
    (cases / "full.json").write_text(json.dumps(_case([], table="full")))
    packets = [_packet(), _packet(A=9000, R=900)]
    (cases / "needed.json").write_text(json.dumps(_case(packets)))
    done = subprocess.run([sys.executable, str(MAKE_VECTORS), "--cases", str(cases),
                           "--out", str(tmp_path / "bench")], capture_output=True, text=True)
    assert done.returncode == 0, done.stderr
    image = schedule.table_image(lanes=4)

    full = (tmp_path / "bench" / "full" / "tbl.hex").read_text().split()
    assert [int(line, 16) for line in full] == \
        [(lane << 72) | (index << 64) | image[lane][index]
         for lane in range(4) for index in range(256)]

    needed = (tmp_path / "bench" / "needed" / "tbl.hex").read_text().split()
    words = set()
    for packet in packets:
        tb, _ = derive(packet)
        words.update(schedule.table_words(tb.bg - 1, tb.set_index, lanes=4))
    assert [int(line, 16) for line in needed] == \
        [(lane << 72) | (index << 64) | image[lane][index] for lane, index in sorted(words)]


@pytest.mark.parametrize("text,message", [
    ("{", "not valid JSON"),
    (json.dumps({"seed": 1, "table": "some", "phases": [{"packets": []}]}), "table"),
    (json.dumps({"seed": 1, "table": "full"}), "lacks phases"),
    (json.dumps(_case([{"A": 100}])), "lacks R"),
    (json.dumps(_case([_packet(Qm=16)])), "Qm = 16"),
    (json.dumps(_case([_packet(A=True)])), "integer"),
    (json.dumps(_case([_packet(sends=2)])), "unknown keys"),
    (json.dumps(_case([_packet(send_beats=2, extra_beats=1)])), "both"),
    (json.dumps(_case([_packet(send_beats=500)])), "send_beats = 500"),
    (json.dumps(_case([_packet(raw={"bits": [3, 5], "value": 0})])), "raw.bits"),
    (json.dumps(_case([_packet(raw={"bits": [3, 0], "value": 16})])), "raw.value"),
])
def test_malformed_case_fails(tmp_path, monkeypatch, capsys, text, message):
    code, error, _ = _make(tmp_path, text, name="bad", monkeypatch=monkeypatch, capsys=capsys)
    assert code != 0
    assert message in error


def test_malformed_case_exit_code(tmp_path):
    cases = tmp_path / "cases"
    cases.mkdir()
    (cases / "bad.json").write_text(json.dumps(_case([_packet(NL=9)])))
    done = subprocess.run([sys.executable, str(MAKE_VECTORS), "--cases", str(cases),
                           "--out", str(tmp_path / "bench")], capture_output=True, text=True)
    assert done.returncode == 1
    assert done.stderr.startswith("make_vectors: error: bad.json: phase 0 packet 0.NL = 9")
    assert not (tmp_path / "bench").exists()


def test_list(tmp_path):
    cases = tmp_path / "cases"
    cases.mkdir()
    (cases / "alpha.json").write_text(json.dumps(_case([_packet()])))
    done = subprocess.run([sys.executable, str(MAKE_VECTORS), "--cases", str(cases), "--list"],
                          capture_output=True, text=True)
    assert done.returncode == 0
    assert done.stdout.split()[0] == "alpha"
