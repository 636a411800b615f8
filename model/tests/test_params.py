import pytest

from nr_params import (LIFTING_SETS, LIFTING_SIZES, SET_OF_SIZE, ModelError, derive,
                       pack_header, unpack_header)


def _header(**fields):
    header = {"A": 1000, "R": 500, "rv": 0, "Qm": 2, "NL": 1, "G": 2000, "I_LBRM": 0,
              "TBS_LBRM": 0, "output": 0, "n_RNTI": 0, "n_ID": 0, "q": 0}
    header.update(fields)
    return header


def _derive(**fields):
    tb, reason = derive(_header(**fields))
    assert reason is None, reason
    return tb


def test_lifting_sizes():
    assert len(LIFTING_SIZES) == 51
    assert LIFTING_SIZES[0] == 2 and LIFTING_SIZES[-1] == 384
    for index, sizes in enumerate(LIFTING_SETS):
        a = sizes[0]
        assert all(z == a << j for j, z in enumerate(sizes))
        assert all(SET_OF_SIZE[z] == index for z in sizes)


# Worked by hand from TS 38.212 sections 5.2.2, 5.3.2 and 7.2.2:
# (A, R) -> (bg, C, K', K_b, Z, set index, K, F)
WORKED = [
    ((100, 500), (2, 1, 116, 6, 20, 2, 200, 84)),
    ((200, 500), (2, 1, 216, 8, 28, 3, 280, 64)),
    ((550, 500), (2, 1, 566, 9, 64, 0, 640, 74)),
    ((3824, 686), (2, 1, 3840, 10, 384, 1, 3840, 0)),
    ((3824, 687), (1, 1, 3840, 22, 176, 5, 3872, 32)),
    ((3825, 300), (1, 1, 3849, 22, 176, 5, 3872, 23)),
    ((4000, 200), (2, 2, 2036, 10, 208, 6, 2080, 44)),
    ((10000, 800), (1, 2, 5036, 22, 240, 7, 5280, 244)),
    ((1277992, 948), (1, 152, 8432, 22, 384, 1, 8448, 16)),
]


@pytest.mark.parametrize("A_R,expected", WORKED)
def test_worked_segmentation(A_R, expected):
    A, R = A_R
    tb = _derive(A=A, R=R, G=2 * 1024)
    assert (tb.bg, tb.C, tb.K_prime, tb.K_b, tb.Z, tb.set_index, tb.K, tb.F) == expected


def test_worked_start_positions():
    # A = 100: BG2, Z = 20, N = N_cb = 1000
    assert [_derive(A=100, rv=rv).k0 for rv in range(4)] == [0, 260, 500, 860]
    # A = 10000, R = 800, TBS_LBRM = 20000: BG1, Z = 240, C = 2,
    # N = 15840, N_ref = floor(3 * 20000 / 4) = 15000
    tbs = [_derive(A=10000, R=800, rv=rv, I_LBRM=1, TBS_LBRM=20000) for rv in range(4)]
    assert tbs[0].N == 15840 and tbs[0].N_cb == 15000
    assert [tb.k0 for tb in tbs] == [0, 3840, 7440, 12720]


def test_worked_block_lengths():
    # G / (NL Qm) = 500 symbols over 3 blocks: one of 166 and two of 167
    assert _derive(A=20000, R=900, G=1000).E == [332, 334, 334]
    # 900 symbols of two layers at 256QAM over 2 blocks
    assert _derive(A=10000, R=800, Qm=8, NL=2, G=14400).E == [7200, 7200]


def test_scrambling_init():
    assert _derive(n_RNTI=65535, q=1, n_ID=1023).c_init == 2147468287
    assert _derive(n_RNTI=1, q=0, n_ID=0).c_init == 32768


@pytest.mark.parametrize("fields,reason", [
    ({"A": 23}, "A = 23"),
    ({"A": 1277993}, "A = 1277993"),
    ({"R": 29}, "R = 29"),
    ({"R": 949}, "R = 949"),
    ({"Qm": 3}, "Qm = 3"),
    ({"Qm": 0}, "Qm = 0"),
    ({"NL": 0}, "NL = 0"),
    ({"NL": 5}, "NL = 5"),
    ({"G": 0}, "G = 0"),
    ({"G": 2002, "Qm": 4}, "G = 2002"),
    ({"I_LBRM": 1, "TBS_LBRM": 0}, "TBS_LBRM 0"),
    ({"A": 1277992, "R": 256, "G": 1 << 20}, "C = 335"),
    ({"A": 20000, "R": 900, "G": 4}, "below C"),
    ({"A": 1000, "G": 1 << 21}, "E = 2097152"),
])
def test_rejections(fields, reason):
    tb, message = derive(_header(**fields))
    assert tb is None
    assert reason in message


def test_limits_accepted():
    assert derive(_header(A=24, R=30))[0] is not None
    assert derive(_header(A=1277992, R=948, Qm=8, NL=4, G=(1 << 24) - 32))[0] is not None
    assert derive(_header(A=1000, G=(1 << 20) - 2))[0].E == [(1 << 20) - 2]


def test_header_round_trip():
    header = _header(A=1277992, R=948, rv=3, Qm=8, NL=4, G=(1 << 24) - 32, I_LBRM=1,
                     TBS_LBRM=0xFFFFFFFF, output=1, n_RNTI=0xFFFF, n_ID=1023, q=1)
    word = pack_header(header)
    assert unpack_header(word) == header
    assert word >> 189 == 0
    assert (word >> 56) & 0xF == 8
    assert (word >> 100) & 1 == 1


@pytest.mark.parametrize("fields", [
    {"A": 9000, "R": 900, "I_LBRM": 1, "TBS_LBRM": 1},
    {"A": 1277992, "R": 948, "Qm": 8, "G": 1 << 24},
])
def test_limited_buffer_of_zero_and_long_g_are_rejected(fields):
    tb, reason = derive(_header(**fields))
    assert tb is None
    assert reason
