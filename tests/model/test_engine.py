import random
import unittest

from model import engine, host, packets
from model.packets import Beat
from model.slice import contract_pair
from model.top import back_transform

TABLE = host.boys_table()
TABLE_PACKET = packets.boys_table_packet(TABLE)


def workload(seed, count=3):
    generator = random.Random(seed)
    kets = [host.random_ket(generator, 1, 0).ket() for _ in range(count)]
    return kets, packets.ket_batch_packet(kets)


def bra(seed, la, lb, pair_id):
    return host.random_bra(random.Random(seed), la, lb, pair_id).pair()


def with_header(beats, **changes):
    header = packets.parse_header(packets.beat_words(beats[0])[0])
    for name, value in changes.items():
        setattr(header, name, value)
    words = packets.beat_words(beats[0])
    words[0] = packets.header_word(header)
    data = sum(word << (64 * position) for position, word in enumerate(words))
    return [Beat(data, beats[0].last)] + list(beats[1:])


class Stream(unittest.TestCase):
    def test_pairs_and_counts(self):
        kets, batch = workload(1)
        pairs = [bra(2, 1, 1, 10), bra(3, 2, 0, 11), bra(4, 0, 0, 12)]
        stream = [TABLE_PACKET, batch] + [packets.bra_pair_packet(pair) for pair in pairs]
        result = engine.run(stream)
        self.assertEqual(result.pairs_done, 3)
        self.assertEqual(result.tables_loaded, 1)
        self.assertEqual(result.framing_errors, [])
        self.assertEqual(result.quartets, 9)
        self.assertEqual(result.beats_accepted, sum(len(packet) for packet in stream))
        self.assertEqual(sorted(result.by_pair()), [10, 11, 12])
        self.assertEqual([len(result.by_pair()[pair_id][0]) for pair_id in (10, 11, 12)], [9, 6, 1])

    def test_element_order(self):
        kets, batch = workload(1)
        pair = bra(2, 2, 1, 0x4242)
        result = engine.run([TABLE_PACKET, batch, packets.bra_pair_packet(pair)])
        beats = result.by_pair()[0x4242][0]
        J = contract_pair(pair, kets, TABLE).J
        values = [element.value for element in back_transform(2, 1, J, pair.e_values)]
        fields = [packets.parse_output_beat(beat.data) for beat in beats]
        self.assertEqual([field["value"] for field in fields], values)
        self.assertEqual([field["element"] for field in fields], list(range(18)))
        self.assertEqual({(field["la"], field["lb"], field["pair_id"], field["zero"]) for field in fields}, {(2, 1, 0x4242, 0)})
        self.assertEqual([beat.last for beat in beats], [False] * 17 + [True])

    def test_batch_tagging(self):
        first_kets, first = workload(5, 2)
        second_kets, second = workload(6, 4)
        pair = bra(7, 1, 0, 1)
        stream = [TABLE_PACKET, first, packets.bra_pair_packet(pair), second, packets.bra_pair_packet(pair), packets.bra_pair_packet(pair)]
        result = engine.run(stream)
        self.assertEqual([item.batch for item in result.pairs], [0, 1, 1])
        self.assertEqual(result.pairs[0].slice_result.J, contract_pair(pair, first_kets, TABLE).J)
        self.assertEqual(result.pairs[1].slice_result.J, contract_pair(pair, second_kets, TABLE).J)
        self.assertEqual(len(result.by_pair()[1]), 3)
        self.assertEqual(result.by_pair()[1][1], result.by_pair()[1][2])

    def test_empty_batch(self):
        result = engine.run([TABLE_PACKET, packets.ket_batch_packet([]), packets.bra_pair_packet(bra(8, 1, 1, 3))])
        self.assertEqual(result.quartets, 0)
        self.assertEqual({packets.parse_output_beat(beat.data)["value"] for beat in result.pairs[0].beats}, {0})

    def test_lanes_change_sums(self):
        kets, batch = workload(9, 6)
        pair = bra(10, 0, 0, 1)
        one = engine.run([TABLE_PACKET, batch, packets.bra_pair_packet(pair)], lanes=1)
        two = engine.run([TABLE_PACKET, batch, packets.bra_pair_packet(pair)], lanes=2)
        self.assertEqual((one.pairs[0].slice_result.sums, two.pairs[0].slice_result.sums), (4, 8))

    def test_flat_beats(self):
        kets, batch = workload(1)
        stream = TABLE_PACKET + batch + packets.bra_pair_packet(bra(2, 1, 1, 10))
        self.assertEqual(engine.run(stream).pairs_done, 1)
        raw = [(beat.data, beat.last) for beat in stream]
        self.assertEqual(engine.run(raw).pairs_done, 1)


