import numpy as np
import pytest
from py3gpp.nrLDPCEncode import _encode, _gen_submat, _load_basegraph, nrLDPCEncode

from encode import codeword_columns, encode_block, syndrome
from nr_params import INFO_COLUMNS, LIFTING_SIZES, SET_OF_SIZE

CASES = [(bg, Z) for bg in (1, 2) for Z in LIFTING_SIZES]


def _block(bg, Z, seed):
    rng = np.random.default_rng(seed)
    K = INFO_COLUMNS[bg] * Z
    fillers = rng.integers(0, Z) if Z > 2 else 0
    return rng.integers(0, 2, K - fillers).astype(np.uint8), K


def _reference(bits, K, bg, Z):
    # nrLDPCEncode picks the set index and the column count from 10Z for base
    # graph 2, so at Z of 64 or less it encodes with the wrong table and wrong
    # information columns. Section 5.3.2 takes the set that holds Z and always
    # uses 10 columns, so there the reference is built from py3gpp's own parts
    # with those values.
    if bg == 1 or Z > 64:
        cbs = np.concatenate([bits, -np.ones(K - bits.size)]).reshape(-1, 1)
        return nrLDPCEncode(cbs, bg)[:, 0]
    parts = _gen_submat(_load_basegraph(SET_OF_SIZE[Z], bg), INFO_COLUMNS[bg], Z, bg)
    c = np.zeros(K)
    c[:bits.size] = bits
    reference = _encode(c, *parts)[2 * Z:].astype(np.int8)
    reference[bits.size - 2 * Z:K - 2 * Z] = -1
    return reference


@pytest.mark.parametrize("bg,Z", CASES)
def test_encode_matches_py3gpp(bg, Z):
    bits, K = _block(bg, Z, 1000 * bg + Z)
    d, filler = encode_block(bits, bg, Z, SET_OF_SIZE[Z])
    model = d.astype(np.int8)
    model[filler] = -1
    assert np.array_equal(model, _reference(bits, K, bg, Z))


@pytest.mark.parametrize("bg,Z", CASES)
def test_codeword_satisfies_parity_checks(bg, Z):
    bits, _ = _block(bg, Z, 7 * Z + bg)
    columns = codeword_columns(bits, bg, Z, SET_OF_SIZE[Z])
    assert not syndrome(columns, bg, Z, SET_OF_SIZE[Z]).any()


def test_filler_positions():
    bits = np.ones(8432, dtype=np.uint8)
    d, filler = encode_block(bits, 1, 384, 1)
    assert d.size == 66 * 384
    assert np.flatnonzero(filler).tolist() == list(range(8432 - 768, 8448 - 768))
    assert not d[filler].any()
