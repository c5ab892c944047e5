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

    def margin(self):
        """|D| / T of a finite check, to keep passing cases well inside the tolerance."""
        difference = model.fp_abs(model.fp_sub(self.block.sum_y, self.block.sum_cx))
        tolerance = model.fp_add(self.abs_tol, model.fp_mul(self.rel_tol, model.fp_abs(self.block.sum_cx)))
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
    return Case("rows", lane_words, column_sums(lane_words), x, ABS_TOL, REL_TOL)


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


CASES = [case_workload, case_roundtrip, case_onebank, case_rows, case_badsum,
         case_infinite, case_rowsover, case_small]


# GATHER FIGURES
def gather_path(lane_words):
    banks = [[model.word_column(word) % 8 for word in words] for words in lane_words]
    return crossbar_model.Crossbar(banks, gather_depth()).run()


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
