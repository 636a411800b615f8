from dataclasses import dataclass, field

# LIFTING SIZES (TS 38.212 TABLE 5.3.2-1)
LIFTING_SETS = (
    (2, 4, 8, 16, 32, 64, 128, 256),
    (3, 6, 12, 24, 48, 96, 192, 384),
    (5, 10, 20, 40, 80, 160, 320),
    (7, 14, 28, 56, 112, 224),
    (9, 18, 36, 72, 144, 288),
    (11, 22, 44, 88, 176, 352),
    (13, 26, 52, 104, 208),
    (15, 30, 60, 120, 240),
)

LIFTING_SIZES = tuple(sorted(z for sizes in LIFTING_SETS for z in sizes))

SET_OF_SIZE = {z: index for index, sizes in enumerate(LIFTING_SETS) for z in sizes}

# BASE GRAPH SHAPES
INFO_COLUMNS = {1: 22, 2: 10}
CHECK_ROWS = {1: 46, 2: 42}
CODEWORD_COLUMNS = {1: 66, 2: 50}
MAX_BLOCK = {1: 8448, 2: 3840}
K0_NUMERATOR = {1: (0, 17, 33, 56), 2: (0, 13, 25, 43)}

# HEADER FIELDS
HEADER_FIELDS = {
    "A": (20, 0),
    "R": (41, 32),
    "rv": (49, 48),
    "Qm": (59, 56),
    "NL": (62, 60),
    "G": (95, 64),
    "I_LBRM": (96, 96),
    "output": (100, 100),
    "TBS_LBRM": (159, 128),
    "n_RNTI": (175, 160),
    "n_ID": (185, 176),
    "q": (188, 188),
}

# DESCRIPTOR FIELDS
DESCRIPTOR_FIELDS = {
    "Z": (8, 0),
    "set_index": (11, 9),
    "bg": (12, 12),
    "Qm": (19, 16),
    "sequence": (31, 24),
    "K_prime": (45, 32),
    "F": (61, 48),
    "E": (83, 64),
    "N_cb": (110, 96),
    "k0": (126, 112),
}

A_RANGE = (24, 1277992)
R_RANGE = (30, 948)
MAX_BLOCKS = 255
MAX_E = (1 << 20) - 1
MAX_G = (1 << 24) - 1


class ModelError(Exception):
    pass


def field_width(bits):
    high, low = bits
    return high - low + 1


def put_field(word, bits, value):
    high, low = bits
    mask = (1 << (high - low + 1)) - 1
    if value < 0 or value > mask:
        raise ModelError(f"value {value} does not fit bits {high}:{low}")
    return (word & ~(mask << low)) | (value << low)


def get_field(word, bits):
    high, low = bits
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def pack_header(fields):
    word = 0
    for name, bits in HEADER_FIELDS.items():
        word = put_field(word, bits, fields[name])
    return word


def unpack_header(word):
    return {name: get_field(word, bits) for name, bits in HEADER_FIELDS.items()}


def base_graph(A, R):
    if A <= 292 or (A <= 3824 and R <= 686) or R <= 256:
        return 2
    return 1


