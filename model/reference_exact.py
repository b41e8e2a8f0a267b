# ============================================================================
# reference_exact.py
# Exact rational reference for the arithmetic tests
# ============================================================================

import math
from fractions import Fraction

FORMATS = {"fp32": (32, 23), "bf16": (16, 7)}

# ----------------------------------------------------------------------------
# Decoding
# ----------------------------------------------------------------------------

def float_value(bits, name):
    """Value of a bit pattern, with subnormals read as signed zero."""
    width, fraction = FORMATS[name]
    negative = bits >> (width - 1) & 1
    field = bits >> fraction & 0xFF
    mantissa = bits & ((1 << fraction) - 1)
    if field == 0xFF:
        if mantissa:
            return "nan"
        return "-inf" if negative else "+inf"
    if field == 0:
        return ("-0", Fraction(0)) if negative else ("+0", Fraction(0))
    magnitude = Fraction((1 << fraction) + mantissa, 1 << fraction) * Fraction(2) ** (field - 127)
    return ("num", -magnitude if negative else magnitude)


def e5m2_value(byte):
    negative = byte >> 7
    field = byte >> 2 & 31
    mantissa = byte & 3
    if field == 31:
        return "nan" if mantissa else ("-inf" if negative else "+inf")
    if field == 0:
        magnitude = Fraction(mantissa, 4) * Fraction(2) ** -14
    else:
        magnitude = (1 + Fraction(mantissa, 4)) * Fraction(2) ** (field - 15)
    return -magnitude if negative else magnitude


def e4m3_value(byte):
    negative = byte >> 7
    field = byte >> 3 & 15
    mantissa = byte & 7
    if field == 15 and mantissa == 7:
        return "nan"
    if field == 0:
        magnitude = Fraction(mantissa, 8) * Fraction(2) ** -6
    else:
        magnitude = (1 + Fraction(mantissa, 8)) * Fraction(2) ** (field - 7)
    return -magnitude if negative else magnitude


# ----------------------------------------------------------------------------
# Rounding
# ----------------------------------------------------------------------------

def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    return exponent


def encode(value, name, zero_negative=False):
    """Round an exact value to nearest even, then apply overflow and flush."""
    width, fraction = FORMATS[name]
    sign_bit = 1 << (width - 1)
    if value == 0:
        return sign_bit if zero_negative else 0
    negative = value < 0
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    unit = Fraction(2) ** (exponent - fraction)
    rounded = round(magnitude / unit) * unit
    sign = sign_bit if negative else 0
    if rounded >= Fraction(2) ** 128:
        return sign | (0xFF << fraction)
    if rounded < Fraction(2) ** -126:
        return sign
    exponent = floor_log2(rounded)
    mantissa = rounded / Fraction(2) ** exponent - 1
    mantissa_bits = int(mantissa * (1 << fraction))
    return sign | ((exponent + 127) << fraction) | mantissa_bits


def nan(name):
    return 0x7FC00000 if name == "fp32" else 0x7FC0


def infinity(name, negative):
    width, fraction = FORMATS[name]
    return (int(negative) << (width - 1)) | (0xFF << fraction)


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

def add(a_bits, b_bits):
    a = float_value(a_bits, "fp32")
    b = float_value(b_bits, "fp32")
    if a == "nan" or b == "nan":
        return nan("fp32")
    infinities = {x for x in (a, b) if x in ("+inf", "-inf")}
    if len(infinities) == 2:
        return nan("fp32")
    if infinities:
        return infinity("fp32", infinities.pop() == "-inf")
    total = a[1] + b[1]
    both_negative_zero = a[0] == "-0" and b[0] == "-0"
    return encode(total, "fp32", zero_negative=both_negative_zero)


def subtract(a_bits, b_bits):
    return add(a_bits, b_bits ^ 0x80000000)


def product(a_bits, a_name, b_bits, b_name, out_name):
    a = float_value(a_bits, a_name)
    b = float_value(b_bits, b_name)
    if a == "nan" or b == "nan":
        return nan(out_name)
    a_negative = bool(a_bits >> (FORMATS[a_name][0] - 1) & 1)
    b_negative = bool(b_bits >> (FORMATS[b_name][0] - 1) & 1)
    negative = a_negative != b_negative
    a_infinite = a in ("+inf", "-inf")
    b_infinite = b in ("+inf", "-inf")
    if a_infinite or b_infinite:
        other = b if a_infinite else a
        if other not in ("+inf", "-inf") and other[1] == 0:
            return nan(out_name)
        return infinity(out_name, negative)
    return encode(a[1] * b[1], out_name, zero_negative=negative)


def halfdot(do_bytes, v_bytes):
    products = []
    infinite_signs = set()
    for a_byte, b_byte in zip(do_bytes, v_bytes):
        a = e5m2_value(a_byte)
        b = e4m3_value(b_byte)
        negative = (a_byte >> 7) != (b_byte >> 7)
        if a == "nan" or b == "nan":
            return nan("fp32")
        if a in ("+inf", "-inf"):
            if b == 0:
                return nan("fp32")
            infinite_signs.add(negative)
            continue
        products.append((a * b, lane_exponent(a_byte, b_byte)))
    if infinite_signs:
        if len(infinite_signs) == 2:
            return nan("fp32")
        return infinity("fp32", infinite_signs.pop())

    # Truncate each lane on the grid 2^(emax - 46) of the largest lane exponent
    nonzero = [(value, exponent) for value, exponent in products if value != 0]
    if not nonzero:
        return 0
    emax = max(exponent for _, exponent in nonzero)
    scale = Fraction(2) ** (emax - 46)
    total = sum(math.floor(value / scale) for value, _ in nonzero) * scale
    return encode(total, "fp32")


def lane_exponent(do_byte, v_byte):
    return max(do_byte >> 2 & 31, 1) + max(v_byte >> 3 & 15, 1)
