#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py  Writes the testbench cases into tests/cases
# ----------------------------------------------------------------------------

import argparse
import bisect
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import attention_model as model

ROOT = Path(__file__).resolve().parent.parent
CASE_FOLDER = ROOT / "tests" / "cases"

FILE_DIGITS = {
    "meta.hex":     8,
    "heads.hex":    8,
    "operand.hex":  68,
    "pattern.hex":  16,
    "expected.hex": 28,
}

# ----------------------------------------------------------------------------
# Elements
# ----------------------------------------------------------------------------

def element_value(code):
    sign, significand, exponent = model.decode_e4m3(code)
    return (-1) ** sign * significand * 2.0 ** (exponent - 10)


POSITIVE_CODES = list(range(0x7F))
POSITIVE_VALUES = [element_value(code) for code in POSITIVE_CODES]


# Nearest code, saturating at 448
def encode(value):
    sign = 0x80 if value < 0 else 0
    magnitude = abs(value)
    place = bisect.bisect_left(POSITIVE_VALUES, magnitude)
    if place == len(POSITIVE_VALUES):
        return sign | POSITIVE_CODES[-1]
    if place > 0 and magnitude - POSITIVE_VALUES[place - 1] <= POSITIVE_VALUES[place] - magnitude:
        place -= 1
    return sign | POSITIVE_CODES[place]


def gaussian(generator, sigma):
    return [encode(generator.gauss(0, sigma)) for _ in range(model.ELEMENTS)]


def random_keys(generator, tokens, sigma):
    return {token: gaussian(generator, sigma) for token in range(tokens)}


def random_indices(generator, limit, count):
    return [generator.randrange(limit) for _ in range(count)]


def subnormals(generator):
    return [generator.randrange(2) << 7 | generator.randrange(8) for _ in range(model.ELEMENTS)]


def edge_elements(generator):
    vector = []
    for _ in range(model.ELEMENTS):
        pick = generator.randrange(6)
        if pick == 0:
            code = 0x00
        elif pick == 1:
            code = generator.randrange(1, 8)
        elif pick == 2:
            code = generator.choice([0x7E, 0x08, 0x38, 0x77])
        else:
            code = generator.randrange(0x7F)
        vector.append(generator.randrange(2) << 7 | code)
    return vector


# Zeros except the given entries
def crafted(entries):
    vector = [0x00] * model.ELEMENTS
    for position, code in entries.items():
        vector[position] = code
    return vector


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.heads = []
        self.operands = []
        self.patterns = []
        self.keys = {}
        self.scored = []

    def add_head(self, scale, length, keys, shuffle=False):
        self.heads.append((scale, length))
        order = sorted(keys)
        if shuffle:
            self.random.shuffle(order)

        first = True
        for token in order:
            self.keys[token] = keys[token]
            for half in (0, 1):
                elements = keys[token][32 * half:32 * half + 32]
                self.operands.append(model.operand_word(elements, True, half, token, first))
                first = False

    def add_row(self, query, indices, packing="full"):
        for half in (0, 1):
            self.operands.append(model.operand_word(query[32 * half:32 * half + 32], half=half))
        self.scored.append((query, list(indices), self.heads[-1], dict(self.keys)))

        counts = []
        remaining = len(indices)
        while remaining:
            count = min(remaining, 7 if packing == "full" else self.random.randint(1, 7))
            counts.append(count)
            remaining -= count

        start = 0
        for number, count in enumerate(counts):
            self.add_beat(indices[start:start + count], number == len(counts) - 1, packing)
            start += count

    def add_beat(self, indices, row_end, packing="full"):
        filler = ()
        reserved = 0
        if packing != "full":
            filler = [self.random.randrange(256) for _ in range(7)]
            reserved = self.random.randrange(16)
        self.patterns.append(model.pattern_word(indices, row_end, filler, reserved))

    def run(self):
        unit = model.AttentionScore()
        head = 0
        for word in self.operands:
            if (word >> 266) & 1:
                scale, length = self.heads[head]
                unit.write_register(0x00, scale)
                unit.write_register(0x04, length)
                head += 1
            unit.operand(word)
        for word in self.patterns:
            unit.pattern(word)
        if unit.pending() != (0, 0):
            raise model.ModelError("%s: unpaired queries or rows" % self.name)
        return unit

    def files(self, unit):
        words = {
            "meta.hex": [len(self.operands), len(self.patterns), len(unit.beats),
                         len(self.heads), unit.status],
            "heads.hex": [scale | length << 16 for scale, length in self.heads],
            "operand.hex": self.operands,
            "pattern.hex": self.patterns,
            "expected.hex": [model.output_word(beat) for beat in unit.beats],
        }
        texts = {}
        for name, values in words.items():
            digits = FILE_DIGITS[name]
            texts[name] = "".join("%0*x\n" % (digits, value) for value in values or [0])
        return texts


