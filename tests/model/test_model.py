# ----------------------------------------------------------------------
# test_model.py    hand-worked checks of the reference model
# ----------------------------------------------------------------------

import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from gemv_model import (NAN, NEG_INF, POS_INF, ZERO, fp16_decode, fp16_product,
                        fp16_round, fp16_value, fp32_add, fp32_bits, fused_sum, groups,
                        index_beats, index_words, merge, product_value,
                        round_fp32, row_result, table_address, table_word)
import gen_cases

ONE       = 0x3C00
MINUS_ONE = 0xBC00
TWO_15    = 0x7800


def two_to(exponent):
    return Fraction(2) ** exponent


def single_group(levels, activations):
    """Row of one column group, level j used in column j."""
    table = list(levels) + [0x0000] * (16 - len(levels))
    return row_result(table, list(range(len(activations))), activations)


# ----------------------------------------------------------------------
# Operands and products
# ----------------------------------------------------------------------

@pytest.mark.parametrize("bits, expected", [
    (0x3C00, (0, 1024, 0)),
    (0xC000, (1, 1024, 1)),
    (0x7BFF, (0, 2047, 15)),
    (0x0400, (0, 1024, -14)),
    (0x03FF, (0, 1023, -14)),
    (0x0001, (0, 1, -14)),
    (0x8000, (1, 0, -14)),
    (0x7C00, POS_INF),
    (0xFC00, NEG_INF),
    (0x7C01, NAN),
    (0xFE00, NAN),
])
def test_fp16_decode(bits, expected):
    assert fp16_decode(bits) == expected


@pytest.mark.parametrize("bits, expected", [
    (0x7BFF, Fraction(65504)),
    (0xB400, Fraction(-1, 4)),
    (0x0400, two_to(-14)),
    (0x0001, two_to(-24)),
    (0x83FF, -1023 * two_to(-24)),
])
def test_fp16_value(bits, expected):
    assert fp16_value(bits) == expected


@pytest.mark.parametrize("a, b, expected", [
    (0x3E00, 0xC000, (1, 1536 * 1024, 1)),
    (0x7BFF, 0x7BFF, (0, 4190209, 30)),
    (0x0001, ONE,    (0, 1024, -14)),
    (0x0001, 0x0001, (0, 1, -28)),
    (0x03FF, 0x3800, (0, 1023 * 1024, -15)),
])
def test_product_is_exact(a, b, expected):
    assert fp16_product(a, b) == expected


def test_subnormal_product_values():
    assert product_value(fp16_product(0x0001, 0x0001)) == two_to(-48)
    assert product_value(fp16_product(0x8001, ONE)) == -two_to(-24)


@pytest.mark.parametrize("a, b, expected", [
    (0x7C00, 0x0000, NAN),
    (0x8000, 0xFC00, NAN),
    (0x7E00, 0x0000, NAN),
    (ONE,    0x7C01, NAN),
    (0x7C00, MINUS_ONE, NEG_INF),
    (0xFC00, 0xFC00, POS_INF),
    (0x0001, 0xFC00, NEG_INF),
])
def test_product_specials(a, b, expected):
    assert fp16_product(a, b) == expected


# ----------------------------------------------------------------------
# FP32 rounding, fused sum and accumulation
# ----------------------------------------------------------------------

def test_fp32_ties_to_even():
    assert fp32_bits(round_fp32(2 ** 24 + 1)) == 0x4B800000
    assert fp32_bits(round_fp32(2 ** 24 + 3)) == 0x4B800002
    assert fp32_bits(fp32_add(Fraction(2 ** 24 + 2), Fraction(1))) == 0x4B800002
    assert fp32_bits(fp32_add(Fraction(1), two_to(-24))) == 0x3F800000
    assert fp32_bits(fp32_add(Fraction(1), 3 * two_to(-24))) == 0x3F800002


def test_fused_sum_ties_to_even():
    # 2^12 x 2^12 plus 1.0 is 2^24 + 1, and plus 1.5 x 2.0 is 2^24 + 3
    low = fused_sum([fp16_product(0x6C00, 0x6C00), fp16_product(ONE, ONE),
                     fp16_product(0, ONE), fp16_product(0, ONE)])
    high = fused_sum([fp16_product(0x6C00, 0x6C00), fp16_product(0x3E00, 0x4000),
                      fp16_product(0, ONE), fp16_product(0, ONE)])
    assert fp32_bits(low) == 0x4B800000
    assert fp32_bits(high) == 0x4B800002


def test_fused_sum_cancellation_gives_positive_zero():
    products = [fp16_product(TWO_15, TWO_15), fp16_product(0xF800, TWO_15),
                fp16_product(0x2800, 0x2800), fp16_product(0x0000, ONE)]
    assert sum(product_value(p) for p in products) == two_to(-10)
    result = fused_sum(products)
    assert result == ZERO
    assert fp32_bits(result) == 0x00000000


