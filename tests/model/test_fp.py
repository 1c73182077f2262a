import random
import struct
import unittest
from fractions import Fraction

from model.fp import (
    FP32_NAN,
    FP64_NAN,
    add64,
    f32_bits,
    f32_to_f64,
    f32_value,
    f64_bits,
    f64_value,
    fma32,
    fma64,
    mul32,
)

# independent oracle, written from the arithmetic rules with Fraction

SINGLE = dict(width=32, precision=24, emin=-126, emax=127)
DOUBLE = dict(width=64, precision=53, emin=-1022, emax=1023)


def oracle_decode(bits, fmt):
    width = fmt["width"]
    fraction_bits = fmt["precision"] - 1
    sign = bits >> (width - 1) & 1
    field = bits >> fraction_bits & ((1 << (width - 1 - fraction_bits)) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    if field == (1 << (width - 1 - fraction_bits)) - 1:
        return ("nan", sign) if fraction else ("inf", sign)
    if field == 0:
        return ("zero", sign)
    if width == 32:
        value = Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])
    else:
        value = Fraction(struct.unpack("<d", struct.pack("<Q", bits))[0])
    return ("num", value)


def oracle_round(value, fmt):
    width = fmt["width"]
    precision = fmt["precision"]
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    ulp = Fraction(2) ** (exponent - precision + 1)
    steps = magnitude / ulp
    whole = steps.numerator // steps.denominator
    remainder = steps - whole
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 2 ** precision:
        whole //= 2
        exponent += 1
    sign_bit = sign << (width - 1)
    fraction_bits = precision - 1
    if exponent < fmt["emin"]:
        return sign_bit
    if exponent > fmt["emax"]:
        return sign_bit | (((1 << (width - 1 - fraction_bits)) - 1) << fraction_bits)
    biased = exponent + fmt["emax"]
    return sign_bit | (biased << fraction_bits) | (whole - 2 ** fraction_bits)


def oracle_fused(a, b, c, k, negate_product, negate_addend, fmt):
    nan = FP32_NAN if fmt is SINGLE else FP64_NAN
    infinity = 0x7F800000 if fmt is SINGLE else 0x7FF0000000000000
    sign_bit = 1 << (fmt["width"] - 1)
    x = oracle_decode(a, fmt)
    y = oracle_decode(b, fmt)
    if "nan" in (x[0], y[0]):
        return nan
    sign_of = lambda d: d[1] if d[0] != "num" else int(d[1] < 0)
    product_sign = sign_of(x) ^ sign_of(y) ^ int(negate_product)
    kinds = {x[0], y[0]}
    if "inf" in kinds and "zero" in kinds:
        return nan
    if "inf" in kinds:
        product = ("inf", product_sign)
    elif "zero" in kinds:
        product = ("zero", product_sign)
    else:
        product = ("num", x[1] * y[1] * (-1 if negate_product else 1))
    if k == 0:
        addend = None
    else:
        z = oracle_decode(c, fmt)
        if z[0] == "nan":
            return nan
        if z[0] == "num":
            addend = ("num", z[1] * k * (-1 if negate_addend else 1))
        else:
            addend = (z[0], z[1] ^ int(negate_addend))
    if addend is None:
        if product[0] == "inf":
            return infinity | (sign_bit if product_sign else 0)
        if product[0] == "zero":
            return sign_bit if product_sign else 0
        return oracle_round(product[1], fmt)
    if product[0] == "inf" and addend[0] == "inf" and product[1] != addend[1]:
        return nan
    if product[0] == "inf":
        return infinity | (sign_bit if product[1] else 0)
    if addend[0] == "inf":
        return infinity | (sign_bit if addend[1] else 0)
    if product[0] == "zero" and addend[0] == "zero":
        return sign_bit if (product[1] and addend[1]) else 0
    total = (product[1] if product[0] == "num" else 0) + (addend[1] if addend[0] == "num" else 0)
    if total == 0:
        return 0
    return oracle_round(total, fmt)


