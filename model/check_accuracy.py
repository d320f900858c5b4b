#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases  # noqa: E402
import srif_arith  # noqa: E402
import srif_array  # noqa: E402
import srif_model  # noqa: E402
from srif_arith import block_column, from_bits  # noqa: E402

STATES = 84
COLUMNS = 85
KEYFRAME_STATES = 15
CALIB_FIRST = 75
UNIT = 2.0 ** -22
BOUND_FACTOR = 2 * STATES

# Exact rank by the information matrix modulo a large prime, on integers scaled
# by 2^SCALE_BITS so that every entry of exponent -128 and above is whole.
PRIME = (1 << 61) - 1
SCALE_BITS = 160

# An observed state whose double-precision diagonal is this far below its column
# leaves the reference itself undecided.
DOUBLE_RESOLUTION = 1e-12

# Solves whose increments miss the bound on the present arithmetic. Each entry
# must still miss, so that a fix also removes it from this table.
LISTED_MISSES = {}


# DOUBLE-PRECISION FACTOR

class ExactRank:
    """Information matrix modulo PRIME, which tells exactly which states the rows observe."""

    def __init__(self):
        self.info = [[0] * COLUMNS for _ in range(COLUMNS)]

    def fold(self, entries):
        x = [(m << (e + SCALE_BITS - 22)) % PRIME for m, e in entries]
        nonzero = [k for k in range(COLUMNS) if x[k]]
        for a in nonzero:
            row = self.info[a]
            for b in nonzero:
                row[b] = (row[b] + x[a] * x[b]) % PRIME

    def eliminate(self, columns):
        """Gaussian elimination over the given columns in order; returns the non-zero pivots."""
        info = [row[:] for row in self.info]
        live = []
        for i in columns:
            pivot = info[i][i]
            if pivot == 0:
                continue
            live.append(i)
            inverse = pow(pivot, PRIME - 2, PRIME)
            for a in range(COLUMNS):
                factor = info[a][i] * inverse % PRIME
                if a == i or factor == 0:
                    continue
                row = info[a]
                pivot_row = info[i]
                for b in range(COLUMNS):
                    if pivot_row[b]:
                        row[b] = (row[b] - factor * pivot_row[b]) % PRIME
        return live, info

    def observed(self):
        return self.eliminate(range(STATES))[0]

    def move(self):
        _, info = self.eliminate(range(KEYFRAME_STATES))
        keep = list(range(KEYFRAME_STATES, COLUMNS))
        moved = [[0] * COLUMNS for _ in range(COLUMNS)]
        target = list(range(CALIB_FIRST - KEYFRAME_STATES)) + list(range(CALIB_FIRST, COLUMNS))
        for a, ta in zip(keep, target):
            for b, tb in zip(keep, target):
                moved[ta][tb] = info[a][b]
        self.info = moved

    def clear_z(self):
        for k in range(COLUMNS):
            self.info[k][STATES] = 0
            self.info[STATES][k] = 0


