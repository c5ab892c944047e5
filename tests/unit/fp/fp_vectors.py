import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import spmv_model as model  # noqa: E402

# OPERANDS
SPECIAL_VALUES = [
    0x00000000, 0x80000000,                     # zeros
    0x00000001, 0x807FFFFF, 0x00400000,         # subnormals
    0x00800000, 0x80800000, 0x00800001,         # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,         # largest normals
    0x3F800000, 0xBF800000, 0x3F7FFFFF, 0x3FFFFFFF,
    0x7F800000, 0xFF800000,                     # infinities
    0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0xFFC00000,
]


def fraction(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return 0
    if kind == 1:
        return (1 << 23) - 1 - rng.randrange(4)
    if kind == 2:
        return 1 << rng.randrange(23)
    if kind == 3:
        width = rng.randrange(1, 13)
        return rng.getrandbits(width) << (23 - width)
    return rng.getrandbits(23)


def pack(sign, exponent, fraction_bits):
    return (sign << 31) | (exponent << 23) | fraction_bits


def operand(rng, exponent=None):
    if rng.randrange(40) == 0:
        return rng.choice(SPECIAL_VALUES)
    if exponent is None:
        exponent = rng.randrange(1, 255)
    return pack(rng.getrandbits(1), min(max(exponent, 0), 255), fraction(rng))


def ulps_away(bits, distance):
    magnitude = (bits & 0x7FFFFFFF) + distance
    return (bits & 0x80000000) | min(max(magnitude, 0), 0x7F7FFFFF)


def multiply_pair(rng):
    kind = rng.randrange(8)
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32)
    if kind == 1:
        return rng.choice(SPECIAL_VALUES), operand(rng)
    if kind == 2:
        return rng.choice(SPECIAL_VALUES), rng.choice(SPECIAL_VALUES)
    if kind in (3, 4):
        # product exponent near the flush limit or the overflow limit
        target = rng.randrange(-3, 4) if kind == 3 else rng.randrange(251, 258)
        exponent_a = rng.randrange(1, 255)
        return operand(rng, exponent_a), operand(rng, target + 127 - exponent_a)
    return operand(rng, rng.randrange(100, 155)), operand(rng, rng.randrange(100, 155))


def add_pair(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32)
    if kind == 1:
        return rng.choice(SPECIAL_VALUES), operand(rng)
    if kind == 2:
        return rng.choice(SPECIAL_VALUES), rng.choice(SPECIAL_VALUES)
    if kind == 3:
        # near cancellation
        first = operand(rng, rng.randrange(1, 255))
        return first, ulps_away(first, rng.randrange(-3, 4)) ^ 0x80000000
    if kind == 4:
        # results near the flush limit
        return operand(rng, rng.randrange(1, 6)), operand(rng, rng.randrange(1, 6))
    if kind == 5:
        # results near the overflow limit
        sign = rng.getrandbits(1)
        return (pack(sign, rng.randrange(250, 255), fraction(rng)),
                pack(sign, rng.randrange(250, 255), fraction(rng)))
    exponent = rng.randrange(1, 255)
    return operand(rng, exponent), operand(rng, exponent - rng.randrange(0, 36))


def write_unit_vectors(path, pair, operation, count, rng):
    with open(path, "w") as out:
        for _ in range(count):
            a, b = pair(rng)
            if rng.getrandbits(1):
                a, b = b, a
            out.write(f"{a:08x} {b:08x} {operation(a, b):08x}\n")


# MULTIPLY-ACCUMULATE
MAC_IDLE, MAC_WORD, MAC_CLEAR, MAC_CLEAR_WORD, MAC_DRAIN = range(5)
ROWS = 256


def mac_value(rng):
    if rng.randrange(200) == 0:
        return rng.choice(SPECIAL_VALUES)
    return pack(rng.getrandbits(1), rng.randrange(112, 143), rng.getrandbits(23))


