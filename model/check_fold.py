import argparse
import random
import sys

import numpy as np

import srif_arith as arith

STATES = 84
WIDTH = 85
HEADROOM = 1


def value(mant, exp):
    return mant * 2.0 ** (exp - 22)


def exponent_for(values):
    peak = max(abs(v) for v in values)
    if peak == 0.0:
        return 0
    exp = 0
    while peak >= 2.0 ** exp:
        exp += 1
    while peak < 2.0 ** (exp - 1):
        exp -= 1
    return exp


def quantize(values, exp):
    return [arith.sat24(int(round(v * 2.0 ** (22 - exp)))) for v in values]


class Factor:
    """Fixed-point factor: mantissas per row, one exponent per row."""

    def __init__(self, width, prior=False):
        self.width = width
        self.mant = [[0] * width for _ in range(width - 1)]
        self.exp = [0] * (width - 1)
        if prior:
            for j in range(width - 1):
                self.mant[j][j] = 1 << 21
                self.exp[j] = 1

    def dense(self):
        out = np.zeros((self.width - 1, self.width))
        for j in range(self.width - 1):
            for k in range(self.width):
                out[j, k] = value(self.mant[j][k], self.exp[j])
        return out

    def fold_row(self, x_mant, x_exp, rules):
        """Givens fold of one row, pivots from its first non-zero column.

        Returns the final x and its exponent, and counts saturated entries in rules.
        """
        nonzero = [k for k in range(self.width - 1) if x_mant[k] != 0]
        if not nonzero:
            return x_mant, x_exp
        first = nonzero[0]
        arrival = list(x_mant)
        x = list(x_mant)
        for j in range(first, self.width - 1):
            probe = arrival[j] if rules.arrival_skip else x[j]
            if probe == 0:
                continue
            coefs = rules.givens(self.mant[j][j], self.exp[j], x[j], x_exp, arith.row_headroom(x, x_exp),
                                 arith.row_headroom(self.mant[j], self.exp[j]))
            if coefs["op"] == "skip":
                continue
            row = self.mant[j]
            for k in range(j + 1, self.width):
                row[k], x[k] = arith.rotate(coefs, row[k], x[k])
                rules.saturated += (abs(x[k]) == arith.MANT_MAX) + (abs(row[k]) == arith.MANT_MAX)
            row[j] = coefs["diag"]
            x[j] = 0
            self.exp[j] = coefs["e_new"]
            x_exp = coefs["e_x_new"]
        return x, x_exp

    def fold_block(self, block_mant, block_exp, columns, rules):
        """Householder fold of a block over the given columns, in order.

        Returns the block and the row exponents that it ends at.
        """
        if rules.release_block:
            return self.fold_block_release(block_mant, block_exp, columns)
        rows = len(block_mant)
        block = [list(r) for r in block_mant]
        e_rows = [block_exp] * rows
        for q, p in enumerate(columns[:-1]):
            pivot = [block[i][p] for i in range(rows)]
            params = arith.hh_params(self.mant[p][p], self.exp[p], pivot, e_rows,
                                     arith.row_headroom(self.mant[p], self.exp[p]))
            if params["op"] == "skip":
                continue
            results = {k: arith.hh_update(params, self.mant[p][k], [block[i][k] for i in range(rows)])
                       for k in columns[q + 1:]}
            e_rows = list(params["e_rows"])
            deltas = []
            for i in range(rows):
                length = max(abs(wide[i]).bit_length() for _, wide, _ in results.values())
                delta, _ = arith.hh_row_shift(length, e_rows[i])
                deltas.append(delta)
                e_rows[i] += delta
            for k, (r_new, wide, _) in results.items():
                self.mant[p][k] = r_new
                for i in range(rows):
                    block[i][k] = arith.hh_write(wide[i], deltas[i])
            self.mant[p][p] = params["diag"]
            self.exp[p] = params["e_new"]
            for i in range(rows):
                block[i][p] = 0
        return block, e_rows

    def fold_block_release(self, block_mant, block_exp, columns):
        """The block fold of release 1.0: no pivoting, every block row stays at block_exp."""
        from block_fold_trials import hh_params_block_exponent
        rows = len(block_mant)
        block = [list(r) for r in block_mant]
        for q, p in enumerate(columns[:-1]):
            params = hh_params_block_exponent(self.mant[p][p], self.exp[p], [block[i][p] for i in range(rows)],
                                              block_exp)
            if params["op"] == "skip":
                continue
            for k in columns[q + 1:]:
                r = arith.sat24(self.mant[p][k])
                column = [arith.sat24(block[i][k]) for i in range(rows)]
                partial = sum(c * a for c, a in zip(params["coefs"], column))
                self.mant[p][k] = arith.sat24(arith.rnd_shift(params["c0"] * r + partial, arith.COEF_FRAC))
                g = arith.sat24(arith.rnd_shift(params["g0"] * r + partial, params["g_shift"]))
                for i in range(rows):
                    wide = (column[i] << arith.COEF_FRAC) - params["updates"][i] * g
                    block[i][k] = arith.sat24(arith.rnd_shift(wide, arith.COEF_FRAC))
            self.mant[p][p] = params["diag"]
            self.exp[p] = params["e_new"]
            for i in range(rows):
                block[i][p] = 0
        return block, [block_exp] * rows


