import os
import re
from dataclasses import dataclass, field
from fractions import Fraction
from typing import Dict, List, Optional

from model import hermite
from model.fp import FP32, FP32_ONE, INFINITE, NAN, add64, decode, f32_bits, f32_fraction, f32_to_f64, fma32, mul32
from model.packets import bra_pair_header, header_word, pack_values

ADDER_STAGES = 4
MAX_L = 4
ASYMPTOTIC_LIMIT = Fraction(127, 8)
GRID_POINTS = 64

RSQRT_MAGIC = 0x5F3759DF
HALF = 0x3F000000
MINUS_ONE = 0xBF800000
MINUS_HALF = 0xBF000000
MINUS_TWO = 0xC0000000
MINUS_THIRD = 0xBEAAAAAB
HALF_SQRT_PI = 0x3F62DFC5

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "je_pkg.sv")


def package_lanes(path=PACKAGE_PATH):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise RuntimeError("no LANES parameter in %s" % path)
    return int(match.group(1))


def sum_count(lanes, bra_terms):
    return -(-lanes * ADDER_STAGES // bra_terms)


def reciprocal_sqrt(s):
    """Three Newton steps from the bit-trick estimate, returning every iterate."""
    y = (RSQRT_MAGIC - (s >> 1)) & 0xFFFFFFFF
    steps = [y]
    for _ in range(3):
        a = mul32(s, y)
        e = fma32(a, y, FP32_ONE, 1, negate_product=True)
        h = mul32(y, HALF)
        y = fma32(h, e, y, 1)
        steps.append(y)
    return steps


@dataclass
class Setup:
    X: int
    Y: int
    Z: int
    s: int
    pq: int
    d2: int
    y_steps: List[int]
    y: int
    r2: int
    rho: int
    T: int
    c: int
    w: List[int]


def quartet_setup(pair, ket, l_total):
    X = fma32(pair.center[0], FP32_ONE, ket.center[0], 1, negate_addend=True)
    Y = fma32(pair.center[1], FP32_ONE, ket.center[1], 1, negate_addend=True)
    Z = fma32(pair.center[2], FP32_ONE, ket.center[2], 1, negate_addend=True)
    s = fma32(pair.exponent, FP32_ONE, ket.exponent, 1)
    pq = mul32(pair.exponent, ket.exponent)

    d2 = mul32(X, X)
    d2 = fma32(Y, Y, d2, 1)
    d2 = fma32(Z, Z, d2, 1)

    y_steps = reciprocal_sqrt(s)
    y = y_steps[-1]
    r2 = mul32(y, y)
    rho = mul32(pq, r2)
    T = mul32(rho, d2)

    w = [mul32(pair.prefactor, y)]
    c = mul32(rho, MINUS_TWO)
    for _ in range(l_total):
        w.append(mul32(w[-1], c))
    return Setup(X, Y, Z, s, pq, d2, y_steps, y, r2, rho, T, c, w)


@dataclass
class Boys:
    asymptotic: bool
    F: List[int]
    g: Optional[int] = None
    T0: Optional[int] = None
    d: Optional[int] = None
    d1: Optional[int] = None
    d2: Optional[int] = None
    d3: Optional[int] = None
    f: List[int] = field(default_factory=list)
    taylor: List[List[int]] = field(default_factory=list)
    y_steps: List[int] = field(default_factory=list)
    y2: Optional[int] = None
    c: List[int] = field(default_factory=list)


def table_value(table, g, j):
    word = table[4 * g + j // 2]
    return (word >> (32 * (j % 2))) & 0xFFFFFFFF


def below_limit(T):
    value_class, sign, mantissa, exponent = decode(T, FP32)
    if value_class == NAN:
        return False
    if value_class == INFINITE:
        return bool(sign)
    return f32_fraction(T) < ASYMPTOTIC_LIMIT


def boys(T, l_total, table):
    if below_limit(T):
        return boys_taylor(T, l_total, table)
    return boys_asymptotic(T, l_total)


def boys_taylor(T, l_total, table):
    value_class, sign, mantissa, exponent = decode(T, FP32)
    if value_class == INFINITE:
        g = 0
    else:
        quarter_steps = 4 * f32_fraction(T) + Fraction(1, 2)
        g = quarter_steps.numerator // quarter_steps.denominator
        g = min(max(g, 0), GRID_POINTS - 1)
    T0 = f32_bits(Fraction(g, 4))
    d = fma32(T, FP32_ONE, T0, 1, negate_addend=True)
    d1 = mul32(d, MINUS_ONE)
    d2 = mul32(d, MINUS_HALF)
    d3 = mul32(d, MINUS_THIRD)

    f = [table_value(table, g, j) for j in range(l_total + 4)]
    F = []
    taylor = []
    for m in range(l_total + 1):
        u1 = fma32(f[m + 3], d3, f[m + 2], 1)
        u2 = fma32(u1, d2, f[m + 1], 1)
        F.append(fma32(u2, d1, f[m], 1))
        taylor.append([u1, u2])
    return Boys(False, F, g=g, T0=T0, d=d, d1=d1, d2=d2, d3=d3, f=f, taylor=taylor)


def boys_asymptotic(T, l_total):
    y_steps = reciprocal_sqrt(T)
    y = y_steps[-1]
    F = [mul32(y, HALF_SQRT_PI)]
    y2 = mul32(y, y)
    factors = []
    for m in range(l_total):
        c = mul32(y2, f32_bits(Fraction(2 * m + 1, 2)))
        factors.append(c)
        F.append(mul32(F[m], c))
    return Boys(True, F, y_steps=y_steps, y2=y2, c=factors)


def recursion(X, Y, Z, seeds, l_total):
    """Returns the levels R(n) as dicts keyed by (t, u, v), and the tensor R in canonical order."""
    levels = {n: {(0, 0, 0): seeds[n]} for n in range(l_total + 1)}
    for n in range(l_total - 1, -1, -1):
        upper = levels[n + 1]
        level = levels[n]
        for t, u, v in hermite.indices(l_total - n)[1:]:
            if t > 0:
                addend = upper.get((t - 2, u, v), 0)
                level[(t, u, v)] = fma32(X, upper[(t - 1, u, v)], addend, t - 1)
            elif u > 0:
                addend = upper.get((t, u - 2, v), 0)
                level[(t, u, v)] = fma32(Y, upper[(t, u - 1, v)], addend, u - 1)
            else:
                addend = upper.get((t, u, v - 2), 0)
                level[(t, u, v)] = fma32(Z, upper[(t, u, v - 1)], addend, v - 1)
    tensor = [levels[0][index] for index in hermite.indices(l_total)]
    return levels, tensor


@dataclass
class Quartet:
    l_total: int
    setup: Setup
    boys: Boys
    seeds: List[int]
    levels: Dict[int, Dict[tuple, int]]
    R: List[int]

    def bank_words(self):
        return pack_values(self.R)


def quartet(pair, ket, table):
    """One primitive quartet up to its tensor, or None when L exceeds 4."""
    l_total = pair.l + ket.l
    if l_total > MAX_L:
        return None
    setup = quartet_setup(pair, ket, l_total)
    boys_values = boys(setup.T, l_total, table)
    seeds = [mul32(setup.w[n], boys_values.F[n]) for n in range(l_total + 1)]
    levels, tensor = recursion(setup.X, setup.Y, setup.Z, seeds, l_total)
    return Quartet(l_total, setup, boys_values, seeds, levels, tensor)


@dataclass
class Product:
    quartet: int
    b: int
    k: int
    kappa: int
    r: int
    term: int
    R: int
    D: int
    value: int
    sum_before: int
    sum_after: int


@dataclass
class PairResult:
    pair: object
    lanes: int
    sums: int
    quartets: List[Optional[Quartet]]
    products: List[Product]
    partial_sums: List[List[int]]
    J: List[int]
    header: int
    return_words: List[int]

    @property
    def contracted(self):
        return sum(1 for item in self.quartets if item is not None)


def fold(sums):
    total = sums[0]
    for value in sums[1:]:
        total = add64(total, value)
    return total


def contract_pair(pair, kets, table, lanes=None, header=None, e_words=None):
    if lanes is None:
        lanes = package_lanes()
    bra_terms = hermite.terms(pair.l)
    sums = sum_count(lanes, bra_terms)
    partial = [[0] * sums for _ in range(bra_terms)]
    products = []
    quartets = []
    kappa = 0

    for number, ket in enumerate(kets):
        item = quartet(pair, ket, table)
        quartets.append(item)
        if item is None:
            continue
        for k in range(hermite.terms(ket.l)):
            r = kappa % sums
            for b in range(bra_terms):
                term = hermite.add(b, k)
                value = mul32(item.R[term], ket.densities[k])
                before = partial[b][r]
                partial[b][r] = add64(before, f32_to_f64(value))
                products.append(Product(number, b, k, kappa, r, term, item.R[term], ket.densities[k], value, before, partial[b][r]))
            kappa += 1

    J = [fold(partial[b]) for b in range(bra_terms)]

    # the return repeats the header and E words as received
    if header is None:
        header = header_word(bra_pair_header(pair))
    if e_words is None:
        e_words = pack_values(pair.e_values)
    return PairResult(pair, lanes, sums, quartets, products, partial, J, header, [header] + J + list(e_words))
