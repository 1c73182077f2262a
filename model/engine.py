from collections import defaultdict
from dataclasses import dataclass, field
from typing import Dict, List, Optional

from model.packets import (
    BOYS_TABLE_BEATS,
    BOYS_TABLE_WORDS,
    KIND_BOYS_TABLE,
    KIND_BRA_PAIR,
    KIND_KET_BATCH,
    WORDS_PER_BEAT,
    Beat,
    beat_words,
    parse_bra_pair,
    parse_header,
    parse_ket_record,
)
from model.slice import MAX_L, contract_pair, package_lanes
from model.top import return_to_beats


@dataclass
class Batch:
    number: int
    buffer: int
    kets: list
    threshold: int
    defined: bool
    reason: str = ""


@dataclass
class PairOutput:
    pair_id: int
    la: int
    lb: int
    batch: Optional[int]
    kets: list
    table: list
    slice_result: object
    return_words: List[int]
    elements: list
    beats: List[Beat]


@dataclass
class UndefinedPair:
    pair_id: int
    batch: Optional[int]
    reason: str


@dataclass
class FramingError:
    beat: int
    kind: int
    reason: str


@dataclass
class EngineResult:
    pairs: List[PairOutput] = field(default_factory=list)
    undefined: List[UndefinedPair] = field(default_factory=list)
    framing_errors: List[FramingError] = field(default_factory=list)
    tables_loaded: int = 0
    beats_accepted: int = 0
    quartets: int = 0

    @property
    def pairs_done(self):
        return len(self.pairs)

    def by_pair(self):
        """Expected beats for each pair identifier, one list for each occurrence in stream order."""
        grouped: Dict[int, List[List[Beat]]] = defaultdict(list)
        for pair in self.pairs:
            grouped[pair.pair_id].append(pair.beats)
        return dict(grouped)


def expected_beats(header):
    if header.kind == KIND_BOYS_TABLE:
        return 1 + BOYS_TABLE_BEATS
    return 1 + -(-header.words // WORDS_PER_BEAT)


def header_fault(header):
    if header.kind not in (KIND_BOYS_TABLE, KIND_KET_BATCH, KIND_BRA_PAIR):
        return "kind %d" % header.kind
    if header.kind == KIND_BOYS_TABLE:
        return None
    if header.words == 0:
        return "no data words"
    if header.kind == KIND_BRA_PAIR:
        if header.words != 3 + header.count:
            return "W %d does not agree with NE %d" % (header.words, header.count)
        if header.la + header.lb > MAX_L:
            return "L_bra %d" % (header.la + header.lb)
    return None


def flatten(items):
    for item in items:
        if isinstance(item, Beat):
            yield item
        elif isinstance(item, tuple) and len(item) == 2 and isinstance(item[0], int):
            yield Beat(item[0], bool(item[1]))
        else:
            yield from flatten(item)


class Engine:
    def __init__(self, lanes=None, table=None):
        self.lanes = package_lanes() if lanes is None else lanes
        self.table = list(table) if table is not None else None
        self.table_defined = table is not None
        self.result = EngineResult()
        self.reset()

    def reset(self):
        """Core reset: batches and queued work are lost, the Boys table is kept."""
        self.batch = None
        self.batches = 0
        self.packet = []
        self.discarding = False

    def run(self, items):
        for beat in flatten(items):
            self.beat(beat)
        return self.result

    def beat(self, beat):
        number = self.result.beats_accepted
        self.result.beats_accepted += 1

        if self.discarding:
            self.discarding = not beat.last
            return

        self.packet.append(beat)
        header = parse_header(beat_words(self.packet[0])[0])

        # header checks
        if len(self.packet) == 1:
            fault = header_fault(header)
            if fault:
                self.frame_error(number, header, fault, beat, started=False)
                return

        # beat count
        expected = expected_beats(header)
        if beat.last and len(self.packet) < expected:
            self.frame_error(number, header, "tlast on beat %d of %d" % (len(self.packet), expected), beat, started=True)
            return
        if len(self.packet) == expected and not beat.last:
            self.frame_error(number, header, "no tlast on beat %d" % expected, beat, started=True)
            return
        if beat.last:
            packet = self.packet
            self.packet = []
            self.complete(header, packet)

    def frame_error(self, number, header, reason, beat, started):
        self.result.framing_errors.append(FramingError(number, header.kind, reason))

        # a table or batch that was broadcast in part leaves its contents undefined
        if started and header.kind == KIND_BOYS_TABLE:
            self.table_defined = False
        if started and header.kind == KIND_KET_BATCH:
            self.new_batch([], header.threshold, False, "framing error in its packet")
        self.packet = []
        self.discarding = not beat.last

    def new_batch(self, kets, threshold, defined, reason=""):
        self.batch = Batch(self.batches, self.batches % 2, kets, threshold, defined, reason)
        self.batches += 1

    def complete(self, header, packet):
        data = []
        for beat in packet[1:]:
            data.extend(beat_words(beat))

        if header.kind == KIND_BOYS_TABLE:
            self.table = data[:BOYS_TABLE_WORDS]
            self.table_defined = True
            self.result.tables_loaded += 1
            return

        words = data[:header.words]
        if header.kind == KIND_KET_BATCH:
            kets = []
            offset = 0
            for _ in range(header.count):
                if offset + 3 > len(words):
                    break
                ket, length = parse_ket_record(words, offset)
                if offset + length > len(words):
                    break
                kets.append(ket)
                offset += length
            if len(kets) == header.count:
                self.new_batch(kets, header.threshold, True)
            else:
                self.new_batch(kets, header.threshold, False, "ket records run past W")
            return

        pair = parse_bra_pair(header, words)
        self.pair(pair, packet, header, words)

    def pair(self, pair, packet, header, words):
        batch = self.batch
        pair_id = header.pair_id
        if batch is None:
            self.result.undefined.append(UndefinedPair(pair_id, None, "no ket batch since reset"))
            return
        if not batch.defined:
            self.result.undefined.append(UndefinedPair(pair_id, batch.number, batch.reason))
            return
        needs_table = any(pair.l + ket.l <= MAX_L for ket in batch.kets)
        if needs_table and not self.table_defined:
            self.result.undefined.append(UndefinedPair(pair_id, batch.number, "Boys table undefined"))
            return
        expected_e = 3 * (header.la + 1) * (header.lb + 1) * (2 + header.la + header.lb) // 2
        if header.count != (expected_e + 1) // 2:
            self.result.undefined.append(UndefinedPair(pair_id, batch.number, "NE %d does not fit (%d, %d)" % (header.count, header.la, header.lb)))
            return

        header_value = beat_words(packet[0])[0]
        result = contract_pair(pair, batch.kets, self.table, self.lanes, header=header_value, e_words=words[3:])
        self.result.quartets += result.contracted
        beats, elements = return_to_beats(result.return_words)
        self.result.pairs.append(PairOutput(pair_id, header.la, header.lb, batch.number, batch.kets, self.table, result, result.return_words, elements, beats))


def run(items, lanes=None, table=None):
    return Engine(lanes, table).run(items)
