import pathlib
import random
import sys

import numpy
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import crossbar_model  # noqa: E402
import gen_cases  # noqa: E402
import spmv_model as model  # noqa: E402
from spmv_model import fp_add, fp_mul, fp_sub  # noqa: E402

SAMPLES = 20000


# NUMPY REFERENCE
def numpy_result(operation, a, b):
    left = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)
    right = numpy.array([b], dtype=numpy.uint32).view(numpy.float32)
    with numpy.errstate(all="ignore"):
        if operation is fp_mul:
            result = left * right
        elif operation is fp_add:
            result = left + right
        else:
            result = left - right
    return int(result.view(numpy.uint32)[0])


def is_subnormal(bits):
    return (bits & 0x7F800000) == 0 and (bits & 0x007FFFFF) != 0


def comparable(reference):
    """IEEE and the block agree on this numpy result.

    IEEE can reach 2^-126 by rounding on the subnormal grid from a value that
    the block rounds to 24 bits and flushes, so that magnitude is left out.
    """
    return not (is_subnormal(reference) or model.is_nan(reference)
                or (reference & 0x7FFFFFFF) == 0x00800000)


def random_normal(generator, exponent_low=1, exponent_high=254):
    sign = generator.getrandbits(1)
    exponent = generator.randint(exponent_low, exponent_high)
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


def near(generator, bits):
    """An operand close in magnitude to bits, to exercise cancellation."""
    exponent = (bits >> 23) & 0xFF
    offset = generator.randint(-3, 3)
    exponent = min(254, max(1, exponent + offset))
    fraction = (bits + generator.randint(-64, 64)) & 0x007FFFFF
    sign = generator.getrandbits(1)
    return (sign << 31) | (exponent << 23) | fraction


# RANDOM AGAINST NUMPY
def compare_random(operation, seed, make_pair):
    generator = random.Random(seed)
    compared = 0
    for _ in range(SAMPLES):
        a, b = make_pair(generator)
        expected = numpy_result(operation, a, b)
        if not comparable(expected):
            continue
        assert operation(a, b) == expected, (operation.__name__, hex(a), hex(b))
        compared += 1
    assert compared > SAMPLES // 2


@pytest.mark.parametrize("operation", [fp_mul, fp_add, fp_sub])
def test_random_moderate_range(operation):
    compare_random(operation, 1, lambda g: (random_normal(g, 64, 190), random_normal(g, 64, 190)))


@pytest.mark.parametrize("operation", [fp_mul, fp_add, fp_sub])
def test_random_full_range(operation):
    compare_random(operation, 2, lambda g: (random_normal(g), random_normal(g)))


@pytest.mark.parametrize("operation", [fp_add, fp_sub])
def test_random_cancellation(operation):
    def pair(generator):
        a = random_normal(generator)
        return a, near(generator, a)

    compare_random(operation, 3, pair)


@pytest.mark.parametrize("operation", [fp_mul, fp_add])
def test_random_near_minimum_normal(operation):
    compare_random(operation, 4, lambda g: (random_normal(g, 1, 20), random_normal(g, 110, 150)))