def random_single(generator):
    choice = generator.random()
    if choice < 0.03:
        return generator.choice([0, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFA00001, 0x00000001, 0x807FFFFF])
    if choice < 0.08:
        return generator.choice([0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000])
    sign = generator.getrandbits(1)
    if choice < 0.2:
        field = generator.choice([1, 2, 3, 24, 25, 100, 150, 200, 250, 253, 254])
    else:
        field = generator.randint(100, 154)
    fraction = generator.getrandbits(23)
    if generator.random() < 0.1:
        fraction = generator.choice([0, 0x7FFFFF, 0x400000, 1])
    return sign << 31 | field << 23 | fraction


def random_double(generator):
    choice = generator.random()
    if choice < 0.03:
        return generator.choice([0, 1 << 63, 0x7FF0000000000000, 0xFFF0000000000000, FP64_NAN, 0x0000000000000001])
    sign = generator.getrandbits(1)
    if choice < 0.2:
        field = generator.choice([1, 2, 53, 54, 1000, 1023, 1024, 2000, 2045, 2046])
    else:
        field = generator.randint(990, 1060)
    return sign << 63 | field << 52 | generator.getrandbits(52)


def as_single(x):
    return struct.unpack("<I", struct.pack("<f", x))[0]


def as_double(x):
    return struct.unpack("<Q", struct.pack("<d", x))[0]


class DirectedSingle(unittest.TestCase):
    def test_rounding(self):
        one = 0x3F800000
        ulp = 0x34000000
        half_ulp = 0x33800000
        self.assertEqual(fma32(one, one, half_ulp), one)
        self.assertEqual(fma32(0x3F800001, one, half_ulp), 0x3F800002)
        self.assertEqual(fma32(one, one, ulp), 0x3F800001)
        self.assertEqual(fma32(one, one, 0x33800001), 0x3F800001)
        self.assertEqual(fma32(one, one, 0x337FFFFF), one)

    def test_single_rounding(self):
        # (1 + 2^-12)^2 - 1 keeps the 2^-24 term only without an intermediate rounding
        a = 0x3F800800
        self.assertEqual(fma32(a, a, 0x3F800000, negate_addend=True), 0x3A000400)

    def test_addend_scale(self):
        two = 0x40000000
        self.assertEqual(fma32(0, two, two, k=3), 0x40C00000)
        self.assertEqual(fma32(two, two, two, k=2), 0x41000000)
        self.assertEqual(fma32(two, two, two, k=2, negate_addend=True), 0)
        self.assertEqual(fma32(two, two, 0x7FC00000, k=0), 0x40800000)
        self.assertEqual(fma32(two, two, 0xFF800000, k=0), 0x40800000)
        self.assertEqual(mul32(two, 0xC0400000), 0xC0C00000)

    def test_zero_signs(self):
        positive, negative = 0, 0x80000000
        one = 0x3F800000
        self.assertEqual(mul32(negative, one), negative)
        self.assertEqual(mul32(negative, negative), positive)
        self.assertEqual(fma32(positive, one, negative), positive)
        self.assertEqual(fma32(negative, one, negative), negative)
        self.assertEqual(fma32(positive, one, positive, negate_product=True, negate_addend=True), negative)
        self.assertEqual(fma32(one, one, one, negate_addend=True), positive)
        self.assertEqual(fma32(one, one, one, negate_product=True), positive)
        self.assertEqual(fma32(positive, one, negative, k=0, negate_product=True), negative)

    def test_flush_and_underflow(self):
        smallest = 0x00800000
        half = 0x3F000000
        self.assertEqual(mul32(0x00400000, 0x3F800000), 0)
        self.assertEqual(mul32(0x80000001, 0x3F800000), 0x80000000)
        self.assertEqual(mul32(smallest, half), 0)
        self.assertEqual(mul32(smallest | 0x80000000, half), 0x80000000)
        self.assertEqual(fma32(0x00800001, 0x3F800000, smallest, negate_addend=True), 0)
        self.assertEqual(fma32(0x00800001, 0x3F800000, 0x80800000), 0)
        # (1 + 2^-23)(1 - 2^-23) 2^-126 rounds up to the smallest normal before the flush
        self.assertEqual(mul32(0x20000001, 0x1FFFFFFE), smallest)
        self.assertEqual(mul32(0x20000001, 0x1FFFFFFC), 0)
        self.assertEqual(mul32(0x00FFFFFF, half), 0)
        self.assertEqual(fma32(0x00400000, 0x3F800000, 0x3F800000), 0x3F800000)

    def test_overflow(self):
        largest = 0x7F7FFFFF
        self.assertEqual(mul32(largest, 0x40000000), 0x7F800000)
        self.assertEqual(mul32(largest, 0xC0000000), 0xFF800000)
        self.assertEqual(fma32(largest, 0x3F800000, 0x73000000), 0x7F800000)
        self.assertEqual(fma32(largest, 0x3F800000, 0x72FFFFFF), largest)
        self.assertEqual(fma32(largest, 0x40000000, largest, negate_addend=True), largest)

    def test_special_values(self):
        infinity, nan = 0x7F800000, FP32_NAN
        one = 0x3F800000
        self.assertEqual(mul32(0, infinity), nan)
        self.assertEqual(mul32(0x80400000, infinity), nan)
        self.assertEqual(fma32(infinity, one, infinity, negate_addend=True), nan)
        self.assertEqual(fma32(infinity, one, infinity), infinity)
        self.assertEqual(fma32(infinity, one, infinity, negate_product=True), nan)
        self.assertEqual(fma32(one, one, infinity, negate_addend=True), 0xFF800000)
        self.assertEqual(fma32(one, one, 0xFFA00000), nan)
        self.assertEqual(mul32(0x7F800001, one), nan)
        self.assertEqual(fma32(infinity, one, 0x7F800001), nan)
        self.assertEqual(fma32(0, one, infinity, k=2), infinity)

    def test_bad_k(self):
        with self.assertRaises(ValueError):
            fma32(0, 0, 0, k=4)


