import itertools
import math
import random
import unittest
from decimal import Decimal

from model import engine, host, packets, reference
from model.fp import f64_value
from model.host import KetSpec, PairSpec, Primitive

TABLE_PACKET = packets.boys_table_packet(host.boys_table())


def boys_argument(bra, ket):
    p, q = bra.exponent, ket.exponent
    return p * q / (p + q) * sum((bra.center[axis] - ket.center[axis]) ** 2 for axis in range(3))


def shifted(primitive, axis, step):
    center = list(primitive.center)
    center[axis] += step
    return Primitive(tuple(center), primitive.exponent, primitive.l, primitive.coefficient)


def s_integral(first, second, third, fourth):
    return reference.repulsion(PairSpec(first, second), PairSpec(third, fourth), (0, 0, 0), (0, 0, 0), (0, 0, 0), (0, 0, 0))


class ReferenceItself(unittest.TestCase):
    def test_boys(self):
        for T in (0.0, 0.3, 2.0, 11.0, 11.875, 15.875, 17.5, 29.9, 30.0, 45.0):
            values = reference.boys_function(4, T)
            for m in range(5):
                exact = float(host.boys_exact(m, Decimal(T), 30))
                self.assertLess(abs(values[m] / exact - 1), 1e-12, (m, T))

    def test_ssss_closed_form(self):
        a = Primitive((0.1, -0.2, 0.3), 1.3, 0)
        b = Primitive((0.5, 0.4, -0.6), 0.7, 0)
        c = Primitive((-0.4, 0.9, 0.2), 2.1, 0)
        d = Primitive((0.0, 0.1, 0.8), 0.4, 0)
        p, q = 2.0, 2.5
        P = [(1.3 * a.center[i] + 0.7 * b.center[i]) / p for i in range(3)]
        Q = [(2.1 * c.center[i] + 0.4 * d.center[i]) / q for i in range(3)]
        Kab = math.exp(-1.3 * 0.7 / p * sum((a.center[i] - b.center[i]) ** 2 for i in range(3)))
        Kcd = math.exp(-2.1 * 0.4 / q * sum((c.center[i] - d.center[i]) ** 2 for i in range(3)))
        T = p * q / (p + q) * sum((P[i] - Q[i]) ** 2 for i in range(3))
        F0 = 0.5 * math.sqrt(math.pi / T) * math.erf(math.sqrt(T))
        expected = 2 * math.pi ** 2.5 / (p * q * math.sqrt(p + q)) * Kab * Kcd * F0
        self.assertAlmostEqual(s_integral(a, b, c, d) / expected, 1, delta=1e-13)

    def test_derivatives(self):
        # a p or d function is a derivative of an s function with respect to its center
        a = Primitive((0.1, -0.2, 0.3), 1.3, 0)
        b = Primitive((0.5, 0.4, -0.6), 0.7, 0)
        c = Primitive((-0.4, 0.9, 0.2), 2.1, 0)
        d = Primitive((0.0, 0.1, 0.8), 0.4, 0)
        step = 1e-4
        for axis in range(3):
            unit = tuple(int(i == axis) for i in range(3))
            slope = (s_integral(shifted(a, axis, step), b, c, d) - s_integral(shifted(a, axis, -step), b, c, d)) / (2 * step)
            got = reference.repulsion(PairSpec(Primitive(a.center, 1.3, 1), b), PairSpec(c, d), unit, (0, 0, 0), (0, 0, 0), (0, 0, 0))
            self.assertAlmostEqual(got, slope / (2 * 1.3), delta=1e-7)
            slope = (s_integral(a, b, c, shifted(d, axis, step)) - s_integral(a, b, c, shifted(d, axis, -step))) / (2 * step)
            got = reference.repulsion(PairSpec(a, b), PairSpec(c, Primitive(d.center, 0.4, 1)), (0, 0, 0), (0, 0, 0), (0, 0, 0), unit)
            self.assertAlmostEqual(got, slope / (2 * 0.4), delta=1e-7)

        # d_xy on the second bra function and d_zz on the first ket function
        step = 1e-3
        corners = [s_integral(a, shifted(shifted(b, 0, sx * step), 1, sy * step), c, d) for sx in (1, -1) for sy in (1, -1)]
        mixed = (corners[0] - corners[1] - corners[2] + corners[3]) / (4 * step * step)
        got = reference.repulsion(PairSpec(a, Primitive(b.center, 0.7, 2)), PairSpec(c, d), (0, 0, 0), (1, 1, 0), (0, 0, 0), (0, 0, 0))
        self.assertAlmostEqual(got, mixed / (4 * 0.7 * 0.7), delta=1e-5)
        centre = s_integral(a, b, c, d)
        second = (s_integral(a, b, shifted(c, 2, step), d) - 2 * centre + s_integral(a, b, shifted(c, 2, -step), d)) / (step * step)
        got = reference.repulsion(PairSpec(a, b), PairSpec(Primitive(c.center, 2.1, 2), d), (0, 0, 0), (0, 0, 0), (0, 0, 2), (0, 0, 0))
        self.assertAlmostEqual(got, (second + 2 * 2.1 * centre) / (4 * 2.1 * 2.1), delta=1e-5)


class EngineAgainstReference(unittest.TestCase):
    """Worst error of a pair's elements over its largest element, for every class with L at most 4."""

    def worst_error(self, low, high, seed):
        generator = random.Random(seed)
        worst = 0.0
        for la, lb, lc, ld in itertools.product(range(5), repeat=4):
            if la + lb + lc + ld > 4:
                continue
            bra = host.random_bra(generator, la, lb, 1)
            kets = []
            while len(kets) < 2:
                origin = tuple(generator.uniform(-4, 4) for _ in range(3))
                ket = host.random_ket(generator, lc, ld, origin=origin)
                if low <= boys_argument(bra, ket) < high:
                    kets.append(ket)
            result = engine.run([TABLE_PACKET, packets.ket_batch_packet([ket.ket() for ket in kets]), packets.bra_pair_packet(bra.pair())])
            got = [f64_value(beat.data & (1 << 64) - 1) for beat in result.pairs[0].beats]
            expected = reference.contributions(bra, kets)
            scale = max(abs(value) for value in expected)
            worst = max(worst, max(abs(x - y) for x, y in zip(got, expected)) / scale)
        return worst

    def test_table_range(self):
        self.assertLess(self.worst_error(0.0, 15.8, 21), 1e-5)

    def test_far_range(self):
        self.assertLess(self.worst_error(20.0, 40.0, 22), 1e-5)

    def test_near_switch(self):
        # the asymptotic form drops exp(-T) terms, which costs most in F_4 just above the switch
        self.assertLess(self.worst_error(15.875, 17.0, 23), 1e-3)

    def test_bad_input_is_seen(self):
        bra = host.random_bra(random.Random(24), 1, 0, 1)
        kets = [host.random_ket(random.Random(25), 1, 0)]
        wrong = KetSpec(kets[0].first, kets[0].second, [[-value for value in row] for row in kets[0].density])
        result = engine.run([TABLE_PACKET, packets.ket_batch_packet([wrong.ket()]), packets.bra_pair_packet(bra.pair())])
        got = [f64_value(beat.data & (1 << 64) - 1) for beat in result.pairs[0].beats]
        expected = reference.contributions(bra, kets)
        scale = max(abs(value) for value in expected)
        self.assertGreater(max(abs(x - y) for x, y in zip(got, expected)) / scale, 1.0)


if __name__ == "__main__":
    unittest.main()
