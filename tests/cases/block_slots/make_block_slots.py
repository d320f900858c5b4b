import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from gen_cases import (BIAS, BLOCK_FOLD_BIT, COLUMNS, COMMAND, INTERVALS, SAMPLE_CYCLES, SOLVE,  # noqa: E402
                       STATES, Case, imu_interval, keyframe, mant, mark_frame, number_tracks,
                       prior_row, random_entry, sparse_row, write_imu_factor_inputs)


def block_case(newest, calibration_row):
    """The IMU block between slots newest and newest + 1, timed by its STATUS bit."""
    name = "block_%d_%d_%s" % (newest, newest + 1, "dense" if calibration_row else "sparse")
    case = Case(name, 104)
    rng = case.random
    case.limit(600_000)
    for index in range(6):
        case.write(BIAS + 4 * index, mant(random_entry(rng, 100, 3000)))
    case.gap(15, 20)
    case.samples(imu_interval(rng, 2))

    # keyframes in slots 0 to newest, with no IMU factor
    for slot in range(newest + 1):
        case.write(COMMAND, keyframe(5))
        base = 15 * slot
        rows = [prior_row(base + k, 1 << 22, random_entry(rng), exponent=1) for k in range(15)]
        if slot == 0:
            rows += [prior_row(state, 1 << 22, random_entry(rng), exponent=1) for state in range(75, STATES)]
        if calibration_row:
            rows.append(sparse_row(rng, list(range(base, base + 15)) + list(range(75, COLUMNS))))
        case.rows(number_tracks(mark_frame(rows), 0x400 + 16 * slot))
        case.step("WAIT_MEAS")
        case.wait_rows_folded()

    case.step("WAIT_IMU")
    case.poll(INTERVALS, 0x1FF, SAMPLE_CYCLES * 3)
    write_imu_factor_inputs(case, rng)
    case.write(COMMAND, keyframe(0))
    base = 15 * (newest + 1)
    rows = [sparse_row(rng, [base, base + 5, base + 14, STATES])]
    case.span("block_cycles", BLOCK_FOLD_BIT, number_tracks(mark_frame(rows), 0x480), 150_000)
    case.step("WAIT_MEAS")
    case.wait_rows_folded()
    case.wait_idle()
    case.solve(SOLVE)
    return case


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder of the generated cases")
args = parser.parse_args()
for newest in range(4):
    for calibration_row in (True, False):
        case = block_case(newest, calibration_row)
        case.save(args.out)
        print(case.name)
