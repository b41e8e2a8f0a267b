#!/usr/bin/env python3
# ============================================================================
# score_vectors.py
# Reference vectors for the score unit testbench
# ============================================================================

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import abt_arith  # noqa: E402

# ----------------------------------------------------------------------------
# Operand helpers
# ----------------------------------------------------------------------------

FP32_SPECIALS = [
    0x00000000, 0x80000000,  # zeros
    0x00000001, 0x807FFFFF,  # subnormals
    0x00400000, 0x80000010,
    0x00800000, 0x80800000,  # smallest normals
    0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000,  # one
    0x3F7FFFFF, 0x3F800001,
    0x7F7FFFFF, 0xFF7FFFFF,  # largest finite
    0x7F000000, 0xFF000000,
    0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0xFFC00000,  # NaNs
    0x7F800001, 0xFFBFFFFF,
]

BF16_SPECIALS = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x0081, 0x3F80,
    0xBF80, 0x3FFF, 0x7F7F, 0xFF7F, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1,
]


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_fp32(rng, low=1, high=254):
    return fp32(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def sparse_fraction(rng, bits):
    """Fraction with only its top bits random, so products land on ties."""
    return rng.getrandbits(bits) << (23 - bits)


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def fp32_add_vectors(rng, count):
    vectors = []

    def add(a, b, subtract):
        expected = abt_arith.fp32_sub(a, b) if subtract else abt_arith.fp32_add(a, b)
        vectors.append((a, b, subtract, expected))

    # Every pair of specials
    for a in FP32_SPECIALS:
        for b in FP32_SPECIALS:
            add(a, b, 0)
            add(a, b, 1)

    for _ in range(count):
        kind = rng.randrange(8)
        subtract = rng.getrandbits(1)
        if kind == 0:
            a = rng.getrandbits(32)
            b = rng.getrandbits(32)
        elif kind == 1:
            # Close exponents, alignment and carry
            a = random_fp32(rng)
            exponent = max(1, min(254, ((a >> 23) & 0xFF) - rng.randint(0, 30)))
            b = fp32(rng.getrandbits(1), exponent, rng.getrandbits(23))
        elif kind == 2:
            # Cancellation of nearly equal magnitudes
            a = random_fp32(rng)
            b = (a & 0x7FFFFFFF) + rng.randint(-4, 4)
            b = max(0, min(0x7F7FFFFF, b)) | (rng.getrandbits(1) << 31)
        elif kind == 3:
            # Near the flush boundary
            a = random_fp32(rng, 1, 3)
            b = random_fp32(rng, 1, 3)
        elif kind == 4:
            # Near overflow
            a = random_fp32(rng, 252, 254)
            b = random_fp32(rng, 240, 254)
        elif kind == 5:
            # Ties: the smaller operand falls at or around half an ulp
            a = random_fp32(rng, 30, 220)
            shift = rng.choice([24, 25, 23, 26])
            b = fp32(rng.getrandbits(1), ((a >> 23) & 0xFF) - shift, sparse_fraction(rng, rng.randint(0, 3)))
        elif kind == 6:
            # A special against a random operand
            a = rng.choice(FP32_SPECIALS)
            b = random_fp32(rng, 0, 255)
            if rng.getrandbits(1):
                a, b = b, a
        else:
            # Equal magnitudes, exact zero sums
            a = rng.getrandbits(32)
            b = a ^ (rng.getrandbits(1) << 31)
        add(a, b, subtract)
    return vectors


def scale_t_vectors(rng, count):
    vectors = []
    c_values = list(FP32_SPECIALS)
    c_values += [0x41F00000, 0xC1F00000, 0x41480000]
    c_values += [fp32(rng.getrandbits(1), rng.randint(1, 8), rng.getrandbits(23)) for _ in range(count // 8)]
    c_values += [random_fp32(rng) for _ in range(count)]
    c_values += [fp32(rng.getrandbits(1), rng.randint(1, 254), sparse_fraction(rng, rng.randint(0, 8)))
                 for _ in range(count // 4)]
    for c in c_values:
        for code in range(256):
            vectors.append((c, code, 0, abt_arith.scale_t(c, code)))
    return vectors


def exp_vectors(rng, count):
    vectors = []
    inputs = list(FP32_SPECIALS)

    # Every exponent, both signs, edge and random fractions
    for exponent in range(256):
        for sign in (0, 1):
            fractions = [0, 1, 0x400000, 0x7FFFFF]
            fractions += [rng.getrandbits(23) for _ in range(count)]
            inputs += [fp32(sign, exponent, fraction) for fraction in fractions]

    # Dense over the live range and around the overflow and flush edges
    for _ in range(64 * count):
        value = rng.uniform(-104.0, 90.0)
        inputs.append(float_bits(value))
    # Every U with |Y| below 2^16, which reaches every table fraction f
    for fixed in range(-45426, 45427):
        inputs.append(float_bits(fixed / 65536.0))

    for edge in (88.72, 88.73, -87.34, -87.33, -88.0, -103.97):
        for step in range(-64, 65):
            inputs.append(float_bits(edge) + step)

    for u in inputs:
        vectors.append((u, 0, 0, abt_arith.exp_bf16(u)))
    return vectors


def bf16_mul_vectors(rng, count):
    vectors = []

    def add_fp32(p, x):
        vectors.append((p, x, 0, abt_arith.mul_bf16_fp32(p, x)))

    def add_bf16(p, w):
        vectors.append((p, w << 16, 0, abt_arith.mul_bf16_bf16(p, w)))

    for p in BF16_SPECIALS:
        for x in FP32_SPECIALS:
            add_fp32(p, x)
        for w in BF16_SPECIALS:
            add_bf16(p, w)

    for _ in range(count):
        kind = rng.randrange(6)
        if kind == 0:
            add_fp32(rng.getrandbits(16), rng.getrandbits(32))
        elif kind == 1:
            add_bf16(rng.getrandbits(16), rng.getrandbits(16))
        elif kind == 2:
            # Products at and around ties
            p = (rng.getrandbits(1) << 15) | (rng.randint(60, 190) << 7) | rng.getrandbits(7)
            x = fp32(rng.getrandbits(1), rng.randint(60, 190), sparse_fraction(rng, rng.randint(0, 4)))
            add_fp32(p, x)
        elif kind == 3:
            # Flush boundary
            p = (rng.getrandbits(1) << 15) | (rng.randint(1, 126) << 7) | rng.getrandbits(7)
            exponent = max(1, min(254, 128 - ((p >> 7) & 0xFF) + rng.randint(-3, 3)))
            add_fp32(p, fp32(rng.getrandbits(1), exponent, rng.getrandbits(23)))
        elif kind == 4:
            # Overflow boundary
            p = (rng.getrandbits(1) << 15) | (rng.randint(128, 254) << 7) | rng.getrandbits(7)
            exponent = max(1, min(254, 381 - ((p >> 7) & 0xFF) + rng.randint(-3, 3)))
            add_fp32(p, fp32(rng.getrandbits(1), exponent, rng.getrandbits(23)))
        else:
            # Specials against random operands
            if rng.getrandbits(1):
                add_fp32(rng.choice(BF16_SPECIALS), rng.getrandbits(32))
            else:
                add_fp32(rng.getrandbits(16), rng.choice(FP32_SPECIALS))
    return vectors


def one_minus_t2_vectors(rng, count):
    codes = list(range(256)) * 4
    rng.shuffle(codes)
    return [(code, 0, 0, abt_arith.one_minus_t2(code)) for code in codes]


GENERATORS = {
    "fp32_add": (fp32_add_vectors, 200000),
    "scale_t": (scale_t_vectors, 400),
    "exp": (exp_vectors, 256),
    "bf16_mul": (bf16_mul_vectors, 200000),
    "one_minus_t2": (one_minus_t2_vectors, 0),
}

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=sorted(GENERATORS))
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    generator, count = GENERATORS[args.unit]
    rng = random.Random(args.seed)
    vectors = generator(rng, count)
    with open(args.output, "w") as output:
        for a, b, flag, expected in vectors:
            output.write(f"{a:08x} {b:08x} {flag:x} {expected:08x}\n")
    print(f"{args.unit}: {len(vectors)} vectors")


if __name__ == "__main__":
    main()