# DIRECTED CASES
DIRECTED = [
    # zeros
    (fp_add, 0x00000000, 0x00000000, 0x00000000),
    (fp_add, 0x00000000, 0x80000000, 0x00000000),
    (fp_add, 0x80000000, 0x00000000, 0x00000000),
    (fp_add, 0x80000000, 0x80000000, 0x80000000),
    (fp_sub, 0x80000000, 0x00000000, 0x80000000),
    (fp_sub, 0x80000000, 0x80000000, 0x00000000),
    (fp_sub, 0x00000000, 0x00000000, 0x00000000),
    (fp_add, 0x3F800000, 0xBF800000, 0x00000000),
    (fp_add, 0xBF800000, 0x3F800000, 0x00000000),
    (fp_sub, 0xC2F60000, 0xC2F60000, 0x00000000),
    (fp_add, 0x80000000, 0x3F800000, 0x3F800000),
    (fp_add, 0xBF800000, 0x00000000, 0xBF800000),
    (fp_mul, 0x00000000, 0xBF800000, 0x80000000),
    (fp_mul, 0x80000000, 0xBF800000, 0x00000000),
    (fp_mul, 0x80000000, 0x3F800000, 0x80000000),
    # subnormal inputs read as zero
    (fp_add, 0x00000001, 0x00000000, 0x00000000),
    (fp_add, 0x80000001, 0x80400000, 0x80000000),
    (fp_add, 0x807FFFFF, 0x00000000, 0x00000000),
    (fp_add, 0x00400000, 0x00800000, 0x00800000),
    (fp_mul, 0x00400000, 0x7F000000, 0x00000000),
    (fp_mul, 0x80400000, 0x7F000000, 0x80000000),
    (fp_mul, 0x00000001, 0x7F800000, 0x7FC00000),
    (fp_sub, 0x3F800000, 0x007FFFFF, 0x3F800000),
    # infinities
    (fp_add, 0x7F800000, 0x3F800000, 0x7F800000),
    (fp_add, 0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (fp_add, 0x7F800000, 0x7F800000, 0x7F800000),
    (fp_add, 0xFF800000, 0xFF800000, 0xFF800000),
    (fp_add, 0x7F800000, 0xFF800000, 0x7FC00000),
    (fp_sub, 0x7F800000, 0x7F800000, 0x7FC00000),
    (fp_sub, 0xFF800000, 0x7F800000, 0xFF800000),
    (fp_mul, 0x7F800000, 0xBF800000, 0xFF800000),
    (fp_mul, 0xFF800000, 0xFF800000, 0x7F800000),
    (fp_mul, 0x00000000, 0x7F800000, 0x7FC00000),
    (fp_mul, 0xFF800000, 0x80000000, 0x7FC00000),
    # NaN in, one quiet NaN out
    (fp_add, 0x7FC00000, 0x3F800000, 0x7FC00000),
    (fp_add, 0x3F800000, 0xFFC00001, 0x7FC00000),
    (fp_add, 0x7F800001, 0x7F800000, 0x7FC00000),
    (fp_sub, 0xFFFFFFFF, 0x00000000, 0x7FC00000),
    (fp_mul, 0x7FA00000, 0x00000000, 0x7FC00000),
    (fp_mul, 0x3F800000, 0xFF800001, 0x7FC00000),
    # near overflow
    (fp_add, 0x7F7FFFFF, 0x73000000, 0x7F800000),
    (fp_add, 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (fp_add, 0xFF7FFFFF, 0xF3000000, 0xFF800000),
    (fp_add, 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (fp_sub, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000),
    (fp_mul, 0x7F000000, 0x40000000, 0x7F800000),
    (fp_mul, 0x7F000000, 0xC0000000, 0xFF800000),
    (fp_mul, 0x7EFFFFFF, 0x40000000, 0x7F7FFFFF),
    (fp_mul, 0x5F800000, 0x5F800000, 0x7F800000),
    # results just below 2^-126 become zero
    (fp_mul, 0x3F7FFFFF, 0x00800000, 0x00000000),
    (fp_mul, 0xBF7FFFFF, 0x00800000, 0x80000000),
    (fp_mul, 0x3F000000, 0x00FFFFFF, 0x00000000),
    (fp_mul, 0x1F800000, 0x1F800000, 0x00000000),
    (fp_add, 0x00800001, 0x80800000, 0x00000000),
    (fp_add, 0x80800001, 0x00800000, 0x80000000),
    (fp_sub, 0x00FFFFFF, 0x00800000, 0x00000000),
    # rounding up to exactly 2^-126, and results at or just above it
    (fp_mul, 0x3F7FFFFE, 0x00800001, 0x00800000),
    (fp_mul, 0xBF7FFFFE, 0x00800001, 0x80800000),
    (fp_mul, 0x3F7FFFFF, 0x00800001, 0x00800000),
    (fp_mul, 0x3F800000, 0x00800000, 0x00800000),
    (fp_mul, 0x3F000000, 0x01000001, 0x00800001),
    (fp_mul, 0x20000000, 0x20000000, 0x00800000),
    (fp_add, 0x00800001, 0x80000000, 0x00800001),
    (fp_sub, 0x01000000, 0x00800000, 0x00800000),
    (fp_sub, 0x01000001, 0x00800001, 0x00800001),
    # ties to even
    (fp_add, 0x3F800000, 0x33800000, 0x3F800000),
    (fp_add, 0x3F800001, 0x33800000, 0x3F800002),
    (fp_add, 0xBF800001, 0xB3800000, 0xBF800002),
    (fp_add, 0x3F800000, 0x33800001, 0x3F800001),
    (fp_sub, 0x3F800000, 0x33000000, 0x3F800000),
    (fp_sub, 0x3F800000, 0x33800000, 0x3F7FFFFF),
    (fp_mul, 0x3F800001, 0x3FC00000, 0x3FC00002),
    (fp_mul, 0x3F800003, 0x3FC00000, 0x3FC00004),
    (fp_mul, 0x3F800001, 0x3F800001, 0x3F800002),
    # exact results
    (fp_add, 0x3F800000, 0x40000000, 0x40400000),
    (fp_mul, 0x40400000, 0xC0800000, 0xC1400000),
    (fp_sub, 0x40A00000, 0x40400000, 0x40000000),
]


@pytest.mark.parametrize("operation, a, b, expected", DIRECTED,
                         ids=[f"{op.__name__}_{a:08x}_{b:08x}" for op, a, b, _ in DIRECTED])
def test_directed(operation, a, b, expected):
    assert operation(a, b) == expected


def test_directed_agree_with_numpy():
    """Directed cases that IEEE and the block treat alike must match numpy too."""
    for operation, a, b, expected in DIRECTED:
        if is_subnormal(a) or is_subnormal(b) or model.is_nan(expected):
            continue
        reference = numpy_result(operation, a, b)
        if not comparable(reference):
            continue
        assert reference == expected, (operation.__name__, hex(a), hex(b))


def test_bit_helpers():
    assert model.to_bits(1.0) == 0x3F800000
    assert model.to_bits(-2.5) == 0xC0200000
    assert model.to_bits(0.1) == 0x3DCCCCCD
    assert model.from_bits(0x3F800000) == 1.0
    assert model.from_bits(0xC0200000) == -2.5
    assert model.fp_le(0x80000000, 0x00000000)
    assert model.fp_le(0xBF800000, 0x3F800000)
    assert not model.fp_le(0x3F800001, 0x3F800000)
    assert model.fp_le(0x7F7FFFFF, 0x7F800000)


# BLOCK MODEL
ONE = 0x3F800000
TWO = 0x40000000
HALF_ULP = 0x33800000                  # 2^-24, half an ulp of 1.0
QNAN = 0x7FC00000


def empty_block():
    return [[] for _ in range(model.LANES)], [0] * model.COLUMNS, [0] * model.COLUMNS


def test_row_uses_two_partials():
    # In one partial this row sums to 1.0; by parity it gives 1 + 2^-23.
    x = [ONE] * model.COLUMNS
    words = [model.make_word(HALF_ULP, 0, 0), model.make_word(ONE, 1, 0),
             model.make_word(HALF_ULP, 2, 1)]
    lane = model.lane_rows(words, x)
    assert lane.y[0] == 0x3F800001
    assert lane.rows_closed == 1


def test_row_products_rounded_before_sum():
    x = [0x3F800001] * model.COLUMNS
    words = [model.make_word(0x3F800001, 5, 1)]
    assert model.lane_rows(words, x).y[0] == fp_mul(0x3F800001, 0x3F800001)


def test_rows_empty_trailing_and_over():
    x = [TWO] * model.COLUMNS
    words = [model.make_word(ONE, 3, 1),             # row 0
             model.make_word(0, 0, 1),               # row 1, empty
             model.make_word(ONE, 4, 0), model.make_word(ONE, 5, 1)]   # row 2
    lane = model.lane_rows(words + [model.make_word(ONE, 6, 0)], x)
    assert lane.y[:4] == [TWO, 0, 0x40800000, 0]
    assert lane.rows_closed == 3 and lane.rows_flag == 0

    full = [model.make_word(ONE, row, 1) for row in range(256)]
    over = model.lane_rows(full + [model.make_word(TWO, 7, 1)], x)
    assert over.rows_flag == 1 and over.rows_closed == 256
    assert over.y == [TWO] * 256
    assert model.lane_rows(full, x).rows_flag == 0


def test_sum_y_by_row_parity():
    # In row order this sums to 1.0; by row parity it gives 1 + 2^-23.
    y = [HALF_ULP, ONE, HALF_ULP] + [0] * 253
    assert model.lane_sum_y(y, 3) == 0x3F800001
    assert model.lane_sum_y(y, 1) == HALF_ULP


def test_cx_takes_own_columns_in_order():
    c = [0] * model.COLUMNS
    x = [ONE] * model.COLUMNS
    c[3] = ONE
    c[11] = HALF_ULP
    c[19] = HALF_ULP
    c[4] = 0x42000000
    assert model.lane_cx(3, c, x) == ONE
    assert model.lane_cx(4, c, x) == 0x42000000
    assert model.lane_cx(5, c, x) == 0


def test_hub_adds_in_lane_order():
    lane_words, c, x = empty_block()
    x = [ONE] * model.COLUMNS
    lane_words[0] = [model.make_word(HALF_ULP, 0, 1)]
    lane_words[1] = [model.make_word(ONE, 0, 1)]
    lane_words[2] = [model.make_word(HALF_ULP, 0, 1)]
    c[0] = ONE
    c[1] = HALF_ULP
    c[2] = HALF_ULP
    block = model.run_block(lane_words, c, x)
    assert block.sum_y == 0x3F800000
    assert block.sum_cx == 0x3F800000
    assert block.passed == 1


CHECK_CASES = [
    # sum_y, sum_cx, abs_tol, rel_tol, verdict
    (ONE, ONE, 0, 0, 1),
    (ONE, 0x3F800001, 0, 0, 0),
    (ONE, 0x3F800001, 0x34000000, 0, 1),          # |D| equals T
    (ONE, 0x3F800001, 0x33FFFFFF, 0, 0),
    (ONE, 0x3F800002, 0, 0x34800000, 1),          # relative part alone
    (ONE, 0x3F800002, 0, 0x34000000, 0),
    (0x7F800000, 0x7F800000, 0x7F7FFFFF, 0, 0),   # both infinite
    (0x7F800000, ONE, 0x7F7FFFFF, 0, 0),
    (QNAN, ONE, 0x7F7FFFFF, 0, 0),
    (0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFF, 0, 0),   # D overflows
    (ONE, ONE, 0x7F800000, 0, 0),                 # T infinite
    (ONE, ONE, QNAN, 0, 0),
    (ONE, 0x7F000000, 0, 0x7F000000, 0),          # T overflows
    (ONE, ONE, 0xBF800000, 0, 0),                 # negative T
]


@pytest.mark.parametrize("sum_y, sum_cx, abs_tol, rel_tol, verdict", CHECK_CASES)
def test_check_verdict(sum_y, sum_cx, abs_tol, rel_tol, verdict):
    assert model.check(sum_y, sum_cx, abs_tol, rel_tol) == verdict


def test_block_matches_numpy_order():
    generator = random.Random(7)
    x = [model.to_bits(generator.uniform(-2, 2)) for _ in range(model.COLUMNS)]
    c = [model.to_bits(generator.uniform(-2, 2)) for _ in range(model.COLUMNS)]
    lane_words = []
    for _ in range(model.LANES):
        words = []
        while len(words) < 300:
            length = generator.randint(1, 7)
            for index in range(length):
                value = model.to_bits(generator.uniform(-4, 4))
                words.append(model.make_word(value, generator.randrange(model.COLUMNS),
                                             index == length - 1))
        lane_words.append(words)
    block = model.run_block(lane_words, c, x)

    f32 = numpy.float32
    x32 = numpy.array(x, dtype=numpy.uint32).view(numpy.float32)
    c32 = numpy.array(c, dtype=numpy.uint32).view(numpy.float32)
    sum_y = f32(0)
    sum_cx = f32(0)
    for lane, words in enumerate(lane_words):
        y = []
        partials = [f32(0), f32(0)]
        index = 0
        for word in words:
            value = numpy.array([model.word_value(word)], dtype=numpy.uint32).view(numpy.float32)[0]
            partials[index & 1] = f32(partials[index & 1] + f32(value * x32[model.word_column(word)]))
            index += 1
            if model.word_row_end(word):
                y.append(f32(partials[0] + partials[1]))
                partials = [f32(0), f32(0)]
                index = 0
        y_bits = [int(numpy.array([v], dtype=numpy.float32).view(numpy.uint32)[0]) for v in y]
        assert block.lanes[lane].y[:len(y)] == y_bits

        row_partials = [f32(0), f32(0)]
        for row, value in enumerate(y):
            row_partials[row & 1] = f32(row_partials[row & 1] + value)
        sum_y = f32(sum_y + f32(row_partials[0] + row_partials[1]))
        lane_cx = f32(0)
        for column in range(lane, model.COLUMNS, model.LANES):
            lane_cx = f32(lane_cx + f32(c32[column] * x32[column]))
        sum_cx = f32(sum_cx + lane_cx)

    assert block.sum_y == int(numpy.array([sum_y], dtype=numpy.float32).view(numpy.uint32)[0])
    assert block.sum_cx == int(numpy.array([sum_cx], dtype=numpy.float32).view(numpy.uint32)[0])


def test_column_sum_rounded_once():
    values = [ONE, HALF_ULP, HALF_ULP]
    assert model.fp_sum_exact(values) == 0x3F800001
    assert model.fp_sum_exact([ONE, 0xBF800000]) == 0
    assert model.fp_sum_exact([]) == 0


# BEAT STREAMS
def test_load_a_beats():
    first = model.make_word(ONE, 1, 0)
    second = model.make_word(TWO, 2, 1)
    third = model.make_word(HALF_ULP, 2047, 1)
    lane_words = [[first, second, third], [], [third], [], [], [], [], [first, second]]
    beats = model.load_a_beats(lane_words)
    assert beats == [(second << 64) | first, third, third, (second << 64) | first]
    assert third == 0x00000FFF33800000


def test_vector_and_result_beats():
    vector = list(range(model.COLUMNS))
    beats = model.vector_beats(vector)
    assert len(beats) == 512
    assert beats[1] == (7 << 96) | (6 << 64) | (5 << 32) | 4

    y = list(range(model.COLUMNS))
    result = model.result_beats(y)
    assert len(result) == 512
    assert result[0] == (3 << 96) | (2 << 64) | (1 << 32) | 0
    assert result[1] == (259 << 96) | (258 << 64) | (257 << 32) | 256
    assert result[8] == (7 << 96) | (6 << 64) | (5 << 32) | 4
    assert result[511] == (2047 << 96) | (2046 << 64) | (2045 << 32) | 2044


# GATHER PATH

@pytest.mark.parametrize("depth", [12, 16])
def test_directed_pattern_has_no_contention(depth):
    crossbar = crossbar_model.Crossbar(crossbar_model.directed_banks(128), depth).run()
    for lane in crossbar.lanes:
        assert lane.latencies == [8] * 128
    assert crossbar_model.stream_cycles(crossbar) == 128 + 8


@pytest.mark.parametrize("depth", [12, 16])
def test_gather_path_conserves_requests(depth):
    banks = crossbar_model.uniform_banks(5, 300)
    crossbar = crossbar_model.Crossbar(banks, depth).run()
    assert crossbar.grants == 8 * 300
    for lane in crossbar.lanes:
        assert len(lane.latencies) == 300
        assert min(lane.latencies) >= 8
        assert lane.outstanding == 0
        assert lane.largest_outstanding <= depth


def test_one_bank_serves_one_gather_per_cycle():
    crossbar = crossbar_model.Crossbar(crossbar_model.one_bank(256), 16).run()
    assert crossbar.grants == 2048
    assert 2048 <= crossbar_model.stream_cycles(crossbar) <= 2048 + 12
    # Each lane is granted once in eight cycles, so its requests wait at the
    # hub and every queue entry is in use.
    assert crossbar_model.largest_outstanding(crossbar) == 16


def test_round_robin_shares_a_bank_evenly():
    crossbar = crossbar_model.Crossbar(crossbar_model.one_bank(64), 16)
    finish = {}
    while crossbar.busy():
        crossbar.step()
        for index, lane in enumerate(crossbar.lanes):
            if index not in finish and len(lane.latencies) == 64:
                finish[index] = crossbar.edge
    assert max(finish.values()) - min(finish.values()) <= 8


def test_uniform_block_within_the_specification():
    figures = crossbar_model.workload_figures(16, seeds=range(1, 4))
    for block, stream, _, _ in figures:
        assert 1600 < stream < 1760
        assert block <= 1821


# CASES
CASES_DIR = pathlib.Path(__file__).resolve().parent / "cases"
CASE_NAMES = ["workload", "roundtrip", "onebank", "rows", "badsum", "infinite", "rowsover", "small",
              "largest", "iterate", "special", "nonfinite"]


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(name):
    folder = CASES_DIR / name
    counts = read_hex(folder / "counts.hex")
    beats = read_hex(folder / "a.hex")
    lane_words = []
    for count in counts:
        words = []
        for _ in range((count + 1) // 2):
            beat = beats.pop(0)
            words += [beat & (2**64 - 1), beat >> 64]
        lane_words.append(words[:count])
    assert not beats

    def unpack(beats):
        return [(beat >> (32 * element)) & 0xFFFFFFFF for beat in beats for element in range(4)]

    return (counts, lane_words, unpack(read_hex(folder / "c.hex")), unpack(read_hex(folder / "x.hex")),
            read_hex(folder / "y.hex"), read_hex(folder / "check.hex"))


def test_cases_are_up_to_date(tmp_path):
    assert gen_cases.generate(tmp_path) == CASE_NAMES
    for name in CASE_NAMES:
        for path in sorted((CASES_DIR / name).iterdir()):
            assert (tmp_path / name / path.name).read_text() == path.read_text(), path


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    folder = CASES_DIR / name
    widths = {"counts.hex": 3, "a.hex": 32, "c.hex": 32, "x.hex": 32, "y.hex": 32, "check.hex": 8}
    for file_name, width in widths.items():
        lines = (folder / file_name).read_text().splitlines()
        assert lines and all(len(line) == width for line in lines), file_name
    counts, lane_words, c, x, y_beats, check = read_case(name)
    assert len(counts) == 8 and len(c) == len(x) == 2048 and len(y_beats) == 512 and len(check) == 8

    # upper word of an odd lane's last beat is zero
    beats = read_hex(folder / "a.hex")
    last = 0
    for count in counts:
        last += (count + 1) // 2
        if count % 2:
            assert beats[last - 1] >> 64 == 0

    block = model.run_block(lane_words, c, x, check[0], check[1])
    assert model.result_beats(block.y) == y_beats
    assert check[2:6] == [block.sum_y, block.sum_cx, block.passed, block.rows_flag]


def test_case_contents():
    counts, lane_words, c, x, _, check = read_case("workload")
    assert counts == [1024] * 8 and check[4] == 1
    assert all(sum(model.word_row_end(word) for word in words) == 256 for words in lane_words)

    counts, lane_words, _, _, _, check = read_case("roundtrip")
    assert counts == [128] * 8 and check[6:] == [0, 8]
    for lane, words in enumerate(lane_words):
        assert [model.word_column(word) % 8 for word in words] == [(lane + k) % 8 for k in range(128)]

    counts, lane_words, _, _, _, check = read_case("onebank")
    assert counts == [256] * 8 and check[6:] == [16, 0]
    assert {model.word_column(word) % 8 for words in lane_words for word in words} == {5}

    counts, lane_words, _, _, _, check = read_case("rows")
    assert 0 in counts and 1 in counts and 3 in counts and 4 in counts and check[4:6] == [1, 0]
    assert not model.word_row_end(lane_words[0][-1])
    assert max(len(words) for words in lane_words) >= 200

    _, _, _, _, _, check = read_case("badsum")
    assert check[4] == 0 and model.is_finite(check[2]) and model.is_finite(check[3])

    _, _, _, _, _, check = read_case("infinite")
    assert check[2:5] == [0x7F800000, 0x7F800000, 0]

    counts, lane_words, _, _, _, check = read_case("rowsover")
    assert sum(model.word_row_end(word) for word in lane_words[2]) == 257 and check[4:6] == [1, 1]

    counts, _, _, _, _, _ = read_case("small")
    assert counts == [64] * 8


# CHECK COUNTERS
def test_check_counters_follow_the_verdicts():
    counters = model.CheckCounters()
    assert counters.word() == 0
    sums = [(0x3F800000, 0x3F800000), (0x3F800000, 0x40000000), (0x7F800000, 0x7F800000), (0x40400000, 0x40400000)]
    verdicts = [model.check(sum_y, sum_cx, 0, 0) for sum_y, sum_cx in sums]
    assert verdicts == [1, 0, 0, 1]
    for verdict in verdicts:
        counters.check_ended(verdict)
    assert counters.word() == 0x0002_0004
    counters.core_reset()
    assert counters.word() == 0


def test_check_counters_wrap():
    counters = model.CheckCounters()
    generator = random.Random(7)
    done = failed = 0
    first = counters.word()
    for _ in range(90000):
        passed = generator.random() < 0.2
        counters.check_ended(passed)
        done += 1
        failed += 0 if passed else 1
        if done in (65535, 65536, 65537) or failed in (65535, 65536, 65537):
            assert counters.word() == ((failed % 65536) << 16) | (done % 65536)
    assert failed > 65536
    assert counters.word() == ((failed - 65536) << 16) | (done - 65536)
    assert model.checks_since(counters.word(), first) == (done - 65536, failed - 65536)


def test_checks_since_across_the_wrap():
    assert model.checks_since(0x0001_0002, 0xFFFF_FFFE) == (4, 2)
    assert model.checks_since(0x0003_0005, 0x0003_0005) == (0, 0)
    assert model.checks_since(0x0000_0000, 0x0000_FFFF) == (1, 0)
    assert model.checks_since(0x1234_0000, 0x1234_FFFF) == (1, 0)
