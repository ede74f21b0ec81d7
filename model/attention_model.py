# ----------------------------------------------------------------------------
# attention_model.py  Bit-exact reference of the attention-score unit
# ----------------------------------------------------------------------------

from collections import deque, namedtuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

EXP_TABLE = [
    32768, 33125, 33486, 33850, 34219, 34591, 34968, 35349,
    35734, 36123, 36516, 36914, 37316, 37722, 38133, 38548,
    38968, 39392, 39821, 40255, 40693, 41136, 41584, 42037,
    42495, 42958, 43425, 43898, 44376, 44859, 45348, 45842,
    46341, 46846, 47356, 47871, 48393, 48920, 49452, 49991,
    50535, 51085, 51642, 52204, 52773, 53347, 53928, 54515,
    55109, 55709, 56316, 56929, 57549, 58176, 58809, 59449,
    60097, 60751, 61413, 62081, 62757, 63441, 64132, 64830,
    65536,
]

RECIPROCAL_TABLE = [
    65028, 64035, 63072, 62138, 61231, 60350, 59494, 58662,
    57852, 57065, 56299, 55554, 54828, 54120, 53431, 52759,
    52103, 51464, 50840, 50231, 49637, 49056, 48489, 47935,
    47393, 46864, 46346, 45839, 45344, 44859, 44384, 43919,
    43464, 43019, 42582, 42154, 41734, 41323, 40920, 40525,
    40137, 39756, 39383, 39017, 38657, 38304, 37958, 37617,
    37283, 36954, 36631, 36314, 36003, 35696, 35395, 35099,
    34808, 34521, 34239, 33962, 33689, 33421, 33157, 32897,
]

FLAG_INDEX_RANGE   = 0x1
FLAG_NAN           = 0x2
FLAG_SATURATED     = 0x4
FLAG_PATTERN_ERROR = 0x8

SCORE_FORCED  = 0x8000
ROW_LIMIT     = 256
ELEMENTS      = 64
TOKENS        = 256

SCALE_RESET   = 0x3E39
LENGTH_RESET  = 0x100

RESPONSE_OKAY   = 0
RESPONSE_SLVERR = 2

OutputBeat = namedtuple("OutputBeat", "last keep stats data")
Query = namedtuple("Query", "elements scale length keys")
Row = namedtuple("Row", "indices scores probabilities stats")


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Rounding helpers
# ----------------------------------------------------------------------------

def leading_one(value):
    return value.bit_length() - 1


# Shift right, nearest even
def round_shift(value, shift):
    if shift <= 0:
        return value << -shift
    kept = value >> shift
    dropped = value - (kept << shift)
    half = 1 << (shift - 1)
    if dropped > half or (dropped == half and kept & 1):
        kept += 1
    return kept


# ----------------------------------------------------------------------------
# Operands and dot product
# ----------------------------------------------------------------------------

def is_nan(code):
    return code & 0x7F == 0x7F


def decode_e4m3(code):
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        return code >> 7, mantissa, 1
    return code >> 7, 8 + mantissa, exponent


# Exact sum S and emax
def align_products(query, key):
    products = []
    for query_code, key_code in zip(query, key):
        query_sign, query_significand, query_exponent = decode_e4m3(query_code)
        key_sign, key_significand, key_exponent = decode_e4m3(key_code)
        products.append((query_sign ^ key_sign,
                         query_significand * key_significand,
                         query_exponent + key_exponent))

    emax = max(exponent for _, _, exponent in products)

    total = 0
    for negative, significand, exponent in products:
        shift = emax - exponent
        aligned = (significand << 16) >> shift if shift < 24 else 0
        total += -aligned if negative else aligned
    return total, emax


# FP32 word of S * 2^(emax - 36)
def round_fp32(total, emax):
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    lead = leading_one(magnitude)

    if lead <= 23:
        significand = magnitude << (23 - lead)
    else:
        significand = round_shift(magnitude, lead - 23)
        if significand == 1 << 24:
            significand = 1 << 23
            lead += 1

    return sign << 31 | (lead + emax + 91) << 23 | (significand & 0x7FFFFF)


# FP32 sum, None on a NaN element
def dot_product(query, key):
    if any(is_nan(code) for code in query) or any(is_nan(code) for code in key):
        return None
    total, emax = align_products(query, key)
    return round_fp32(total, emax)