class DoubleFactor:
    """The same rows, blocks and moves as the fixed-point factor, in double precision."""

    def __init__(self):
        self.r = np.zeros((STATES, COLUMNS))
        self.exact = ExactRank()

    def fold(self, entries):
        self.exact.fold(entries)
        x = np.array([m * 2.0 ** (e - 22) for m, e in entries])
        for j in range(STATES):
            if x[j] == 0.0:
                continue
            if self.r[j, j] == 0.0:
                self.r[j] = x * np.sign(x[j])
                return
            radius = np.hypot(self.r[j, j], x[j])
            c = self.r[j, j] / radius
            s = x[j] / radius
            row = self.r[j].copy()
            self.r[j] = c * row + s * x
            x = c * x - s * row
            x[j] = 0.0

    def move(self):
        self.exact.move()
        old = self.r
        self.r = np.zeros((STATES, COLUMNS))
        keep = CALIB_FIRST - KEYFRAME_STATES
        for row in range(keep):
            source = row + KEYFRAME_STATES
            self.r[row, :keep] = old[source, KEYFRAME_STATES:CALIB_FIRST]
            self.r[row, CALIB_FIRST:] = old[source, CALIB_FIRST:]
        self.r[CALIB_FIRST:] = old[CALIB_FIRST:]

    def solve(self):
        """Increments by back-substitution, zero for an unobserved state, the bound's scale,
        the observed states whose diagonal double precision cannot resolve, and the least
        diagonal of an observed state against the largest entry of its column."""
        r = self.r[:, :STATES]
        z = self.r[:, STATES]
        live = np.zeros(STATES, dtype=bool)
        live[self.exact.observed()] = True
        d = np.zeros(STATES)
        for i in range(STATES - 1, -1, -1):
            if live[i]:
                d[i] = (z[i] - r[i, i + 1:] @ d[i + 1:]) / r[i, i]
        active = np.flatnonzero(live)
        if active.size == 0:
            return d, 0.0, [], 1.0
        column_peak = np.abs(r).max(axis=0)
        least = float(min(abs(r[i, i]) / column_peak[i] for i in active))
        unresolved = [int(i) for i in active if abs(r[i, i]) <= DOUBLE_RESOLUTION * column_peak[i]]
        if unresolved:
            return d, float("inf"), unresolved, least
        ra = r[np.ix_(active, active)]
        inverse = np.linalg.inv(ra)
        peak = np.maximum(np.abs(ra).max(axis=1), np.abs(z[active]))
        weight = 1.0 + np.cumsum(np.abs(d[active])[::-1])[::-1]
        scale = np.abs(inverse) @ (peak * weight)
        return d, float(scale.max()), unresolved, least


# RECORDING PORT

class RecordingFactor(srif_model.FactorPort):
    """The model's factor, with every step repeated on a double-precision copy."""

    solves = []

    def __init__(self, num_cells):
        super().__init__(num_cells)
        self.double = DoubleFactor()

    def fold_row(self, row):
        exponent = from_bits(row.exp, 8)
        self.double.fold([(from_bits(m, 24), exponent) for m in row.entries])
        super().fold_row(row)

    def fold_block(self, words, slot):
        block, exponent = srif_model.block_from_words(words)
        exponent = from_bits(exponent, 8)
        for i in range(15):
            entries = [(0, 0)] * COLUMNS
            for q in range(40):
                column = block_column(q, slot) if q < 39 else STATES
                entries[column] = (from_bits(block[i][q], 24), exponent)
            self.double.fold(entries)
        super().fold_block(words, slot)

    def move(self):
        self.double.move()
        super().move()

    def solve(self, apply):
        beats = super().solve(apply)
        reference, scale, unresolved, least = self.double.solve()
        RecordingFactor.solves.append((fixed_increments(beats), reference, scale, unresolved, least))
        if apply:
            self.double.r[:, STATES] = 0.0
            self.double.exact.clear_z()
        return beats


class RecordingUnits(srif_model.Units):
    def new_factor(self):
        return RecordingFactor(self.num_cells)


def fixed_increments(beats):
    d = np.zeros(STATES)
    for n, (tdata, _) in enumerate(beats):
        for state, shift in ((STATES - 1 - 2 * n, 0), (STATES - 2 - 2 * n, 32)):
            mantissa = from_bits(tdata >> shift, 24)
            exponent = from_bits(tdata >> (shift + 24), 8)
            d[state] = mantissa * 2.0 ** (exponent - 22)
    return d