def segment(A, bg):
    """Return (B, C, K') for a transport block of A bits."""
    B = A + 24 if A > 3824 else A + 16
    K_cb = MAX_BLOCK[bg]
    if B <= K_cb:
        C = 1
        B_prime = B
    else:
        C = -(-B // (K_cb - 24))
        B_prime = B + 24 * C
    return B, C, B_prime // C


def info_columns_for_size(B, bg):
    if bg == 1:
        return 22
    if B > 640:
        return 10
    if B > 560:
        return 9
    if B > 192:
        return 8
    return 6


def lifting_size(K_prime, K_b):
    for Z in LIFTING_SIZES:
        if K_b * Z >= K_prime:
            return Z
    raise ModelError(f"no lifting size holds K' = {K_prime}")


def limited_buffer(N, C, I_LBRM, TBS_LBRM):
    if not I_LBRM:
        return N
    # R_LBRM = 2/3 kept exact in integers
    N_ref = (3 * TBS_LBRM) // (2 * C)
    return min(N, N_ref)


def start_position(bg, rv, N_cb, Z):
    return (K0_NUMERATOR[bg][rv] * N_cb) // (CODEWORD_COLUMNS[bg] * Z) * Z


def block_lengths(G, NL, Qm, C):
    symbols = G // (NL * Qm)
    low = symbols // C
    split = C - symbols % C
    return [NL * Qm * (low if r < split else low + 1) for r in range(C)]


def scrambling_init(n_RNTI, q, n_ID):
    return (n_RNTI << 15) + (q << 14) + n_ID


@dataclass
class TransportBlock:
    """Everything the cluster derives from one header."""
    header: dict
    bg: int = 0
    B: int = 0
    C: int = 0
    K_prime: int = 0
    K_b: int = 0
    Z: int = 0
    set_index: int = 0
    K: int = 0
    F: int = 0
    N: int = 0
    N_cb: int = 0
    k0: int = 0
    E: list = field(default_factory=list)
    c_init: int = 0

    @property
    def beats_per_block(self):
        return -(-self.K_prime // 256)

    @property
    def data_beats(self):
        return self.C * self.beats_per_block


def derive(header):
    """Apply the derivations and rejection rules to a header.

    Returns (TransportBlock, None) for an accepted header, or (None, reason).
    """
    A = header["A"]
    R = header["R"]
    rv = header["rv"]
    Qm = header["Qm"]
    NL = header["NL"]
    G = header["G"]

    # RANGE CHECKS
    if not A_RANGE[0] <= A <= A_RANGE[1]:
        return None, f"A = {A} out of range"
    if not R_RANGE[0] <= R <= R_RANGE[1]:
        return None, f"R = {R} out of range"
    if rv > 3:
        return None, f"rv = {rv} out of range"
    if Qm not in (2, 4, 6, 8):
        return None, f"Qm = {Qm} out of range"
    if not 1 <= NL <= 4:
        return None, f"NL = {NL} out of range"
    if G == 0 or G % (NL * Qm):
        return None, f"G = {G} is 0 or not a multiple of NL * Qm"
    if G > MAX_G:
        return None, f"G = {G} above {MAX_G}"
    if header["I_LBRM"] and header["TBS_LBRM"] == 0:
        return None, "I_LBRM is 1 with TBS_LBRM 0"

    # SEGMENTATION
    tb = TransportBlock(header=dict(header))
    tb.bg = base_graph(A, R)
    tb.B, tb.C, tb.K_prime = segment(A, tb.bg)
    if tb.C > MAX_BLOCKS:
        return None, f"C = {tb.C} above {MAX_BLOCKS}"

    # RATE MATCHING LENGTHS
    tb.E = block_lengths(G, NL, Qm, tb.C)
    if min(tb.E) == 0:
        return None, f"G / (NL * Qm) = {G // (NL * Qm)} below C = {tb.C}"
    if max(tb.E) > MAX_E:
        return None, f"E = {max(tb.E)} above {MAX_E}"

    # LIFTING AND BUFFER
    tb.K_b = info_columns_for_size(tb.B, tb.bg)
    tb.Z = lifting_size(tb.K_prime, tb.K_b)
    tb.set_index = SET_OF_SIZE[tb.Z]
    tb.K = INFO_COLUMNS[tb.bg] * tb.Z
    tb.F = tb.K - tb.K_prime
    tb.N = CODEWORD_COLUMNS[tb.bg] * tb.Z
    tb.N_cb = limited_buffer(tb.N, tb.C, header["I_LBRM"], header["TBS_LBRM"])
    if tb.N_cb == 0:
        return None, f"N_ref is 0 (TBS_LBRM = {header['TBS_LBRM']}, C = {tb.C})"
    tb.k0 = start_position(tb.bg, rv, tb.N_cb, tb.Z)
    tb.c_init = scrambling_init(header["n_RNTI"], header["q"], header["n_ID"])
    return tb, None
