import argparse
import json
import random
from pathlib import Path

from model import hermite
from model.packets import (Beat, BraPair, Ket, beats_from_words, boys_table_packet, bra_pair_packet, e_list_length,
                           ket_batch_packet, output_beat, stream_lines)
from model.top import back_transform

parser = argparse.ArgumentParser()
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--out", default=".")
arguments = parser.parse_args()

generator = random.Random(arguments.seed)
out = Path(arguments.out)
SHELLS = [(la, lb) for la in range(5) for lb in range(5) if la + lb <= 4] + [(2, 2), (3, 1), (1, 1)]


def f32():
    return generator.getrandbits(1) << 31 | generator.randrange(110, 140) << 23 | generator.getrandbits(23)


def f64():
    return generator.getrandbits(1) << 63 | generator.randrange(1000, 1040) << 52 | generator.getrandbits(52)


# the stand-in slice returns these J words for a pair, by its identifier modulo 256
j_table = [[f64() for _ in range(35)] for _ in range(256)]
pair_buffer = [0xFFFFFFFF] * 1024
expected = {}


def ket_batch(count):
    kets = []
    for _ in range(count):
        l_ket = generator.randrange(0, 5)
        kets.append(Ket((f32(), f32(), f32()), f32(), l_ket, [f32() for _ in range(hermite.terms(l_ket))]))
    return ket_batch_packet(kets)


def bra(pair_id, la, lb, buffer, good=True):
    values = [f32() for _ in range(3 * e_list_length(la, lb))]
    packet = bra_pair_packet(BraPair(pair_id, la, lb, (f32(), f32(), f32()), f32(), f32(), values))
    if good:
        pair_buffer[pair_id] = buffer
        J = j_table[pair_id % 256][:hermite.terms(la + lb)]
        elements = back_transform(la, lb, J, values)
        expected[pair_id] = [[output_beat(element.value, pair_id, element.number, la, lb),
                              int(element.number == len(elements) - 1)] for element in elements]
    return packet


def bad_packet(pair_id):
    kind = generator.randrange(5)
    if kind == 0:
        return beats_from_words(0x5, [1, 2, 3, 4, 5])
    if kind == 1:
        packet = bra(pair_id, 1, 1, 0, good=False)
        return [Beat(packet[0].data & ~(0xFF << 32) | 20 << 32, False)] + packet[1:]
    if kind == 2:
        packet = bra(pair_id, 2, 1, 0, good=False)
        return packet[:-2] + [Beat(packet[-2].data, True)]
    if kind == 3:
        packet = bra(pair_id, 0, 1, 0, good=False)
        return packet[:-1] + [Beat(packet[-1].data, False), Beat(0, False), Beat(0, True)]
    return bra(pair_id, 3, 2, 0, good=False)


def traffic(first_id, batches, pairs_per_batch, errors, first_buffer):
    beats = []
    ids = []
    faults = 0
    for batch in range(batches):
        beats += ket_batch(generator.randrange(0, 8))
        for _ in range(pairs_per_batch):
            la, lb = generator.choice(SHELLS)
            beats += bra(first_id + len(ids), la, lb, (first_buffer + batch) % 2)
            ids.append(first_id + len(ids))
            if errors and generator.random() < 0.25:
                faults += 1
                beats += bad_packet(1000 + faults)
    return beats, ids, faults


def sustained(first_id, la, lb, count, buffer):
    beats = ket_batch(4)
    for number in range(count):
        beats += bra(first_id + number, la, lb, buffer)
    return beats, list(range(first_id, first_id + count))


# phase a: table, five batches with framing errors; r: cut by a core reset; b: after it; t: dd then pp pairs
beats_a, ids_a, errors_a = traffic(0, 5, 8, True, 0)
beats_a = boys_table_packet([generator.getrandbits(64) for _ in range(256)]) + beats_a
beats_r, ids_r, _ = traffic(100, 2, 6, False, 1)
beats_b, ids_b, _ = traffic(200, 3, 6, False, 0)
dd_beats, dd_ids = sustained(300, 2, 2, 24, 1)
pp_beats, pp_ids = sustained(400, 1, 1, 30, 0)
beats_t = dd_beats + pp_beats
ids_t = dd_ids + pp_ids

for name, beats in (("a", beats_a), ("r", beats_r), ("b", beats_b), ("t", beats_t)):
    (out / ("stream_%s.hex" % name)).write_text("\n".join(stream_lines(beats)) + "\n")
(out / "j_table.hex").write_text("\n".join("%016x" % word for row in j_table for word in row) + "\n")
(out / "pair_buffer.hex").write_text("\n".join("%08x" % value for value in pair_buffer) + "\n")
(out / "expect.json").write_text(json.dumps({"expected": expected, "ids": {"1": ids_a, "3": ids_b, "4": ids_t}}))
(out / "plusargs.txt").write_text(
    "+beats_a=%d +beats_r=%d +beats_b=%d +beats_t=%d +pairs_a=%d +pairs_b=%d +pairs_t=%d +errors_a=%d\n"
    % (len(beats_a), len(beats_r), len(beats_b), len(beats_t), len(ids_a), len(ids_b), len(ids_t), errors_a))