def test_window_truncation_changes_fp32_result():
    # 1 - 1 + 1025^2 x 2^-31 with the small product 11 places down: the
    # window keeps 525312 of 525312.5, which gives 1026 x 2^-21
    products = [fp16_product(ONE, ONE), fp16_product(MINUS_ONE, ONE),
                fp16_product(0x2801, 0x2401), fp16_product(0x0000, ONE)]
    assert fp32_bits(fused_sum(products)) == 0x3A004000
    exact = sum(product_value(p) for p in products)
    assert fp32_bits(round_fp32(exact)) == 0x3A004008


def test_window_truncation_changes_fp16_result():
    # 1025 x 1537 = 1575425, halved by the window to 787712, a tie at FP16
    result = single_group([ONE, MINUS_ONE, 0x2801], [ONE, ONE, 0x2601, ONE])
    assert result == 0x1202
    exact = sum(product_value(fp16_product(a, b)) for a, b in
                [(ONE, ONE), (MINUS_ONE, ONE), (0x2801, 0x2601)])
    assert fp16_round(exact) == 0x1203


def test_negative_product_truncates_towards_zero():
    # The window keeps 787712 of the magnitude 787712.5, giving a tie
    products = [fp16_product(ONE, ONE), fp16_product(MINUS_ONE, ONE),
                fp16_product(0xA801, 0x2601), fp16_product(0x0000, ONE)]
    assert fp32_bits(fused_sum(products)) == 0xBA405000
    assert single_group([ONE, MINUS_ONE, 0xA801], [ONE, ONE, 0x2601, ONE]) == 0x9202


def test_fused_sum_is_rounded_before_accumulation():
    # -1 + (1 + 2^-24) is 0 once the sum is rounded, and 2^-24 if not
    group = fused_sum([fp16_product(ONE, ONE), fp16_product(0x0001, ONE),
                       fp16_product(0x0000, ONE), fp16_product(0x0000, ONE)])
    assert fp32_add(Fraction(-1), group) == ZERO
    levels = [MINUS_ONE, ONE, 0x0001] + [0x0000] * 13
    indices = [0, 3, 3, 3, 3, 3, 3, 3, 1, 2, 3, 3]
    assert row_result(levels, indices, [ONE] * 12) == 0x0000


def test_zero_products_do_not_set_the_window():
    # A zero product (E = 1) must not push 2^-48 (E = -28) out of the window
    result = fused_sum([fp16_product(0x0000, 0x7BFF), fp16_product(0x0001, 0x0001),
                        fp16_product(0x0000, ONE), fp16_product(0x0000, ONE)])
    assert fp32_bits(result) == 0x27800000


@pytest.mark.parametrize("products, expected", [
    ([POS_INF, NEG_INF, (0, 1024, 0), (0, 0, 0)], NAN),
    ([POS_INF, (1, 1024, 0), POS_INF, (0, 0, 0)], POS_INF),
    ([NEG_INF, (0, 1 << 21, 30), (0, 0, 0), (0, 0, 0)], NEG_INF),
    ([NAN, POS_INF, (0, 0, 0), (0, 0, 0)], NAN),
    ([(0, 0, 0), (1, 0, 30), (0, 0, -28), (0, 0, 0)], ZERO),
])
def test_fused_sum_specials(products, expected):
    assert fused_sum(products) == expected


@pytest.mark.parametrize("x, y, expected", [
    (POS_INF, NEG_INF, NAN),
    (NEG_INF, Fraction(5), NEG_INF),
    (ZERO, POS_INF, POS_INF),
    (NAN, POS_INF, NAN),
    (Fraction(-3), Fraction(3), ZERO),
])
def test_fp32_add_specials(x, y, expected):
    assert fp32_add(x, y) == expected


def test_two_partial_sums_alternate():
    # Groups 0 to 3 add 1, 2^-24, 2^-24 and -1. Interleaved sums give
    # 1 and -1 + 2^-24, so 2^-24. One accumulator would give 0, and the
    # exact sum 2^-23.
    levels = [ONE] + [0x0000] * 15
    activations = [ONE, 0, 0, 0, 0x0001, 0, 0, 0, 0x0001, 0, 0, 0, MINUS_ONE, 0, 0, 0]
    assert row_result(levels, [0] * 16, activations) == 0x0001


# ----------------------------------------------------------------------
# Merge and FP16 rounding
# ----------------------------------------------------------------------

