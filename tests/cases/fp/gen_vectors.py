#!/usr/bin/env python3
import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import fp  # noqa: E402

HERE = Path(__file__).resolve().parent
SCRIPT = "tests/cases/fp/gen_vectors.py"
SEED = 4096


def pack(fmt, sign, exponent, fraction):
    return (sign << (fmt.width - 1)) | (exponent << fmt.fraction_bits) | fraction


def random_fraction(rng, fmt):
    style = rng.randrange(5)
    bits = fmt.fraction_bits
    if style == 0:
        return rng.getrandbits(bits)
    if style == 1:
        # few bits set, for ties and exact sums
        fraction = 0
        for _ in range(rng.randrange(4)):
            fraction |= 1 << rng.randrange(bits)
        return fraction
    if style == 2:
        # a run of ones at the top, for carries into the next binade
        run = rng.randrange(1, bits + 1)
        return ((1 << run) - 1) << (bits - run) | rng.getrandbits(max(bits - run - 2, 0))
    if style == 3:
        return (1 << bits) - 1 - rng.getrandbits(rng.randrange(1, 6))
    return rng.getrandbits(bits) & ~((1 << rng.randrange(bits)) - 1)


def normal(rng, fmt, exponent=None, sign=None):
    if exponent is None:
        exponent = rng.randrange(1, fmt.exponent_mask)
    exponent = min(max(exponent, 1), fmt.exponent_mask - 1)
    if sign is None:
        sign = rng.getrandbits(1)
    return pack(fmt, sign, exponent, random_fraction(rng, fmt))


def specials(fmt):
    top = fmt.exponent_mask
    quiet = 1 << (fmt.fraction_bits - 1)
    return [
        pack(fmt, 0, 0, 0),
        pack(fmt, 1, 0, 0),
        pack(fmt, 0, 0, 1),
        pack(fmt, 1, 0, fmt.fraction_mask),
        pack(fmt, 0, top, 0),
        pack(fmt, 1, top, 0),
        pack(fmt, 0, top, quiet),
        pack(fmt, 1, top, 1),
        pack(fmt, 0, top, fmt.fraction_mask),
        pack(fmt, 0, fmt.bias, 0),
        pack(fmt, 1, fmt.bias + 1, quiet),
        pack(fmt, 0, 1, 0),
        pack(fmt, 1, top - 1, fmt.fraction_mask),
    ]


def field(bits, fmt):
    return (bits >> fmt.fraction_bits) & fmt.exponent_mask


def tags(fmt, a, b, c, k, negate_product, negate_addend, result):
    """Kinds of case that an operation covers, from its exact result."""
    found = set()
    operands = [a, b] + ([c] if k else [])
    decoded = [fp.decode(x, fmt) for x in operands]
    for bits, (kind, _, _, _) in zip(operands, decoded):
        if kind in (fp.NAN, fp.INFINITE):
            found.add("special")
        if field(bits, fmt) == 0:
            found.add("subnormal" if bits & fmt.fraction_mask else "zero")
    if "special" in found:
        return found

    terms = []
    (_, sign_a, mantissa_a, exponent_a), (_, sign_b, mantissa_b, exponent_b) = decoded[0], decoded[1]
    if mantissa_a and mantissa_b:
        terms.append((sign_a ^ sign_b ^ negate_product, mantissa_a * mantissa_b, exponent_a + exponent_b))
    if k:
        _, sign_c, mantissa_c, exponent_c = decoded[2]
        if mantissa_c:
            terms.append((sign_c ^ negate_addend, mantissa_c * k, exponent_c))
    if not terms:
        return found

    low = min(exponent for _, _, exponent in terms)
    total = sum((-1 if sign else 1) * (mantissa << (exponent - low)) for sign, mantissa, exponent in terms)
    if total == 0:
        found.add("exact_zero")
        return found
    top = max(mantissa.bit_length() + exponent for _, mantissa, exponent in terms)
    magnitude = abs(total)
    length = magnitude.bit_length()
    if len(terms) == 2:
        (_, mantissa_p, exponent_p), (_, mantissa_q, exponent_q) = terms
        if top - (length + low) >= fmt.precision:
            found.add("cancel")
        if exponent_q + mantissa_q.bit_length() <= exponent_p:
            found.add("addend_below")
        if exponent_p + mantissa_p.bit_length() <= exponent_q:
            found.add("product_below")
    shift = length - fmt.precision
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest == half:
            found.add("tie")
        elif abs(rest - half) < half >> 8 and (rest > half) != bool(kept & 1):
            # only bits far below the guard break the tie, and they decide it
            found.add("near_tie")
        if (rest > half or (rest == half and kept & 1)) and (kept + 1) >> fmt.precision:
            found.add("binade")
    if result & ~fmt.sign_bit == 0:
        found.add("flush")
    elif result & ~fmt.sign_bit == fmt.infinity:
        found.add("overflow")
    elif field(result, fmt) == 1 and length + low <= fmt.emin:
        found.add("min_normal")
    return found