def givens_x_never_falls(d, e_d, x, e_x, headroom=0, factor_headroom=0):
    """Givens coefficients with e_x' = max(e_x, fit_s(e_d)), the rule of release 1.1."""
    coefs = srif_arith.givens(d, e_d, x, e_x)
    if coefs["op"] != "rotate" or srif_arith.sat24(d) == 0:
        return coefs
    d = srif_arith.sat24(d)
    x = srif_arith.sat24(x)
    total, big = srif_arith.align_squares(d, e_d, x * x, e_x)
    core = srif_arith.rsqrt_core(total)
    d_lane = srif_arith.lane_product(d, e_d, core)
    x_lane = srif_arith.lane_product(x, e_x, core)
    e_x_new = srif_arith.sat_exp(max(e_x, srif_arith.fit_exponent(e_d, x_lane[1], big, core["k"])))
    return dict(coefs, e_x_new=e_x_new,
                cX=srif_arith.coef(d_lane, core, big, e_x - e_x_new),
                sX=srif_arith.coef(x_lane, core, big, e_d - e_x_new))


def consistent_row(rng, remaining, first, density):
    """A row over columns first to 83 whose column-84 entry agrees with the increments."""
    exponent = rng.randint(-6, 6)
    entries = {}
    for col in range(first, STATES):
        if col == first or rng.random() < density:
            entries[col] = gen_cases.random_entry(rng, 1 << 14, 1 << 21)
    value = sum(m * remaining[col] for col, m in entries.items())
    entries[STATES] = int(max(-(2 ** 23 - 1), min(2 ** 23 - 1, round(value))))
    return gen_cases.Row(entries, exponent=exponent)


def weak_frames_case(seed):
    """Five random frames of consistent rows, each followed by SOLVE_APPLY.

    Frames of 2 to 30 rows from first columns 0 to 27, dense or at 30% density, leave
    some states weakly observed, with a diagonal far below the largest entry of its
    column. Every row agrees with one set of increments, so the rows are consistent.
    """
    case = gen_cases.Case("weak_frames_%d" % seed, seed)
    rng = case.random
    remaining = [rng.uniform(-1.0, 1.0) * 2.0 ** -5 for _ in range(STATES)]
    for _ in range(5):
        case.write(gen_cases.COMMAND, gen_cases.keyframe(7))
        density = 1.0 if rng.random() < 0.5 else 0.3
        rows = [consistent_row(rng, remaining, rng.randint(0, 27), density)
                for _ in range(rng.randint(2, 30))]
        case.rows(gen_cases.mark_frame(rows))
        applied = fixed_increments(case.solve(gen_cases.SOLVE_APPLY))
        remaining = [r - a for r, a in zip(remaining, applied)]
    return case


def weak_frames(sets):
    """Each solve's smallest diagonal against its column, and whether it meets the bound."""
    results = []
    undecided = []
    for seed in range(1, sets + 1):
        name = "weak_frames_%d" % seed
        gen_cases.CASES[name] = lambda seed=seed: weak_frames_case(seed)
        for fixed, reference, scale, unresolved, least in run_case(name):
            if unresolved:
                undecided.append(name)
                continue
            error = float(np.abs(fixed - reference).max())
            bound = BOUND_FACTOR * UNIT * scale
            results.append((least, error / bound if bound > 0 else 0.0, name))
        del gen_cases.CASES[name]
    results.sort()
    print("%-16s %12s %10s" % ("case", "least diag", "error/bound"))
    for least, ratio, name in results:
        print("%-16s %12.3g %10.3g  %s" % (name, least, ratio, "pass" if ratio <= 1 else "MISS"))
    if undecided:
        print("%d solves left undecided by double precision: %s" % (len(undecided), " ".join(undecided)))
    misses = [least for least, ratio, _ in results if ratio > 1]
    if not misses:
        print("no solve missed the bound; least diagonal of all solves %.3g" % results[0][0])
        return 0
    worst = max(misses)
    power = 10.0 ** np.floor(np.log10(worst))
    threshold = min(step * power for step in (1, 2, 5, 10) if step * power > worst)
    above = [ratio for least, ratio, _ in results if least >= threshold]
    print("%d of %d solves missed, the largest least diagonal of a miss %.3g; at %.2g and above "
          "%d solves, the worst at %.3g of its bound" % (len(misses), len(results), worst, threshold,
                                                        len(above), max(above) if above else 0.0))
    return 0


