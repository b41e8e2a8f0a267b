# ============================================================================
# test_arith.py
# Unit tests of the score arithmetic
# ============================================================================

import math
import random
import struct
from fractions import Fraction
from pathlib import Path

import pytest

import abt_arith as arith
import reference_exact as exact

FP32_MAX = 0x7F7FFFFF
FP32_MIN_NORMAL = 0x00800000


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def bf16_float(bits):
    return fp32_float(bits << 16)


def edge_fp32(rng):
    """Random FP32 pattern biased toward edges of the format."""
    choice = rng.randrange(8)
    sign = rng.getrandbits(1) << 31
    if choice == 0:
        return sign | rng.choice([0, 0x7F800000, 0x7FC00000, 0x7F800001, FP32_MAX,
                                  FP32_MIN_NORMAL, 0x00000001, 0x007FFFFF])
    if choice == 1:
        return sign | (rng.choice([1, 2, 3, 252, 253, 254]) << 23) | rng.getrandbits(23)
    return rng.getrandbits(32)


# ----------------------------------------------------------------------------
# FP8 decoding
# ----------------------------------------------------------------------------

def fp8_value(decoded, offset):
    if decoded.kind != "finite":
        return decoded.kind
    magnitude = decoded.significand * Fraction(2) ** (decoded.exponent - offset)
    return -magnitude if decoded.sign else magnitude


def test_e5m2_all_codes():
    for byte in range(256):
        expected = exact.e5m2_value(byte)
        if expected in ("+inf", "-inf"):
            decoded = arith.decode_e5m2(byte)
            assert decoded.kind == "inf"
            assert decoded.sign == (expected == "-inf")
            continue
        assert fp8_value(arith.decode_e5m2(byte), arith.E5M2_OFFSET) == expected, hex(byte)
    assert exact.e5m2_value(0x01) == Fraction(1, 1 << 16)
    assert exact.e5m2_value(0x7B) == 57344


def test_e4m3_all_codes():
    for byte in range(256):
        expected = exact.e4m3_value(byte)
        assert fp8_value(arith.decode_e4m3(byte), arith.E4M3_OFFSET) == expected, hex(byte)
    assert exact.e4m3_value(0x01) == Fraction(1, 512)
    assert exact.e4m3_value(0x7E) == 448
    assert [b for b in range(256) if exact.e4m3_value(b) == "nan"] == [0x7F, 0xFF]


# ----------------------------------------------------------------------------
# Half-dot
# ----------------------------------------------------------------------------

ONE_E5M2 = 0x3C
ONE_E4M3 = 0x38


def lanes(pairs):
    do_bytes = [0] * 32
    v_bytes = [0] * 32
    for lane, (a, b) in enumerate(pairs):
        do_bytes[lane] = a
        v_bytes[lane] = b
    return do_bytes, v_bytes


HALFDOT_CASES = [
    ("exact", [(ONE_E5M2, ONE_E4M3)] * 32, 0x42000000),
    ("tie to even, down", [(ONE_E5M2, ONE_E4M3)] * 2 + [(0x01, 0x04)], 0x40000000),
    ("tie to even, up", [(ONE_E5M2, ONE_E4M3)] * 2 + [(0x01, 0x04), (0x01, 0x08)], 0x40000002),
    ("no tie", [(ONE_E5M2, ONE_E4M3)] * 2 + [(0x01, 0x08)], 0x40000001),
    ("tiny negative term", [(ONE_E5M2, ONE_E4M3), (0x81, 0x01)], 0x3F7FFFFF),
    ("all zero", [(0x80, 0x80)] * 32, 0x00000000),
    ("cancellation", [(ONE_E5M2, ONE_E4M3), (ONE_E5M2 | 0x80, ONE_E4M3)], 0x00000000),
    ("cancellation, negative first", [(ONE_E5M2 | 0x80, ONE_E4M3), (ONE_E5M2, ONE_E4M3)], 0x00000000),
    ("infinity", [(0x7C, ONE_E4M3), (ONE_E5M2, ONE_E4M3)], 0x7F800000),
    ("negative infinity", [(0x7C, 0xB8), (0xFC, 0x01)], 0xFF800000),
    ("infinities of both signs", [(0x7C, ONE_E4M3), (0xFC, ONE_E4M3)], 0x7FC00000),
    ("infinity times zero", [(0x7C, 0x00), (ONE_E5M2, ONE_E4M3)], 0x7FC00000),
    ("infinity times negative zero", [(0x7C, 0x80)], 0x7FC00000),
    ("NaN over infinity", [(0x7C, ONE_E4M3), (0x7D, ONE_E4M3)], 0x7FC00000),
    ("NaN V with zero dO", [(0x00, 0xFF)], 0x7FC00000),
    ("smallest", [(0x01, 0x01)], 0x33000000),
    ("largest", [(0x7B, 0x7E)] * 32, 0x4E440000),
]