class Undefined(unittest.TestCase):
    def test_no_batch(self):
        result = engine.run([TABLE_PACKET, packets.bra_pair_packet(bra(2, 1, 1, 10))])
        self.assertEqual((result.pairs_done, len(result.undefined)), (0, 1))

    def test_no_table(self):
        kets, batch = workload(1)
        result = engine.run([batch, packets.bra_pair_packet(bra(2, 1, 1, 10))])
        self.assertEqual(result.undefined[0].reason, "Boys table undefined")

    def test_reset_keeps_table(self):
        kets, batch = workload(1)
        model = engine.Engine()
        model.run([TABLE_PACKET, batch])
        model.reset()
        model.run([packets.bra_pair_packet(bra(2, 1, 1, 10)), batch, packets.bra_pair_packet(bra(2, 1, 1, 11))])
        self.assertEqual([item.pair_id for item in model.result.undefined], [10])
        self.assertEqual([item.pair_id for item in model.result.pairs], [11])


class Framing(unittest.TestCase):
    def run_with(self, bad):
        kets, batch = workload(1)
        good = packets.bra_pair_packet(bra(2, 1, 1, 99))
        return engine.run([TABLE_PACKET, batch, bad, good])

    def assert_dropped(self, result, kind):
        self.assertEqual(len(result.framing_errors), 1, result.framing_errors)
        self.assertEqual(result.framing_errors[0].kind, kind)
        self.assertEqual([item.pair_id for item in result.pairs], [99])

    def test_bad_kind(self):
        self.assert_dropped(self.run_with(with_header(packets.bra_pair_packet(bra(3, 1, 0, 1)), kind=5)), 5)
        self.assert_dropped(self.run_with(with_header(packets.bra_pair_packet(bra(3, 1, 0, 1)), kind=0)), 0)

    def test_bra_fields(self):
        pair = packets.bra_pair_packet(bra(3, 1, 0, 1))
        self.assert_dropped(self.run_with(with_header(pair, words=0)), 3)
        self.assert_dropped(self.run_with(with_header(pair, count=4)), 3)
        self.assert_dropped(self.run_with(with_header(pair, la=3, lb=2)), 3)

    def test_early_tlast(self):
        pair = packets.bra_pair_packet(bra(3, 2, 2, 1))
        short = pair[:3] + [Beat(pair[3].data, True)] + pair[4:]
        result = self.run_with(short)

        # the discard ends at the early tlast, so the rest of the packet is parsed as a new one
        self.assertEqual(result.framing_errors[0].reason, "tlast on beat 4 of 12")
        self.assertGreater(len(result.framing_errors), 1)

    def test_late_tlast(self):
        pair = packets.bra_pair_packet(bra(3, 1, 1, 1))
        long = pair[:-1] + [Beat(pair[-1].data, False), Beat(0, False), Beat(0, True)]
        self.assert_dropped(self.run_with(long), 3)

    def test_header_beat_with_tlast(self):
        pair = packets.bra_pair_packet(bra(3, 1, 1, 1))
        self.assert_dropped(self.run_with([Beat(pair[0].data, True)]), 3)

    def test_broken_batch(self):
        kets, batch = workload(4)
        broken = batch[:-1] + [Beat(batch[-1].data, False), Beat(0, True)]
        result = engine.run([TABLE_PACKET, broken, packets.bra_pair_packet(bra(2, 1, 1, 10))])
        self.assertEqual(len(result.framing_errors), 1)
        self.assertEqual([item.pair_id for item in result.undefined], [10])

    def test_rejected_batch_header(self):
        kets, batch = workload(4)
        result = engine.run([TABLE_PACKET, batch, with_header(batch, words=0), packets.bra_pair_packet(bra(2, 1, 1, 10))])
        self.assertEqual(len(result.framing_errors), 1)
        self.assertEqual([item.batch for item in result.pairs], [0])

    def test_broken_table(self):
        kets, batch = workload(4)
        short = TABLE_PACKET[:10] + [Beat(TABLE_PACKET[10].data, True)]
        result = engine.run([TABLE_PACKET, short, batch, packets.bra_pair_packet(bra(2, 1, 1, 10))])
        self.assertEqual((len(result.framing_errors), result.tables_loaded), (1, 1))
        self.assertEqual(result.undefined[0].reason, "Boys table undefined")

    def test_e_words_do_not_fit_shells(self):
        pair = packets.bra_pair_packet(bra(3, 1, 1, 1))
        changed = with_header(pair, la=2, lb=0)
        result = self.run_with(changed)
        self.assertEqual(result.framing_errors, [])
        self.assertEqual([item.pair_id for item in result.undefined], [1])

    def test_ket_records_past_words(self):
        kets, batch = workload(4)
        result = engine.run([TABLE_PACKET, with_header(batch, count=5), packets.bra_pair_packet(bra(2, 1, 1, 10))])
        self.assertEqual(result.framing_errors, [])
        self.assertEqual(result.undefined[0].reason, "ket records run past W")


if __name__ == "__main__":
    unittest.main()
