from dataclasses import dataclass, field

import numpy as np

from encode import encode_block
from nr_params import DESCRIPTOR_FIELDS, derive, get_field, put_field, unpack_header
from rate_match import rate_match
from symbols import map_symbols, scramble, symbol_beats

DATA_BITS = 256
BUS_BITS = 128

COUNTERS = (
    "BAD_HEADER_COUNT",
    "SHORT_PACKET_COUNT",
    "LONG_PACKET_COUNT",
    "DISCARD_COUNT",
    "TB_COUNT",
    "BLOCK_COUNT",
    "CODEWORD_COUNT0",
    "CODEWORD_COUNT1",
)


@dataclass
class Beat:
    tdata: int
    tuser: int = 0
    tlast: int = 0


def bits_to_int(bits):
    packed = np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little")
    return int.from_bytes(packed.tobytes(), "little")


def int_to_bits(value, width):
    raw = np.frombuffer(value.to_bytes((width + 7) // 8, "little"), dtype=np.uint8)
    return np.unpackbits(raw, bitorder="little")[:width]


# CODE BLOCK AND CODEWORD

def block_bits(tb, r, code_bits):
    """Rate-matched and interleaved bits f of block r of a transport block."""
    d, filler = encode_block(code_bits, tb.bg, tb.Z, tb.set_index)
    return rate_match(d, filler, tb.N_cb, tb.k0, tb.E[r], tb.header["Qm"])


def codeword_bits(tb, blocks):
    return np.concatenate([block_bits(tb, r, bits) for r, bits in enumerate(blocks)])


def codeword_beats(tb, blocks):
    """Output beats (tdata, tkeep, tlast) of one transport block."""
    scrambled = scramble(codeword_bits(tb, blocks), tb.c_init)
    I, Q = map_symbols(scrambled, tb.header["Qm"])
    return symbol_beats(I, Q)


# PARTITION FORMATS

def descriptor(tb, r, sequence=0):
    fields = {
        "Z": tb.Z,
        "set_index": tb.set_index,
        "bg": tb.bg - 1,
        "Qm": tb.header["Qm"],
        "sequence": sequence & 0xFF,
        "K_prime": tb.K_prime,
        "F": tb.F,
        "E": tb.E[r],
        "N_cb": tb.N_cb,
        "k0": tb.k0,
    }
    word = 0
    for name, bits in DESCRIPTOR_FIELDS.items():
        word = put_field(word, bits, fields[name])
    return word


def unpack_descriptor(word):
    return {name: get_field(word, bits) for name, bits in DESCRIPTOR_FIELDS.items()}


def dispatch_beats(word, code_bits):
    """Descriptor beat and data beats of one block on the dispatch bus, as (data, last)."""
    beats = [(word, 0)]
    count = -(-code_bits.size // BUS_BITS)
    for index in range(count):
        chunk = code_bits[index * BUS_BITS:(index + 1) * BUS_BITS]
        beats.append((bits_to_int(chunk), int(index == count - 1)))
    return beats


def return_beats(f):
    """Return-bus beats of a block as (data, last); bits past E are 0."""
    count = -(-f.size // BUS_BITS)
    return [(bits_to_int(f[index * BUS_BITS:(index + 1) * BUS_BITS]), int(index == count - 1))
            for index in range(count)]


def partition_block(word, code_bits):
    """What a partition returns for a descriptor and its K' bits."""
    fields = unpack_descriptor(word)
    bg = fields["bg"] + 1
    d, filler = encode_block(code_bits, bg, fields["Z"], fields["set_index"])
    f = rate_match(d, filler, fields["N_cb"], fields["k0"], fields["E"], fields["Qm"])
    return return_beats(f)


# INPUT STREAM

@dataclass
class Codeword:
    tb: object
    blocks: list
    output: int
    beats: list = field(default_factory=list)


@dataclass
class StreamResult:
    codewords: list = field(default_factory=list)
    counters: dict = field(default_factory=lambda: {name: 0 for name in COUNTERS})
    padding: list = field(default_factory=list)   # (beat index, beats generated) of each short packet

    def outputs(self, output):
        beats = []
        for codeword in self.codewords:
            if codeword.output == output:
                beats.extend(codeword.beats)
        return beats


def _blocks_from_beats(tb, data):
    per_block = tb.beats_per_block
    blocks = []
    for r in range(tb.C):
        bits = np.concatenate([int_to_bits(data[r * per_block + k], DATA_BITS)
                               for k in range(per_block)])
        blocks.append(bits[:tb.K_prime])
    return blocks


class InputPort:
    """The cluster's input port rules, one beat at a time."""

    def __init__(self):
        self.result = StreamResult()
        self.state = "header"
        self.tb = None
        self.data = []
        self.index = 0

    def _count(self, name):
        self.result.counters[name] += 1

    def _finish(self):
        tb = self.tb
        blocks = _blocks_from_beats(tb, self.data)
        codeword = Codeword(tb=tb, blocks=blocks, output=tb.header["output"])
        codeword.beats = codeword_beats(tb, blocks)
        self.result.codewords.append(codeword)
        self.result.counters["BLOCK_COUNT"] += tb.C
        self._count(f"CODEWORD_COUNT{tb.header['output']}")
        self.tb = None
        self.data = []

    def _short(self):
        self._count("SHORT_PACKET_COUNT")
        self.result.padding.append((self.index, self.tb.data_beats - len(self.data)))
        self.data.extend([0] * (self.tb.data_beats - len(self.data)))
        self._finish()
        self.state = "header"

    def push(self, beat):
        # header expected
        if self.state == "header":
            if not beat.tuser:
                self._count("DISCARD_COUNT")
                return
            tb, _ = derive(unpack_header(beat.tdata))
            if tb is None:
                self._count("BAD_HEADER_COUNT")
                self.state = "header" if beat.tlast else "drop"
                return
            self._count("TB_COUNT")
            self.tb = tb
            self.data = []
            if beat.tlast:
                self._short()
            else:
                self.state = "data"
            return

        # data beats of an accepted header
        if self.state == "data":
            self.data.append(beat.tdata)
            if len(self.data) < self.tb.data_beats:
                if beat.tlast:
                    self._short()
                return
            self._finish()
            if beat.tlast:
                self.state = "header"
            else:
                self._count("LONG_PACKET_COUNT")
                self.state = "drop"
            return

        # rest of a rejected or long packet
        if beat.tlast:
            self.state = "header"

    def run(self, beats):
        for index, beat in enumerate(beats):
            self.index = index
            self.push(beat)
        return self.result


def run_stream(beats, port=None):
    """Expected codewords and counter increments for a list of input beats.

    Pass the same InputPort again to continue a stream across phases.
    """
    port = port or InputPort()
    port.result = StreamResult()
    return port.run(beats)