class DirectedDouble(unittest.TestCase):
    def test_add64(self):
        one = as_double(1.0)
        self.assertEqual(add64(one, as_double(2.0 ** -53)), one)
        self.assertEqual(add64(as_double(1.0 + 2.0 ** -52), as_double(2.0 ** -53)), as_double(1.0 + 2.0 ** -51))
        self.assertEqual(add64(1 << 63, 1 << 63), 1 << 63)
        self.assertEqual(add64(1 << 63, 0), 0)
        self.assertEqual(add64(one, one | 1 << 63), 0)
        self.assertEqual(add64(0x7FF0000000000000, 0xFFF0000000000000), FP64_NAN)
        self.assertEqual(add64(0x0010000000000001, 0x8010000000000000), 0)
        self.assertEqual(add64(0x7FEFFFFFFFFFFFFF, 0x7FEFFFFFFFFFFFFF), 0x7FF0000000000000)

    def test_fma64(self):
        a = as_double(1.0 + 2.0 ** -30)
        self.assertEqual(fma64(a, a, as_double(-1.0)), as_double(2.0 ** -29 + 2.0 ** -60))
        self.assertEqual(fma64(0, 0x7FF0000000000000, 0), FP64_NAN)
        self.assertEqual(fma64(1 << 63, as_double(1.0), 1 << 63), 1 << 63)

    def test_convert(self):
        self.assertEqual(f32_to_f64(0x3F800000), as_double(1.0))
        self.assertEqual(f32_to_f64(0x80000001), 1 << 63)
        self.assertEqual(f32_to_f64(0x7F800001), FP64_NAN)
        self.assertEqual(f32_to_f64(0xFF800000), 0xFFF0000000000000)
        self.assertEqual(f32_to_f64(0x00800000), as_double(2.0 ** -126))


