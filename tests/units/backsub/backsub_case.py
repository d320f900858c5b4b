"""Bank images, reciprocals and expected increments for the back-substitution testbench."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import srif_arith  # noqa: E402
import srif_array  # noqa: E402
import srif_backsub  # noqa: E402

NUM_CELLS = 4


def random_factor(rng, kind):
    factor = srif_array.Factor(NUM_CELLS)
    for i in range(84):
        if kind == "wide":
            factor.exp[i] = rng.randrange(-60, 60)
        else:
            factor.exp[i] = rng.randrange(-6, 7)
        diag = rng.randrange(1 << 21, 1 << 22)
        if kind == "wide":
            diag >>= rng.randrange(0, 12)
        factor.r[i][i] = diag * rng.choice([1, 1, 1, -1])
        for k in range(i + 1, 85):
            if rng.random() < (0.2 if kind == "sparse" else 0.6):
                factor.r[i][k] = rng.randrange(-(1 << 23) + 1, 1 << 23) >> rng.randrange(3, 9)
        factor.r[i][84] = rng.randrange(-(1 << 23) + 1, 1 << 23) >> rng.randrange(0, 4)
        if kind == "sparse" and rng.random() < 0.3:
            factor.r[i][84] = 0
    if kind == "spread":
        # a large upper block and a small lower block that share no entries,
        # so the lower rows are summed well below the reference exponent
        for i in range(84):
            factor.exp[i] = rng.randrange(-2, 3)
            if i >= 60:
                for k in range(i, 84):
                    factor.r[i][k] >>= 18
            for k in range(max(i + 1, 60), 84):
                if i < 60:
                    factor.r[i][k] = 0
            if i < 60:
                factor.r[i][84] >>= 20
    if kind == "edge":
        factor.r[40][40] = 0
        factor.r[10][84] = -(1 << 23)
        factor.r[5][30] = -(1 << 23)
        factor.exp[83] = 127
    return factor


def float_error(factor, d):
    """Largest error of the increments against a floating-point solve, relative to max |d|."""
    import numpy
    r = numpy.array([[factor.r[i][k] * 2.0 ** (factor.exp[i] - 22) for k in range(84)] for i in range(84)])
    z = numpy.array([factor.r[i][84] * 2.0 ** (factor.exp[i] - 22) for i in range(84)])
    reference = numpy.linalg.solve(r, z)
    got = numpy.array([m * 2.0 ** (e - 22) for m, e in d])
    return float(numpy.max(numpy.abs(got - reference)) / numpy.max(numpy.abs(reference)))


def write_case(folder, seed, kind):
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(seed)
    factor = random_factor(rng, kind)
    images = factor.bank_images()
    # words past the factor carry a pattern that must survive
    for bank in range(NUM_CELLS):
        for word in range(224, 256):
            images[bank][word] = rng.getrandbits(128)
    with open(os.path.join(folder, "banks.hex"), "w") as handle:
        for bank in range(NUM_CELLS):
            for word in images[bank]:
                handle.write("%032x\n" % word)
    with open(os.path.join(folder, "rcp.hex"), "w") as handle:
        for i in range(83, -1, -1):
            m = srif_arith.read24(factor.r[i][i])
            m_inv, e_inv = srif_arith.reciprocal(m, factor.exp[i])
            handle.write("%06x %02x %06x %02x\n" % (m & 0xFFFFFF, factor.exp[i] & 0xFF,
                                                    m_inv & 0xFFFFFF, e_inv & 0xFF))
    d = srif_backsub.solve_values(factor.r, factor.exp)
    if kind in ("dense", "sparse", "spread"):
        print("FIGURE %s float_error %.2e" % (kind, float_error(factor, d)))
    with open(os.path.join(folder, "headroom.hex"), "w") as handle:
        for row in factor.r:
            handle.write("%02x\n" % srif_arith.row_headroom(row[:srif_backsub.Z_COLUMN], srif_arith.EXP_MAX))
    beats = srif_backsub.solve(factor, apply=True)
    with open(os.path.join(folder, "inc.hex"), "w") as handle:
        for tdata, tlast in beats:
            handle.write("%016x %x\n" % (tdata, tlast))
    solved = [list(words) for words in images]
    srif_backsub.store_into(solved, d, NUM_CELLS)
    after = factor.bank_images()
    for bank in range(NUM_CELLS):
        after[bank][224:] = solved[bank][224:]
    for name, image in (("banks_solved.hex", solved), ("banks_after.hex", after)):
        with open(os.path.join(folder, name), "w") as handle:
            for bank in range(NUM_CELLS):
                for word in range(256):
                    handle.write("%032x\n" % image[bank][word])


if __name__ == "__main__":
    write_case(sys.argv[1], int(sys.argv[2]), sys.argv[3])
