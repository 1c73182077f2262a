import math
import random
from dataclasses import dataclass, field
from decimal import Decimal, localcontext
from fractions import Fraction
from typing import List, Tuple

from model import hermite
from model.fp import f32_bits
from model.packets import BraPair, Ket, pack

GRID_POINTS = 64
TABLE_ORDERS = 8
TABLE_WORDS = 256


# boys table

def boys_exact(j, T, digits=40):
    """F_j(T) as a Decimal from exp(-T) times its convergent series of positive terms."""
    with localcontext() as context:
        context.prec = digits + 10
        T = Decimal(T)
        term = Decimal(1) / (2 * j + 1)
        total = term
        k = 0
        limit = Decimal(10) ** -(digits + 5)
        while term > limit * total:
            term = term * 2 * T / (2 * j + 2 * k + 3)
            total += term
            k += 1
        return (-T).exp() * total


def boys_table():
    words = []
    for g in range(GRID_POINTS):
        T0 = Fraction(g, 4)
        values = [f32_bits(Fraction(boys_exact(j, Decimal(T0.numerator) / T0.denominator))) for j in range(TABLE_ORDERS)]
        words.extend(pack(values[2 * i], values[2 * i + 1]) for i in range(TABLE_ORDERS // 2))
    return words + [0] * (TABLE_WORDS - len(words))


# gaussians

@dataclass
class Primitive:
    center: Tuple[float, float, float]
    exponent: float
    l: int
    coefficient: float = 1.0


def hermite_expansion(l1, l2, a, b, center1, center2):
    """Per-axis E[i][j][t] of the product of two 1-D Gaussians, without the product factor."""
    p = a + b
    P = (a * center1 + b * center2) / p
    PA = P - center1
    PB = P - center2
    E = {(0, 0, 0): 1.0}

    def get(i, j, t):
        return E.get((i, j, t), 0.0) if 0 <= t <= i + j else 0.0

    for i in range(l1 + 1):
        for j in range(l2 + 1):
            if i == 0 and j == 0:
                continue
            for t in range(i + j + 1):
                if j == 0:
                    value = get(i - 1, 0, t - 1) / (2 * p) + PA * get(i - 1, 0, t) + (t + 1) * get(i - 1, 0, t + 1)
                else:
                    value = get(i, j - 1, t - 1) / (2 * p) + PB * get(i, j - 1, t) + (t + 1) * get(i, j - 1, t + 1)
                E[(i, j, t)] = value
    return E


@dataclass
class PairSpec:
    first: Primitive
    second: Primitive

    @property
    def exponent(self):
        return self.first.exponent + self.second.exponent

    @property
    def center(self):
        p = self.exponent
        return tuple((self.first.exponent * self.first.center[axis] + self.second.exponent * self.second.center[axis]) / p for axis in range(3))

    @property
    def product_factor(self):
        mu = self.first.exponent * self.second.exponent / self.exponent
        distance = sum((self.first.center[axis] - self.second.center[axis]) ** 2 for axis in range(3))
        return self.first.coefficient * self.second.coefficient * math.exp(-mu * distance)

    def expansions(self):
        return [
            hermite_expansion(self.first.l, self.second.l, self.first.exponent, self.second.exponent, self.first.center[axis], self.second.center[axis])
            for axis in range(3)
        ]


@dataclass
class BraSpec(PairSpec):
    pair_id: int = 0

    def pair(self):
        la, lb = self.first.l, self.second.l
        expansions = self.expansions()
        e_values = []
        for axis in range(3):
            for i in range(la + 1):
                for j in range(lb + 1):
                    for t in range(i + j + 1):
                        e_values.append(f32_bits(expansions[axis][(i, j, t)]))
        prefactor = 2 * math.pi ** 2.5 / self.exponent * self.product_factor
        return BraPair(self.pair_id, la, lb, tuple(f32_bits(x) for x in self.center), f32_bits(self.exponent), f32_bits(prefactor), e_values)


@dataclass
class KetSpec(PairSpec):
    density: List[List[float]] = field(default_factory=list)

    def hermite_densities(self):
        """Hermite densities with 1/q, the product factor and the sign (-1)^(t+u+v), in float64."""
        expansions = self.expansions()
        l_total = self.first.l + self.second.l
        scale = self.product_factor / self.exponent
        values = []
        for t, u, v in hermite.indices(l_total):
            total = 0.0
            for row, c in enumerate(hermite.cartesian(self.first.l)):
                for column, d in enumerate(hermite.cartesian(self.second.l)):
                    total += self.density[row][column] * expansions[0].get((c[0], d[0], t), 0.0) * expansions[1].get((c[1], d[1], u), 0.0) * expansions[2].get((c[2], d[2], v), 0.0)
            values.append(scale * (-1) ** (t + u + v) * total)
        return values

    def ket(self):
        return Ket(tuple(f32_bits(x) for x in self.center), f32_bits(self.exponent), self.first.l + self.second.l, [f32_bits(x) for x in self.hermite_densities()])


# random inputs

def random_primitive(generator, l, spread=1.5, exponents=(0.2, 8.0), origin=(0.0, 0.0, 0.0)):
    center = tuple(origin[axis] + generator.uniform(-spread, spread) for axis in range(3))
    exponent = math.exp(generator.uniform(math.log(exponents[0]), math.log(exponents[1])))
    return Primitive(center, exponent, l)


def random_density(generator, l1, l2):
    return [[generator.uniform(-1.0, 1.0) for _ in range(hermite.components(l2))] for _ in range(hermite.components(l1))]


def random_bra(generator, la, lb, pair_id, **options):
    return BraSpec(random_primitive(generator, la, **options), random_primitive(generator, lb, **options), pair_id)


def random_ket(generator, lc, ld, **options):
    return KetSpec(random_primitive(generator, lc, **options), random_primitive(generator, ld, **options), random_density(generator, lc, ld))


def random_batch(seed, shells, count, **options):
    """count kets whose shell pairs are drawn from shells, a list of (lc, ld)."""
    generator = random.Random(seed)
    return [random_ket(generator, *generator.choice(shells), **options) for _ in range(count)]