@pytest.mark.parametrize("name,pairs,expected", HALFDOT_CASES, ids=[c[0] for c in HALFDOT_CASES])
def test_halfdot_cases(name, pairs, expected):
    do_bytes, v_bytes = lanes(pairs)
    assert exact.halfdot(do_bytes, v_bytes) == expected
    assert arith.halfdot(do_bytes, v_bytes) == expected


def random_fp8_row(rng, special):
    row = []
    for _ in range(32):
        if rng.random() < special:
            row.append(rng.randrange(256))
        elif rng.random() < 0.1:
            row.append(rng.choice([0x00, 0x80, 0x01, 0x81, 0x02, 0x83]))
        else:
            row.append(rng.randrange(256) & 0xFB | 0x08)
    return row


def test_halfdot_random():
    rng = random.Random(2)
    for count in range(3000):
        special = 0.02 if count % 2 else 0.0
        do_bytes = random_fp8_row(rng, special)
        v_bytes = random_fp8_row(rng, special)

        # Wide exponent spread on some rows
        if count % 3 == 0:
            v_bytes = [rng.randrange(0x78) | rng.getrandbits(1) << 7 for _ in range(32)]
        assert arith.halfdot(do_bytes, v_bytes) == exact.halfdot(do_bytes, v_bytes)


# ----------------------------------------------------------------------------
# FP32 addition
# ----------------------------------------------------------------------------

ADD_CASES = [
    ("tie to even, down", 0x3F800000, 0x33800000, 0x3F800000),
    ("tie to even, up", 0x3F800001, 0x33800000, 0x3F800002),
    ("overflow", FP32_MAX, FP32_MAX, 0x7F800000),
    ("overflow at tie", FP32_MAX, 0x73000000, 0x7F800000),
    ("no overflow below tie", FP32_MAX, 0x72FFFFFF, FP32_MAX),
    ("flush after rounding", 0x00C00000, 0x80800000, 0x00000000),
    ("flush keeps sign", 0x80C00000, 0x00800000, 0x80000000),
    ("subnormal operand", 0x00400000, 0x00000000, 0x00000000),
    ("subnormal operands negative", 0x80400000, 0x80000001, 0x80000000),
    ("subnormal with normal", 0x00400000, FP32_MIN_NORMAL, FP32_MIN_NORMAL),
    ("negative zeros", 0x80000000, 0x80000000, 0x80000000),
    ("mixed zeros", 0x80000000, 0x00000000, 0x00000000),
    ("exact zero sum", 0x40490FDB, 0xC0490FDB, 0x00000000),
    ("zero plus number", 0x80000000, 0xBF800000, 0xBF800000),
    ("infinities", 0x7F800000, 0xFF800000, 0x7FC00000),
    ("infinity plus number", 0xFF800000, FP32_MAX, 0xFF800000),
    ("NaN operand", 0x7FA00001, 0x3F800000, 0x7FC00000),
    ("negative NaN operand", 0x3F800000, 0xFFFFFFFF, 0x7FC00000),
]


@pytest.mark.parametrize("name,a,b,expected", ADD_CASES, ids=[c[0] for c in ADD_CASES])
def test_fp32_add_cases(name, a, b, expected):
    assert exact.add(a, b) == expected
    assert arith.fp32_add(a, b) == expected


def test_fp32_sub_zeros():
    assert arith.fp32_sub(0x80000000, 0x00000000) == 0x80000000
    assert arith.fp32_sub(0x80000000, 0x80000000) == 0x00000000
    assert arith.fp32_sub(0x00000000, 0x00000000) == 0x00000000
    assert arith.fp32_sub(0x3F800000, 0x3F800000) == 0x00000000
    assert arith.fp32_sub(0x7F800000, 0x7F800000) == 0x7FC00000


def test_fp32_add_random_against_fractions():
    rng = random.Random(3)
    for _ in range(20000):
        a = edge_fp32(rng)
        b = edge_fp32(rng)

        # Close exponents for cancellation
        if rng.random() < 0.3:
            b = (b & 0x807FFFFF) | (a & 0x7F800000)
        assert arith.fp32_add(a, b) == exact.add(a, b), (hex(a), hex(b))
        assert arith.fp32_sub(a, b) == exact.subtract(a, b), (hex(a), hex(b))


