import math
import re
from pathlib import Path

import numpy as np
import pytest
from py3gpp.nrPRBS import nrPRBS
from py3gpp.nrSymbolModulate import nrSymbolModulate

from symbols import gold_sequence, levels, map_symbols, symbol_beats

INTERFACE = Path(__file__).resolve().parents[2] / "doc" / "interface.rst"
MODULATION = {2: "QPSK", 4: "16QAM", 6: "64QAM", 8: "256QAM"}
ENERGY = {2: 2, 4: 10, 6: 42, 8: 170}


def _documented_levels():
    text = INTERFACE.read_text()
    table = text[text.index("levels for l = 1"):]
    table = table[:table.index("\n\n", table.index("* -"))]
    rows = re.findall(r"\* - (\d)\s+- ([\d, ]+)", table)
    return {int(Qm): [int(value) for value in values.split(",")] for Qm, values in rows}


@pytest.mark.parametrize("c_init", [0, 1, 0x5A5A5A5, (65535 << 15) + (1 << 14) + 1023])
@pytest.mark.parametrize("length", [1, 31, 1000, 20000])
def test_gold_sequence_matches_py3gpp(c_init, length):
    assert np.array_equal(gold_sequence(c_init, length), nrPRBS(c_init, length).astype(np.uint8))


@pytest.mark.parametrize("Qm", [2, 4, 6, 8])
def test_levels_follow_formula(Qm):
    expected = [round(l * 2 ** 14 / math.sqrt(ENERGY[Qm])) for l in range(1, 2 ** (Qm // 2), 2)]
    assert levels(Qm) == expected


def test_documented_level_table():
    documented = _documented_levels()
    assert sorted(documented) == [2, 4, 6, 8]
    for Qm, values in documented.items():
        assert values == levels(Qm), f"level row for Qm = {Qm} disagrees with its formula"


@pytest.mark.parametrize("Qm", [2, 4, 6, 8])
def test_mapping_matches_py3gpp(Qm):
    rng = np.random.default_rng(Qm)
    bits = rng.integers(0, 2, Qm * 4096).astype(np.uint8)

    # every constellation point appears at least once
    exhaustive = np.array([[(n >> (Qm - 1 - k)) & 1 for k in range(Qm)] for n in range(1 << Qm)])
    bits = np.concatenate([exhaustive.reshape(-1).astype(np.uint8), bits])

    I, Q = map_symbols(bits, Qm)
    reference = nrSymbolModulate(bits.astype(np.int64), MODULATION[Qm]) * 2 ** 14
    assert np.array_equal(I, np.round(reference.real).astype(np.int64))
    assert np.array_equal(Q, np.round(reference.imag).astype(np.int64))


def test_symbol_beat_packing():
    I = np.arange(1, 20, dtype=np.int64)
    Q = -I
    beats = symbol_beats(I, Q)
    assert len(beats) == 2
    tdata, tkeep, tlast = beats[0]
    assert (tkeep, tlast) == ((1 << 64) - 1, 0)
    assert tdata & 0xFFFFFFFF == (0xFFFF << 16) | 1
    assert (tdata >> (32 * 15)) & 0xFFFFFFFF == ((-16 & 0xFFFF) << 16) | 16
    tdata, tkeep, tlast = beats[1]
    assert (tkeep, tlast) == (0xFFF, 1)
    assert tdata >> 96 == 0
    assert (tdata >> 64) & 0xFFFF == 19