class Collector:
    def __init__(self, quotas):
        self.quotas = dict(quotas)
        self.counts = {name: 0 for name in quotas}
        self.rows = []
        self.seen = set()

    def offer(self, row, found, force=False):
        if row in self.seen:
            return
        wanted = [name for name in found if self.counts.get(name, 0) < self.quotas.get(name, 0)]
        if not wanted and not force:
            if self.counts["random"] >= self.quotas["random"]:
                return
            wanted = ["random"]
        self.seen.add(row)
        self.rows.append(row)
        for name in set(wanted) | found:
            if name in self.counts:
                self.counts[name] += 1

    def full(self):
        return all(self.counts[name] >= self.quotas[name] for name in self.quotas)


def fill(collector, make, limit):
    for _ in range(limit):
        if collector.full():
            return
        make()
    short = {name: (collector.counts[name], collector.quotas[name]) for name in collector.quotas
             if collector.counts[name] < collector.quotas[name]}
    if short:
        raise SystemExit(f"quotas not reached: {short}")


def sparse_odd(rng, fmt):
    fraction = 1
    for _ in range(rng.randrange(3)):
        fraction |= 1 << rng.randrange(fmt.fraction_bits)
    return fraction


def tie_operands(rng, fmt, offset, parity=None):
    """Operands whose exact product lies offset units of its last place from a rounding tie."""
    precision = fmt.precision
    while True:
        high = rng.getrandbits(1)
        shift = precision if high else precision - 1
        modulus = 1 << shift
        mantissa_a = (1 << fmt.fraction_bits) | rng.getrandbits(fmt.fraction_bits) | 1
        mantissa_b = ((1 << (shift - 1)) + offset) * pow(mantissa_a, -1, modulus) % modulus
        if not high:
            mantissa_b += 1 << fmt.fraction_bits
        product = mantissa_a * mantissa_b
        if mantissa_b >> fmt.fraction_bits != 1 or product.bit_length() != 2 * precision - 1 + high:
            continue
        if parity is not None and (product >> shift) & 1 != parity:
            continue
        exponent_a = fmt.bias + rng.randrange(-8, 9)
        exponent_b = fmt.bias + rng.randrange(-8, 9)
        a = pack(fmt, rng.getrandbits(1), exponent_a, mantissa_a & fmt.fraction_mask)
        b = pack(fmt, rng.getrandbits(1), exponent_b, mantissa_b & fmt.fraction_mask)
        return a, b, shift


def addend_at_depth(fmt, a, b, shift, depth, sign, fraction=0):
    """An addend whose leading bit lies depth places below the guard bit of a * b."""
    exponent = field(a, fmt) + field(b, fmt) - fmt.bias - 2 * fmt.fraction_bits + shift - 1 - depth
    return pack(fmt, sign, exponent, fraction)


