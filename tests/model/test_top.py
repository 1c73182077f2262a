import unittest

from model import hermite, packets
from model.fp import FP32_ONE, f64_bits
from model.top import back_transform, return_to_beats

ONE = f64_bits(1.0)
TINY = f64_bits(2.0 ** -53)


class BackTransform(unittest.TestCase):
    def test_loop_order(self):
        # two half-ulp terms after 1.0 vanish, before it they carry, so every loop must run upwards
        J = [0] * hermite.terms(2)
        J[hermite.index(0, 0, 0)] = ONE
        for index in ((1, 0, 0), (2, 0, 0), (0, 1, 0), (0, 2, 0), (0, 0, 1), (0, 0, 2)):
            J[hermite.index(*index)] = TINY
        e_values = [FP32_ONE] * (3 * packets.e_list_length(0, 2))
        elements = back_transform(0, 2, J, e_values)
        self.assertEqual([element.b for element in elements], list(hermite.cartesian(2)))
        for number in (0, 3, 5):
            self.assertEqual(elements[number].value, ONE, elements[number].b)

    def test_coefficients(self):
        # Ex[1][0][t] = 2, 3 and Ey = Ez = 1 give 2 J[000] + 3 J[100] for the x element
        la, lb = 1, 0
        length = packets.e_list_length(la, lb)
        e_values = [FP32_ONE] * (3 * length)
        e_values[packets.e_offset(la, lb, 1, 0, 0)] = 0x40000000
        e_values[packets.e_offset(la, lb, 1, 0, 1)] = 0x40400000
        J = [f64_bits(5.0), f64_bits(7.0), f64_bits(11.0), f64_bits(13.0)]
        elements = back_transform(la, lb, J, e_values)
        self.assertEqual(elements[0].value, f64_bits(2 * 5.0 + 3 * 7.0))
        self.assertEqual(elements[1].value, f64_bits(5.0 + 11.0))
        self.assertEqual(elements[2].value, f64_bits(5.0 + 13.0))

    def test_return_to_beats(self):
        header = packets.header_word(packets.Header(packets.KIND_BRA_PAIR, la=1, lb=0, pair_id=0x0102, words=8, count=5))
        e_words = packets.pack_values([FP32_ONE] * 9)
        beats, elements = return_to_beats([header, ONE, ONE, 0, 0] + e_words)
        self.assertEqual([beat.last for beat in beats], [False, False, True])
        self.assertEqual(packets.parse_output_beat(beats[2].data), {"value": ONE, "pair_id": 0x0102, "element": 2, "la": 1, "lb": 0, "zero": 0})
        self.assertEqual(elements[0].value, f64_bits(2.0))


if __name__ == "__main__":
    unittest.main()