class Rules:
    """The fold rules under test, with the wrong ones that the negative checks use."""

    def __init__(self, arrival_skip=False, fixed_x_exponent=False, release_block=False):
        self.arrival_skip = arrival_skip
        self.fixed_x_exponent = fixed_x_exponent
        self.release_block = release_block
        self.saturated = 0

    def givens(self, d, e_d, x, e_x, headroom=0, factor_headroom=0):
        coefs = arith.givens(d, e_d, x, e_x, headroom, factor_headroom)
        if not self.fixed_x_exponent or coefs["op"] == "skip" or d == 0:
            return coefs
        # x kept at its arrival exponent: cX = c 2^20, sX = s 2^(20 + e_d - g - e_x)
        total, big = arith.align_squares(d, e_d, x * x, e_x)
        core = arith.rsqrt_core(total)
        d_lane = arith.lane_product(d, e_d, core)
        x_lane = arith.lane_product(x, e_x, core)
        return dict(coefs, cX=arith.coef(d_lane, core, big, 0),
                    sX=arith.coef(x_lane, core, big, e_d - factor_headroom - e_x), e_x_new=e_x)


def gram(rows):
    return rows.T @ rows


def relative_miss(before, after):
    scale = max(np.max(np.abs(before)), 1e-30)
    return float(np.max(np.abs(after - before)) / scale)


def scaled_miss(before, after):
    """Largest change of an entry (i, j) against sqrt(M(i,i) M(j,j)) of the matrix before."""
    diag = np.sqrt(np.maximum(np.diag(before), 1e-300))
    return float(np.max(np.abs(after - before) / np.outer(diag, diag)))


def random_row(rng, width, first, density, headroom):
    vals = [0.0] * width
    for k in range(first, width):
        if k == first or rng.random() < density:
            vals[k] = rng.uniform(-1.0, 1.0) * 2.0 ** rng.randint(-3, 3)
    exp = exponent_for(vals) + headroom
    return quantize(vals, exp), exp


def run_rows(rng, factor, count, density, rules, headroom, first_low=0):
    worst = 0.0
    for _ in range(count):
        first = rng.randint(first_low, STATES - 1)
        x_mant, x_exp = random_row(rng, WIDTH, first, density, headroom)
        before = gram(factor.dense()) + np.outer(
            [value(m, x_exp) for m in x_mant], [value(m, x_exp) for m in x_mant])
        residual, residual_exp = factor.fold_row(x_mant, x_exp, rules)
        after = gram(factor.dense()) + np.outer(
            [value(m, residual_exp) for m in residual], [value(m, residual_exp) for m in residual])
        worst = max(worst, relative_miss(before, after))
    return worst