def fused_candidate(rng, fmt, with_scale):
    """Operands of a*b + k*c aimed at one kind of case, chosen at random."""
    bias = fmt.bias
    k = rng.randrange(4) if with_scale else 1
    negate_product = rng.getrandbits(1) if with_scale else 0
    negate_addend = rng.getrandbits(1) if with_scale else 0
    aim = rng.choice(("uniform", "nearby", "cancel", "overflow", "smallest", "power_of_two", "tie", "special", "bits"))
    if aim == "uniform":
        a = normal(rng, fmt)
        b = normal(rng, fmt)
        c = normal(rng, fmt)
    elif aim == "nearby":
        a = normal(rng, fmt, bias + rng.randrange(-20, 21))
        b = normal(rng, fmt, bias + rng.randrange(-20, 21))
        product_exponent = field(a, fmt) + field(b, fmt) - bias
        c = normal(rng, fmt, product_exponent + rng.randrange(-3 * fmt.precision, 3 * fmt.precision))
    elif aim == "cancel":
        k = max(k, 1)
        a = normal(rng, fmt, bias + rng.randrange(-40, 41))
        b = normal(rng, fmt, bias + rng.randrange(-40, 41))
        product = fp.f32_fraction(a) * fp.f32_fraction(b) if fmt is fp.FP32 else fp.f64_fraction(a) * fp.f64_fraction(b)
        rounded = Fraction(product) / k
        c = fp.f32_bits(rounded) if fmt is fp.FP32 else fp.f64_bits(rounded)
        c = (c + rng.randrange(-3, 4)) & fmt.mask
        sign_product = (a ^ b) >> (fmt.width - 1) ^ negate_product
        sign_c = c >> (fmt.width - 1)
        if with_scale:
            negate_addend = sign_c ^ sign_product ^ 1
        elif sign_c == sign_product:
            c ^= fmt.sign_bit
    elif aim == "overflow":
        total = fmt.exponent_mask - 1 + bias + rng.randrange(-3, 4)
        exponent_a = rng.randrange(total - fmt.exponent_mask + 2, fmt.exponent_mask)
        a = normal(rng, fmt, exponent_a)
        b = normal(rng, fmt, total - exponent_a)
        c = normal(rng, fmt, fmt.exponent_mask - 1 - rng.randrange(0, 30))
    elif aim == "smallest":
        total = bias + rng.randrange(-fmt.precision - 3, 4)
        exponent_a = rng.randrange(max(1, total - bias - 10), bias + 10)
        a = normal(rng, fmt, exponent_a)
        b = normal(rng, fmt, total - exponent_a)
        c = normal(rng, fmt, rng.randrange(1, 5))
    elif aim == "power_of_two":
        # a product just below a power of two, often at the smallest normal
        a = normal(rng, fmt, rng.randrange(1, bias - 1))
        mantissa_a = (a & fmt.fraction_mask) | (1 << fmt.fraction_bits)
        mantissa_b = ((1 << (2 * fmt.precision - 1)) - 1) // mantissa_a
        exponent_b = bias - field(a, fmt) if rng.getrandbits(1) else rng.randrange(1, fmt.exponent_mask)
        b = normal(rng, fmt, exponent_b)
        b = (b & ~fmt.fraction_mask) | (mantissa_b & fmt.fraction_mask)
        c = normal(rng, fmt, rng.randrange(1, 4))
        k = 0 if with_scale and rng.getrandbits(1) else k
    elif aim == "tie":
        # a product on or next to a tie and an addend far below its guard bit
        a, b, shift = tie_operands(rng, fmt, rng.randrange(-1, 2))
        depth = rng.randrange(1, 2 * fmt.precision + 8)
        c = addend_at_depth(fmt, a, b, shift, depth, rng.getrandbits(1), random_fraction(rng, fmt))
        k = rng.randrange(1, 4) if with_scale else 1
    elif aim == "special":
        pool = specials(fmt)
        a = rng.choice(pool) if rng.random() < 0.6 else normal(rng, fmt)
        b = rng.choice(pool) if rng.random() < 0.6 else normal(rng, fmt)
        c = rng.choice(pool) if rng.random() < 0.6 else normal(rng, fmt)
    else:
        a = rng.getrandbits(fmt.width)
        b = rng.getrandbits(fmt.width)
        c = rng.getrandbits(fmt.width)
    return a, b, c, k, negate_product, negate_addend


