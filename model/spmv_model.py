import struct

# FP32 CONSTANTS
SIGN_BIT = 0x80000000
MAGNITUDE_MASK = 0x7FFFFFFF
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
QUIET_NAN = 0x7FC00000

FRACTION_BITS = 23
EXPONENT_BIAS = 127
EXPONENT_MAX = 255


# BIT PATTERNS
def to_bits(value):
    """Round a Python float to FP32 and return its pattern."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def from_bits(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def is_nan(bits):
    return (bits & MAGNITUDE_MASK) > POSITIVE_INFINITY


def is_infinite(bits):
    return (bits & MAGNITUDE_MASK) == POSITIVE_INFINITY


def is_finite(bits):
    return (bits & MAGNITUDE_MASK) < POSITIVE_INFINITY


def fp_abs(bits):
    return bits & MAGNITUDE_MASK


def fp_neg(bits):
    return (bits ^ SIGN_BIT) & 0xFFFFFFFF


# DECODE AND ROUND
def _decode(bits):
    """Return (sign, kind, significand, exponent), value = significand * 2**exponent.

    Subnormal inputs decode as zero of the same sign.
    """
    sign = (bits >> 31) & 1
    exponent = (bits >> FRACTION_BITS) & 0xFF
    fraction = bits & ((1 << FRACTION_BITS) - 1)
    if exponent == EXPONENT_MAX:
        return sign, ("nan" if fraction else "inf"), 0, 0
    if exponent == 0:
        return sign, "zero", 0, 0
    significand = (1 << FRACTION_BITS) | fraction
    return sign, "normal", significand, exponent - EXPONENT_BIAS - FRACTION_BITS


def _round(sign, significand, exponent):
    """Round sign * significand * 2**exponent (significand > 0) to FP32.

    Rounding is to nearest even with an unbounded exponent range. A rounded
    magnitude below 2**-126 becomes zero of the same sign.
    """
    shift = significand.bit_length() - (FRACTION_BITS + 1)
    if shift > 0:
        kept = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
            if kept >> (FRACTION_BITS + 1):
                kept >>= 1
                shift += 1
    else:
        kept = significand << -shift

    biased = exponent + shift + FRACTION_BITS + EXPONENT_BIAS
    if biased >= EXPONENT_MAX:
        return (sign << 31) | POSITIVE_INFINITY
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << FRACTION_BITS) | (kept & ((1 << FRACTION_BITS) - 1))


# ARITHMETIC
def fp_mul(a, b):
    sign_a, kind_a, significand_a, exponent_a = _decode(a)
    sign_b, kind_b, significand_b, exponent_b = _decode(b)
    sign = sign_a ^ sign_b

    if kind_a == "nan" or kind_b == "nan":
        return QUIET_NAN
    if kind_a == "inf" or kind_b == "inf":
        if kind_a == "zero" or kind_b == "zero":
            return QUIET_NAN
        return (sign << 31) | POSITIVE_INFINITY
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31

    return _round(sign, significand_a * significand_b, exponent_a + exponent_b)


def fp_add(a, b):
    sign_a, kind_a, significand_a, exponent_a = _decode(a)
    sign_b, kind_b, significand_b, exponent_b = _decode(b)

    if kind_a == "nan" or kind_b == "nan":
        return QUIET_NAN
    if kind_a == "inf" and kind_b == "inf":
        return (sign_a << 31) | POSITIVE_INFINITY if sign_a == sign_b else QUIET_NAN
    if kind_a == "inf":
        return (sign_a << 31) | POSITIVE_INFINITY
    if kind_b == "inf":
        return (sign_b << 31) | POSITIVE_INFINITY
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    if kind_a == "zero":
        return b & 0xFFFFFFFF
    if kind_b == "zero":
        return a & 0xFFFFFFFF

    # exact sum on a common exponent
    exponent = min(exponent_a, exponent_b)
    term_a = significand_a << (exponent_a - exponent)
    term_b = significand_b << (exponent_b - exponent)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return POSITIVE_ZERO
    return _round(1 if total < 0 else 0, abs(total), exponent)


def fp_sub(a, b):
    return fp_add(a, fp_neg(b))


def fp_le(a, b):
    """a <= b for non-NaN operands, with -0 equal to +0 and subnormals as zero."""
    def key(bits):
        if _decode(bits)[1] == "zero":
            return 0
        magnitude = bits & MAGNITUDE_MASK
        return -magnitude if bits & SIGN_BIT else magnitude

    return key(a) <= key(b)


def fp_sum_exact(values):
    """Exact sum of FP32 patterns, rounded once (for column sums of A)."""
    terms = []
    for bits in values:
        sign, kind, significand, exponent = _decode(bits)
        if kind in ("nan", "inf"):
            raise ValueError("fp_sum_exact takes finite values only")
        if kind == "normal":
            terms.append((-significand if sign else significand, exponent))
    if not terms:
        return POSITIVE_ZERO
    exponent = min(term_exponent for _, term_exponent in terms)
    total = sum(significand << (term_exponent - exponent) for significand, term_exponent in terms)
    if total == 0:
        return POSITIVE_ZERO
    return _round(1 if total < 0 else 0, abs(total), exponent)


# BLOCK SIZES
LANES = 8
ROWS_PER_LANE = 256
COLUMNS = 2048
WORDS_MAX = 1024
BEATS_X = COLUMNS // 4
BEATS_RESULT = LANES * ROWS_PER_LANE // 4


# MATRIX WORDS
def make_word(value, column, row_end):
    return (int(bool(row_end)) << 43) | ((column & 0x7FF) << 32) | (value & 0xFFFFFFFF)


def word_value(word):
    return word & 0xFFFFFFFF


def word_column(word):
    return (word >> 32) & 0x7FF


def word_row_end(word):
    return (word >> 43) & 1


# LANE
class LaneResult:
    def __init__(self):
        self.y = [POSITIVE_ZERO] * ROWS_PER_LANE
        self.rows_closed = 0
        self.rows_flag = 0
        self.sum_y = POSITIVE_ZERO
        self.cx = POSITIVE_ZERO


def lane_rows(words, x):
    """y of one lane, the number of closed rows and the ROWS flag."""
    result = LaneResult()
    partials = [POSITIVE_ZERO, POSITIVE_ZERO]
    index_in_row = 0
    row = 0
    for word in words:
        product = fp_mul(word_value(word), x[word_column(word)])
        if row >= ROWS_PER_LANE:
            result.rows_flag = 1
            continue

        parity = index_in_row & 1
        partials[parity] = fp_add(partials[parity], product)
        index_in_row += 1

        if word_row_end(word):
            result.y[row] = fp_add(partials[0], partials[1])
            partials = [POSITIVE_ZERO, POSITIVE_ZERO]
            index_in_row = 0
            row += 1
    result.rows_closed = row
    return result


def lane_sum_y(y, rows_closed):
    partials = [POSITIVE_ZERO, POSITIVE_ZERO]
    for row in range(rows_closed):
        partials[row & 1] = fp_add(partials[row & 1], y[row])
    return fp_add(partials[0], partials[1])


def lane_cx(lane, c, x):
    total = POSITIVE_ZERO
    for column in range(lane, COLUMNS, LANES):
        total = fp_add(total, fp_mul(c[column], x[column]))
    return total


def run_lane(lane, words, c, x):
    result = lane_rows(words, x)
    result.sum_y = lane_sum_y(result.y, result.rows_closed)
    result.cx = lane_cx(lane, c, x)
    return result


# CHECKSUM COMPARE
def check(sum_y, sum_cx, abs_tol, rel_tol):
    if not (is_finite(sum_y) and is_finite(sum_cx)):
        return 0
    difference = fp_sub(sum_y, sum_cx)
    tolerance = fp_add(abs_tol, fp_mul(rel_tol, fp_abs(sum_cx)))
    if not (is_finite(difference) and is_finite(tolerance)):
        return 0
    return int(fp_le(fp_abs(difference), tolerance))


# BLOCK
class BlockResult:
    def __init__(self, lanes, abs_tol, rel_tol):
        self.lanes = lanes
        self.y = [value for lane in lanes for value in lane.y]
        self.sum_y = POSITIVE_ZERO
        self.sum_cx = POSITIVE_ZERO
        for lane in lanes:
            self.sum_y = fp_add(self.sum_y, lane.sum_y)
        for lane in lanes:
            self.sum_cx = fp_add(self.sum_cx, lane.cx)
        self.passed = check(self.sum_y, self.sum_cx, abs_tol, rel_tol)
        self.rows_flag = int(any(lane.rows_flag for lane in lanes))


def run_block(lane_words, c, x, abs_tol=POSITIVE_ZERO, rel_tol=POSITIVE_ZERO):
    """lane_words holds the words of lanes 0 to 7; c and x hold 2,048 patterns each."""
    if len(lane_words) != LANES or len(c) != COLUMNS or len(x) != COLUMNS:
        raise ValueError("expected 8 lanes and 2,048 elements of c and x")
    for words in lane_words:
        if len(words) > WORDS_MAX:
            raise ValueError("a lane holds at most 1,024 words")
    lanes = [run_lane(lane, words, c, x) for lane, words in enumerate(lane_words)]
    return BlockResult(lanes, abs_tol, rel_tol)


# BEAT STREAMS
def load_a_beats(lane_words):
    beats = []
    for words in lane_words:
        for index in range(0, len(words), 2):
            lower = words[index]
            upper = words[index + 1] if index + 1 < len(words) else 0
            beats.append((upper << 64) | lower)
    return beats


def vector_beats(vector):
    return [sum(vector[4 * beat + element] << (32 * element) for element in range(4))
            for beat in range(len(vector) // 4)]


def result_beats(y):
    """Result beats from the 2,048 y words in global row order."""
    beats = []
    for beat in range(BEATS_RESULT):
        lane = beat % LANES
        first_row = ROWS_PER_LANE * lane + 4 * (beat // LANES)
        beats.append(sum(y[first_row + element] << (32 * element) for element in range(4)))
    return beats


# CHECK COUNTERS
# CHECKS exists from release 1.1.
CHECKS_MODULUS = 1 << 16


class CheckCounters:
    """CHECKS: DONE in bits 15:0 and FAILED in bits 31:16, each modulo 65,536.

    Only rst_n clears the counts. presetn and writes to CHECKS leave them.
    """

    def __init__(self):
        self.done = 0
        self.failed = 0

    def check_ended(self, passed):
        self.done = (self.done + 1) % CHECKS_MODULUS
        if not passed:
            self.failed = (self.failed + 1) % CHECKS_MODULUS

    def core_reset(self):
        self.done = 0
        self.failed = 0

    def word(self):
        return (self.failed << 16) | self.done


def checks_since(newer, older):
    """Checks and failed checks between two CHECKS reads, as the driver takes them."""
    done = ((newer & 0xFFFF) - (older & 0xFFFF)) % CHECKS_MODULUS
    failed = ((newer >> 16) - (older >> 16)) % CHECKS_MODULUS
    return done, failed
