import unittest

from model import hermite


class HermiteIndices(unittest.TestCase):
    def test_counts(self):
        self.assertEqual([hermite.terms(l) for l in range(5)], [1, 4, 10, 20, 35])
        self.assertEqual([len(hermite.indices(l)) for l in range(9)], [hermite.terms(l) for l in range(9)])

    def test_canonical_order(self):
        expected = [(0, 0, 0), (1, 0, 0), (0, 1, 0), (0, 0, 1), (2, 0, 0), (1, 1, 0), (1, 0, 1), (0, 2, 0), (0, 1, 1), (0, 0, 2)]
        self.assertEqual(list(hermite.indices(2)), expected)
        self.assertEqual(hermite.indices(4)[10:14], ((3, 0, 0), (2, 1, 0), (2, 0, 1), (1, 2, 0)))
        self.assertEqual(hermite.indices(4)[-1], (0, 0, 4))

    def test_index_inverse(self):
        for position, (t, u, v) in enumerate(hermite.indices(8)):
            self.assertEqual(hermite.index(t, u, v), position)

    def test_add(self):
        self.assertEqual(hermite.add(0, 7), 7)
        self.assertEqual(hermite.add(1, 1), 4)
        self.assertEqual(hermite.add(1, 2), 5)
        self.assertEqual(hermite.add(3, 9), hermite.index(0, 0, 3))
        for b in range(35):
            for k in range(35):
                first, second = hermite.indices(8)[b], hermite.indices(8)[k]
                self.assertEqual(hermite.indices(8)[hermite.add(b, k)], tuple(x + y for x, y in zip(first, second)))

    def test_cartesian(self):
        self.assertEqual(hermite.cartesian(1), ((1, 0, 0), (0, 1, 0), (0, 0, 1)))
        self.assertEqual(hermite.cartesian(2), ((2, 0, 0), (1, 1, 0), (1, 0, 1), (0, 2, 0), (0, 1, 1), (0, 0, 2)))
        self.assertEqual([len(hermite.cartesian(l)) for l in range(5)], [1, 3, 6, 10, 15])


if __name__ == "__main__":
    unittest.main()