def all_scores(unit):
    scores = [score for row in unit.rows for score in row.scores]
    return [score - 0x10000 if score & 0x8000 else score for score in scores]


# ----------------------------------------------------------------------------
# Arithmetic events
# ----------------------------------------------------------------------------

def is_tie(value, shift):
    return shift > 0 and value & ((1 << shift) - 1) == 1 << (shift - 1)


# Rounding, window and saturation events
def arithmetic_events(query, key, scale):
    if any(model.is_nan(code) for code in query + key):
        return {"nan"}
    events = set()
    total, emax = model.align_products(query, key)

    for query_code, key_code in zip(query, key):
        _, query_significand, query_exponent = model.decode_e4m3(query_code)
        _, key_significand, key_exponent = model.decode_e4m3(key_code)
        product = query_significand * key_significand
        shift = emax - query_exponent - key_exponent
        if product == 0:
            continue
        if shift >= 24:
            events.add("window_far")
        elif shift > 16 and (product << 16) & ((1 << shift) - 1):
            events.add("window_partial")

    fp32 = model.round_fp32(total, emax)
    score, saturated = model.scale_score(fp32, scale)
    magnitude = abs(total)
    shift = magnitude.bit_length() - 24
    if is_tie(magnitude, shift):
        events.add("fp32_tie_up" if (magnitude >> shift) & 1 else "fp32_tie_even")
        sign = 0x80000000 if total < 0 else 0
        truncated = sign | model.round_fp32(magnitude >> shift << shift, emax)
        half_up = sign | model.round_fp32((magnitude >> shift) + 1 << shift, emax)
        neighbours = {model.scale_score(truncated, scale)[0], model.scale_score(half_up, scale)[0]}
        if neighbours != {score}:
            events.add("fp32_tie_visible")
    if shift > 0 and model.round_shift(magnitude, shift) == 1 << 24:
        events.add("fp32_carry")

    sum_exponent = (fp32 >> 23) & 0xFF
    scale_exponent = (scale >> 7) & 0xFF
    if sum_exponent and scale_exponent:
        product = ((1 << 23) | (fp32 & 0x7FFFFF)) * ((1 << 7) | (scale & 0x7F))
        if is_tie(product, 276 - sum_exponent - scale_exponent):
            events.add("score_tie")
        if score == 0 and (fp32 ^ scale << 16) >> 31:
            events.add("negative_zero")
    if saturated:
        events.add("saturated_high" if score == 0x7FFF else "saturated_low")
    return events


def case_events(case):
    events = set()
    for query, indices, (scale, length), keys in case.scored:
        for index in indices:
            if index < length:
                events |= arithmetic_events(query, keys[index], scale)
    return events


# Probabilities that round up on their sticky bits alone
def sticky_round_ups(scores):
    maximum, total = model.row_statistics(scores)
    factor, _ = model.reciprocal(total)
    count = 0
    for score in scores:
        integer, fraction = model.split_score(score)
        if maximum - integer >= 16:
            continue
        product = (model.exp_fraction(fraction) >> (maximum - integer)) * factor
        guard = model.leading_one(product) - 8
        if product >> guard & 3 == 1 and product & ((1 << guard) - 1):
            count += 1
    return factor, count


# Shortest prefix of at least eight indices whose reciprocal Y1 has the
# given low bits, with two probabilities that round up on sticky bits
def reciprocal_prefix(query, keys, scale, indices, mask, low_bits):
    scores = []
    for index in indices:
        scores.append(model.scale_score(model.dot_product(query, keys[index]), scale)[0])
        if len(scores) < 8:
            continue
        factor, round_ups = sticky_round_ups(scores)
        if factor & mask == low_bits and round_ups >= 2:
            return indices[:len(scores)]
    return None


