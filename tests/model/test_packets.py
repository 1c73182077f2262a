import unittest

from model import packets
from model.packets import Beat, BraPair, Header, Ket


def simple_pair(la, lb, pair_id=0x1234):
    count = 3 * packets.e_list_length(la, lb)
    return BraPair(pair_id, la, lb, (0x3F800000, 0x40000000, 0x40400000), 0x40800000, 0x40A00000, [0x41000000 + n for n in range(count)])


class Headers(unittest.TestCase):
    def test_bra_header(self):
        header = Header(packets.KIND_BRA_PAIR, la=2, lb=1, pair_id=0xBEEF, words=30, count=27)
        self.assertEqual(packets.header_word(header), 0x1B1E_BEEF_0123)
        self.assertEqual(packets.parse_header(0x1B1E_BEEF_0123), header)

    def test_ket_header(self):
        header = Header(packets.KIND_KET_BATCH, words=200, count=9, threshold=0x5A)
        self.assertEqual(packets.header_word(header), 0x09C8_005A_0002)
        self.assertEqual(packets.parse_header(0x09C8_005A_0002), header)

    def test_boys_header(self):
        self.assertEqual(packets.header_word(Header(packets.KIND_BOYS_TABLE, words=7)), 1)


class Layout(unittest.TestCase):
    def test_e_counts(self):
        self.assertEqual(packets.e_word_count(1, 1), 12)
        self.assertEqual(packets.e_word_count(2, 2), 41)
        self.assertEqual(packets.e_word_count(0, 0), 2)
        self.assertEqual(packets.e_list_length(2, 2), 27)
        self.assertEqual(packets.e_offset(1, 1, 1, 0, 1), 4)
        self.assertEqual(packets.e_offset(1, 1, 1, 1, 2), 7)

    def test_bra_packet(self):
        pair = simple_pair(1, 1)
        beats = packets.bra_pair_packet(pair)
        self.assertEqual(len(beats), 1 + 4)
        self.assertEqual([beat.last for beat in beats], [False] * 4 + [True])
        header = packets.parse_header(packets.beat_words(beats[0])[0])
        self.assertEqual((header.words, header.count, header.la, header.lb, header.pair_id), (15, 12, 1, 1, 0x1234))
        self.assertEqual(packets.beat_words(beats[0])[1:], [0, 0, 0])
        self.assertEqual(beats[1].data & (1 << 64) - 1, 0x40000000_3F800000)
        self.assertEqual(beats[1].data >> 64 & (1 << 64) - 1, 0x40800000_40400000)
        self.assertEqual(beats[1].data >> 128 & (1 << 64) - 1, 0x40A00000)
        self.assertEqual(beats[1].data >> 192, 0x41000001_41000000)

        # 24 E values fill 12 words, so the last beat holds data words 12 to 14
        self.assertEqual(packets.beat_words(beats[4]), [0x41000013_41000012, 0x41000015_41000014, 0x41000017_41000016, 0])
        header = packets.parse_header(packets.beat_words(beats[0])[0])
        words = [word for beat in beats[1:] for word in packets.beat_words(beat)][:header.words]
        self.assertEqual(packets.parse_bra_pair(header, words), pair)

    def test_odd_e_count(self):
        pair = simple_pair(0, 0)
        words = packets.bra_pair_words(pair)
        self.assertEqual(words[3:], [0x41000001_41000000, 0x41000002])

    def test_ket_packet(self):
        kets = [Ket((1, 2, 3), 4, 1, [5, 6, 7, 8]), Ket((9, 10, 11), 12, 0, [13])]
        beats = packets.ket_batch_packet(kets, threshold=3)
        header = packets.parse_header(packets.beat_words(beats[0])[0])
        self.assertEqual((header.kind, header.words, header.count, header.threshold), (2, 9, 2, 3))
        words = [word for beat in beats[1:] for word in packets.beat_words(beat)]
        self.assertEqual(words[:9], [2 << 32 | 1, 4 << 32 | 3, 1, 6 << 32 | 5, 8 << 32 | 7, 10 << 32 | 9, 12 << 32 | 11, 0, 13])
        ket, length = packets.parse_ket_record(words, 5)
        self.assertEqual((ket, length), (kets[1], 4))
        self.assertEqual(len(beats), 4)

    def test_empty_batch(self):
        beats = packets.ket_batch_packet([])
        header = packets.parse_header(packets.beat_words(beats[0])[0])
        self.assertEqual((header.words, header.count, len(beats)), (1, 0, 2))

    def test_record_length(self):
        self.assertEqual([packets.ket_record_length(l) for l in range(5)], [4, 5, 8, 13, 21])

    def test_rejects_wrong_sizes(self):
        with self.assertRaises(ValueError):
            packets.ket_record(Ket((0, 0, 0), 0, 2, [0] * 9))
        with self.assertRaises(ValueError):
            packets.bra_pair_words(BraPair(1, 1, 0, (0, 0, 0), 0, 0, [0] * 8))
        with self.assertRaises(ValueError):
            packets.boys_table_packet([0] * 255)


class Output(unittest.TestCase):
    def test_output_beat(self):
        beat = packets.output_beat(0x3FF0000000000000, 0xABCD, 35, 3, 1)
        self.assertEqual(beat, 0x1323ABCD_3FF00000_00000000)
        fields = packets.parse_output_beat(beat)
        self.assertEqual((fields["pair_id"], fields["element"], fields["la"], fields["lb"], fields["zero"]), (0xABCD, 35, 3, 1, 0))

    def test_stream_lines(self):
        beats = [Beat(0x1234, False), Beat((1 << 256) - 1, True)]
        lines = packets.stream_lines(beats)
        self.assertEqual(lines[0], "0" * 61 + "1234")
        self.assertEqual(lines[1], "1" + "f" * 64)
        self.assertEqual(packets.read_stream_lines(lines + ["// comment", ""]), beats)
        self.assertEqual(packets.hex_lines([5, 0x1FF], 12), ["005", "1ff"])


if __name__ == "__main__":
    unittest.main()
