# ============================================================================
# abt_arith.py
# Bit-exact arithmetic of the score pipeline
# ============================================================================

import sys
from collections import namedtuple
from functools import lru_cache
from decimal import Decimal, localcontext, ROUND_HALF_EVEN

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
FP32_SIGN = 0x80000000
BF16_NAN = 0x7FC0
BF16_INF = 0x7F80

E5M2_OFFSET = 17
E4M3_OFFSET = 10
ALIGN_FRACTION = 19
HALFDOT_OFFSET = 46

LOG2E_Q16 = 94548
EXP_INPUT_LIMIT = (1 << 24) - 1
EXP_TABLE_SIZE = 16

# ----------------------------------------------------------------------------
# Floating-point formats
# ----------------------------------------------------------------------------

Format = namedtuple("Format", "name width fraction")

FP32 = Format("fp32", 32, 23)
BF16 = Format("bf16", 16, 7)

EXPONENT_BIAS = 127
EXPONENT_MAX = 255

Unpacked = namedtuple("Unpacked", "kind sign significand exponent")


def unpack(bits, fmt):
    sign = (bits >> (fmt.width - 1)) & 1
    field = (bits >> fmt.fraction) & EXPONENT_MAX
    fraction = bits & ((1 << fmt.fraction) - 1)
    if field == EXPONENT_MAX:
        kind = "nan" if fraction else "inf"
        return Unpacked(kind, sign, 0, 0)

    # Subnormal operands are read as zero of their sign
    if field == 0:
        return Unpacked("zero", sign, 0, 0)

    significand = (1 << fmt.fraction) | fraction
    exponent = field - EXPONENT_BIAS - fmt.fraction
    return Unpacked("finite", sign, significand, exponent)


def nan_bits(fmt):
    return FP32_NAN if fmt is FP32 else BF16_NAN


def inf_bits(fmt, sign):
    return (sign << (fmt.width - 1)) | (EXPONENT_MAX << fmt.fraction)


def zero_bits(fmt, sign):
    return sign << (fmt.width - 1)