# ----------------------------------------------------------------------------
# Scale and score
# ----------------------------------------------------------------------------

# Score and saturation flag
def scale_score(fp32, scale):
    sum_exponent = (fp32 >> 23) & 0xFF
    scale_exponent = (scale >> 7) & 0xFF
    if sum_exponent == 0 or scale_exponent == 0:
        return 0, False

    product = ((1 << 23) | (fp32 & 0x7FFFFF)) * ((1 << 7) | (scale & 0x7F))
    negative = ((fp32 >> 31) ^ (scale >> 15)) & 1
    magnitude = round_shift(product, 276 - sum_exponent - scale_exponent)

    if negative:
        if magnitude > 32768:
            return 0x8000, True
        return -magnitude & 0xFFFF, False
    if magnitude > 32767:
        return 0x7FFF, True
    return magnitude, False


# Integer part k, fraction d
def split_score(score):
    signed = score - 0x10000 if score & 0x8000 else score
    return signed >> 8, score & 0xFF


# ----------------------------------------------------------------------------
# Exponential, sum and reciprocal
# ----------------------------------------------------------------------------

# 2^(d/256) in Q1.15
def exp_fraction(fraction):
    index = fraction >> 2
    weight = fraction & 3
    low = EXP_TABLE[index]
    return low + (((EXP_TABLE[index + 1] - low) * weight) >> 2)


# Maximum m and sum Z
def row_statistics(scores):
    maximum = None
    total = 0
    for score in scores:
        integer, fraction = split_score(score)
        term = exp_fraction(fraction)
        if maximum is None:
            maximum, total = integer, term
        elif integer > maximum:
            total = (total >> (integer - maximum)) + term
            maximum = integer
        else:
            total += term >> (maximum - integer)
    if not 32768 <= total < 1 << 24:
        raise ModelError("row sum %d out of range" % total)
    return maximum, total


# Y1 and leading-one position L
def reciprocal(total):
    lead = leading_one(total)
    normalized = (total << (23 - lead)) >> 8
    seed = RECIPROCAL_TABLE[(normalized >> 9) & 0x3F]
    difference = ((1 << 32) - normalized * seed) >> 15
    return (seed * difference) >> 16, lead


# BF16 word of P2 * 2^(-16 - L)
def round_bf16(product, lead):
    if product == 0:
        return 0
    position = leading_one(product)

    if position < 7:
        significand = product << (7 - position)
    else:
        significand = round_shift(product, position - 7)
        if significand == 256:
            significand = 128
            position += 1

    return (position + 111 - lead) << 7 | (significand & 0x7F)


# Probabilities and statistics word
def normalize_row(scores):
    maximum, total = row_statistics(scores)
    factor, lead = reciprocal(total)

    probabilities = []
    for score in scores:
        integer, fraction = split_score(score)
        term = exp_fraction(fraction) >> (maximum - integer)
        probabilities.append(round_bf16(term * factor, lead))

    stats = (total << 16) | ((maximum * 256) & 0xFFFF)
    return probabilities, stats


def output_beats(probabilities, stats):
    beats = []
    for start in range(0, len(probabilities), 4):
        group = probabilities[start:start + 4]
        data = 0
        for slot, value in enumerate(group):
            data |= value << (16 * slot)
        last = start + 4 >= len(probabilities)
        beats.append(OutputBeat(int(last), (1 << len(group)) - 1, stats, data))
    return beats


# ----------------------------------------------------------------------------
# Beat words
# ----------------------------------------------------------------------------

def operand_word(elements, key=False, half=0, token=0, head=False):
    data = 0
    for position, code in enumerate(elements):
        data |= code << (8 * position)
    return int(head) << 266 | int(key) << 265 | half << 264 | token << 256 | data


# Unused slots taken from filler
def pattern_word(indices, row_end, filler=(), reserved=0):
    slots = list(indices) + list(filler)
    slots += [0] * (7 - len(slots))
    data = 0
    for slot, index in enumerate(slots[:7]):
        data |= index << (8 * slot)
    return reserved << 60 | int(row_end) << 59 | len(indices) << 56 | data


def output_word(beat):
    return beat.last << 108 | beat.keep << 104 | beat.stats << 64 | beat.data


