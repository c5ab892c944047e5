import argparse
import pathlib
import random
import re
import sys

import crossbar_model
import spmv_model as model
from spmv_model import make_word, to_bits

ROOT = pathlib.Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "spmv_pkg.sv"


def gather_depth():
    match = re.search(r"GATHER_DEPTH\s*=\s*(\d+)", PACKAGE.read_text())
    return int(match.group(1))


# RANDOM CONTENT
def random_value(generator, scale=1.0):
    return to_bits(generator.uniform(-scale, scale))


def random_vector(generator):
    return [random_value(generator) for _ in range(model.COLUMNS)]


def random_column(generator, bank=None):
    if bank is None:
        return generator.randrange(model.COLUMNS)
    return 8 * generator.randrange(model.COLUMNS // 8) + bank


def row_lengths(generator, words, rows):
    """Split words into exactly rows rows of at least one word each."""
    cuts = sorted(generator.sample(range(1, words), rows - 1))
    edges = [0] + cuts + [words]
    return [edges[index + 1] - edges[index] for index in range(rows)]


def rows_of(generator, lengths, banks=None):
    words = []
    for length in lengths:
        for index in range(length):
            bank = None if banks is None else banks(len(words))
            words.append(make_word(random_value(generator), random_column(generator, bank),
                                   index == length - 1))
    return words


def column_sums(lane_words):
    """c from the words that reach y: closed rows below the 256th row end."""
    columns = [[] for _ in range(model.COLUMNS)]
    for words in lane_words:
        closed = []
        pending = []
        for word in words:
            if len(closed) >= model.ROWS_PER_LANE:
                break
            pending.append(word)
            if model.word_row_end(word):
                closed.append(pending)
                pending = []
        for row in closed:
            for word in row:
                columns[model.word_column(word)].append(model.word_value(word))
    return [model.fp_sum_exact(values) for values in columns]


# CASES
class Case:
    def __init__(self, name, lane_words, c, x, abs_tol, rel_tol):
        self.name = name
        self.lane_words = lane_words
        self.c = c
        self.x = x
        self.abs_tol = abs_tol
        self.rel_tol = rel_tol
        self.outstanding = 0
        self.round_trip = 0
        self.meant_to_pass = True
        self.block = model.run_block(lane_words, c, x, abs_tol, rel_tol)
        self.light_contention = False
        self.x2 = None
        self.block2 = None
        self.second_meant_to_pass = True

    def second_vector(self, x2):
        """A second LOAD_X on the same A and c."""
        self.x2 = x2
        self.block2 = model.run_block(self.lane_words, self.c, x2, self.abs_tol, self.rel_tol)

    def margin(self, block=None):
        """|D| / T of a finite check, to keep passing cases well inside the tolerance."""
        block = block or self.block
        difference = model.fp_abs(model.fp_sub(block.sum_y, block.sum_cx))
        tolerance = model.fp_add(self.abs_tol, model.fp_mul(self.rel_tol, model.fp_abs(block.sum_cx)))
        return model.from_bits(difference) / model.from_bits(tolerance)


ABS_TOL = to_bits(2.0 ** -8)
REL_TOL = to_bits(2.0 ** -12)


def random_block(seed, words_per_lane, rows_per_lane, banks=None):
    generator = random.Random(seed)
    x = random_vector(generator)
    lane_words = []
    for lane in range(model.LANES):
        lengths = row_lengths(generator, words_per_lane, rows_per_lane)
        lane_banks = None if banks is None else (lambda k, lane=lane: banks(lane, k))
        lane_words.append(rows_of(generator, lengths, lane_banks))
    return lane_words, x


def case_workload():
    lane_words, x = random_block(101, 1024, 256)
    return Case("workload", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)


def case_roundtrip():
    lane_words, x = random_block(102, 128, 40, banks=lambda lane, k: (lane + k) % 8)
    case = Case("roundtrip", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)
    case.round_trip = crossbar_model.largest_latency(gather_path(lane_words))
    case.light_contention = True
    return case


def case_onebank():
    lane_words, x = random_block(103, 256, 64, banks=lambda lane, k: 5)
    case = Case("onebank", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)
    case.outstanding = crossbar_model.largest_outstanding(gather_path(lane_words))
    return case


def case_rows():
    generator = random.Random(104)
    x = random_vector(generator)
    empty = make_word(0, 0, 1)

    def trailing(count):
        return [make_word(random_value(generator), random_column(generator), 0) for _ in range(count)]

    lane_words = [
        rows_of(generator, [1, 2, 3] * 5) + [empty, empty] + trailing(1),          # 33 words
        rows_of(generator, [200]) + [empty] + rows_of(generator, [1]),             # 202 words
        [],
        rows_of(generator, [1]),
        rows_of(generator, [1, 2]),                                                # 3 words
        rows_of(generator, [2, 1]) + trailing(1),                                  # 4 words
        [],
        [empty, empty] + rows_of(generator, [3]) + [empty] + rows_of(generator, [1, 2])
        + [make_word(random_value(generator), 0, 1), make_word(random_value(generator), 2047, 1)]
        + trailing(2),                                                             # 13 words
    ]
    case = Case("rows", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)
    case.light_contention = True
    return case


def case_badsum():
    lane_words, x = random_block(105, 64, 16)
    c = column_sums(lane_words)
    column = max(range(model.COLUMNS), key=lambda j: abs(model.from_bits(x[j])))
    c[column] = model.fp_add(c[column], to_bits(4.0))
    case = Case("badsum", lane_words, c, x, ABS_TOL, REL_TOL)
    case.meant_to_pass = False
    return case


def case_infinite():
    lane_words, x = random_block(106, 16, 4)
    x[1] = to_bits(2.0 ** 10)
    lane_words[0][0] = make_word(to_bits(2.0 ** 120), 1, model.word_row_end(lane_words[0][0]))
    for words in lane_words[1:]:
        for index, word in enumerate(words):
            if model.word_column(word) == 1:
                words[index] = make_word(model.word_value(word), 2, model.word_row_end(word))
    case = Case("infinite", lane_words, column_sums(lane_words), x, 0x7F7FFFFF, REL_TOL)
    case.meant_to_pass = False
    return case


def case_rowsover():
    generator = random.Random(107)
    lane_words, x = random_block(108, 32, 8)
    unclosed = make_word(random_value(generator), random_column(generator), 0)
    lane_words[2] = rows_of(generator, [1] * 256 + [3]) + [unclosed]    # 257 row ends, 260 words
    return Case("rowsover", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)


def case_small():
    lane_words, x = random_block(109, 64, 16)
    return Case("small", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)


# Lane 0 gets a one-word row in a column of its own whose product is the largest finite value,
# so its y word, its c.x product and both sums end just below overflow.
LARGEST_FINITE = 0x7F7FFFFF


def case_largest():
    lane_words, x = random_block(115, 64, 16)
    used = {model.word_column(word) for words in lane_words for word in words}
    column = next(j for j in range(0, model.COLUMNS, model.LANES) if j not in used)
    x[column] = to_bits(2.0 ** 64)
    lane_words[0].insert(0, make_word(0x5F7FFFFF, column, 1))
    case = Case("largest", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)
    if model.fp_mul(case.c[column], x[column]) != LARGEST_FINITE or case.block.sum_cx != LARGEST_FINITE:
        raise SystemExit("largest: c.x does not reach the largest finite value")
    return case


# SECOND VECTOR
# Word k of lane L reads bank (L + k) mod 8, except a sparse random set of words that read bank 6.
# Their collisions stay short, so no gather queue fills and the model gives every lane's latency.
def case_iterate():
    generator = random.Random(229)
    injected = {(lane, k) for lane in range(model.LANES) for k in range(96) if generator.random() < 0.02}
    lane_words, x = random_block(111, 96, 24,
                                 banks=lambda lane, k: 6 if (lane, k) in injected else (lane + k) % 8)
    case = Case("iterate", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)
    case.light_contention = True

    second = random.Random(112)
    x2 = random_vector(second)
    for column in second.sample(range(model.COLUMNS), 24):
        x2[column] = second.choice([0x00000001, 0x807FFFFF, 0x00000000, 0x80000000, to_bits(2.0 ** -100)])
    case.second_vector(x2)
    return case


# SPECIAL VALUES
# Named x columns, with their contents in the first and the second vector.
SPECIAL_COLUMNS = {
    "unit": (16, 0x3F800000, 0x3F800000),
    "half": (17, 0x3FC00000, 0x3FC00000),                 # 1.5, for ties
    "carry": (18, 0x3FAAAAA8, 0x3FAAAAA8),                # with 0x3FC00003 rounds up to 2.0
    "positive_zero": (19, 0x00000000, 0x00000000),
    "negative_zero": (20, 0x80000000, 0x80000000),
    "subnormal": (21, 0x00000001, 0x00000001),
    "negative_subnormal": (22, 0x807FFFFF, 0x807FFFFF),
    "tiny": (23, 0x0D800000, 0x0D800000),                 # 2^-100
    "minimum_normal": (24, 0x00800000, 0x00800000),
    "above_minimum": (25, 0x00800001, 0x00800001),
    "near_one": (26, 0x3F800001, 0x3F800001),
    "scale": (27, 0x0D800000, 0x71800000),                # 2^-100, then 2^100
    "shrink": (28, 0x3F800000, 0x0D800000),               # 1.0, then 2^-100
    "infinity": (29, 0x3F800000, 0x7F800000),
    "negative_infinity": (30, 0x3F800000, 0xFF800000),
    "nan": (31, 0x3F800000, 0x7FC00000),
    "nan_payload": (32, 0x40000000, 0xFF800001),
}

TWO_TO_MINUS_24 = 0x33800000

# Rows of (value, named column). A word between two others in a row puts them in the same partial.
SPECIAL_ROWS = [
    # multiplier rounding
    [(0x3F800001, "half")],                               # tie, rounds up
    [(0x3F800003, "half")],                               # tie, rounds to even below
    [(0xBF800001, "half")],
    [(0x3FC00003, "carry")],                              # carry into the exponent
    [(0x3F800001, "near_one")],
    # products at 2^-126
    [(0x0D800000, "tiny")],                               # flushed
    [(0x8D800000, "tiny")],
    [(0x3F7FFFFF, "minimum_normal")],                     # just below, flushed
    [(0x3F7FFFFF, "above_minimum")],                      # rounds to 2^-126
    [(0x3F7FFFFE, "above_minimum")],
    [(0xBF7FFFFE, "above_minimum")],
    [(0x3F000000, "above_minimum"), (0x3F800000, "minimum_normal")],
    # zeros and subnormals
    [(0x00400000, "unit")],
    [(0x3F800000, "subnormal")],
    [(0xBF800000, "negative_subnormal")],
    [(0x3F800000, "negative_subnormal"), (0x80000001, "half")],
    [(0xBF800000, "positive_zero"), (0x3F800000, "negative_zero")],
    [(0x80000000, "unit"), (0x80000000, "unit"), (0x80000000, "unit")],
    [(0x00000000, "negative_zero")],
    # adder rounding
    [(0x3F800000, "unit"), (0, "unit"), (TWO_TO_MINUS_24, "unit")],          # tie, stays 1.0
    [(0x3F800001, "unit"), (0, "unit"), (TWO_TO_MINUS_24, "unit")],          # tie, rounds up
    [(0x3FFFFFFF, "unit"), (0, "unit"), (TWO_TO_MINUS_24, "unit")],          # carry to 2.0
    [(0xBF800001, "unit"), (0, "unit"), (0xB3800000, "unit")],
    [(0x3F800000, "unit"), (0, "unit"), (0x33800001, "unit")],
    [(0x3F800000, "unit"), (0, "unit"), (0x21800000, "unit")],               # 2^-60, sticky only
    [(0x3F800000, "unit"), (0, "unit"), (0xA1800000, "unit")],
    [(0x3F800001, "unit"), (0, "unit"), (0xBF800000, "unit")],               # long normalize shift
    # exact cancellation
    [(0x3FA00000, "unit"), (0x40400000, "unit"), (0xBFA00000, "unit"), (0xC0400000, "unit")],
    [(0x3E555555, "unit"), (0xBE555555, "unit")],
    [(0x3F800000, "half"), (0xBFC00000, "unit")],
    # adder results at 2^-126
    [(0x00C00000, "unit"), (0, "unit"), (0x80A00000, "unit")],               # flushed
    [(0x80C00000, "unit"), (0, "unit"), (0x00A00000, "unit")],
    [(0x00800001, "unit"), (0, "unit"), (0x80800000, "unit")],
    [(0x01000000, "unit"), (0, "unit"), (0x80800000, "unit")],               # exactly 2^-126
    [(0x01000001, "unit"), (0x80800001, "unit")],
    # columns that change in the second vector
    [(0x4E800000, "scale")],
    [(0x4E800000, "scale"), (0xCE800000, "scale")],
    [(0x2F800000, "shrink")],
    [(0x3F800000, "infinity"), (0x40000000, "unit"), (0x40400000, "unit")],
    [(0x3F800000, "negative_infinity")],
    [(0x3F800000, "infinity"), (0x3F800000, "negative_infinity")],
    [(0x3F800000, "infinity"), (0, "unit"), (0x3F800000, "negative_infinity")],
    [(0xBF800000, "nan")],
    [(0x40000000, "nan_payload"), (0x3F800000, "unit")],
]


def special_vectors(generator):
    x = random_vector(generator)
    x2 = list(x)
    for column, first, second in SPECIAL_COLUMNS.values():
        x[column] = first
        x2[column] = second
    return x, x2


def special_rows(rows):
    words = []
    for row in rows:
        for index, (value, name) in enumerate(row):
            words.append(make_word(value, SPECIAL_COLUMNS[name][0], index == len(row) - 1))
    return words


# Every lane takes the special rows, so every multiplier and adder sees them. Lane 5 is filled
# with random rows to exactly 256 row ends.
def case_special():
    generator = random.Random(113)
    x, x2 = special_vectors(generator)
    lane_words = []
    for lane in range(model.LANES):
        rows = SPECIAL_ROWS[lane % 3:] + SPECIAL_ROWS[:lane % 3]
        words = special_rows(rows)
        if lane == 5:
            filler = model.ROWS_PER_LANE - len(rows) - 1
            words = (special_rows(rows[:-1]) + rows_of(generator, [generator.randint(1, 4) for _ in range(filler)])
                     + special_rows(rows[-1:]) + rows_of(generator, [2]))
        lane_words.append(words)
    case = Case("special", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)
    case.second_vector(x2)
    case.second_meant_to_pass = False
    return case


# Infinities and NaN in A and in c, which no later vector can clear.
def case_nonfinite():
    generator = random.Random(114)
    x, _ = special_vectors(generator)
    rows = [
        [(0x7F800000, "unit")],
        [(0xFF800000, "half")],
        [(0x7F800000, "positive_zero")],
        [(0xFF800000, "subnormal")],
        [(0x7FC00000, "unit")],
        [(0x7F800001, "negative_zero")],
        [(0xFFFFFFFF, "half"), (0x3F800000, "unit")],
        [(0x7F7FFFFF, "near_one")],                       # overflows by rounding
        [(0x7F7FFFFF, "unit"), (0, "unit"), (0x7F7FFFFF, "unit")],
        [(0xFF7FFFFF, "unit"), (0xFF7FFFFF, "unit")],
        [(0x3F800000, "unit")],
    ]
    lane_words = [special_rows(rows[lane:] + rows[:lane]) for lane in range(model.LANES)]
    finite = [[word for word in words if model.is_finite(model.word_value(word))] for words in lane_words]
    c = column_sums(finite)
    for name, value in (("unit", 0x7F800000), ("half", 0xFFC00000), ("positive_zero", 0x7F800000),
                        ("subnormal", 0xFF800000), ("near_one", 0x00000001), ("tiny", 0x80000000)):
        c[SPECIAL_COLUMNS[name][0]] = value
    case = Case("nonfinite", lane_words, c, x, ABS_TOL, REL_TOL)
    case.meant_to_pass = False
    return case


CASES = [case_workload, case_roundtrip, case_onebank, case_rows, case_badsum,
         case_infinite, case_rowsover, case_small, case_largest, case_iterate, case_special, case_nonfinite]


# GATHER FIGURES
def gather_path(lane_words):
    banks = [[model.word_column(word) % 8 for word in words] for words in lane_words]
    return crossbar_model.Crossbar(banks, gather_depth()).run()


def monitor_words(lane_words, light_contention):
    """MONITOR L of each lane after a block that starts from MON_CLEAR, then the mask of the bits
    that the model gives exactly.

    The model matches the RTL lane by lane only where collisions are short and no gather queue
    fills. Under heavy contention its figures can be a few cycles off, and only an outstanding
    count that every lane holds at the queue depth is exact.
    """
    crossbar = gather_path(lane_words)
    words = [min(max(lane.latencies, default=0), 255) | (lane.largest_outstanding << 8) for lane in crossbar.lanes]
    depth = gather_depth()
    if light_contention:
        if any(lane.largest_outstanding >= depth for lane in crossbar.lanes):
            raise SystemExit("a gather queue fills in a case meant for light contention")
        return words + [0x1FFF]
    saturated = all(lane.largest_outstanding == depth for lane in crossbar.lanes)
    return words + [0x1F00 if saturated else 0]


# OUTPUT
def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    block = case.block
    write_lines(folder / "counts.hex", [len(words) for words in case.lane_words], 3)
    write_lines(folder / "a.hex", model.load_a_beats(case.lane_words), 32)
    write_lines(folder / "c.hex", model.vector_beats(case.c), 32)
    write_lines(folder / "x.hex", model.vector_beats(case.x), 32)
    write_lines(folder / "y.hex", model.result_beats(block.y), 32)
    write_lines(folder / "check.hex", [case.abs_tol, case.rel_tol, block.sum_y, block.sum_cx,
                                       block.passed, block.rows_flag, case.outstanding,
                                       case.round_trip], 8)
    write_lines(folder / "monitor.hex", monitor_words(case.lane_words, case.light_contention), 8)
    if case.x2 is not None:
        second = case.block2
        write_lines(folder / "x2.hex", model.vector_beats(case.x2), 32)
        write_lines(folder / "y2.hex", model.result_beats(second.y), 32)
        write_lines(folder / "check2.hex", [case.abs_tol, case.rel_tol, second.sum_y, second.sum_cx,
                                            second.passed, second.rows_flag, 0, 0], 8)


def generate(folder, only=None):
    names = []
    for make_case in CASES:
        name = make_case.__name__[len("case_"):]
        if only and name not in only:
            continue
        case = make_case()
        block = case.block

        # A passing case must pass with margin, so that a small change of order shows as a
        # wrong y word rather than a flipped verdict.
        if case.meant_to_pass and not (block.passed and case.margin() < 0.25):
            raise SystemExit(f"{case.name}: check does not pass with margin")
        if not case.meant_to_pass and block.passed:
            raise SystemExit(f"{case.name}: check passes")
        if case.x2 is not None:
            second = case.block2
            if case.second_meant_to_pass and not (second.passed and case.margin(second) < 0.25):
                raise SystemExit(f"{case.name}: second check does not pass with margin")
            if not case.second_meant_to_pass and second.passed:
                raise SystemExit(f"{case.name}: second check passes")

        write_case(case, folder / case.name)
        names.append(case.name)
        print(f"{case.name:10} words {sum(len(w) for w in case.lane_words):5}"
              f"  sum_y {model.from_bits(block.sum_y):+.6e}  sum_cx {model.from_bits(block.sum_cx):+.6e}"
              f"  pass {block.passed}  rows {block.rows_flag}"
              f"  outstanding {case.outstanding}  round trip {case.round_trip}")
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from fixed seeds.")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args()
    generate(arguments.out, arguments.only)
    return 0


if __name__ == "__main__":
    sys.exit(main())
