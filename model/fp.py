import math
import struct
from fractions import Fraction
from numbers import Rational


class Format:
    def __init__(self, width, fraction_bits):
        self.width = width
        self.fraction_bits = fraction_bits
        self.precision = fraction_bits + 1
        self.exponent_bits = width - fraction_bits - 1
        self.exponent_mask = (1 << self.exponent_bits) - 1
        self.fraction_mask = (1 << fraction_bits) - 1
        self.bias = (1 << (self.exponent_bits - 1)) - 1
        self.emin = 1 - self.bias
        self.emax = self.bias
        self.sign_bit = 1 << (width - 1)
        self.infinity = self.exponent_mask << fraction_bits
        self.canonical_nan = self.infinity | (1 << (fraction_bits - 1))
        self.mask = (1 << width) - 1


FP32 = Format(32, 23)
FP64 = Format(64, 52)

FP32_NAN = FP32.canonical_nan
FP64_NAN = FP64.canonical_nan
FP32_ONE = 0x3F800000
FP64_ONE = 0x3FF0000000000000

ZERO = "zero"
FINITE = "finite"
INFINITE = "infinite"
NAN = "nan"


def decode(bits, fmt, flush=True):
    """Split a bit pattern into (class, sign, mantissa, exponent), value = mantissa * 2**exponent."""
    bits &= fmt.mask
    sign = bits >> (fmt.width - 1)
    exponent_field = (bits >> fmt.fraction_bits) & fmt.exponent_mask
    fraction = bits & fmt.fraction_mask
    if exponent_field == fmt.exponent_mask:
        return (NAN if fraction else INFINITE), sign, 0, 0
    if exponent_field == 0:
        if flush or fraction == 0:
            return ZERO, sign, 0, 0
        return FINITE, sign, fraction, fmt.emin - fmt.fraction_bits
    mantissa = fraction | (1 << fmt.fraction_bits)
    return FINITE, sign, mantissa, exponent_field - fmt.bias - fmt.fraction_bits


def signed_zero(sign, fmt):
    return fmt.sign_bit if sign else 0


def signed_infinity(sign, fmt):
    return (fmt.sign_bit if sign else 0) | fmt.infinity


def round_exact(sign, mantissa, exponent, fmt):
    """Round sign * mantissa * 2**exponent (mantissa > 0) once, nearest even, then flush or saturate."""
    length = mantissa.bit_length()
    shift = length - fmt.precision
    if shift > 0:
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> fmt.precision:
                kept >>= 1
                shift += 1
        mantissa = kept
        exponent += shift
    else:
        mantissa <<= -shift
        exponent += shift

    # unbiased exponent of the leading bit
    leading = exponent + fmt.fraction_bits
    if leading < fmt.emin:
        return signed_zero(sign, fmt)
    if leading > fmt.emax:
        return signed_infinity(sign, fmt)
    biased = leading + fmt.bias
    return (fmt.sign_bit if sign else 0) | (biased << fmt.fraction_bits) | (mantissa & fmt.fraction_mask)


def _fused(fmt, a, b, c, k, negate_product, negate_addend):
    if k not in (0, 1, 2, 3):
        raise ValueError("k must be 0 to 3")
    class_a, sign_a, mantissa_a, exponent_a = decode(a, fmt)
    class_b, sign_b, mantissa_b, exponent_b = decode(b, fmt)
    if class_a == NAN or class_b == NAN:
        return fmt.canonical_nan

    # product
    product_sign = sign_a ^ sign_b ^ int(bool(negate_product))
    if class_a == INFINITE or class_b == INFINITE:
        if class_a == ZERO or class_b == ZERO:
            return fmt.canonical_nan
        product_class = INFINITE
    elif class_a == ZERO or class_b == ZERO:
        product_class = ZERO
    else:
        product_class = FINITE
    product_mantissa = mantissa_a * mantissa_b
    product_exponent = exponent_a + exponent_b

    # no addend, c is not read
    if k == 0:
        if product_class == INFINITE:
            return signed_infinity(product_sign, fmt)
        if product_class == ZERO:
            return signed_zero(product_sign, fmt)
        return round_exact(product_sign, product_mantissa, product_exponent, fmt)

    # addend
    class_c, sign_c, mantissa_c, exponent_c = decode(c, fmt)
    if class_c == NAN:
        return fmt.canonical_nan
    addend_sign = sign_c ^ int(bool(negate_addend))
    addend_mantissa = mantissa_c * k

    # infinities
    if product_class == INFINITE:
        if class_c == INFINITE and addend_sign != product_sign:
            return fmt.canonical_nan
        return signed_infinity(product_sign, fmt)
    if class_c == INFINITE:
        return signed_infinity(addend_sign, fmt)

    # zeros
    if product_class == ZERO and class_c == ZERO:
        return signed_zero(product_sign & addend_sign, fmt)
    if product_class == ZERO:
        return round_exact(addend_sign, addend_mantissa, exponent_c, fmt)
    if class_c == ZERO:
        return round_exact(product_sign, product_mantissa, product_exponent, fmt)

    # exact sum
    exponent = min(product_exponent, exponent_c)
    total = (product_mantissa << (product_exponent - exponent)) * (-1 if product_sign else 1)
    total += (addend_mantissa << (exponent_c - exponent)) * (-1 if addend_sign else 1)
    if total == 0:
        return 0
    return round_exact(int(total < 0), abs(total), exponent, fmt)