def build_fp32_fma(rng):
    quotas = {"random": 900, "tie": 250, "binade": 200, "overflow": 150, "flush": 200, "min_normal": 20,
              "cancel": 300, "exact_zero": 60, "special": 400, "subnormal": 150, "zero": 150,
              "addend_below": 100, "product_below": 100, "near_tie": 150}
    collector = Collector(quotas)

    def add(a, b, c, k, negate_product, negate_addend, force=False):
        result = fp.fma32(a, b, c, k, bool(negate_product), bool(negate_addend))
        found = tags(fp.FP32, a, b, c, k, negate_product, negate_addend, result)
        collector.offer((a, b, c, k, negate_product, negate_addend, result), found, force)

    # every scale and negation on the same operands
    for _ in range(16):
        a, b, c, _, _, _ = fused_candidate(rng, fp.FP32, True)
        for k in range(4):
            for negate_product in (0, 1):
                for negate_addend in (0, 1):
                    add(a, b, c, k, negate_product, negate_addend, force=True)

    # signed zeros, flushed inputs and an unread NaN addend
    zeros = [0x00000000, 0x80000000, 0x00000001, 0x807fffff]
    for a in zeros + [0x3fc00000]:
        for b in zeros[:2] + [0xbfa00000]:
            for c in zeros + [0x7fc00001]:
                for k in range(4):
                    add(a, b, c, k, rng.getrandbits(1), rng.getrandbits(1), force=True)

    # a tie broken only by an addend bit, swept down past the sticky bit
    for parity in (0, 1):
        a, b, shift = tie_operands(rng, fp.FP32, 0, parity)
        for depth in range(1, 2 * fp.FP32.precision + 11):
            for sign in (0, 1):
                for k in (1, 3):
                    add(a, b, addend_at_depth(fp.FP32, a, b, shift, depth, sign), k, 0, 0, force=True)

    fill(collector, lambda: add(*fused_candidate(rng, fp.FP32, True)), 400000)
    lines = [f"{a:08x} {b:08x} {c:08x} {k} {p} {n} {r:08x}" for a, b, c, k, p, n, r in collector.rows]
    return lines, collector


def build_fp64_fma(rng):
    quotas = {"random": 500, "tie": 150, "binade": 120, "overflow": 80, "flush": 120, "min_normal": 20,
              "cancel": 200, "exact_zero": 40, "special": 200, "subnormal": 100, "zero": 80,
              "addend_below": 60, "product_below": 60, "near_tie": 100}
    collector = Collector(quotas)

    def add(a, b, c, force=False):
        result = fp.fma64(a, b, c)
        found = tags(fp.FP64, a, b, c, 1, 0, 0, result)
        collector.offer((a, b, c, result), found, force)

    zeros = [0, 1 << 63, 1, (1 << 63) | fp.FP64.fraction_mask]
    for a in zeros + [fp.FP64_ONE]:
        for b in zeros[:2] + [0xc008000000000000]:
            for c in zeros:
                add(a, b, c, force=True)

    # a tie broken only by an addend bit, swept down past the sticky bit
    for parity in (0, 1):
        a, b, shift = tie_operands(rng, fp.FP64, 0, parity)
        for depth in range(1, 2 * fp.FP64.precision + 11):
            for sign in (0, 1):
                add(a, b, addend_at_depth(fp.FP64, a, b, shift, depth, sign), force=True)

    fill(collector, lambda: add(*fused_candidate(rng, fp.FP64, False)[:3]), 400000)
    lines = [f"{a:016x} {b:016x} {c:016x} {r:016x}" for a, b, c, r in collector.rows]
    return lines, collector


def build_fp32_mul(rng):
    quotas = {"random": 500, "tie": 150, "binade": 150, "overflow": 100, "flush": 150, "min_normal": 20,
              "special": 100, "subnormal": 60, "zero": 40, "near_tie": 80}
    collector = Collector(quotas)

    def add(a, b, force=False):
        result = fp.mul32(a, b)
        found = tags(fp.FP32, a, b, 0, 0, 0, 0, result)
        collector.offer((a, b, result), found, force)

    pool = specials(fp.FP32)
    for a in pool:
        for b in pool:
            add(a, b, force=True)

    # products on a tie and one unit either side of it
    for offset in (-1, 0, 1):
        for parity in (0, 1):
            for _ in range(6):
                add(*tie_operands(rng, fp.FP32, offset, parity)[:2], force=True)

    fill(collector, lambda: add(*fused_candidate(rng, fp.FP32, True)[:2]), 400000)
    lines = [f"{a:08x} {b:08x} {r:08x}" for a, b, r in collector.rows]
    return lines, collector