def test_fp32_add_against_hardware():
    numpy = pytest.importorskip("numpy")
    rng = random.Random(4)
    checked = 0
    for _ in range(20000):
        a = (rng.getrandbits(1) << 31) | (rng.randrange(1, 255) << 23) | rng.getrandbits(23)
        b = (rng.getrandbits(1) << 31) | (rng.randrange(1, 255) << 23) | rng.getrandbits(23)
        if rng.random() < 0.5:
            b = (b & 0x807FFFFF) | max((a >> 23 & 0xFF) + rng.randrange(-3, 1), 1) << 23
        a_float = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)
        b_float = numpy.array([b], dtype=numpy.uint32).view(numpy.float32)
        with numpy.errstate(over="ignore", invalid="ignore"):
            total = a_float + b_float
        expected = int(total.view(numpy.uint32)[0])

        # Hardware keeps subnormal sums, the block flushes them
        if expected & 0x7F800000 == 0:
            continue
        assert arith.fp32_add(a, b) == expected, (hex(a), hex(b))
        checked += 1
    assert checked > 19000


# ----------------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------------

def edge_bf16(rng):
    return edge_fp32(rng) >> 16


def test_bf16_products_random_against_fractions():
    rng = random.Random(5)
    for _ in range(20000):
        p = edge_bf16(rng)
        w = edge_bf16(rng)
        x = edge_fp32(rng)
        assert arith.mul_bf16_fp32(p, x) == exact.product(p, "bf16", x, "fp32", "bf16"), (hex(p), hex(x))
        assert arith.mul_bf16_bf16(p, w) == exact.product(p, "bf16", w, "bf16", "bf16"), (hex(p), hex(w))


PRODUCT_CASES = [
    ("tie to even, down", 0x3F80, 0x3F808000, 0x3F80),
    ("tie to even, up", 0x3F81, 0x3F808000, 0x3F82),
    ("above tie", 0x3F80, 0x3F808001, 0x3F81),
    ("overflow", 0x7F00, 0x40000000, 0x7F80),
    ("overflow at tie", 0x3F80, 0x7F7F8000, 0x7F80),
    ("flush", 0x0080, 0x3F000000, 0x0000),
    ("flush keeps sign", 0x0080, 0xBF000000, 0x8000),
    ("rounds up into normal range", 0x3F7F, 0x00808081, 0x0080),
    ("zero sign", 0x0000, 0xBF800000, 0x8000),
    ("subnormal operand", 0x0040, 0x3F800000, 0x0000),
    ("zero times infinity", 0x0000, 0x7F800000, 0x7FC0),
    ("infinity sign", 0xFF80, 0xBF800000, 0x7F80),
    ("NaN", 0x7FC1, 0x3F800000, 0x7FC0),
]


@pytest.mark.parametrize("name,p,x,expected", PRODUCT_CASES, ids=[c[0] for c in PRODUCT_CASES])
def test_bf16_fp32_product_cases(name, p, x, expected):
    assert exact.product(p, "bf16", x, "fp32", "bf16") == expected
    assert arith.mul_bf16_fp32(p, x) == expected


def test_scale_t_all_codes():
    rng = random.Random(6)
    values = [0x41F00000, 0x41480000, 0xC1F00000, 0x00800000, 0x80FFFFFF, FP32_MAX,
              0x00400000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000]
    values += [edge_fp32(rng) for _ in range(40)]
    for c in values:
        for code in range(256):
            k = code - 256 if code >= 128 else code
            t_bits = exact.encode(Fraction(k, 128), "bf16") if k else 0
            assert arith.scale_t(c, code) == exact.product(t_bits, "bf16", c, "fp32", "fp32")
            assert arith.scale_t(c, k) == arith.scale_t(c, code)
    assert arith.scale_t(0xBF800000, 0) == 0x80000000
    assert arith.scale_t(0x7F800000, 0) == 0x7FC00000


def test_one_minus_t2_all_codes():
    for code in range(256):
        k = code - 256 if code >= 128 else code
        assert arith.one_minus_t2(code) == exact.encode(Fraction(16384 - k * k, 16384), "bf16")
    assert arith.one_minus_t2(-128) == 0x0000
    assert arith.one_minus_t2(0) == 0x3F80
    assert arith.one_minus_t2(127) == 0x3C7F


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------

def test_exp2_table_document():
    committed = Path(__file__).resolve().parent.parent / "doc" / "exp2_table.rst"
    assert arith.exp2_table_rst() == committed.read_text()
    assert arith.EXP2_TABLE[0] == (4194304, 181675, 4022)