class Conversions(unittest.TestCase):
    def test_f32_bits(self):
        self.assertEqual(f32_bits(1.0), 0x3F800000)
        self.assertEqual(f32_bits(-2.5), 0xC0200000)
        self.assertEqual(f32_bits(1.0 + 2.0 ** -24), 0x3F800000)
        self.assertEqual(f32_bits(1.0 + 3 * 2.0 ** -24), 0x3F800002)
        self.assertEqual(f32_bits(1.0 + 2.0 ** -24 + 2.0 ** -50), 0x3F800001)
        self.assertEqual(f32_bits(2.0 ** -130), 0)
        self.assertEqual(f32_bits(-(2.0 ** -130)), 0x80000000)
        self.assertEqual(f32_bits(3.5e38), 0x7F800000)
        self.assertEqual(f32_bits(float("nan")), FP32_NAN)
        self.assertEqual(f32_bits(-0.0), 0x80000000)
        self.assertEqual(f32_bits(Fraction(1, 3)), 0x3EAAAAAB)
        self.assertEqual(f32_bits(Fraction(-1, 3)), 0xBEAAAAAB)
        self.assertEqual(f32_bits(3), 0x40400000)

    def test_f64_bits(self):
        self.assertEqual(f64_bits(1.0), 0x3FF0000000000000)
        self.assertEqual(f64_bits(5e-324), 0)
        self.assertEqual(f64_bits(float("-inf")), 0xFFF0000000000000)
        self.assertEqual(f64_bits(Fraction(1, 3)), as_double(1 / 3))

    def test_values(self):
        self.assertEqual(f32_value(0x3EAAAAAB), struct.unpack("<f", struct.pack("<I", 0x3EAAAAAB))[0])
        self.assertEqual(f32_value(0x00000001), 0.0)
        self.assertEqual(f64_value(as_double(0.1)), 0.1)
        self.assertTrue(f64_value(FP64_NAN) != f64_value(FP64_NAN))

    def test_f32_bits_against_host(self):
        generator = random.Random(11)
        for _ in range(3000):
            x = generator.uniform(-1, 1) * 2.0 ** generator.randint(-120, 120)
            self.assertEqual(f32_bits(x), as_single(x), x)


class RandomAgainstOracle(unittest.TestCase):
    def test_fma32(self):
        generator = random.Random(1)
        for _ in range(6000):
            a, b, c = random_single(generator), random_single(generator), random_single(generator)
            if generator.random() < 0.3:
                # cancelling addend near the product
                c = fma32(a, b, 0, k=0) ^ 0x80000000 ^ generator.getrandbits(3)
            k = generator.randint(0, 3)
            negate_product = generator.random() < 0.5
            negate_addend = generator.random() < 0.5
            expected = oracle_fused(a, b, c, k, negate_product, negate_addend, SINGLE)
            got = fma32(a, b, c, k, negate_product, negate_addend)
            self.assertEqual(got, expected, f"fma32({a:08x}, {b:08x}, {c:08x}, {k}, {negate_product}, {negate_addend})")

    def test_fma64(self):
        generator = random.Random(2)
        for _ in range(3000):
            a, b, c = random_double(generator), random_double(generator), random_double(generator)
            if generator.random() < 0.3:
                c = fma64(a, b, 0) ^ (1 << 63) ^ generator.getrandbits(4)
            self.assertEqual(fma64(a, b, c), oracle_fused(a, b, c, 1, False, False, DOUBLE), f"fma64({a:016x}, {b:016x}, {c:016x})")

    def test_mul32_against_host(self):
        generator = random.Random(3)
        for _ in range(5000):
            a = as_single(generator.uniform(-2, 2) * 2.0 ** generator.randint(-60, 60))
            b = as_single(generator.uniform(-2, 2) * 2.0 ** generator.randint(-60, 60))
            exact = struct.unpack("<f", struct.pack("<I", a))[0] * struct.unpack("<f", struct.pack("<I", b))[0]
            self.assertEqual(mul32(a, b), as_single(exact), f"mul32({a:08x}, {b:08x})")

    def test_add64_against_host(self):
        generator = random.Random(4)
        for _ in range(5000):
            x = generator.uniform(-1, 1) * 2.0 ** generator.randint(-80, 80)
            y = generator.uniform(-1, 1) * 2.0 ** generator.randint(-80, 80)
            if generator.random() < 0.2:
                y = -x * (1 + generator.uniform(-1e-15, 1e-15))
            self.assertEqual(add64(as_double(x), as_double(y)), as_double(x + y), (x, y))

    def test_convert_against_host(self):
        generator = random.Random(5)
        for _ in range(2000):
            a = random_single(generator)
            if (a >> 23) & 0xFF in (0, 0xFF):
                continue
            self.assertEqual(f32_to_f64(a), as_double(struct.unpack("<f", struct.pack("<I", a))[0]))


if __name__ == "__main__":
    unittest.main()
