import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import spmv_model as model  # noqa: E402
from spmv_model import fp_abs, fp_add, fp_mul, fp_sub, to_bits  # noqa: E402

LANES = 8


def reference(sum_y_lanes, cx_lanes, abs_tolerance, rel_tolerance):
    sum_y = model.POSITIVE_ZERO
    sum_cx = model.POSITIVE_ZERO
    for lane in range(LANES):
        sum_y = fp_add(sum_y, sum_y_lanes[lane])
        sum_cx = fp_add(sum_cx, cx_lanes[lane])
    difference = fp_sub(sum_y, sum_cx)
    tolerance = fp_add(abs_tolerance, fp_mul(rel_tolerance, fp_abs(sum_cx)))
    passed = (model.is_finite(sum_y) and model.is_finite(sum_cx)
              and model.is_finite(difference) and model.is_finite(tolerance)
              and model.fp_le(fp_abs(difference), tolerance))
    return sum_y, sum_cx, fp_abs(difference), int(passed)


def random_value(generator, scale):
    return to_bits(generator.uniform(-scale, scale))


# c.x values a few ulps away from the sums of y, as a real block gives
def near_copy(generator, values, spread):
    return [value + generator.randint(-spread, spread) if value & 0x7F800000 else value
            for value in values]


def directed_cases():
    one = to_bits(1.0)
    half = to_bits(0.5)
    zeros = [0] * LANES
    cases = []

    # D exactly T passes, one ulp less fails
    cases.append(([to_bits(1.5)] + zeros[1:], [one] + zeros[1:], half, 0))
    cases.append(([to_bits(1.5)] + zeros[1:], [one] + zeros[1:], half - 1, 0))

    # relative tolerance alone
    cases.append(([to_bits(100.0)] * LANES, [to_bits(99.0)] * LANES, 0, to_bits(0.02)))
    cases.append(([to_bits(100.0)] * LANES, [to_bits(99.0)] * LANES, 0, to_bits(0.005)))

    # infinite or NaN values never pass
    cases.append(([model.POSITIVE_INFINITY] + zeros[1:], [model.POSITIVE_INFINITY] + zeros[1:],
                  to_bits(1e30), to_bits(1e30)))
    cases.append(([model.QUIET_NAN] + zeros[1:], zeros, to_bits(1e30), 0))
    cases.append((zeros, [0x7F800001] + zeros[1:], to_bits(1e30), 0))
    cases.append(([to_bits(3e38), to_bits(3e38)] + zeros[2:], [to_bits(3e38), to_bits(3e38)] + zeros[2:],
                  to_bits(1.0), 0))
    cases.append(([to_bits(3e38)] + zeros[1:], [to_bits(-3e38)] + zeros[1:], to_bits(3e38), 0))
    cases.append(([one] + zeros[1:], [one] + zeros[1:], model.POSITIVE_INFINITY, 0))
    cases.append(([one] + zeros[1:], [one] + zeros[1:], model.QUIET_NAN, 0))

    # negative tolerances: only -0.0 against an exact match passes
    cases.append(([one] + zeros[1:], [one] + zeros[1:], model.NEGATIVE_ZERO, 0))
    cases.append(([one] + zeros[1:], [one] + zeros[1:], to_bits(-1.0), 0))
    cases.append(([to_bits(2.0)] + zeros[1:], [one] + zeros[1:], model.NEGATIVE_ZERO, 0))

    # signed zeros and subnormal lanes sum to +0.0
    cases.append(([model.NEGATIVE_ZERO] * LANES, [0x00000001] * LANES, 0, 0))

    # lane order matters: big terms cancel only in order
    cases.append(([to_bits(1e20), one, to_bits(-1e20)] + zeros[3:], [one] + zeros[1:], 0, 0))
    cases.append(([one, to_bits(1e20), to_bits(-1e20)] + zeros[3:], [one] + zeros[1:], 0, 0))
    cases.append(([one] + zeros[1:], [to_bits(1e20), one, to_bits(-1e20)] + zeros[3:], 0, 0))
    return cases


def main():
    output = pathlib.Path(sys.argv[1])
    generator = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    cases = directed_cases()
    for _ in range(40):
        scale = 10.0 ** generator.randint(-3, 6)
        sum_y_lanes = [random_value(generator, scale) for _ in range(LANES)]
        cx_lanes = near_copy(generator, sum_y_lanes, generator.choice([0, 1, 4, 1000]))
        abs_tolerance = to_bits(generator.choice([0.0, scale * 1e-7, scale * 1e-5, scale * 1e-3]))
        rel_tolerance = to_bits(generator.choice([0.0, 1e-7, 1e-6, 1e-4]))
        cases.append((sum_y_lanes, cx_lanes, abs_tolerance, rel_tolerance))

    # one word with the case count, then 24 words a case: eight lane sums of y,
    # eight lane c.x, ABS_TOL, REL_TOL, report flags, monitor seed, and the
    # expected SUM_Y, SUM_CX, |D| and verdict
    lines = []
    for sum_y_lanes, cx_lanes, abs_tolerance, rel_tolerance in cases:
        flags = generator.choice([0, 0, 0, 1 << generator.randrange(LANES)])
        monitor_seed = generator.getrandbits(32)
        expected = reference(sum_y_lanes, cx_lanes, abs_tolerance, rel_tolerance)
        words = sum_y_lanes + cx_lanes + [abs_tolerance, rel_tolerance, flags, monitor_seed] + list(expected)
        lines.extend(f"{word & 0xFFFFFFFF:08x}" for word in words)

    output.write_text(f"{len(cases):08x}\n" + "\n".join(lines) + "\n")
    passes = sum(1 for index in range(len(cases)) if int(lines[index * 24 + 23], 16))
    print(f"{len(cases)} cases, {passes} passing, written to {output}")


if __name__ == "__main__":
    main()