def review_case(rules):
    factor = Factor(4)
    diag = 1 << 22
    factor.mant = [[diag >> 1, 0, diag >> 2, 0], [0, diag >> 1, 0, 0], [0, 0, diag >> 1, 0]]
    factor.exp = [2, 2, 2]
    x_mant = [1 << 21, 0, 0, 0]
    x_exp = 1
    factor.fold_row(x_mant, x_exp, rules)
    r = factor.dense()[:, :3]
    return float((r.T @ r)[2, 2])


def block_case(rng, factor, slot, rules, heavy=0):
    """Fold a block of entries in (-1, 1) into the factor.

    With heavy > 0, one block row's entry in the first pivot column is 2^heavy times the
    factor's diagonal there. The change of R'R + B'B is then measured against the
    diagonal of each entry, because the heavy row's square hides every other entry from
    relative_miss.
    """
    columns = [arith.block_column(q, slot) for q in range(40)]
    vals = [[0.0] * WIDTH for _ in range(arith.HH_ENTRIES)]
    for i in range(arith.HH_ENTRIES):
        for k in columns:
            vals[i][k] = rng.uniform(-1.0, 1.0)
    if heavy:
        first = columns[0]
        diag = value(factor.mant[first][first], factor.exp[first])
        vals[rng.randrange(arith.HH_ENTRIES)][first] = rng.choice([-1.0, 1.0]) * abs(diag) * 2.0 ** heavy
    exp = exponent_for([v for row in vals for v in row]) + 1
    block = [quantize(row, exp) for row in vals]
    dense_block = np.array([[value(m, exp) for m in row] for row in block])
    before = gram(factor.dense()) + gram(dense_block)
    residual, e_rows = factor.fold_block(block, exp, columns, rules)
    dense_res = np.array([[value(m, e) for m in row] for row, e in zip(residual, e_rows)])
    after = gram(factor.dense()) + gram(dense_res)
    pivots = columns[:-1]
    leftover = float(np.max(np.abs(dense_res[:, pivots])))
    positive = all(factor.mant[p][p] > 0 for p in pivots)
    miss = scaled_miss(before, after) if heavy else relative_miss(before, after)
    return miss, leftover, positive