# Low bits of Y1: exactly six zero bits, and ten or more
RECIPROCAL_ENDINGS = ((0x7F, 0x40), (0x3FF, 0x000))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# One head, random rows
def plain_case(name, seed, tokens, rows, sigma=1.2, scale=0x3E39):
    case = Case(name, seed)
    generator = case.random
    case.add_head(scale, tokens, random_keys(generator, tokens, sigma))
    for size in rows:
        case.add_row(gaussian(generator, sigma), random_indices(generator, tokens, size))
    return case


def full_load():
    return plain_case("full_load", 101, 256, [64, 65] * 32, sigma=3.5)


def lengths():
    rows = [16, 64, 65, 128, 256, 1, 256, 2, 256, 127, 1, 2, 3, 1, 2, 3, 7, 8, 14, 33, 100, 5]
    return plain_case("lengths", 102, 200, rows)


def backpressure():
    return plain_case("backpressure", 103, 128, [128, 64, 128, 128, 64, 128])


def reset_pre():
    return plain_case("reset_pre", 104, 64, [40] * 20)


def reset_post():
    return plain_case("reset_post", 105, 64, [30] * 8)


def registers():
    return plain_case("registers", 106, 32, [20] * 4)


# Alternating rows of 256 and 128, each exactly half the row before or longer
def half_alternate():
    return plain_case("half_alternate", 110, 256, [256, 128] * 16)


