from dataclasses import dataclass, field
from typing import List, NamedTuple, Tuple

from model.hermite import terms

KIND_BOYS_TABLE = 1
KIND_KET_BATCH = 2
KIND_BRA_PAIR = 3

BOYS_TABLE_WORDS = 256
BOYS_TABLE_BEATS = 64
WORDS_PER_BEAT = 4
MAX_WORDS = 255


class Beat(NamedTuple):
    data: int
    last: bool


@dataclass
class Header:
    kind: int
    la: int = 0
    lb: int = 0
    pair_id: int = 0
    words: int = 0
    count: int = 0
    threshold: int = 0


@dataclass
class Ket:
    center: Tuple[int, int, int]
    exponent: int
    l: int
    densities: List[int]


@dataclass
class BraPair:
    pair_id: int
    la: int
    lb: int
    center: Tuple[int, int, int]
    exponent: int
    prefactor: int
    e_values: List[int] = field(default_factory=list)

    @property
    def l(self):
        return self.la + self.lb


def header_word(header):
    word = header.kind & 0xF
    if header.kind == KIND_BRA_PAIR:
        word |= (header.la & 0x7) << 4
        word |= (header.lb & 0x7) << 8
        word |= (header.pair_id & 0xFFFF) << 16
    if header.kind == KIND_KET_BATCH:
        word |= (header.threshold & 0xFF) << 16
    if header.kind in (KIND_KET_BATCH, KIND_BRA_PAIR):
        word |= (header.words & 0xFF) << 32
        word |= (header.count & 0xFF) << 40
    return word


def parse_header(word):
    kind = word & 0xF
    header = Header(kind=kind, words=(word >> 32) & 0xFF, count=(word >> 40) & 0xFF)
    if kind == KIND_BRA_PAIR:
        header.la = (word >> 4) & 0x7
        header.lb = (word >> 8) & 0x7
        header.pair_id = (word >> 16) & 0xFFFF
    if kind == KIND_KET_BATCH:
        header.threshold = (word >> 16) & 0xFF
    return header


def pack(low, high):
    return (low & 0xFFFFFFFF) | (high & 0xFFFFFFFF) << 32


def unpack(word):
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF


def pack_values(values):
    padded = list(values) + [0] * (len(values) % 2)
    return [pack(padded[i], padded[i + 1]) for i in range(0, len(padded), 2)]


def unpack_values(words, count):
    values = []
    for word in words:
        values.extend(unpack(word))
    return values[:count]


def beats_from_words(header_value, data_words):
    beats = [[header_value, 0, 0, 0]]
    for start in range(0, len(data_words), WORDS_PER_BEAT):
        group = list(data_words[start:start + WORDS_PER_BEAT])
        beats.append(group + [0] * (WORDS_PER_BEAT - len(group)))
    result = []
    for number, group in enumerate(beats):
        data = 0
        for position, word in enumerate(group):
            data |= (word & 0xFFFFFFFFFFFFFFFF) << (64 * position)
        result.append(Beat(data, number == len(beats) - 1))
    return result


def beat_words(beat):
    data = beat.data if isinstance(beat, Beat) else beat
    return [(data >> (64 * position)) & 0xFFFFFFFFFFFFFFFF for position in range(WORDS_PER_BEAT)]


# boys table

def boys_table_packet(table_words):
    if len(table_words) != BOYS_TABLE_WORDS:
        raise ValueError("a Boys table has 256 words")
    return beats_from_words(header_word(Header(KIND_BOYS_TABLE)), table_words)


# ket batch

def ket_record_length(l_ket):
    return 3 + (terms(l_ket) + 1) // 2


def ket_record(ket):
    if len(ket.densities) != terms(ket.l):
        raise ValueError("a ket of momentum %d has %d densities" % (ket.l, terms(ket.l)))
    words = [pack(ket.center[0], ket.center[1]), pack(ket.center[2], ket.exponent), ket.l & 0x7]
    return words + pack_values(ket.densities)


