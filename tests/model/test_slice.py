import math
import os
import random
import tempfile
import unittest
from decimal import Decimal
from fractions import Fraction

from model import hermite, host, reference
from model import slice as slice_model
from model.fp import FP32_NAN, add64, f32_bits, f32_fraction, f32_to_f64, f32_value, f64_bits
from model.packets import pack_values

TABLE = host.boys_table()


def exact_boys(m, T_bits):
    value = f32_fraction(T_bits)
    return host.boys_exact(m, Decimal(value.numerator) / Decimal(value.denominator), 30)


def relative(got_bits, expected):
    expected = Fraction(expected)
    return abs((f32_fraction(got_bits) - expected) / expected)


class Package(unittest.TestCase):
    def test_lanes_from_package(self):
        self.assertIn(slice_model.package_lanes(), (1, 2, 3))

    def test_missing_lanes(self):
        with tempfile.NamedTemporaryFile("w", suffix=".sv", delete=False) as handle:
            handle.write("package je_pkg;\n  localparam int LANE = 2;\nendpackage\n")
        try:
            with self.assertRaises(RuntimeError):
                slice_model.package_lanes(handle.name)
        finally:
            os.unlink(handle.name)

    def test_sum_count(self):
        self.assertEqual([slice_model.sum_count(2, n) for n in (1, 4, 10, 20, 35)], [8, 2, 1, 1, 1])
        self.assertEqual([slice_model.sum_count(1, n) for n in (1, 4, 10)], [4, 1, 1])
        self.assertEqual([slice_model.sum_count(3, n) for n in (1, 4, 10, 20)], [12, 3, 2, 1])


class Setup(unittest.TestCase):
    def test_reciprocal_sqrt(self):
        generator = random.Random(6)
        for _ in range(500):
            s = f32_bits(math.exp(generator.uniform(-4, 5)))
            y = slice_model.reciprocal_sqrt(s)[-1]
            self.assertLess(abs(f32_value(y) * math.sqrt(f32_value(s)) - 1), 3e-7)

    def test_quartet_values(self):
        generator = random.Random(7)
        for _ in range(50):
            bra = host.random_bra(generator, 1, 0, 1).pair()
            ket = host.random_ket(generator, 1, 1).ket()
            setup = slice_model.quartet_setup(bra, ket, 3)
            p, q = f32_value(bra.exponent), f32_value(ket.exponent)
            rho = p * q / (p + q)
            distance = sum((f32_value(bra.center[axis]) - f32_value(ket.center[axis])) ** 2 for axis in range(3))
            self.assertAlmostEqual(f32_value(setup.rho) / rho, 1, delta=1e-6)
            self.assertAlmostEqual(f32_value(setup.T) / (rho * distance), 1, delta=1e-6)
            for n in range(4):
                w = f32_value(bra.prefactor) / math.sqrt(p + q) * (-2 * rho) ** n
                self.assertAlmostEqual(f32_value(setup.w[n]) / w, 1, delta=2e-6)


class Boys(unittest.TestCase):
    def test_grid_point(self):
        self.assertEqual(slice_model.boys(f32_bits(0.125), 0, TABLE).g, 1)
        self.assertEqual(slice_model.boys(0x3DFFFFFF, 0, TABLE).g, 0)
        self.assertEqual(slice_model.boys(f32_bits(11.8), 0, TABLE).g, 47)
        self.assertEqual(slice_model.boys(0x417DFFFF, 0, TABLE).g, 63)
        self.assertEqual(slice_model.boys(f32_bits(-1.0), 0, TABLE).g, 0)

    def test_branch(self):
        self.assertFalse(slice_model.boys(0x417DFFFF, 2, TABLE).asymptotic)
        self.assertTrue(slice_model.boys(f32_bits(15.875), 2, TABLE).asymptotic)
        self.assertTrue(slice_model.boys(0x7F800000, 2, TABLE).asymptotic)
        nan = slice_model.boys(FP32_NAN, 2, TABLE)
        self.assertTrue(nan.asymptotic)
        self.assertEqual(nan.F, [FP32_NAN] * 3)

    def test_table_word(self):
        self.assertEqual(slice_model.table_value(TABLE, 0, 0), 0x3F800000)
        self.assertEqual(slice_model.table_value(TABLE, 0, 1), 0x3EAAAAAB)
        self.assertEqual(slice_model.table_value(TABLE, 3, 7), TABLE[15] >> 32)
        self.assertEqual(len(TABLE), 256)
        self.assertNotEqual(TABLE[255], 0)

    def test_taylor_accuracy(self):
        worst = 0
        for step in range(0, 1188, 7):
            T = f32_bits(step / 100 + 0.0031)
            values = slice_model.boys(T, 4, TABLE)
            self.assertFalse(values.asymptotic)
            for m in range(5):
                worst = max(worst, relative(values.F[m], exact_boys(m, T)))
        self.assertLess(worst, 1e-5)

    def test_asymptotic_accuracy(self):
        # F_0 holds 2e-6 from the switch on, F_4 reaches 1e-5 only near T = 20
        for step in range(1188, 3000, 37):
            T = f32_bits(step / 100)
            values = slice_model.boys(T, 4, TABLE)
            self.assertLess(relative(values.F[0], exact_boys(0, T)), 2e-6)
            bound = 5e-3 if step < 2000 else 1e-5
            self.assertLess(relative(values.F[4], exact_boys(4, T)), bound)