def coefficient_errors(rng, count):
    """Largest errors of the Givens outputs and the reciprocal against floating point.

    Coefficients in units of 2^-20 times the larger of 1 and the exact magnitude, the
    diagonal in units of its last place, the reciprocal relative, in units of 2^-22.
    Also the largest coefficient code, which must stay within 2^20 up to rounding.
    """
    one = float(1 << arith.COEF_FRAC)
    worst = {"coef": 0.0, "diag": 0.0, "rcp": 0.0, "largest": 0}
    while count > 0:
        e_d = rng.randint(-8, 8)
        e_x = rng.randint(-8, 8)
        d = rng.randint(-arith.MANT_MAX, arith.MANT_MAX) >> rng.randint(0, 20)
        x = rng.randint(-arith.MANT_MAX, arith.MANT_MAX) >> rng.randint(0, 20)
        if d == 0 or x == 0:
            continue
        count -= 1
        coefs = arith.givens(d, e_d, x, e_x)
        big_d = value(d, e_d)
        big_x = value(x, e_x)
        root = (big_d * big_d + big_x * big_x) ** 0.5
        cos = big_d / root
        sin = big_x / root
        e_new = coefs["e_new"]
        e_x_new = coefs["e_x_new"]
        wanted = {"cR": cos * 2.0 ** (e_d - e_new), "sR": sin * 2.0 ** (e_x - e_new),
                  "cX": cos * 2.0 ** (e_x - e_x_new), "sX": sin * 2.0 ** (e_d - e_x_new)}
        for key, exact in wanted.items():
            scale = max(1.0, abs(exact))
            worst["coef"] = max(worst["coef"], abs(coefs[key] / one - exact) * one / scale)
            worst["largest"] = max(worst["largest"], abs(coefs[key]))
        worst["diag"] = max(worst["diag"], abs(value(coefs["diag"], e_new) - root) / 2.0 ** (e_new - 22))
        m_inv, e_inv = arith.reciprocal(d, e_d)
        worst["rcp"] = max(worst["rcp"], abs(value(m_inv, e_inv) * big_d - 1.0) * 2.0 ** 22)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=60)
    parser.add_argument("--tolerance", type=float, default=2e-5)
    parser.add_argument("--empty-factor", action="store_true",
                        help="fold the dense and sparse rows into a cleared factor only, without the prior")
    parser.add_argument("--arrival-skip", action="store_true",
                        help="decide skips on the arrival value of x(j) (wrong rule, for the negative test)")
    parser.add_argument("--fixed-x-exponent", action="store_true",
                        help="keep x at its arrival exponent (wrong rule, for the negative test)")
    parser.add_argument("--release-block", action="store_true",
                        help="fold the blocks by the rules of release 1.0 (wrong rule, for the negative test)")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    rules = Rules(args.arrival_skip, args.fixed_x_exponent, args.release_block)
    misses = 0

    # COEFFICIENT ACCURACY
    worst = coefficient_errors(rng, 5000)
    print(f"5000 random pairs: coefficients within {worst['coef']:.2f} scaled units of 2^-20, diagonal within "
          f"{worst['diag']:.2f} units, reciprocal within {worst['rcp']:.2f} units of 2^-22, "
          f"largest coefficient {worst['largest'] / float(arith.COEF_ONE):.6f}")
    if worst["coef"] > 1.5 or worst["diag"] > 1.5 or worst["rcp"] > 3.0 or worst["largest"] > arith.COEF_ONE + 1:
        print("MISS coefficient accuracy")
        misses += 1

    # REVIEW CASE
    r22 = review_case(rules)
    print(f"review case R'R(2,2) = {r22:.6f} (expect 5)")
    if abs(r22 - 5.0) > 1e-4:
        print("MISS review case")
        misses += 1

    # ROWS FROM A PRIOR AND FROM A CLEARED FACTOR
    starts = [("cleared", False)] if args.empty_factor else [("prior", True), ("cleared", False)]
    block_factor = None
    for name, prior in starts:
        factor = Factor(WIDTH, prior=prior)
        for kind, density in (("dense", 1.0), ("sparse", 0.1)):
            miss = run_rows(rng, factor, args.rows, density, rules, HEADROOM)
            print(f"{kind} rows into a {name} factor: worst relative change of R'R + xx' {miss:.3g}")
            if miss > args.tolerance:
                print(f"MISS {kind} rows, {name} factor")
                misses += 1
        diag_ok = all(factor.mant[j][j] >= 0 for j in range(STATES))
        if not diag_ok:
            print(f"MISS negative diagonal, {name} factor")
            misses += 1
        if block_factor is None:
            block_factor = factor

    # IMU BLOCK
    miss, leftover, positive = block_case(rng, block_factor, 3, rules)
    print(f"block fold: worst relative change {miss:.3g}, largest pivot leftover {leftover:.3g}")
    if miss > args.tolerance or leftover != 0.0 or not positive:
        print("MISS block fold")
        misses += 1

    # ZERO DIAGONAL ON AN EMPTY FACTOR
    empty = Factor(WIDTH)
    swap = run_rows(rng, empty, 8, 0.5, rules, HEADROOM, first_low=40)
    diag_ok = all(empty.mant[j][j] >= 0 for j in range(STATES))
    print(f"rows into an empty factor from column 40: worst relative change {swap:.3g}")
    if swap > args.tolerance or not diag_ok:
        print("MISS empty factor")
        misses += 1

    # HEAVY ROW AT THE FIRST PIVOT
    miss, leftover, positive = block_case(rng, block_factor, 3, rules, heavy=17)
    print(f"block fold led by a row 2^17 times the factor: worst change against the diagonal {miss:.3g}, "
          f"largest pivot leftover {leftover:.3g}")
    if miss > args.tolerance or leftover != 0.0 or not positive:
        print("MISS heavy block fold")
        misses += 1

    print(f"saturated entries of R and x: {rules.saturated}")
    print("PASS" if misses == 0 else f"FAIL {misses} miss(es)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
