import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import spmv_model as model  # noqa: E402

OP_START_A = 1
OP_START_C = 2
OP_START_X = 3
OP_BEAT_A = 4
OP_BEAT_C = 5
OP_BEAT_X = 6
OP_GO = 7

# Blocks in play order. A block marked interrupted is cut by a reset during
# streaming and checks nothing. An again block keeps the previous A and c and
# loads only a new x.
BLOCKS = [
    ("rows", False),
    ("short", False),
    ("overflow", False),
    ("empty", False),
    ("full", False),
    ("again", False),
    ("rows", True),
    ("short", False),
]


def broadcast(op, lane=0, single=0, data=0):
    return (single << 135) | (lane << 132) | (op << 128) | data


def random_value(generator, low, high):
    magnitude = generator.uniform(low, high)
    return model.to_bits(magnitude if generator.random() < 0.5 else -magnitude)


def random_word(generator, row_end):
    column = generator.randrange(model.COLUMNS)
    return model.make_word(random_value(generator, 0.5, 4.0), column, row_end)


def rows_of_lengths(generator, lengths):
    words = []
    for length in lengths:
        if length == 0:
            words.append(model.make_word(model.POSITIVE_ZERO, generator.randrange(model.COLUMNS), 1))
            continue
        for index in range(length):
            words.append(random_word(generator, index == length - 1))
    return words


def lane_words(generator, kind):
    if kind == "rows":
        lengths = [1, 2, 3] * 10 + [40, 0, 1, 0, 0, 2]
        lengths += [generator.randrange(1, 7) for _ in range(40)]
        words = rows_of_lengths(generator, lengths)
        words += [random_word(generator, 0) for _ in range(3)]
        if len(words) % 2 == 0:
            words.append(random_word(generator, 0))
        return words
    if kind == "short":
        return rows_of_lengths(generator, [1, 4, 2, 3, 1, 3, 2, 1, 4])
    if kind == "overflow":
        return rows_of_lengths(generator, [1] * model.ROWS_PER_LANE + [2])
    if kind == "empty":
        return []
    if kind == "full":
        return rows_of_lengths(generator, [4] * model.ROWS_PER_LANE)
    raise ValueError(kind)


def block_words(generator, kind, own_lane):
    words_by_lane = []
    for lane in range(model.LANES):
        if lane == own_lane:
            words_by_lane.append(lane_words(generator, kind))
        else:
            count = generator.randrange(0, 13)
            words_by_lane.append([random_word(generator, generator.random() < 0.3) for _ in range(count)])
    return words_by_lane


def lane_a_beats(lane, words):
    lines = []
    for beat in model.load_a_beats([words]):
        lines.append(broadcast(OP_BEAT_A, lane, 0, beat))
    if len(words) % 2:
        lines[-1] |= 1 << 135
    return lines


def vector_lines(op, vector):
    return [broadcast(op, (beat % 2) << 2, 0, data) for beat, data in enumerate(model.vector_beats(vector))]


def with_gaps(generator, lines):
    spaced = []
    for line in lines:
        while spaced and generator.random() < 0.1:
            spaced.append(broadcast(0))
        spaced.append(line)
    return spaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed * 8 + arguments.lane)
    c = [random_value(generator, 0.25, 2.0) for _ in range(model.COLUMNS)]

    stream = []
    blocks = [len(BLOCKS)]
    x_lines = []
    word_lines = []
    expect_lines = []
    for kind, interrupted in BLOCKS:
        if kind != "again":
            words_by_lane = block_words(generator, kind, arguments.lane)
        x = [random_value(generator, 0.25, 2.0) for _ in range(model.COLUMNS)]
        result = model.run_lane(arguments.lane, words_by_lane[arguments.lane], c, x)

        lines = []
        if kind != "again":
            lines.append(broadcast(OP_START_A))
            for lane, words in enumerate(words_by_lane):
                lines += lane_a_beats(lane, words)
            lines += [broadcast(OP_START_C)] + vector_lines(OP_BEAT_C, c)
        lines += [broadcast(OP_START_X)] + vector_lines(OP_BEAT_X, x)
        lines.append(broadcast(OP_GO))
        lines = with_gaps(generator, lines)

        words = words_by_lane[arguments.lane]
        blocks += [len(stream), len(lines), len(words), int(interrupted)]
        stream += lines
        x_lines += x
        word_lines += words + [0] * (model.WORDS_MAX - len(words))
        expect_lines += result.y + [result.sum_y, result.cx, result.rows_flag]

    os.makedirs(arguments.out, exist_ok=True)
    files = {
        "bc.hex": ("%034x", stream),
        "blocks.hex": ("%08x", blocks),
        "x.hex": ("%08x", x_lines),
        "words.hex": ("%011x", word_lines),
        "expect.hex": ("%08x", expect_lines),
    }
    for name, (form, values) in files.items():
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("".join(form % value + "\n" for value in values))


if __name__ == "__main__":
    main()