class Recursion(unittest.TestCase):
    def test_against_float(self):
        generator = random.Random(8)
        for l_total in range(5):
            for _ in range(10):
                bra = host.random_bra(generator, l_total, 0, 1).pair()
                ket = host.random_ket(generator, 0, 0).ket()
                result = slice_model.quartet(bra, ket, TABLE)
                setup = result.setup
                PQ = [f32_value(setup.X), f32_value(setup.Y), f32_value(setup.Z)]
                expected = reference.hermite_coulomb(l_total, f32_value(setup.rho), PQ)
                scale = f32_value(setup.w[0])
                largest = max(abs(value) for value in expected.values())
                for position, index in enumerate(hermite.indices(l_total)):
                    self.assertLess(abs(f32_value(result.R[position]) / scale - expected[index]), 2e-5 * largest)

    def test_levels(self):
        generator = random.Random(9)
        bra = host.random_bra(generator, 2, 2, 1).pair()
        ket = host.random_ket(generator, 0, 0).ket()
        result = slice_model.quartet(bra, ket, TABLE)
        self.assertEqual([result.levels[n][(0, 0, 0)] for n in range(5)], result.seeds)
        self.assertEqual([len(result.levels[n]) for n in range(5)], [35, 20, 10, 4, 1])
        self.assertEqual(result.bank_words()[0], result.R[1] << 32 | result.R[0])

    def test_skipped(self):
        generator = random.Random(10)
        bra = host.random_bra(generator, 2, 1, 1).pair()
        ket = host.random_ket(generator, 1, 1).ket()
        self.assertIsNone(slice_model.quartet(bra, ket, TABLE))


class Contraction(unittest.TestCase):
    def setUp(self):
        generator = random.Random(12)
        self.bra = host.random_bra(generator, 1, 0, 5).pair()
        self.kets = [
            host.random_ket(generator, 0, 0).ket(),
            host.random_ket(generator, 1, 0).ket(),
            host.random_ket(generator, 2, 2).ket(),
            host.random_ket(generator, 2, 1).ket(),
        ]

    def test_dealing_order(self):
        result = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=2)
        self.assertEqual(result.sums, 2)
        self.assertEqual(result.contracted, 3)
        order = [(item.quartet, item.k, item.b, item.kappa, item.r) for item in result.products]
        expected = []
        kappa = 0
        for number, l_ket in ((0, 0), (1, 1), (3, 3)):
            for k in range(hermite.terms(l_ket)):
                for b in range(4):
                    expected.append((number, k, b, kappa, kappa % 2))
                kappa += 1
        self.assertEqual(order, expected)

    def test_partial_sums(self):
        for lanes in (1, 2, 3):
            result = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=lanes)
            sums = [[0] * result.sums for _ in range(4)]
            for item in result.products:
                self.assertEqual(item.R, result.quartets[item.quartet].R[hermite.add(item.b, item.k)])
                self.assertEqual(item.D, self.kets[item.quartet].densities[item.k])
                sums[item.b][item.r] = add64(sums[item.b][item.r], f32_to_f64(item.value))
            self.assertEqual(sums, result.partial_sums)
            self.assertEqual(result.J, [slice_model.fold(row) for row in sums])

    def test_fold_order(self):
        one, tiny = f64_bits(1.0), f64_bits(2.0 ** -53)
        self.assertEqual(slice_model.fold([one, tiny, tiny]), one)
        self.assertEqual(slice_model.fold([tiny, tiny, one]), f64_bits(1.0 + 2.0 ** -52))

    def test_empty(self):
        result = slice_model.contract_pair(self.bra, [], TABLE, lanes=2)
        self.assertEqual(result.J, [0, 0, 0, 0])
        result = slice_model.contract_pair(self.bra, self.kets[2:3], TABLE, lanes=2)
        self.assertEqual((result.J, result.contracted), ([0, 0, 0, 0], 0))

    def test_return_words(self):
        result = slice_model.contract_pair(self.bra, self.kets, TABLE, lanes=2)
        self.assertEqual(result.return_words[1:5], result.J)
        self.assertEqual(result.return_words[5:], pack_values(self.bra.e_values))
        self.assertEqual(result.return_words[0] & 0xFFFF_FFFF_FFFF, 0x0508_0005_0013)

    def test_known_values(self):
        bra = host.random_bra(random.Random(13), 1, 1, 1).pair()
        kets = host.random_batch(14, [(0, 0), (1, 0), (1, 1)], 4)
        result = slice_model.contract_pair(bra, [ket.ket() for ket in kets], TABLE, lanes=2)
        self.assertEqual(["%016x" % value for value in result.J[:4]], KNOWN_J)


# pinned from this model, since RTL vectors made earlier rely on them
KNOWN_J = ['3f6829fb98f1a000', '3f4c28347b488000', 'bf53b60efc324000', 'bf2c577c510b0000']


if __name__ == "__main__":
    unittest.main()