def test_exp_input_truncates_toward_zero():
    rng = random.Random(8)
    for _ in range(5000):
        u_bits = edge_fp32(rng)
        u = exact.float_value(u_bits, "fp32")
        if u == "nan" or u in ("+inf", "-inf"):
            continue
        scaled = u[1] * 65536
        expected = math.floor(scaled) if scaled >= 0 else math.ceil(scaled)
        expected = max(min(expected, (1 << 24) - 1), 1 - (1 << 24))
        assert arith.exp_input(arith.unpack(u_bits, arith.FP32)) == expected, hex(u_bits)
    assert arith.exp_input(arith.unpack(fp32_bits(-1.5 / 65536), arith.FP32)) == -1


def test_exp_significand_range():
    for f in range(1 << 16):
        m = arith.exp_significand(f)
        assert (1 << 22) <= m < (1 << 23)
        reference = 2 ** (f / 65536)
        assert abs(m / (1 << 22) - reference) / reference < 2 ** -19


def test_exp_monotonic():
    values = sorted({fp32_float(bits) for bits in range(0x3F800000, 0x43C00000, 997)})
    values = [-v for v in reversed(values)] + values
    results = [bf16_float(arith.exp_bf16(fp32_bits(v))) for v in values]
    assert all(a <= b for a, b in zip(results, results[1:]))


def test_exp_special_inputs():
    assert arith.exp_bf16(0x7FC00000) == 0x7FC0
    assert arith.exp_bf16(0xFFA00000) == 0x7FC0
    assert arith.exp_bf16(0x7F800000) == 0x7F80
    assert arith.exp_bf16(0xFF800000) == 0x0000
    assert arith.exp_bf16(0x00000000) == 0x3F80
    assert arith.exp_bf16(0x80000000) == 0x3F80
    assert arith.exp_bf16(0x807FFFFF) == 0x3F80
    assert arith.exp_bf16(FP32_MAX) == 0x7F80
    assert arith.exp_bf16(FP32_MAX | 0x80000000) == 0x0000
    assert arith.exp_bf16(fp32_bits(-1.0)) == 0x3EBC
    assert arith.exp_bf16(fp32_bits(89.0)) == 0x7F80
    assert arith.exp_bf16(fp32_bits(-100.0)) == 0x0000


def test_exp_saturation():
    limit = fp32_bits(256.0)
    assert arith.exp_input(arith.unpack(limit, arith.FP32)) == (1 << 24) - 1
    y = ((1 << 24) - 1) * arith.LOG2E_Q16 >> 16
    assert y >> 16 == 369
    y = (1 - (1 << 24)) * arith.LOG2E_Q16 >> 16
    assert y >> 16 == -370


def exp_cases(rng):
    for field in range(256):
        count = 2000 if 96 <= field <= 135 else 64
        fractions = [0, 1, 0x7FFFFF, 0x400000] + [rng.getrandbits(23) for _ in range(count)]
        for sign in (0, 1):
            for fraction in fractions:
                yield sign << 31 | field << 23 | fraction


def test_exp_error_over_whole_range():
    rng = random.Random(7)
    largest = 0.0
    largest_unrounded = 0.0
    worst = None
    checked = 0
    for u_bits in exp_cases(rng):
        p_bits = arith.exp_bf16(u_bits)
        u = fp32_float(u_bits)
        if math.isnan(u):
            assert p_bits == 0x7FC0
            continue
        if u_bits & 0x7F800000 == 0:
            u = 0.0
        if u > 709:
            assert p_bits == 0x7F80
            continue
        reference = math.exp(u)
        if reference >= 2.0 ** 128:
            assert p_bits == 0x7F80
        elif reference < 2.0 ** -127:
            assert p_bits == 0x0000
        p_field = p_bits >> 7 & 0xFF
        if p_field == 0 or p_field == 0xFF:
            continue

        # Error of the BF16 result and of the fixed-point value before rounding
        error = abs(bf16_float(p_bits) - reference) / reference
        y = arith.exp_input(arith.unpack(u_bits, arith.FP32)) * arith.LOG2E_Q16 >> 16
        unrounded = math.ldexp(arith.exp_significand(y & 0xFFFF), (y >> 16) - 22)
        largest_unrounded = max(largest_unrounded, abs(unrounded - reference) / reference)
        checked += 1
        if error > largest:
            largest = error
            worst = hex(u_bits)
    print("exp: %d finite normal results, largest relative error %.6f (2^%.3f) at u = %s, "
          "before BF16 rounding %.2e" % (checked, largest, math.log2(largest), worst, largest_unrounded))
    assert checked > 50000
    assert largest_unrounded < 5.0e-4
    assert largest < 2.0 ** -8 + largest_unrounded