# ----------------------------------------------------------------------------
# Transaction model
# ----------------------------------------------------------------------------

class AttentionScore:
    def __init__(self):
        self.keys = [None] * TOKENS
        self.scale = SCALE_RESET
        self.length = LENGTH_RESET
        self.active_scale = SCALE_RESET
        self.active_length = LENGTH_RESET
        self.status = 0
        self.beats = []
        self.rows = []
        self.reset_core()

    def reset_core(self):
        # Keys and registers survive
        self.queries = deque()
        self.pattern_rows = deque()
        self.query_first_half = None
        self.row_indices = []
        self.discarding = False

    def reset_registers(self):
        self.scale = SCALE_RESET
        self.length = LENGTH_RESET
        self.status = 0

    # Register interface

    def write_register(self, address, data, strobe=0xF):
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)

        if address == 0x00:
            self.scale = (self.scale & ~mask | data & mask) & 0xFFFF
        elif address == 0x04:
            self.length = (self.length & ~mask | data & mask) & 0x1FF
        elif address == 0x08:
            self.status &= ~(data & mask)
        else:
            return RESPONSE_SLVERR
        return RESPONSE_OKAY

    def read_register(self, address):
        values = {0x00: self.scale, 0x04: self.length, 0x08: self.status}
        if address in values:
            return values[address], RESPONSE_OKAY
        return 0, RESPONSE_SLVERR

    # Operand stream

    def operand(self, word):
        elements = [(word >> (8 * position)) & 0xFF for position in range(32)]
        token = (word >> 256) & 0xFF
        half = (word >> 264) & 1
        key = (word >> 265) & 1
        head = (word >> 266) & 1

        if key:
            if head:
                self.active_scale = self.scale
                self.active_length = self.length
            row = list(self.keys[token] or [None] * ELEMENTS)
            row[32 * half:32 * half + 32] = elements
            self.keys[token] = tuple(row)
            return

        if half == 0:
            if self.query_first_half is not None:
                raise ModelError("query half 0 twice")
            self.query_first_half = elements
            return
        if self.query_first_half is None:
            raise ModelError("query half 1 without half 0")

        # A later key beat waits until this row has been issued, so the row
        # is scored against the key store as it stands now.
        self.queries.append(Query(self.query_first_half + elements,
                                  self.active_scale, self.active_length,
                                  tuple(self.keys)))
        self.query_first_half = None
        self._score_ready_rows()

    # Pattern stream

    def pattern(self, word):
        count = (word >> 56) & 0x7
        row_end = (word >> 59) & 1
        if count == 0:
            self.status |= FLAG_PATTERN_ERROR
            return

        for slot in range(count):
            if self.discarding:
                self.status |= FLAG_PATTERN_ERROR
                continue
            self.row_indices.append((word >> (8 * slot)) & 0xFF)
            if len(self.row_indices) == ROW_LIMIT:
                self._end_row()
                self.discarding = True

        if row_end:
            if self.row_indices:
                self._end_row()
            self.discarding = False

    def _end_row(self):
        self.pattern_rows.append(self.row_indices)
        self.row_indices = []
        self._score_ready_rows()

    # Scoring

    def _score(self, query, index):
        # The range check comes first, so a NaN in the key of an out-of-range
        # index raises index_range alone.
        if index >= query.length:
            self.status |= FLAG_INDEX_RANGE
            return SCORE_FORCED

        key = query.keys[index]
        if key is None or None in key:
            raise ModelError("token %d read before it was written" % index)

        fp32 = dot_product(query.elements, key)
        if fp32 is None:
            self.status |= FLAG_NAN
            return SCORE_FORCED

        score, saturated = scale_score(fp32, query.scale)
        if saturated:
            self.status |= FLAG_SATURATED
        return score

    def _score_ready_rows(self):
        while self.queries and self.pattern_rows:
            query = self.queries.popleft()
            indices = self.pattern_rows.popleft()
            scores = [self._score(query, index) for index in indices]
            probabilities, stats = normalize_row(scores)
            self.rows.append(Row(indices, scores, probabilities, stats))
            self.beats.extend(output_beats(probabilities, stats))

    def pending(self):
        return len(self.queries), len(self.pattern_rows) + bool(self.row_indices)