@pytest.mark.parametrize("value, expected", [
    (Fraction(2049), 0x6800),
    (Fraction(2051), 0x6802),
    (Fraction(-2049), 0xE800),
    (1 + two_to(-11), 0x3C00),
    (1 + 3 * two_to(-11), 0x3C02),
])
def test_fp16_ties_to_even(value, expected):
    assert fp16_round(value) == expected


@pytest.mark.parametrize("value, expected", [
    (Fraction(65504), 0x7BFF),
    (Fraction(65488), 0x7BFE),
    (Fraction(131009, 2), 0x7BFF),
    (Fraction(65519), 0x7BFF),
    (Fraction(65520), 0x7BFF),
    (Fraction(-65520), 0xFBFF),
    (Fraction(2 ** 32), 0x7BFF),
    (Fraction(-(2 ** 40)), 0xFBFF),
])
def test_fp16_saturation(value, expected):
    assert fp16_round(value) == expected


@pytest.mark.parametrize("value, expected", [
    (two_to(-24), 0x0001),
    (3 * two_to(-26), 0x0001),
    (two_to(-25), 0x0000),
    (-two_to(-25), 0x8000),
    (-two_to(-26), 0x8000),
    (3 * two_to(-25), 0x0002),
    (Fraction(2045, 2) * two_to(-24), 0x03FE),
    (Fraction(2047, 2) * two_to(-24), 0x0400),
    (-1023 * two_to(-24), 0x83FF),
])
def test_fp16_subnormal_results(value, expected):
    assert fp16_round(value) == expected


def test_subnormal_row():
    # 0.5 x 0x03FF is 511.5 units of 2^-24, a tie that rounds to 512
    assert single_group([0x3800], [0x03FF, 0, 0, 0]) == 0x0200


def test_exact_zero_is_positive():
    assert merge(Fraction(5), Fraction(-5)) == 0x0000
    assert merge(Fraction(-5), Fraction(5)) == 0x0000
    assert merge(ZERO, ZERO) == 0x0000
    levels = [ONE, MINUS_ONE]
    activations = [ONE, 0, 0, 0, ONE, 0, 0, 0]
    assert row_result(levels + [0] * 14, [0, 0, 0, 0, 1, 0, 0, 0], activations) == 0x0000


@pytest.mark.parametrize("x, y, expected", [
    (NAN, Fraction(1), 0x7E00),
    (POS_INF, NEG_INF, 0x7E00),
    (NEG_INF, POS_INF, 0x7E00),
    (POS_INF, Fraction(-3), 0x7C00),
    (ZERO, NEG_INF, 0xFC00),
])
def test_merge_specials(x, y, expected):
    assert merge(x, y) == expected


def test_infinity_times_zero_row():
    assert single_group([0x7C00, ONE], [0x0000, ONE, 0, 0]) == 0x7E00


def test_infinities_in_both_partial_sums():
    levels = [0x7C00, 0xFC00] + [0] * 14
    activations = [ONE, 0, 0, 0, ONE, 0, 0, 0]
    assert row_result(levels, [0, 2, 2, 2, 1, 2, 2, 2], activations) == 0x7E00


# ----------------------------------------------------------------------
# Matrix layout
# ----------------------------------------------------------------------

def test_table_word():
    assert f"{table_word(list(range(16))):064x}" == \
        "000f000e000d000c000b000a0009000800070006000500040003000200010000"


def test_index_words():
    assert index_words(list(range(16)) * 2) == [0xFEDCBA9876543210] * 2


def test_table_address_wraps():
    assert table_address(0xC8, 55) == 0xFF
    assert table_address(0xC8, 56) == 0x00
    assert table_address(0xC8, 299) == 0xF3


def test_groups():
    assert groups(9, 8) == [(0, 8), (8, 1)]
    assert groups(15, 8) == [(0, 8), (8, 7)]
    assert groups(16, 8) == [(0, 8), (8, 8)]


def test_index_beat_order():
    # Three rows of eight words, word k of row r holding 16r + k
    words = [[16 * row + k for k in range(8)] for row in range(3)]
    beats = index_beats(words, 0, 3)
    assert [row for row, _ in beats] == [0, 1, 2, 0, 1, 2]
    assert f"{beats[3][1]:064x}" == \
        "0000000000000007000000000000000600000000000000050000000000000004"
    assert f"{beats[5][1]:064x}" == \
        "0000000000000027000000000000002600000000000000250000000000000024"


# ----------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------

def test_generated_cases_are_current(tmp_path):
    gen_cases.generate(tmp_path)
    cases = ROOT / "tests" / "cases"
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    stored = sorted(path.relative_to(cases) for path in cases.rglob("*.hex"))
    assert fresh == stored
    for name in fresh:
        assert (tmp_path / name).read_bytes() == (cases / name).read_bytes(), str(name)