# Random lengths under the half rule, with exact halves at chosen rows that
# are never adjacent. A row before an exact half is drawn even and at least 64.
def half_rule_lengths(generator, rows, halves, shortest=32, longest=256):
    positions = set()
    while len(positions) < halves:
        position = generator.randrange(1, rows)
        if not {position - 1, position, position + 1} & positions:
            positions.add(position)

    lengths = []
    for row in range(rows):
        previous = lengths[-1] if lengths else shortest
        if row in positions:
            lengths.append(previous // 2)
            continue
        low = max(shortest, (previous + 1) // 2)
        if row + 1 in positions:
            lengths.append(2 * generator.randint((max(low, 64) + 1) // 2, longest // 2))
        else:
            lengths.append(generator.randint(low, longest))
    return lengths


def half_random():
    case = Case("half_random", 111)
    generator = case.random
    case.add_head(0x3E39, 256, random_keys(generator, 256, 1.2))
    for size in half_rule_lengths(generator, 50, 15):
        case.add_row(gaussian(generator, 1.2), random_indices(generator, 256, size))
    return case


ROW_CYCLE_LENGTHS = (1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 16, 28)


def row_cycles():
    rows = [size for size in ROW_CYCLE_LENGTHS for _ in range(24)]
    return plain_case("row_cycles", 112, 256, rows)


# Rows of 251 and 224 for a stall in the first pass, then random rows of 1
# to 256 for the later stalls
def stall_latency():
    case = Case("stall_latency", 113)
    generator = case.random
    case.add_head(0x3E39, 256, random_keys(generator, 256, 1.2))
    sizes = [251, 224] + [generator.randint(1, 256) for _ in range(36)] + [1, 256, 1, 7, 8, 256]
    for size in sizes:
        case.add_row(gaussian(generator, 1.2), random_indices(generator, 256, size))
    return case


def reset_row():
    return plain_case("reset_row", 114, 256, [3])


# Five groups of a row of 128, three rows of one index and a row of 256. The
# row of 256 writes the buffer of the row of 128.
def buffer_release():
    return plain_case("buffer_release", 115, 256, [128, 1, 1, 1, 256] * 5)


def value_edges():
    case = Case("value_edges", 107)
    generator = case.random

    # Zero scale
    keys = {token: edge_elements(generator) for token in range(40)}
    case.add_head(0x0000, 40, keys, shuffle=True)
    for size in (1, 9, 40):
        case.add_row(edge_elements(generator), generator.sample(range(40), size), "random")

    # Large negative scale, small dot products visible, large ones saturate
    pair = (5, 40)
    keys = {}
    for token in range(96):
        if token < 8:
            keys[token] = [generator.choice([0x00, 0x80]) for _ in range(model.ELEMENTS)]
        elif token < 32:
            keys[token] = subnormals(generator)
        elif token < 56:
            exponent = (6, 8, 10, 11, 12, 13, 14, 15)[token % 8]
            big = exponent << 3 | generator.randrange(7) | generator.randrange(2) << 7
            keys[token] = subnormals(generator)
            keys[token][pair[0]] = big
            keys[token][pair[1]] = big ^ 0x80
        else:
            keys[token] = edge_elements(generator)
    case.add_head(0xC440, 96, keys)

    case.add_row(subnormals(generator),
                 generator.sample(range(32), 32) + generator.sample(range(56, 96), 10), "random")
    for exponent, extra in ((6, range(8, 16)), (9, range(0, 1)), (12, ()), (15, range(56, 59))):
        query = subnormals(generator)
        query[pair[0]] = query[pair[1]] = exponent << 3 | generator.randrange(7)
        indices = list(range(32, 56)) + list(extra)
        generator.shuffle(indices)
        case.add_row(query, indices, "random")
    case.add_row(edge_elements(generator), generator.sample(range(96), 96), "random")
    case.add_row(subnormals(generator), [9, 3, 60], "random")
    case.add_row(edge_elements(generator), [70], "random")

    # Small scale, FP32 and score ties near the top of the range
    tie_query = crafted({0: 0x78, 1: 0x78, 2: 0x78, 3: 0x78, 4: 0x78, 5: 0x78,
                         6: 0x58, 7: 0x58, 8: 0x20, 9: 0x20})

    def tie_key(significands, extra):
        entries = {}
        for position, significand in enumerate(significands):
            entries[position] = 0x78 | significand - 8
        entries.update(extra)
        return crafted(entries)

    tie_keys = [
        tie_key([8, 8, 8, 8], {6: 0x58, 8: 0x20}),
        tie_key([8, 8, 8, 8], {6: 0x58, 7: 0x60, 8: 0xA0}),
        tie_key([10, 10, 11, 11, 11, 11], {8: 0xA0}),
        tie_key([14, 14, 14, 14, 8, 8], {8: 0x20, 9: 0x20}),
        tie_key([8, 8], {6: 0x58}),
        tie_key([8, 8], {6: 0x58, 7: 0x60}),
        crafted({0: 0x78, 1: 0xF8, 6: 0xD8}),
        crafted({0: 0x78, 1: 0xF8, 6: 0xD8, 7: 0xE0}),
    ]
    tie_keys += [[code ^ 0x80 for code in key] for key in tie_keys]

    keys = {0: [0x7E] * 64, 1: [0xFE] * 64, 2: [0x7E, 0xFE] * 32}
    for offset, key in enumerate(tie_keys):
        keys[10 + offset] = key
    for token in range(200):
        if token not in keys:
            keys[token] = edge_elements(generator) if token % 3 else gaussian(generator, 60)
    case.add_head(0x3700, 200, keys, shuffle=True)

    tie_tokens = list(range(10, 10 + len(tie_keys)))
    case.add_row(tie_query, tie_tokens + [0, 1, 2] + generator.sample(range(30, 200), 5), "random")
    case.add_row([0x7E] * 64, [0, 1, 2] + generator.sample(range(30, 200), 34), "random")
    case.add_row([0xFE] * 64, [1], "random")
    case.add_row(edge_elements(generator), random_indices(generator, 200, 130), "random")
    case.add_row(gaussian(generator, 60), generator.sample(range(200), 64), "random")

    # Scale 1.0, lane edges and a reciprocal with six trailing zeros
    cancel_query = crafted({0: 0x70, 1: 0x70, 54: 0x78, 55: 0x78})
    cancel_key = crafted({0: 0x70, 1: 0xF0, 54: 0xE0, 55: 0x60})
    for position in range(10, 18):
        cancel_query[position] = cancel_key[position] = 0x31
    negative_query = crafted({position: 0x38 for position in range(24)})
    negative_key = crafted({position: 0xB8 for position in range(24)})
    assert model.align_products(cancel_query, cancel_key) == (648, 28)
    assert model.align_products(negative_query, negative_key) == (-3 << 25, 14)

    keys = random_keys(generator, 64, 1.0)
    keys[0] = cancel_key
    keys[1] = negative_key
    case.add_head(0x3F80, 64, keys, shuffle=True)

    # Each token is issued twice in a row, so both lanes score it. In token 0
    # the products of exponent 28 and 27 cancel, and the eight of exponent 12
    # stay exact only with a maximum of 28, although element 55 carries the
    # larger lower digit. Token 1 gives S = -(2^26 + 2^25).
    case.add_row(cancel_query, [0, 0, 1, 1], "random")
    case.add_row(negative_query, [1, 1, 0, 0], "random")

    # With ten or more zero bits in Y1 the trailing zeros of the inverse
    # alone come within a few bits of the sticky positions.
    for mask, low_bits in RECIPROCAL_ENDINGS:
        prefix = None
        while prefix is None:
            query = gaussian(generator, 1.0)
            prefix = reciprocal_prefix(query, keys, 0x3F80, random_indices(generator, 64, 48), mask, low_bits)
        case.add_row(query, prefix, "random")
    return case


def errors():
    case = Case("errors", 108)
    generator = case.random

    # Length 160 with every token loaded, NaN keys below the length
    keys = random_keys(generator, 256, 1.5)
    keys[37][5] = 0x7F
    keys[99][50] = 0xFF
    case.add_head(0x3E39, 160, keys)

    indices = random_indices(generator, 160, 16) + [160, 255, 159, 200]
    generator.shuffle(indices)
    case.add_row(gaussian(generator, 1.5), indices)

    nan_query = gaussian(generator, 1.5)
    nan_query[40] = 0xFF
    case.add_row(nan_query, random_indices(generator, 160, 12))
    case.add_row(gaussian(generator, 1.5), [37, 5, 99, 37] + random_indices(generator, 160, 5))

    # Count 0 inside a row, its row end ignored, and between two rows
    case.add_row(gaussian(generator, 1.5), [], "none")
    case.add_beat(random_indices(generator, 160, 5), False)
    case.patterns.append(model.pattern_word([], True, [1, 2, 3, 4, 5, 6, 7]))
    case.add_beat(random_indices(generator, 160, 6), True)
    case.patterns.append(model.pattern_word([], False, [9] * 7, 0xF))

    # Rows beyond 256, one cut inside a beat and one at a beat boundary
    case.add_row(gaussian(generator, 1.5), random_indices(generator, 160, 300))
    case.add_row(gaussian(generator, 1.5), [], "none")
    for _ in range(36):
        case.add_beat(random_indices(generator, 160, 7), False)
    case.add_beat(random_indices(generator, 160, 4), False)
    case.add_beat(random_indices(generator, 160, 2), True)
    case.add_row(gaussian(generator, 1.5), random_indices(generator, 160, 10))

    # Length 0 makes every index out of range
    case.add_head(0x3F80, 0, random_keys(generator, 4, 1.5))
    case.add_row(gaussian(generator, 1.5), [0, 1, 2, 3, 200])

    # Length above 256 makes none out of range
    case.add_head(0x3D00, 300, random_keys(generator, 256, 1.5))
    case.add_row(gaussian(generator, 1.5), [255, 0, 200] + generator.sample(range(256), 37))
    return case


def heads():
    case = Case("heads", 109)
    generator = case.random

    case.add_head(0x3E39, 256, random_keys(generator, 256, 2), shuffle=True)
    for size in (12, 70, 5):
        case.add_row(gaussian(generator, 2), random_indices(generator, 256, size), "random")

    case.add_head(0x3F80, 100, random_keys(generator, 100, 0.7), shuffle=True)
    case.add_row(gaussian(generator, 0.7), [99] + random_indices(generator, 100, 32), "random")
    case.add_row(gaussian(generator, 0.7), [98, 99], "random")
    case.add_row(gaussian(generator, 0.7), generator.sample(range(100), 99), "random")

    case.add_head(0xBD80, 17, random_keys(generator, 17, 4), shuffle=True)
    case.add_row(gaussian(generator, 4), generator.sample(range(17), 17), "random")
    case.add_row(gaussian(generator, 4), random_indices(generator, 17, 40), "random")
    case.add_row(gaussian(generator, 4), [16], "random")

    # Scores of exactly +32767 and -32768 without saturation
    keys = {}
    for token in range(64):
        keys[token] = gaussian(generator, 0.3)
        keys[token][0] = keys[token][1] = 0x00
    keys[7] = crafted({0: 0x38, 1: 0x38, 2: 0x98})
    keys[8] = crafted({0: 0xB8, 1: 0xB8})
    case.add_head(0x4080, 64, keys, shuffle=True)
    boundary_query = crafted({0: 0x58, 1: 0x58, 2: 0x08})
    case.add_row(boundary_query, [7, 8, 7] + generator.sample(range(9, 64), 6), "random")
    case.add_row(gaussian(generator, 0.3), generator.sample(range(64), 64), "random")
    case.add_row(gaussian(generator, 0.3), random_indices(generator, 64, 30), "random")
    return case


# ----------------------------------------------------------------------------
# Content checks
# ----------------------------------------------------------------------------

def check_full_load(case, unit):
    scores = all_scores(unit)
    inside = sum(1 for score in scores if abs(score) <= 40 * 256)
    assert unit.status == 0
    assert inside >= 0.9 * len(scores)
    assert max(abs(score) for score in scores) >= 40 * 256
    return "%.1f%% of scores within +-40" % (100.0 * inside / len(scores))


def check_value_edges(case, unit):
    events = case_events(case)
    wanted = {"window_far", "window_partial", "fp32_tie_even", "fp32_tie_up",
              "fp32_tie_visible", "fp32_carry", "score_tie", "negative_zero",
              "saturated_high", "saturated_low"}
    assert wanted <= events, wanted - events
    codes = {(word >> (8 * position)) & 0xFF for word in case.operands for position in range(32)}
    assert {0x00, 0x80, 0x01, 0x87, 0x7E, 0xFE} <= codes
    assert unit.status == model.FLAG_SATURATED
    reciprocals = [sticky_round_ups(row.scores) for row in unit.rows]
    for mask, low_bits in RECIPROCAL_ENDINGS:
        assert any(factor & mask == low_bits and count >= 2 for factor, count in reciprocals)
    return "events: " + " ".join(sorted(events))


def check_errors(case, unit):
    assert unit.status == model.FLAG_INDEX_RANGE | model.FLAG_NAN | model.FLAG_PATTERN_ERROR
    assert [len(row.indices) for row in unit.rows][3:6] == [11, 256, 256]
    return "rows " + " ".join(str(len(row.indices)) for row in unit.rows)


def check_heads(case, unit):
    assert unit.status == 0
    scores = [score for row in unit.rows for score in row.scores]
    assert 0x7FFF in scores and 0x8000 in scores
    return ""


def check_half_random(case, unit):
    lengths = [len(indices) for _, indices, _, _ in case.scored]
    halves = sum(1 for before, after in zip(lengths, lengths[1:]) if 2 * after == before)
    assert unit.status == 0
    assert all(32 <= size <= 256 for size in lengths)
    assert all(2 * after >= before for before, after in zip(lengths, lengths[1:]))
    assert halves == 15
    return "%d of %d rows exactly half the row before" % (halves, len(lengths))


def check_clean(case, unit):
    assert unit.status == 0
    return ""


CASES = [
    (full_load,      check_full_load),
    (lengths,        check_clean),
    (backpressure,   check_clean),
    (value_edges,    check_value_edges),
    (errors,         check_errors),
    (heads,          check_heads),
    (reset_pre,      check_clean),
    (reset_post,     check_clean),
    (registers,      check_clean),
    (half_alternate, check_clean),
    (half_random,    check_half_random),
    (row_cycles,     check_clean),
    (stall_latency,  check_clean),
    (reset_row,      check_clean),
    (buffer_release, check_clean),
]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write or compare the cases in tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare the files on disk with a fresh generation, write nothing")
    arguments = parser.parse_args()

    differences = 0
    total_bytes = 0
    for build, check in CASES:
        case = build()
        unit = case.run()
        note = check(case, unit)
        folder = CASE_FOLDER / case.name
        texts = case.files(unit)
        total_bytes += sum(len(text) for text in texts.values())

        for name, text in texts.items():
            path = folder / name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    print("differs: %s" % path.relative_to(ROOT))
                    differences += 1
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

        print("%-14s %4d operand %4d pattern %4d output %d heads status %x %s" % (
            case.name, len(case.operands), len(case.patterns), len(unit.beats),
            len(case.heads), unit.status, note))

    print("total %d bytes" % total_bytes)
    if differences:
        print("%d files differ from model/make_cases.py" % differences)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
