"""Stimulus and expected results of the unit testbench, from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.environ.get("MODEL_DIR", os.path.join(os.path.dirname(__file__), "..", "..", "..", "model")))
import srif_preint as pm  # noqa: E402
import check_model  # noqa: E402

FIRST = 20        # constant rates, closes interval 0
SECOND = 12       # varying rates, closes interval 1
OPEN = 3          # left open in interval 2
SHORT = 2         # then interval 2 closes and five short ones follow, reusing slots 0 and 1


def varying_samples(count, seed):
    rng = random.Random(seed)
    words = []
    for k in range(count):
        word = 0
        for i in range(3):
            word |= check_model.fixed(rng.uniform(-2.0, 2.0), pm.EXP_GYRO) << (24 * i)
            word |= check_model.fixed(rng.uniform(-12.0, 12.0), pm.EXP_ACCEL) << (72 + 24 * i)
        words.append(word | (int(k == count - 1) << 152))
    return words


def main(outdir):
    os.makedirs(outdir, exist_ok=True)
    regs = check_model.registers()
    samples = [check_model.sample_word(k == FIRST - 1) for k in range(FIRST)]
    samples += varying_samples(SECOND, 7)
    samples += [w & ~(1 << 152) for w in varying_samples(OPEN, 9)]
    unit = pm.Preint()
    for word in samples:
        unit.sample(word, regs)
    deltas = [unit.delta(i, t) for i in range(3) for t in range(16)]
    blocks = unit.block(0, regs) + unit.block(1, regs)
    status = [unit.intervals_status()]

    later = varying_samples(1, 11)
    for k in range(5):
        later += varying_samples(SHORT, 13 + k)
    for word in later:
        unit.sample(word, regs)
    samples += later
    deltas += [unit.delta(0, t) for t in range(16)]
    blocks += unit.block(0, regs) + unit.block(3, regs)
    status.append(unit.intervals_status())

    # extreme residual exponents drive the saturation and the underflow to zero
    for exponent in (0x7F, 0x80):
        blocks += unit.block(3, dict(regs, residual_exp=exponent))

    values = [regs["imu_dt"]] + regs["bias"] + regs["residual"] + [regs["residual_exp"]]
    values += regs["rot_i"]
    with open(os.path.join(outdir, "regs.hex"), "w") as f:
        f.writelines("%06x\n" % (v & 0xFFFFFF) for v in values)
    with open(os.path.join(outdir, "samples.hex"), "w") as f:
        f.writelines("%040x\n" % w for w in samples)
    with open(os.path.join(outdir, "expect_delta.hex"), "w") as f:
        f.writelines("%08x\n" % d for d in deltas)
    with open(os.path.join(outdir, "expect_block.hex"), "w") as f:
        f.writelines("%032x\n" % w for w in blocks)
    with open(os.path.join(outdir, "expect_status.hex"), "w") as f:
        f.writelines("%08x\n" % v for v in status)
    print("case: %d samples, status %s" % (len(samples), " ".join("%08x" % v for v in status)))


if __name__ == "__main__":
    main(sys.argv[1])