def pack(fmt, sign, significand, exponent):
    """Round (-1)^sign * significand * 2^exponent to fmt, nearest even."""
    if significand == 0:
        return zero_bits(fmt, sign)

    # Round to the format's precision with an unbounded exponent
    precision = fmt.fraction + 1
    excess = significand.bit_length() - precision
    if excess > 0:
        kept = significand >> excess
        remainder = significand - (kept << excess)
        half = 1 << (excess - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept >> precision:
            kept >>= 1
            excess += 1
        significand = kept
        exponent += excess
    else:
        significand <<= -excess
        exponent += excess

    # Overflow to infinity, flush below the normal range
    leading = exponent + fmt.fraction
    if leading >= EXPONENT_MAX - EXPONENT_BIAS:
        return inf_bits(fmt, sign)
    if leading < 1 - EXPONENT_BIAS:
        return zero_bits(fmt, sign)

    field = leading + EXPONENT_BIAS
    fraction = significand - (1 << fmt.fraction)
    return (sign << (fmt.width - 1)) | (field << fmt.fraction) | fraction


# ----------------------------------------------------------------------------
# FP8 inputs
# ----------------------------------------------------------------------------

Fp8 = namedtuple("Fp8", "kind sign significand exponent")


def decode_e5m2(byte):
    sign = (byte >> 7) & 1
    field = (byte >> 2) & 31
    mantissa = byte & 3
    if field == 31:
        kind = "nan" if mantissa else "inf"
        return Fp8(kind, sign, 0, 0)
    significand = (4 if field else 0) + mantissa
    return Fp8("finite", sign, significand, max(field, 1))


def decode_e4m3(byte):
    sign = (byte >> 7) & 1
    field = (byte >> 3) & 15
    mantissa = byte & 7
    if field == 15 and mantissa == 7:
        return Fp8("nan", sign, 0, 0)
    significand = (8 if field else 0) + mantissa
    return Fp8("finite", sign, significand, max(field, 1))


# ----------------------------------------------------------------------------
# Half-dot
# ----------------------------------------------------------------------------

@lru_cache(maxsize=None)
def lane_product(do_byte, v_byte):
    a = decode_e5m2(do_byte)
    b = decode_e4m3(v_byte)
    sign = a.sign ^ b.sign
    if a.kind == "nan" or b.kind == "nan":
        return Fp8("nan", sign, 0, 0)
    if a.kind == "inf":
        if b.significand == 0:
            return Fp8("nan", sign, 0, 0)
        return Fp8("inf", sign, 0, 0)
    return Fp8("finite", sign, a.significand * b.significand, a.exponent + b.exponent)


def halfdot(do_bytes, v_bytes):
    assert len(do_bytes) == len(v_bytes) == 32
    lanes = [lane_product(a, b) for a, b in zip(do_bytes, v_bytes)]

    # Special lanes
    if any(lane.kind == "nan" for lane in lanes):
        return FP32_NAN
    infinite_signs = {lane.sign for lane in lanes if lane.kind == "inf"}
    if len(infinite_signs) == 2:
        return FP32_NAN
    if infinite_signs:
        return inf_bits(FP32, infinite_signs.pop())

    # Align to the largest exponent and truncate toward minus infinity
    products = [lane for lane in lanes if lane.significand]
    if not products:
        return 0
    emax = max(lane.exponent for lane in products)
    total = 0
    for lane in products:
        term = -lane.significand if lane.sign else lane.significand
        total += (term << ALIGN_FRACTION) >> (emax - lane.exponent)

    # An exact zero sum is +0
    return pack(FP32, int(total < 0), abs(total), emax - HALFDOT_OFFSET)


# ----------------------------------------------------------------------------
# FP32 addition
# ----------------------------------------------------------------------------

def fp32_add(a_bits, b_bits):
    a = unpack(a_bits, FP32)
    b = unpack(b_bits, FP32)

    # Specials
    if a.kind == "nan" or b.kind == "nan":
        return FP32_NAN
    if a.kind == "inf" and b.kind == "inf":
        return inf_bits(FP32, a.sign) if a.sign == b.sign else FP32_NAN
    if a.kind == "inf":
        return inf_bits(FP32, a.sign)
    if b.kind == "inf":
        return inf_bits(FP32, b.sign)

    # Zeros
    if a.kind == "zero" and b.kind == "zero":
        return zero_bits(FP32, a.sign & b.sign)
    if a.kind == "zero":
        return b_bits
    if b.kind == "zero":
        return a_bits

    # Exact sum, then one rounding
    exponent = min(a.exponent, b.exponent)
    total = 0
    for operand in (a, b):
        term = operand.significand << (operand.exponent - exponent)
        total += -term if operand.sign else term
    return pack(FP32, int(total < 0), abs(total), exponent)


def fp32_sub(a_bits, b_bits):
    return fp32_add(a_bits, b_bits ^ FP32_SIGN)


# ----------------------------------------------------------------------------
# Products
# ----------------------------------------------------------------------------

def multiply(a, b, out_fmt):
    sign = a.sign ^ b.sign
    if a.kind == "nan" or b.kind == "nan":
        return nan_bits(out_fmt)
    if "inf" in (a.kind, b.kind):
        if "zero" in (a.kind, b.kind):
            return nan_bits(out_fmt)
        return inf_bits(out_fmt, sign)
    if "zero" in (a.kind, b.kind):
        return zero_bits(out_fmt, sign)
    return pack(out_fmt, sign, a.significand * b.significand, a.exponent + b.exponent)


def t_signed(t_code):
    """Accept a t code as a byte (0 to 255) or as a signed value."""
    assert -128 <= t_code <= 255
    return t_code - 256 if t_code >= 128 else t_code


def scale_t(c_bits, t_code):
    k = t_signed(t_code)
    c = unpack(c_bits, FP32)
    kind = "finite" if k else "zero"
    t = Unpacked(kind, int(k < 0), abs(k), -7)
    return multiply(c, t, FP32)


def one_minus_t2(t_code):
    k = t_signed(t_code)
    return pack(BF16, 0, 16384 - k * k, -14)


def mul_bf16_fp32(p_bf16, x_fp32):
    return multiply(unpack(p_bf16, BF16), unpack(x_fp32, FP32), BF16)


def mul_bf16_bf16(a, w):
    return multiply(unpack(a, BF16), unpack(w, BF16), BF16)


# ----------------------------------------------------------------------------
# Exponential
# ----------------------------------------------------------------------------

def exp2_table():
    """Coefficients (A0, A1, A2) of the 16 exp2 segments."""
    table = []
    with localcontext() as context:
        context.prec = 50
        scale = Decimal(1 << 22)
        for i in range(EXP_TABLE_SIZE):
            g0 = Decimal(2) ** (Decimal(i) / 16)
            gh = Decimal(2) ** ((Decimal(i) + Decimal("0.5")) / 16)
            g1 = Decimal(2) ** (Decimal(i + 1) / 16)
            b2 = 2 * (g1 - 2 * gh + g0)
            b1 = g1 - g0 - b2
            row = tuple(int((value * scale).to_integral_value(ROUND_HALF_EVEN))
                        for value in (g0, b1, b2))
            table.append(row)
    return table


EXP2_TABLE = exp2_table()


def exp_input(u):
    """Fixed-point input U = trunc(u * 2^16), saturated."""
    if u.kind == "zero":
        return 0
    shift = u.exponent + 16
    if shift >= 0:
        magnitude = min(u.significand << min(shift, 48), EXP_INPUT_LIMIT)
    else:
        magnitude = u.significand >> -shift
    return -magnitude if u.sign else magnitude


def exp_significand(f):
    """Table and quadratic, m / 2^22 = 2^(f / 2^16)."""
    index = f >> 12
    offset = f & 4095
    a0, a1, a2 = EXP2_TABLE[index]
    square = (offset * offset) >> 12
    return a0 + ((a1 * offset) >> 12) + ((a2 * square) >> 12)


def exp_bf16(u_bits):
    u = unpack(u_bits, FP32)
    if u.kind == "nan":
        return BF16_NAN
    if u.kind == "inf":
        return 0 if u.sign else BF16_INF

    fixed = exp_input(u)
    y = (fixed * LOG2E_Q16) >> 16
    n = y >> 16
    f = y & 0xFFFF
    return pack(BF16, 0, exp_significand(f), n - 22)


# ----------------------------------------------------------------------------
# Score
# ----------------------------------------------------------------------------

def score_steps(do_row, v_row, t_code, c, L, D):
    """Every intermediate of one score, keyed by the step's name."""
    steps = {}
    steps["h0"] = halfdot(do_row[:32], v_row[:32])
    steps["h1"] = halfdot(do_row[32:64], v_row[32:64])
    steps["dP"] = fp32_add(steps["h0"], steps["h1"])
    steps["x"] = fp32_sub(steps["dP"], D)
    steps["ct"] = scale_t(c, t_code)
    steps["u"] = fp32_sub(steps["ct"], L)
    steps["P"] = exp_bf16(steps["u"])
    steps["w"] = one_minus_t2(t_code)
    steps["a"] = mul_bf16_fp32(steps["P"], steps["x"])
    steps["dS"] = mul_bf16_bf16(steps["a"], steps["w"])
    return steps


def score(do_row, v_row, t_code, c, L, D):
    steps = score_steps(do_row, v_row, t_code, c, L, D)
    return steps["dS"], steps["P"]


# ----------------------------------------------------------------------------
# Coefficient table document
# ----------------------------------------------------------------------------

def exp2_table_rst():
    rule = "===== ========== ========== =========="
    lines = [
        ".. " + "=" * 76,
        ".. exp2_table.rst",
        ".. Exp2 coefficients, printed by the reference model",
        ".. " + "=" * 76,
        "",
        "The following table gives the exp2 coefficients in decimal.",
        "",
        rule,
        "i     A0[i]      A1[i]      A2[i]",
        rule,
    ]
    for i, row in enumerate(EXP2_TABLE):
        cells = [str(i).ljust(5)] + [str(value).ljust(10) for value in row]
        lines.append(" ".join(cells))
    lines.append(rule)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.stdout.write(exp2_table_rst())
