import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from gen_cases import (COMMAND, ERROR, INTERVALS, ROWS, SAMPLE_CYCLES, SOLVE, STATES, STATUS,  # noqa: E402
                       STATUS_HELD, Case, dense_row, imu_interval, keyframe, mark_frame, number_tracks,
                       prior_row, random_entry, write_imu_factor_inputs)

HELD_FRAMES = 5
SLOT_STATES = 15

parser = argparse.ArgumentParser()
parser.add_argument("--rows", type=int, default=1500, help="dense rows of the measured frame")
parser.add_argument("--out", required=True, help="folder of case folders, the testbench's +case_dir")
args = parser.parse_args()

case = Case("frame", 113)
rng = case.random
case.gap(0, 0)
case.stall(0)

# FIVE KEYFRAMES HELD
# Each small frame puts priors on its keyframe's states, and the samples streamed
# during it close the interval that the next KEYFRAME names.
case.limit(3_000_000)
for frame in range(HELD_FRAMES):
    base = SLOT_STATES * frame
    rows = [prior_row(base + k, 1 << 22, random_entry(rng), exponent=1) for k in range(SLOT_STATES)]
    if frame == 0:
        rows += [prior_row(state, 1 << 22, random_entry(rng), exponent=1)
                 for state in range(SLOT_STATES * HELD_FRAMES, STATES)]
    rows = number_tracks(mark_frame(rows), 0xD00 + 0x20 * frame)
    if frame > 0:
        write_imu_factor_inputs(case, rng)
    case.write(COMMAND, keyframe(max(frame - 1, 0)))
    case.rows(rows)
    case.samples(imu_interval(rng, 3))
    case.step("WAIT_MEAS")
    case.wait_rows_folded()
    case.step("WAIT_IMU")
    case.poll(INTERVALS, 0x1FF, SAMPLE_CYCLES * 4)

write_imu_factor_inputs(case, rng)
case.wait_idle()
case.check(STATUS, STATUS_HELD)
case.check(ERROR)
rows_before = case.read(ROWS)

# MEASURED FRAME
# The SOLVE is written while the rows stream, so it starts as soon as the
# frame-end row has folded.
frame = [dense_row(rng) for _ in range(args.rows)]
frame = number_tracks(mark_frame(frame), 0xE00)
case.limit(7_000_000)
case.step("MARK keyframe")
case.write(COMMAND, keyframe(HELD_FRAMES - 1))
case.rows(frame)
case.step("POLL %x ffffffff %x %x" % (ROWS, rows_before + 1, 200_000))
case.step("MARK first_row")
case.write(COMMAND, SOLVE)
if len(case.inc) != 42:
    raise AssertionError("frame: the model streamed %d increment beats" % len(case.inc))
rows_after = case.model.read(ROWS)[0]
if rows_after != rows_before + args.rows:
    raise AssertionError("frame: %d rows folded, %d sent" % (rows_after - rows_before, args.rows))
case.step("POLL %x ffffffff %x %x" % (ROWS, rows_after, 7_000_000))
case.step("MARK rows")
case.wait_increments()
case.step("MARK solve")

# AFTER THE FRAME
case.check(ERROR)
case.check(STATUS, STATUS_HELD)
case.check(ROWS)

case.save(args.out)
print("frame: %d beats, %d samples, %d increment beats, %d steps"
      % (len(case.meas), len(case.imu), len(case.inc), len(case.script) + 1))
