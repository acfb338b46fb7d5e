# ----------------------------------------------------------------------
# gemv_model.py    bit-exact reference model of the GEMV slice
# ----------------------------------------------------------------------

from fractions import Fraction

NAN     = "nan"
POS_INF = "+inf"
NEG_INF = "-inf"
ZERO    = Fraction(0)

FP16_NAN     = 0x7E00
FP16_POS_INF = 0x7C00
FP16_NEG_INF = 0xFC00
FP16_MAX     = 65504

TABLE_ENTRIES = 256


# ----------------------------------------------------------------------
# Rounding and packing
# ----------------------------------------------------------------------

def floor_log2(magnitude):
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if magnitude < Fraction(2) ** exponent:
        exponent -= 1
    return exponent


def round_nearest_even(value, precision, min_exponent):
    if value == 0:
        return ZERO
    exponent = max(floor_log2(abs(value)), min_exponent)
    quantum = Fraction(2) ** (exponent - precision + 1)
    # round() of a Fraction breaks ties to the even integer
    return round(value / quantum) * quantum


def round_fp32(value):
    return round_nearest_even(Fraction(value), 24, -126)


def pack(negative, magnitude, exponent_bits, fraction_bits):
    bias = 2 ** (exponent_bits - 1) - 1
    field = 0
    fraction = 0
    if magnitude:
        exponent = max(floor_log2(magnitude), 1 - bias)
        significand = magnitude / Fraction(2) ** (exponent - fraction_bits)
        if significand.denominator != 1 or exponent + bias >= 2 ** exponent_bits - 1:
            raise ValueError(f"{magnitude} is not a finite value of the format")
        if significand >= 2 ** fraction_bits:
            field = exponent + bias
        fraction = int(significand) % 2 ** fraction_bits
    return int(negative) << (exponent_bits + fraction_bits) | field << fraction_bits | fraction


def fp32_bits(value):
    if value == POS_INF:
        return 0x7F800000
    if value == NEG_INF:
        return 0xFF800000
    if value == NAN:
        return 0x7FC00000
    return pack(value < 0, abs(value), 8, 23)


# ----------------------------------------------------------------------
# FP16 operands and products
# ----------------------------------------------------------------------

def fp16_decode(bits):
    sign = bits >> 15 & 1
    field = bits >> 10 & 0x1F
    fraction = bits & 0x3FF
    if field == 31:
        if fraction:
            return NAN
        return NEG_INF if sign else POS_INF
    significand = fraction + (1024 if field else 0)
    return sign, significand, max(field, 1) - 15


def fp16_value(bits):
    sign, significand, exponent = fp16_decode(bits)
    return (-1) ** sign * significand * Fraction(2) ** (exponent - 10)


def fp16_product(a, b):
    x = fp16_decode(a)
    y = fp16_decode(b)
    if NAN in (x, y):
        return NAN
    sign = (a ^ b) >> 15 & 1
    if x in (POS_INF, NEG_INF) or y in (POS_INF, NEG_INF):
        other = y if x in (POS_INF, NEG_INF) else x
        if other not in (POS_INF, NEG_INF) and other[1] == 0:
            return NAN
        return NEG_INF if sign else POS_INF
    return sign, x[1] * y[1], x[2] + y[2]


def product_value(product):
    sign, magnitude, exponent = product
    return (-1) ** sign * magnitude * Fraction(2) ** (exponent - 20)


# ----------------------------------------------------------------------
# Fused four-input sum
# ----------------------------------------------------------------------

def fused_sum(products):
    if NAN in products or (POS_INF in products and NEG_INF in products):
        return NAN
    for product in products:
        if product in (POS_INF, NEG_INF):
            return product

    live = [product for product in products if product[1] != 0]
    if not live:
        return ZERO

    # Magnitudes are truncated, not the signed values, so a negative
    # product loses its low bits towards zero.
    top = max(exponent for _, _, exponent in live)
    total = 0
    for sign, magnitude, exponent in live:
        shift = top - exponent
        aligned = (magnitude << 10) >> shift if shift < 32 else 0
        total += -aligned if sign else aligned

    if total == 0:
        return ZERO
    return round_fp32(total * Fraction(2) ** (top - 30))


# ----------------------------------------------------------------------
# Accumulation, merge and FP16 rounding
# ----------------------------------------------------------------------

def fp32_add(x, y):
    if NAN in (x, y) or {x, y} == {POS_INF, NEG_INF}:
        return NAN
    for value in (x, y):
        if value in (POS_INF, NEG_INF):
            return value
    return round_fp32(x + y)


def fp16_round(value):
    if value == 0:
        return 0x0000
    magnitude = round_nearest_even(abs(value), 11, -14)
    magnitude = min(magnitude, Fraction(FP16_MAX))
    return pack(value < 0, magnitude, 5, 10)


def merge(x, y):
    if NAN in (x, y) or {x, y} == {POS_INF, NEG_INF}:
        return FP16_NAN
    if POS_INF in (x, y):
        return FP16_POS_INF
    if NEG_INF in (x, y):
        return FP16_NEG_INF
    return fp16_round(x + y)


def row_result(levels16, indices, activations):
    partial = [ZERO, ZERO]
    for group in range(len(activations) // 4):
        columns = range(4 * group, 4 * group + 4)
        products = [fp16_product(levels16[indices[column]], activations[column]) for column in columns]
        partial[group % 2] = fp32_add(partial[group % 2], fused_sum(products))
    return merge(*partial)


# ----------------------------------------------------------------------
# Matrix layout
# ----------------------------------------------------------------------

def matrix_results(tables, indices, vector):
    return [row_result(levels16, row, vector) for levels16, row in zip(tables, indices)]


def table_word(levels16):
    return sum(level << 16 * j for j, level in enumerate(levels16))


def index_words(indices):
    return [sum(indices[16 * k + j] << 4 * j for j in range(16)) for k in range(len(indices) // 16)]


def table_address(row_base, row):
    return (row_base + row) % TABLE_ENTRIES


def groups(rows, lanes):
    return [(first, min(lanes, rows - first)) for first in range(0, rows, lanes)]


def index_beats(words, first, lane_count):
    """Index beats of one group in stream order, as (row, 256-bit beat)."""
    beats = []
    for n in range(lane_count * len(words[first]) // 4):
        row = first + n % lane_count
        b = n // lane_count
        beats.append((row, sum(words[row][4 * b + q] << 64 * q for q in range(4))))
    return beats