def fma32(a, b, c, k=1, negate_product=False, negate_addend=False):
    return _fused(FP32, a, b, c, k, negate_product, negate_addend)


def mul32(a, b):
    return _fused(FP32, a, b, 0, 0, False, False)


def add64(a, b):
    return _fused(FP64, a, FP64_ONE, b, 1, False, False)


def fma64(a, b, c):
    return _fused(FP64, a, b, c, 1, False, False)


def f32_to_f64(a):
    value_class, sign, mantissa, exponent = decode(a, FP32)
    if value_class == NAN:
        return FP64_NAN
    if value_class == INFINITE:
        return signed_infinity(sign, FP64)
    if value_class == ZERO:
        return signed_zero(sign, FP64)
    return round_exact(sign, mantissa, exponent, FP64)


def _round_rational(value, fmt):
    value = Fraction(value)
    if value == 0:
        return 0
    sign = int(value < 0)
    value = abs(value)

    # scale so that the integer part has more bits than the precision
    exponent = value.numerator.bit_length() - value.denominator.bit_length() - fmt.precision - 2
    scaled = value / Fraction(2) ** exponent
    whole = scaled.numerator // scaled.denominator
    sticky = int(whole * scaled.denominator != scaled.numerator)

    # the extra low bit keeps an inexact tail from looking like a tie
    return round_exact(sign, (whole << 1) | sticky, exponent - 1, fmt)


def _from_number(x, fmt):
    if isinstance(x, Rational):
        return _round_rational(x, fmt)
    x = float(x)
    if x != x:
        return fmt.canonical_nan
    class_x, sign, mantissa, exponent = decode(struct.unpack("<Q", struct.pack("<d", x))[0], FP64, flush=False)
    if class_x == INFINITE:
        return signed_infinity(sign, fmt)
    if class_x == ZERO:
        return signed_zero(sign, fmt)
    return round_exact(sign, mantissa, exponent, fmt)


def f32_bits(x):
    return _from_number(x, FP32)


def f64_bits(x):
    return _from_number(x, FP64)


def _value(bits, fmt):
    value_class, sign, mantissa, exponent = decode(bits, fmt)
    if value_class == NAN:
        return float("nan")
    if value_class == INFINITE:
        return float("-inf") if sign else float("inf")
    if value_class == ZERO:
        return -0.0 if sign else 0.0
    magnitude = math.ldexp(float(mantissa), exponent)
    return -magnitude if sign else magnitude


def f32_value(bits):
    return _value(bits, FP32)


def f64_value(bits):
    return _value(bits, FP64)


def f32_fraction(bits):
    value_class, sign, mantissa, exponent = decode(bits, FP32)
    if value_class in (NAN, INFINITE):
        raise ValueError("not a finite value")
    magnitude = Fraction(mantissa) * Fraction(2) ** exponent
    return -magnitude if sign else magnitude


def f64_fraction(bits):
    value_class, sign, mantissa, exponent = decode(bits, FP64)
    if value_class in (NAN, INFINITE):
        raise ValueError("not a finite value")
    magnitude = Fraction(mantissa) * Fraction(2) ** exponent
    return -magnitude if sign else magnitude