def parse_ket_record(words, offset):
    qx, qy = unpack(words[offset])
    qz, q = unpack(words[offset + 1])
    l_ket = words[offset + 2] & 0x7
    length = ket_record_length(l_ket)
    densities = unpack_values(words[offset + 3:offset + length], terms(l_ket))
    return Ket((qx, qy, qz), q, l_ket, densities), length


def ket_batch_words(kets):
    words = []
    for ket in kets:
        words.extend(ket_record(ket))
    return words


def ket_batch_header(kets, threshold=0):
    words = len(ket_batch_words(kets))
    if not 1 <= words <= MAX_WORDS:
        raise ValueError("a ket batch has 1 to 255 data words")
    return Header(KIND_KET_BATCH, words=words, count=len(kets), threshold=threshold)


def ket_batch_packet(kets, threshold=0):
    words = ket_batch_words(kets)

    # an empty batch still carries one data word
    if not words:
        words = [0]
        header = Header(KIND_KET_BATCH, words=1, count=0, threshold=threshold)
    else:
        header = ket_batch_header(kets, threshold)
    return beats_from_words(header_word(header), words)


# bra pair

def e_list_length(la, lb):
    return (la + 1) * (lb + 1) * (2 + la + lb) // 2


def e_word_count(la, lb):
    return (3 * e_list_length(la, lb) + 1) // 2


def e_offset(la, lb, i, j, t):
    offset = 0
    for i_prior in range(la + 1):
        for j_prior in range(lb + 1):
            if (i_prior, j_prior) == (i, j):
                return offset + t
            offset += i_prior + j_prior + 1
    raise ValueError("no E value (%d, %d, %d)" % (i, j, t))


def bra_pair_words(pair):
    if len(pair.e_values) != 3 * e_list_length(pair.la, pair.lb):
        raise ValueError("a (%d, %d) pair has %d E values" % (pair.la, pair.lb, 3 * e_list_length(pair.la, pair.lb)))
    words = [pack(pair.center[0], pair.center[1]), pack(pair.center[2], pair.exponent), pair.prefactor & 0xFFFFFFFF]
    return words + pack_values(pair.e_values)


def bra_pair_header(pair):
    count = e_word_count(pair.la, pair.lb)
    return Header(KIND_BRA_PAIR, la=pair.la, lb=pair.lb, pair_id=pair.pair_id, words=3 + count, count=count)


def bra_pair_packet(pair):
    return beats_from_words(header_word(bra_pair_header(pair)), bra_pair_words(pair))


def parse_bra_pair(header, words):
    px, py = unpack(words[0])
    pz, p = unpack(words[1])
    prefactor = words[2] & 0xFFFFFFFF
    e_values = unpack_values(words[3:3 + header.count], 3 * e_list_length(header.la, header.lb))
    return BraPair(header.pair_id, header.la, header.lb, (px, py, pz), p, prefactor, e_values)


# output stream

def output_beat(value, pair_id, element, la, lb):
    beat = value & 0xFFFFFFFFFFFFFFFF
    beat |= (pair_id & 0xFFFF) << 64
    beat |= (element & 0xFF) << 80
    beat |= (la & 0xF) << 88
    beat |= (lb & 0xF) << 92
    return beat


def parse_output_beat(beat):
    return {
        "value": beat & 0xFFFFFFFFFFFFFFFF,
        "pair_id": (beat >> 64) & 0xFFFF,
        "element": (beat >> 80) & 0xFF,
        "la": (beat >> 88) & 0xF,
        "lb": (beat >> 92) & 0xF,
        "zero": beat >> 96,
    }


# hex files

def hex_line(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def hex_lines(values, bits):
    return [hex_line(value, bits) for value in values]


def stream_lines(beats):
    """One line a beat, tlast in bit 256 above tdata, for a reg [256:0] memory."""
    return [hex_line(beat.data | int(beat.last) << 256, 257) for beat in beats]


def read_stream_lines(lines):
    beats = []
    for line in lines:
        line = line.split("//")[0].strip()
        if not line or line.startswith("@"):
            continue
        value = int(line, 16)
        beats.append(Beat(value & ((1 << 256) - 1), bool(value >> 256 & 1)))
    return beats


def write_hex(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
