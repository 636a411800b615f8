import numpy as np
import pytest
from py3gpp.nrRateMatchLDPC import _rateMatch, nrRateMatchLDPC

from balsam_model import codeword_bits
from encode import encode_block
from nr_params import (CODEWORD_COLUMNS, INFO_COLUMNS, LIFTING_SIZES, SET_OF_SIZE, derive,
                       start_position)
from rate_match import rate_match

MODULATION = {2: "QPSK", 4: "16QAM", 6: "64QAM", 8: "256QAM"}


def _header(**fields):
    header = {"A": 0, "R": 0, "rv": 0, "Qm": 2, "NL": 1, "G": 0, "I_LBRM": 0, "TBS_LBRM": 0,
              "output": 0, "n_RNTI": 0, "n_ID": 0, "q": 0}
    header.update(fields)
    return header


def _blocks(tb, rng):
    return [rng.integers(0, 2, tb.K_prime).astype(np.uint8) for _ in range(tb.C)]


def _encoded(tb, blocks):
    columns = []
    for bits in blocks:
        d, filler = encode_block(bits, tb.bg, tb.Z, tb.set_index)
        column = d.astype(np.int8)
        column[filler] = -1
        columns.append(column)
    return np.stack(columns, axis=1)


# (A, R) over both graphs, several block counts and lifting sizes
TRANSPORT_BLOCKS = [
    (24, 100),     # BG2, K_b 6, Z 7
    (200, 500),    # BG2, K_b 8
    (550, 500),    # BG2, K_b 9
    (1000, 200),   # BG2, K_b 10
    (3824, 686),   # BG2, Z 384, no fillers
    (5000, 200),   # BG2, two blocks
    (400, 900),    # BG1, small Z
    (3825, 687),   # BG1, Z 176
    (8424, 900),   # BG1, Z 384, C 1
    (20000, 900),  # BG1, three blocks
]


def _cases():
    cases = []
    for index, (A, R) in enumerate(TRANSPORT_BLOCKS):
        for rv in range(4):
            Qm = (2, 4, 6, 8)[(index + rv) % 4]
            cases.append((A, R, rv, Qm))
    return cases


def _lengths(tb, Qm):
    """G giving E below K', near N and several times N_cb."""
    symbols = [max(1, tb.K_prime // (2 * Qm)), tb.N // Qm + 1, (7 * tb.N) // (2 * Qm)]
    return [tb.C * count * Qm + (Qm if tb.C > 1 else 0) for count in symbols]


@pytest.mark.parametrize("A,R,rv,Qm", _cases())
def test_rate_match_matches_py3gpp(A, R, rv, Qm):
    rng = np.random.default_rng(A + rv)
    probe = derive(_header(A=A, R=R, Qm=Qm, G=Qm * 4096))[0]
    for G in _lengths(probe, Qm):
        tb, reason = derive(_header(A=A, R=R, rv=rv, Qm=Qm, G=G))
        assert reason is None
        blocks = _blocks(tb, rng)
        expected = nrRateMatchLDPC(_encoded(tb, blocks), G, rv, MODULATION[Qm], 1)
        assert np.array_equal(codeword_bits(tb, blocks), expected)


@pytest.mark.parametrize("rv", range(4))
@pytest.mark.parametrize("A,R,TBS_LBRM", [(8424, 900, 9000), (20000, 900, 25000), (3824, 686, 2000)])
def test_limited_buffer(A, R, TBS_LBRM, rv):
    # nrRateMatchLDPC always takes N_cb = N, so the limited buffer is checked
    # with its inner selection routine, given the first N_cb bits of d and the
    # k0 of table 5.4.2.1-2 for that N_cb.
    Qm = 4
    rng = np.random.default_rng(TBS_LBRM + rv)
    probe = derive(_header(A=A, R=R, Qm=Qm, G=Qm * 64, I_LBRM=1, TBS_LBRM=TBS_LBRM))[0]
    G = probe.C * Qm * ((3 * probe.N_cb) // Qm)
    tb, reason = derive(_header(A=A, R=R, rv=rv, Qm=Qm, G=G, I_LBRM=1, TBS_LBRM=TBS_LBRM))
    assert reason is None
    assert tb.N_cb == min(tb.N, 3 * TBS_LBRM // (2 * tb.C)) < tb.N
    assert tb.k0 == start_position(tb.bg, rv, tb.N_cb, tb.Z)
    blocks = _blocks(tb, rng)
    encoded = _encoded(tb, blocks)
    expected = np.concatenate([_rateMatch(encoded[:tb.N_cb, r], tb.E[r], tb.k0, tb.N_cb, Qm)
                               for r in range(tb.C)])
    assert np.array_equal(codeword_bits(tb, blocks), expected)


@pytest.mark.parametrize("bg,Z", [(bg, Z) for bg in (1, 2) for Z in LIFTING_SIZES])
def test_every_lifting_size(bg, Z):
    rng = np.random.default_rng(Z + 500 * bg)
    rv = Z % 4
    Qm = (2, 4, 6, 8)[(Z // 4 + bg) % 4]
    K = INFO_COLUMNS[bg] * Z
    K_prime = K - (rng.integers(0, Z) if Z > 2 else 0)
    N = CODEWORD_COLUMNS[bg] * Z
    d, filler = encode_block(rng.integers(0, 2, K_prime).astype(np.uint8), bg, Z,
                             SET_OF_SIZE[Z])
    encoded = d.astype(np.int8)
    encoded[filler] = -1
    k0 = start_position(bg, rv, N, Z)
    for E in (Qm * max(1, K_prime // (3 * Qm)), Qm * (3 * N // Qm + 1)):
        expected = nrRateMatchLDPC(encoded.reshape(-1, 1), E, rv, MODULATION[Qm], 1)
        assert np.array_equal(rate_match(d, filler, N, k0, E, Qm), expected)
