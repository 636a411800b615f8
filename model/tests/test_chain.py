import numpy as np
import pytest
from py3gpp.nrPRBS import nrPRBS
from py3gpp.nrRateMatchLDPC import nrRateMatchLDPC
from py3gpp.nrSymbolModulate import nrSymbolModulate

from balsam_model import codeword_beats
from encode import encode_block
from nr_params import derive

MODULATION = {2: "QPSK", 4: "16QAM", 6: "64QAM", 8: "256QAM"}

# (A, R, rv, Qm, G, n_RNTI, q, n_ID)
TRANSPORT_BLOCKS = [
    (24, 100, 0, 2, 1000, 1, 0, 0),
    (1000, 300, 1, 4, 3200, 0xFFFF, 1, 1023),
    (3824, 686, 2, 6, 9600, 4660, 0, 17),
    (8424, 900, 3, 8, 11264, 100, 1, 500),
    (20000, 900, 0, 8, 27008, 7, 0, 3),
    (5000, 200, 1, 6, 30006, 65, 1, 9),
]


def _reference_symbols(tb, blocks, G, Qm):
    columns = []
    for bits in blocks:
        d, filler = encode_block(bits, tb.bg, tb.Z, tb.set_index)
        column = d.astype(np.int8)
        column[filler] = -1
        columns.append(column)
    rate_matched = nrRateMatchLDPC(np.stack(columns, axis=1), G, tb.header["rv"],
                                   MODULATION[Qm], 1).astype(np.int64)
    scrambled = (rate_matched + nrPRBS(tb.c_init, G).astype(np.int64)) % 2
    symbols = nrSymbolModulate(scrambled, MODULATION[Qm]) * 2 ** 14
    return np.round(symbols.real).astype(np.int64), np.round(symbols.imag).astype(np.int64)


@pytest.mark.parametrize("A,R,rv,Qm,G,n_RNTI,q,n_ID", TRANSPORT_BLOCKS)
def test_codeword_matches_py3gpp(A, R, rv, Qm, G, n_RNTI, q, n_ID):
    header = {"A": A, "R": R, "rv": rv, "Qm": Qm, "NL": 1, "G": G, "I_LBRM": 0, "TBS_LBRM": 0,
              "output": 0, "n_RNTI": n_RNTI, "n_ID": n_ID, "q": q}
    tb, reason = derive(header)
    assert reason is None
    rng = np.random.default_rng(A)
    blocks = [rng.integers(0, 2, tb.K_prime).astype(np.uint8) for _ in range(tb.C)]
    I, Q = _reference_symbols(tb, blocks, G, Qm)

    beats = codeword_beats(tb, blocks)
    assert len(beats) == -(-(G // Qm) // 16)
    for index, (tdata, tkeep, tlast) in enumerate(beats):
        first = 16 * index
        count = min(16, G // Qm - first)
        assert tkeep == (1 << (4 * count)) - 1
        assert tlast == (index == len(beats) - 1)
        for lane in range(count):
            word = (tdata >> (32 * lane)) & 0xFFFFFFFF
            assert word & 0xFFFF == I[first + lane] & 0xFFFF
            assert word >> 16 == Q[first + lane] & 0xFFFF