def add64_candidate(rng):
    fmt = fp.FP64
    aim = rng.choice(("uniform", "nearby", "cancel", "overflow", "smallest", "guard", "special", "bits"))
    if aim == "uniform":
        a = normal(rng, fmt)
        b = normal(rng, fmt)
    elif aim == "nearby":
        a = normal(rng, fmt)
        b = normal(rng, fmt, field(a, fmt) + rng.randrange(-3 * fmt.precision, 3 * fmt.precision))
    elif aim == "cancel":
        a = normal(rng, fmt)
        b = ((a ^ fmt.sign_bit) + rng.randrange(-4, 5)) & fmt.mask
        if rng.random() < 0.3:
            b = normal(rng, fmt, field(a, fmt) - rng.randrange(2), (a >> 63) ^ 1)
    elif aim == "overflow":
        a = normal(rng, fmt, fmt.exponent_mask - 1 - rng.randrange(3), 0)
        b = normal(rng, fmt, fmt.exponent_mask - 1 - rng.randrange(3), 0)
        if rng.getrandbits(1):
            a ^= fmt.sign_bit
            b ^= fmt.sign_bit
    elif aim == "smallest":
        # differences that end below the smallest normal
        a = normal(rng, fmt, rng.randrange(1, 4))
        b = normal(rng, fmt, rng.randrange(1, 4), (a >> 63) ^ 1)
    elif aim == "guard":
        # the smaller operand starts at or below the guard bit of the larger one
        a = normal(rng, fmt)
        b = pack(fmt, rng.getrandbits(1), max(field(a, fmt) - 53 - rng.randrange(3), 1), sparse_odd(rng, fmt))
    elif aim == "special":
        pool = specials(fmt)
        a = rng.choice(pool) if rng.random() < 0.7 else normal(rng, fmt)
        b = rng.choice(pool) if rng.random() < 0.7 else normal(rng, fmt)
    else:
        a = rng.getrandbits(64)
        b = rng.getrandbits(64)
    return a, b


def build_fp64_add(rng):
    # a sum of normal numbers below the smallest normal is exact, so none rounds up to it
    quotas = {"random": 700, "tie": 200, "binade": 150, "overflow": 80, "flush": 150,
              "cancel": 250, "exact_zero": 50, "special": 150, "subnormal": 80, "zero": 60,
              "addend_below": 80, "near_tie": 120}
    collector = Collector(quotas)

    def add(a, b, force=False):
        result = fp.add64(a, b)
        found = tags(fp.FP64, a, fp.FP64_ONE, b, 1, 0, 0, result)
        collector.offer((a, b, result), found, force)

    pool = specials(fp.FP64)
    for a in pool:
        for b in pool:
            add(a, b, force=True)

    # the smaller operand starts at the guard bit and has one more bit, swept down past the sticky bit
    for parity in (0, 1):
        a = normal(rng, fp.FP64, fp.FP64.bias) & ~1 | parity
        for place in range(1, fp.FP64.fraction_bits + 1):
            for sign in (0, 1):
                b = pack(fp.FP64, sign, field(a, fp.FP64) - 53, 1 << (fp.FP64.fraction_bits - place))
                add(a, b, force=True)

    fill(collector, lambda: add(*add64_candidate(rng)), 400000)
    lines = [f"{a:016x} {b:016x} {r:016x}" for a, b, r in collector.rows]
    return lines, collector


def build_fp32_to_fp64(rng):
    rows = []
    for exponent in range(256):
        for fraction in (0, 1, fp.FP32.fraction_mask, rng.getrandbits(23)):
            value = pack(fp.FP32, rng.getrandbits(1), exponent, fraction)
            rows.append(value)
    for _ in range(300):
        rows.append(rng.getrandbits(32))
    lines = [f"{value:08x} {fp.f32_to_f64(value):016x}" for value in dict.fromkeys(rows)]
    return lines, None


UNITS = {
    "fp32_fma": build_fp32_fma,
    "fp32_mul": build_fp32_mul,
    "fp64_add": build_fp64_add,
    "fp64_fma": build_fp64_fma,
    "fp32_to_fp64": build_fp32_to_fp64,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    arguments = parser.parse_args()

    stale = 0
    for name, build in UNITS.items():
        lines, collector = build(random.Random(f"{SEED}-{name}"))
        text = f"# generated by {SCRIPT} from model/fp.py, do not edit\n" + "\n".join(lines) + "\n"
        path = HERE / f"{name}.vec"
        counts = "" if collector is None else " " + " ".join(f"{key}={value}" for key, value in sorted(collector.counts.items()))
        print(f"{name}: {len(lines)} vectors{counts}")
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                print(f"{path.name} differs from the model")
                stale += 1
        else:
            path.write_text(text)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