def run_case(name):
    """Every solve of a case, in the order the case's models make them."""
    RecordingFactor.solves = []
    build = srif_model.Srif.__init__

    def recording_init(model, num_cells=4, units=None):
        build(model, num_cells, RecordingUnits(num_cells))

    srif_model.Srif.__init__ = recording_init
    try:
        gen_cases.CASES[name]()
    finally:
        srif_model.Srif.__init__ = build
    return RecordingFactor.solves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--no-listed-misses", action="store_true")
    parser.add_argument("--corrupt", metavar="CASE",
                        help="add 2^17 LSB to the first non-zero increment of the case's first solve")
    parser.add_argument("--x-never-falls", action="store_true",
                        help="fold with an x exponent that never falls below the row's own")
    parser.add_argument("--no-headroom", action="store_true",
                        help="fold with the row in flight always taken at full size on its grid")
    parser.add_argument("--no-factor-headroom", action="store_true",
                        help="fold with the factor row always taken at full size on its grid")
    parser.add_argument("--weak-frames", type=int, metavar="SETS",
                        help="fold SETS random sets of weakly observed frames and report the least "
                             "diagonal at which every solve meets the bound")
    args = parser.parse_args()
    if args.weak_frames:
        return weak_frames(args.weak_frames)
    if args.x_never_falls:
        srif_array.givens = givens_x_never_falls
    if args.no_headroom or args.no_factor_headroom:
        rule = srif_array.givens
        keep_row = not args.no_headroom
        keep_factor = not args.no_factor_headroom
        srif_array.givens = lambda d, e_d, x, e_x, headroom=0, factor_headroom=0: rule(
            d, e_d, x, e_x, headroom * keep_row, factor_headroom * keep_factor)
    if args.no_factor_headroom:
        srif_array.hh_params = lambda d, e_d, b, e_rows, factor_headroom=0: srif_arith.hh_params(
            d, e_d, b, e_rows)
    listed = {} if args.no_listed_misses else LISTED_MISSES
    names = args.cases or list(gen_cases.CASES)

    failures = []
    ran = set()
    print("%-22s %5s %10s %10s %10s %8s" % ("case", "solve", "max |d|", "error", "bound", "ratio"))
    for name in names:
        solves = run_case(name)
        if not solves:
            print("%-22s streams no increments" % name)
            continue
        for index, (fixed, reference, scale, unresolved, least) in enumerate(solves):
            if args.corrupt == name and index == 0:
                state = int(np.flatnonzero(fixed)[0])
                fixed[state] += 2.0 ** 17 * 2.0 ** (np.floor(np.log2(abs(fixed[state]))) - 22)
            error = float(np.abs(fixed - reference).max())
            bound = BOUND_FACTOR * UNIT * scale
            ratio = error / bound if bound > 0 else (0.0 if error == 0 else float("inf"))
            verdict = "pass" if error <= bound else "MISS"
            if unresolved:
                verdict = "UNDECIDED (states %s)" % " ".join(map(str, unresolved[:6]))
            key = (name, index)
            ran.add(key)
            if key in listed:
                verdict = "listed: " + verdict.lower() if verdict != "pass" else "LISTED BUT PASSES"
            print("%-22s %5d %10.3g %10.3g %10.3g %8.3g  %s" % (
                name, index, np.abs(reference).max(), error, bound, ratio, verdict))
            if not verdict.startswith(("pass", "listed")):
                failures.append(key)
    for key in listed:
        if key[0] in names and key not in ran:
            print("listed solve %s %d did not run" % key)
            failures.append(key)
    if failures:
        print("FAIL accuracy: %s" % ", ".join("%s %d" % key for key in failures))
        return 1
    print("PASS accuracy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
