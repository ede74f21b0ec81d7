#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Self-check of the reference model
# ----------------------------------------------------------------------------

import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import attention_model as model

# ----------------------------------------------------------------------------
# Independent references
# ----------------------------------------------------------------------------

# Bias-7 definition
def e4m3_value(code):
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        return sign * Fraction(mantissa, 8) * Fraction(1, 64)
    return sign * (1 + Fraction(mantissa, 8)) * Fraction(2) ** (exponent - 7)


def fp32_value(word):
    return Fraction(struct.unpack(">f", struct.pack(">I", word))[0])


def bf16_value(word):
    return fp32_value(word << 16)


def fp32_of_float(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


# Nearest integer, ties to even
def round_even(value):
    floor = math.floor(value)
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        floor += 1
    return floor


# Nearest even at the given width
def round_significand(value, bits):
    exponent = math.floor(math.log2(value))
    while Fraction(2) ** exponent > value:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    step = Fraction(2) ** (exponent - bits + 1)
    return round_even(value / step) * step


def random_code(generator):
    code = generator.randrange(256)
    while model.is_nan(code):
        code = generator.randrange(256)
    return code


def random_vector(generator):
    style = generator.randrange(4)
    vector = []
    for _ in range(model.ELEMENTS):
        if style == 0:
            vector.append(random_code(generator))
        elif style == 1:
            vector.append(generator.randrange(8) | generator.randrange(2) << 7)
        elif style == 2:
            vector.append(generator.choice([0x00, 0x80, 0x01, 0x7E, 0xFE, 0x38, 0xB8]))
        else:
            exponent = generator.randrange(4, 12)
            vector.append(generator.randrange(2) << 7 | exponent << 3 | generator.randrange(8))
    return vector


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_e4m3_decode():
    for code in range(256):
        if code in (0x7F, 0xFF):
            assert model.is_nan(code)
            continue
        assert not model.is_nan(code)
        sign, significand, exponent = model.decode_e4m3(code)
        value = (-1) ** sign * significand * Fraction(2) ** (exponent - 10)
        assert value == e4m3_value(code), hex(code)

        field = (code >> 3) & 0xF
        mantissa = code & 0x7
        magnitude = mantissa / 8 * 2.0 ** -6 if field == 0 else (1 + mantissa / 8) * 2.0 ** (field - 7)
        assert float(value) == (-magnitude if code & 0x80 else magnitude), hex(code)
    assert e4m3_value(0x7E) == 448
    assert max(abs(e4m3_value(code)) for code in range(256) if not model.is_nan(code)) == 448


def check_exp_table():
    table = model.EXP_TABLE
    assert len(table) == 65 and table[64] == 65536
    for index in range(64):
        assert table[index] == math.floor(2 ** 15 * 2 ** (index / 64) + 0.5), index
    for fraction in range(256):
        value = model.exp_fraction(fraction)
        assert 32768 <= value <= 65447
        assert abs(value / 2 ** 15 - 2 ** (fraction / 256)) <= 2 ** -14, fraction


def check_reciprocal():
    for index, seed in enumerate(model.RECIPROCAL_TABLE):
        assert seed == math.floor(2 ** 23 / (129 + 2 * index) + 0.5), index
    for total in list(range(32768, 1 << 24, 4099)) + [32768, (1 << 24) - 1]:
        factor, lead = model.reciprocal(total)
        assert factor < 1 << 17
        error = factor * total / 2 ** (16 + lead) - 1
        assert -2 ** -13 <= error <= 2 ** -15, total


def check_dot_products():
    generator = random.Random(7)
    for _ in range(3000):
        query = random_vector(generator)
        key = random_vector(generator)
        total, emax = model.align_products(query, key)
        unit = Fraction(2) ** (emax - 36)
        exact = sum(e4m3_value(a) * e4m3_value(b) for a, b in zip(query, key))

        # Truncation loses less than one unit a product
        assert abs(total) < 1 << 30
        assert abs(total * unit - exact) < model.ELEMENTS * unit

        # FP32 against the host rounding of the exact sum
        word = model.round_fp32(total, emax)
        assert word == fp32_of_float(float(total * unit))
        if total:
            assert abs(fp32_value(word) - total * unit) <= abs(total * unit) * Fraction(1, 2 ** 24)
            assert 93 <= (word >> 23) & 0xFF <= 151


def check_fp32_ties():
    emax = 30
    cases = [
        ((1 << 24) + 1, 1 << 23),
        ((1 << 24) + 3, (1 << 23) + 2),
        ((1 << 25) + 2, 1 << 23),
        ((1 << 25) + 6, (1 << 23) + 2),
        ((1 << 25) - 1, 1 << 23),
    ]
    for total, significand in cases:
        for sign in (1, -1):
            word = model.round_fp32(sign * total, emax)
            assert (word & 0x7FFFFF) | 1 << 23 == significand, hex(total)
            assert word == fp32_of_float(float(sign * total * Fraction(2) ** (emax - 36)))
    carried = model.round_fp32((1 << 25) - 1, emax)
    assert carried >> 23 == (model.round_fp32(1 << 24, emax) >> 23) + 1


def check_scores():
    generator = random.Random(11)
    samples = [(0x3F800000, 0x3F80), (0xBF800000, 0x4300), (0x42000000, 0x4080),
               (0x41FFFFF0, 0x4080), (0x3F000000, 0x3B80), (0x3F400000, 0x3B80),
               (0x4B000001, 0x7F85), (0x00000000, 0x7F80), (0x3F800000, 0x0040)]
    for _ in range(4000):
        fp32 = generator.randrange(1 << 31) | generator.randrange(2) << 31
        fp32 = fp32 & ~(0xFF << 23) | generator.randrange(93, 152) << 23
        samples.append((fp32, generator.randrange(1 << 16)))

    for fp32, scale in samples:
        score, saturated = model.scale_score(fp32, scale)
        if (fp32 >> 23) & 0xFF == 0 or (scale >> 7) & 0xFF == 0:
            assert (score, saturated) == (0, False)
            continue
        scale_value = (-1) ** (scale >> 15) * (128 + (scale & 0x7F))
        scale_value *= Fraction(2) ** (((scale >> 7) & 0xFF) - 134)
        exact = round_even(fp32_value(fp32) * scale_value * 256)
        clamped = max(-32768, min(32767, exact))
        assert score == clamped & 0xFFFF, (hex(fp32), hex(scale))
        assert saturated == (exact != clamped)


def check_bf16_ties():
    lead = 20
    cases = [
        (0b100000011, 0x82),
        (0b100000001, 0x80),
        (0b111111111, 0x80),
        (0b1000000110, 0x82),
        (0b1000000010, 0x80),
        (0b1000000011, 0x81),
        (0b101, 0xA0),
    ]
    for product, fraction_and_carry in cases:
        word = model.round_bf16(product, lead)
        exact = product * Fraction(2) ** (-16 - lead)
        assert bf16_value(word) == round_significand(exact, 8), bin(product)
        assert (word & 0x7F) | 0x80 == fraction_and_carry, bin(product)


def check_probability_rows():
    generator = random.Random(3)
    for length in (1, 2, 7, 64, 200, 256):
        scores = [generator.randrange(-8 * 256, 8 * 256) & 0xFFFF for _ in range(length)]
        probabilities, stats = model.normalize_row(scores)
        values = [bf16_value(word) for word in probabilities]
        assert abs(sum(values) - 1) < Fraction(1, 100), length

        signed = [score - 0x10000 if score & 0x8000 else score for score in scores]
        maximum = (max(signed) >> 8) * 256
        assert stats & 0xFFFF == maximum & 0xFFFF
        weights = [2 ** ((score - maximum) / 256) for score in signed]
        for value, weight in zip(values, weights):
            if weight > 2 ** -4:
                assert abs(float(value) - weight / sum(weights)) <= 2 ** -6 * weight / sum(weights)


def check_transactions():
    unit = model.AttentionScore()
    unit.write_register(0x00, 0x3F80)
    unit.write_register(0x04, 5)
    key = [0x38] * model.ELEMENTS
    for token in range(8):
        for half in (0, 1):
            unit.operand(model.operand_word(key[:32], True, half, token, token == 0 and half == 0))
    unit.write_register(0x04, 200)

    for _ in range(3):
        for half in (0, 1):
            unit.operand(model.operand_word([0x38] * 32, half=half))

    # Count 0 with its row end, then the cap at 256
    unit.pattern(model.pattern_word([0, 1, 2], False))
    unit.pattern(model.pattern_word([], True, filler=[7] * 7))
    unit.pattern(model.pattern_word([3, 4, 5], True))
    for _ in range(42):
        unit.pattern(model.pattern_word([1] * 7, False))
    unit.pattern(model.pattern_word([1] * 6, True))
    unit.pattern(model.pattern_word([6], True))

    lengths = [len(row.indices) for row in unit.rows]
    assert lengths == [6, 256, 1]
    assert unit.rows[0].scores == [0x4000] * 5 + [model.SCORE_FORCED]
    assert unit.rows[2].scores == [model.SCORE_FORCED]
    assert unit.status == model.FLAG_PATTERN_ERROR | model.FLAG_INDEX_RANGE
    assert [beat.keep for beat in unit.beats[:2]] == [0xF, 0x3]
    assert [beat.last for beat in unit.beats[:2]] == [0, 1]
    assert unit.beats[1].data >> 32 == 0
    assert len(unit.beats) == 2 + 64 + 1


CHECKS = [
    check_e4m3_decode,
    check_exp_table,
    check_reciprocal,
    check_dot_products,
    check_fp32_ties,
    check_scores,
    check_bf16_ties,
    check_probability_rows,
    check_transactions,
]


def main():
    # The switch corrupts one table entry, and the run must then fail.
    if "--inject-error" in sys.argv[1:]:
        model.EXP_TABLE[20] += 40
        print("injected error: EXP_TABLE[20] = %d" % model.EXP_TABLE[20])

    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check()
            passed += 1
            print("PASS %s" % check.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (check.__name__, error))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