def mac_block(rng, rows, extra_words, dense, same_cycle_clear):
    """Return the words of one block and the y writes that the reference order gives."""
    words = []
    for _ in range(rows):
        length = rng.choice((1, 2, 3)) if dense else rng.randrange(1, 41)
        for index in range(length):
            words.append((mac_value(rng), mac_value(rng), index == length - 1))
    for _ in range(extra_words):
        words.append((mac_value(rng), mac_value(rng), rng.randrange(3) == 0))

    writes = []
    overflow = False
    partial = [model.POSITIVE_ZERO, model.POSITIVE_ZERO]
    index = 0
    for value, x, row_end in words:
        if len(writes) == ROWS:
            overflow = True
            break
        partial[index % 2] = model.fp_add(partial[index % 2], model.fp_mul(value, x))
        index += 1
        if row_end:
            writes.append((len(writes), model.fp_add(partial[0], partial[1])))
            partial = [model.POSITIVE_ZERO, model.POSITIVE_ZERO]
            index = 0

    lines = []
    for number, (value, x, row_end) in enumerate(words):
        if number == 0:
            kind = MAC_CLEAR_WORD if same_cycle_clear else MAC_WORD
            if not same_cycle_clear:
                lines.append((MAC_CLEAR, 0, 0, 0))
        else:
            kind = MAC_WORD
            if not dense:
                lines.extend([(MAC_IDLE, 0, 0, 0)] * rng.choice((0, 0, 0, 1, 2, 5)))
        lines.append((kind, value, x, int(row_end)))
    lines.append((MAC_DRAIN, len(writes), 0, int(overflow)))
    return lines, writes


def write_mac_vectors(schedule_path, writes_path, blocks, rng):
    with open(schedule_path, "w") as schedule, open(writes_path, "w") as expected:
        for block in range(blocks):
            if block % 10 == 0:
                lines, writes = mac_block(rng, ROWS, rng.randrange(1, 20), True, block % 20 == 0)
            elif block % 10 == 1:
                lines, writes = mac_block(rng, ROWS, 0, True, False)
            else:
                lines, writes = mac_block(rng, rng.randrange(1, 60), rng.randrange(0, 4),
                                          block % 3 == 0, block % 7 == 0)
            for kind, value, x, flag in lines:
                schedule.write(f"{kind} {value:08x} {x:08x} {flag}\n")
            for row, y in writes:
                expected.write(f"{row:02x} {y:08x}\n")


# CHECKSUM
SUM_IDLE, SUM_CX, SUM_Y, SUM_CLEAR, SUM_FINISH, SUM_CHECK = range(6)


def checksum_block(rng, held_sum_y):
    lines = [(SUM_CLEAR, 0, 0, 0)]
    cx = model.POSITIVE_ZERO
    for _ in range(rng.choice((0, 1, 2, 50, 256))):
        c, x = mac_value(rng), mac_value(rng)
        cx = model.fp_add(cx, model.fp_mul(c, x))
        lines.append((SUM_CX, c, x, 0))
        lines.extend([(SUM_IDLE, 0, 0, 0)] * rng.choice((1, 1, 2, 3)))
    # the last product reaches the adder three cycles after its c and x
    lines.extend([(SUM_IDLE, 0, 0, 0)] * 2)

    partial = [model.POSITIVE_ZERO, model.POSITIVE_ZERO]
    rows = rng.choice((0, 1, 2, 3, 100, 256))
    back_to_back = rng.getrandbits(1)
    for row in range(rows):
        y = mac_value(rng)
        partial[row % 2] = model.fp_add(partial[row % 2], y)
        lines.append((SUM_Y, y, 0, row % 2))
        if not back_to_back:
            lines.extend([(SUM_IDLE, 0, 0, 0)] * rng.choice((0, 1, 3)))

    if held_sum_y is not None and rng.randrange(5) == 0:
        sum_y = held_sum_y
    else:
        lines.extend([(SUM_IDLE, 0, 0, 0)] * rng.choice((0, 2)))
        lines.append((SUM_FINISH, 0, 0, 0))
        sum_y = model.fp_add(partial[0], partial[1])
    lines.append((SUM_CHECK, cx, sum_y, 0))
    return lines, sum_y


def write_checksum_vectors(schedule_path, blocks, rng):
    sum_y = None
    with open(schedule_path, "w") as schedule:
        for _ in range(blocks):
            lines, sum_y = checksum_block(rng, sum_y)
            for kind, first, second, flag in lines:
                schedule.write(f"{kind} {first:08x} {second:08x} {flag}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the FP unit testbench vectors from the reference model.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--count", type=int, default=300000, help="vectors per FP unit")
    parser.add_argument("--blocks", type=int, default=200, help="blocks for the lane units")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    arguments.folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    write_unit_vectors(arguments.folder / "fp_mul.vec", multiply_pair, model.fp_mul, arguments.count, rng)
    write_unit_vectors(arguments.folder / "fp_add.vec", add_pair, model.fp_add, arguments.count, rng)
    write_mac_vectors(arguments.folder / "mac.vec", arguments.folder / "mac_y.vec", arguments.blocks, rng)
    write_checksum_vectors(arguments.folder / "checksum.vec", arguments.blocks, rng)


if __name__ == "__main__":
    main()
