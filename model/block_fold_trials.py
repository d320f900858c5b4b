#!/usr/bin/env python3
"""Candidate block fold rules, each run through the increment accuracy check.

Usage: block_fold_trials.py ATTEMPT [CASE ...]

The attempts are those of the run record on the increment accuracy. Each one
replaces a step of the reference model for this run only, then hands the
remaining arguments to check_accuracy.py, so its table and verdict are the
check's own. A listed miss that passes turns the verdict into FAIL, which here
means the attempt fixes that case.
"""
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import check_accuracy  # noqa: E402
import srif_arith as arith  # noqa: E402
import srif_array  # noqa: E402
from srif_arith import (COEF_FRAC, COEF_ONE, align_squares, block_column, coef,  # noqa: E402
                        diag_of, fit_exponent, from_bits, lane_product, lead_shift,
                        new_exponent, reciprocal, rnd_shift, rsqrt_core, sat24, sat_exp,
                        to_bits)

ROWS = srif_array.HH_ENTRIES
G_SHIFTS = {}
COLUMNS = srif_array.BLOCK_COLUMNS
ATTEMPTS = {
    "0": "the rules of release 1.0: every block row at the one block exponent",
    "1": "pivot row exponent from the fit of its inputs, not floored at the block exponent",
    "2": "block rows folded as rows (Givens), each at its own exponent",
    "3": "as 2, and the x exponent may fall to the larger fit of its two input rows",
    "4": "Householder with row pivoting",
    "5": "as 4, and each block row takes the exponent of its largest updated entry",
    "6": "as 5, and G carries an exponent of its own",
    "6a": "as 6 without the measuring pass",
    "6b": "as 6 without row pivoting",
    "7": "as 6, with the denominator at the root's own exponent and u_i normalized row by row",
}


# ATTEMPT 0

def hh_params_block_exponent(d, e_d, b, e_b):
    d = sat24(d)
    b = [sat24(v) for v in b]
    if all(v == 0 for v in b):
        return {"op": "skip"}
    total, big = align_squares(d, e_d, sum(v * v for v in b), e_b)
    core = rsqrt_core(total)
    floor = e_b if d == 0 else max(e_d, e_b)
    e_new = arith.new_exponent(big, core["k"], floor)
    diag = diag_of(core, big, e_new)
    coefs = [coef(lane_product(v, e_b, core), core, big, e_b - e_new) for v in b]
    if d == 0:
        c0 = 0
        g0 = 0
        denominator = diag
    else:
        sign = 1 if d > 0 else -1
        c0 = coef(lane_product(d, e_d, core), core, big, e_d - e_new)
        g0 = sat24(c0 + sign * rnd_shift(COEF_ONE, e_new - e_d))
        denominator = sat24(diag + rnd_shift(abs(d), e_new - e_d))
    m_inv, e_inv = reciprocal(denominator, e_new)
    width = max(abs(v) for v in b).bit_length()
    updates = [sat24(rnd_shift(v * m_inv, width)) for v in b]
    g_shift = max(0, min(63, 44 - width - e_new - e_inv))
    return {"op": "hh", "diag": diag, "e_new": e_new, "c0": c0, "g0": g0, "coefs": coefs,
            "updates": updates, "g_shift": g_shift}


def fold_block_exponent(self, block, e_b, slot, trace=None):
    b = [[from_bits(block[i][q], 24) for q in range(COLUMNS)] for i in range(ROWS)]
    e_b = from_bits(e_b, 8)
    columns = [block_column(q, slot) for q in range(COLUMNS)]
    for q in range(COLUMNS - 1):
        j = columns[q]
        params = BLOCK_PARAMS[0](self.r[j][j], self.exp[j], [b[i][q] for i in range(ROWS)], e_b)
        if params["op"] == "skip":
            continue
        for later in range(q + 1, COLUMNS):
            r = sat24(self.r[j][columns[later]])
            column = [sat24(b[i][later]) for i in range(ROWS)]
            partial = sum(c * a for c, a in zip(params["coefs"], column))
            self.r[j][columns[later]] = sat24(rnd_shift(params["c0"] * r + partial, COEF_FRAC))
            g = sat24(rnd_shift(params["g0"] * r + partial, params["g_shift"]))
            for i in range(ROWS):
                b[i][later] = sat24(rnd_shift((column[i] << COEF_FRAC) - params["updates"][i] * g, COEF_FRAC))
        self.r[j][j] = params["diag"]
        self.exp[j] = params["e_new"]
    return b


# ATTEMPT 1

def hh_params_fit(d, e_d, b, e_b):
    d = sat24(d)
    b = [sat24(v) for v in b]
    if all(v == 0 for v in b):
        return original_hh_params(d, e_d, b, e_b)
    total, big = align_squares(d, e_d, sum(v * v for v in b), e_b)
    core = rsqrt_core(total)
    largest = max(b, key=abs)
    fits = [fit_exponent(e_b, lane_product(largest, e_b, core)[1], big, core["k"])]
    if d:
        fits.append(fit_exponent(e_d, lane_product(d, e_d, core)[1], big, core["k"]))
    floor = max(fits)
    saved = arith.new_exponent
    arith.new_exponent = lambda big_exp, k, unused: sat_exp(max(big_exp + 1 - k, floor))
    try:
        return original_hh_params(d, e_d, b, e_b)
    finally:
        arith.new_exponent = saved


original_hh_params = hh_params_block_exponent
BLOCK_PARAMS = [hh_params_block_exponent]


# ATTEMPTS 2 AND 3

def givens_falling(d, e_d, x, e_x):
    d = sat24(d)
    x = sat24(x)
    if x == 0 or d == 0:
        return arith.givens(d, e_d, x, e_x)
    total, big = align_squares(d, e_d, x * x, e_x)
    core = rsqrt_core(total)
    dy = lane_product(d, e_d, core)
    xy = lane_product(x, e_x, core)
    k = core["k"]
    floor = max(fit_exponent(e_d, dy[1], big, k), fit_exponent(e_x, xy[1], big, k))
    e_new = new_exponent(big, k, floor)
    e_x_new = sat_exp(max(fit_exponent(e_x, dy[1], big, k), fit_exponent(e_d, xy[1], big, k)))
    return {"op": "rotate",
            "cR": coef(dy, core, big, e_d - e_new), "sR": coef(xy, core, big, e_x - e_new),
            "cX": coef(dy, core, big, e_x - e_x_new), "sX": coef(xy, core, big, e_d - e_x_new),
            "diag": diag_of(core, big, e_new), "e_new": e_new, "e_x_new": e_x_new}


def fold_block_as_rows(self, block, e_b, slot, trace=None):
    b = [[from_bits(block[i][q], 24) for q in range(COLUMNS)] for i in range(ROWS)]
    e_b = from_bits(e_b, 8)
    for i in range(ROWS):
        entries = [0] * 85
        for q in range(COLUMNS):
            entries[block_column(q, slot) if q < COLUMNS - 1 else 84] = b[i][q]
        nonzero = [column for column in range(84) if entries[column]]
        if not nonzero:
            continue
        shift = max(0, 22 - max(abs(v) for v in entries).bit_length())
        self.fold_row([to_bits(v << shift, 24) for v in entries], to_bits(e_b - shift, 8), nonzero[0])
    return b


# ATTEMPTS 4 TO 6

def pivot_key(value, exponent):
    shift = lead_shift(value)
    return exponent - shift, abs(value) << shift


def hh_params_pivoting(d, e_d, b, e_rows, pivoting=True, root_denominator=False, row_widths=False):
    """hh_params with a row exponent per block row, and the largest pivot entry moved to the factor row."""
    d = sat24(d)
    b = [sat24(v) for v in b]
    e_rows = list(e_rows)
    if all(v == 0 for v in b):
        return {"op": "skip", "e_rows": e_rows}

    best = pivot_key(d, e_d) if d != 0 else None
    swap = None
    for i, v in enumerate(b):
        if pivoting and v != 0 and (best is None or pivot_key(v, e_rows[i]) > best):
            best = pivot_key(v, e_rows[i])
            swap = i
    if swap is not None:
        d, b[swap] = b[swap], d
        e_d, e_rows[swap] = e_rows[swap], e_d

    live = [i for i in range(ROWS) if b[i] != 0]
    e_rest = max(e_rows[i] for i in live) if live else 0
    squares = sum(rnd_shift(b[i] * b[i], min(63, 2 * (e_rest - e_rows[i]))) for i in live)
    total, big = align_squares(d, e_d, squares, e_rest)
    core = rsqrt_core(total)
    if d == 0:
        floor = e_rest
    else:
        floor = max(e_d, e_rest) if squares else e_d
    e_new = new_exponent(big, core["k"], floor)
    diag = diag_of(core, big, e_new)
    coefs = [coef(lane_product(v, e, core), core, big, e - e_new) for v, e in zip(b, e_rows)]

    if d == 0:
        c0 = 0
        g0 = 0
        denominator = diag
    else:
        sign = 1 if d > 0 else -1
        c0 = coef(lane_product(d, e_d, core), core, big, e_d - e_new)
        g0 = sat24(c0 + sign * rnd_shift(COEF_ONE, e_new - e_d))
        denominator = sat24(diag + rnd_shift(abs(d), e_new - e_d))
    e_denominator = e_new
    if root_denominator:
        # The denominator n + |D| at the root's own exponent, so that it keeps 22 bits
        # when the floor sets e_new.
        e_denominator = big + 1 - core["k"]
        root = sat24(rnd_shift(core["u0"] * core["t"], 23 + core["k"] + e_denominator - big))
        denominator = root if d == 0 else sat24(root + rnd_shift(abs(d), e_denominator - e_d))
    m_inv, e_inv = reciprocal(denominator, e_denominator)
    width = max(abs(v) for v in b).bit_length()
    widths = [abs(v).bit_length() if row_widths and v else width for v in b]
    updates = [sat24(rnd_shift(v * m_inv, w)) for v, w in zip(b, widths)]
    g_shift = max(0, min(63, 44 - width - e_new - e_inv))
    return {"op": "hh", "diag": diag, "e_new": e_new, "e_rows": e_rows, "swap": swap,
            "c0": c0, "coefs": coefs, "g0": g0, "updates": updates, "g_shift": g_shift,
            "u_shifts": [width - w for w in widths]}


def update_pivoting(params, r, column, g_exponent):
    """One later column: the factor entry and the block entries before rounding, at COEF_FRAC."""
    r = sat24(r)
    column = [sat24(v) for v in column]
    if params["swap"] is not None:
        t = params["swap"]
        r, column[t] = column[t], r
    partial = sum(c * a for c, a in zip(params["coefs"], column))
    r_new = sat24(rnd_shift(params["c0"] * r + partial, COEF_FRAC))
    g_wide = params["g0"] * r + partial
    extra = 0
    if g_exponent:
        while abs(rnd_shift(g_wide, params["g_shift"] + extra)) >= 1 << 23:
            extra += 1
        g = rnd_shift(g_wide, params["g_shift"] + extra)
        G_SHIFTS[extra] = G_SHIFTS.get(extra, 0) + 1
    else:
        g = sat24(rnd_shift(g_wide, params["g_shift"]))
    return r_new, [(a << COEF_FRAC) - rnd_shift((u * g) << extra, shift)
                   for a, u, shift in zip(column, params["updates"], params["u_shifts"])]


def fold_block_pivoting(self, block, e_b, slot, trace=None, renormalize=False, g_exponent=False,
                        pivoting=True, refined=False):
    b = [[from_bits(block[i][q], 24) for q in range(COLUMNS)] for i in range(ROWS)]
    e_rows = [from_bits(e_b, 8)] * ROWS
    columns = [block_column(q, slot) for q in range(COLUMNS)]
    for q in range(COLUMNS - 1):
        j = columns[q]
        params = hh_params_pivoting(self.r[j][j], self.exp[j], [b[i][q] for i in range(ROWS)], e_rows,
                                    pivoting, refined, refined)
        if params["op"] == "skip":
            continue
        e_rows = params["e_rows"]
        results = {}
        for later in range(q + 1, COLUMNS):
            column = [b[i][later] for i in range(ROWS)]
            results[later] = update_pivoting(params, self.r[j][columns[later]], column, g_exponent)

        # Measuring pass: each row's exponent follows its largest updated entry.
        shifts = [0] * ROWS
        if renormalize:
            for i in range(ROWS):
                length = max(abs(results[later][1][i]).bit_length() for later in results)
                if length == 0:
                    continue
                delta = max(-20, min(43, length - 42))
                delta = min(max(delta, -128 - e_rows[i]), 127 - e_rows[i])
                shifts[i] = delta
                e_rows[i] += delta

        for later, (r_new, wide) in results.items():
            self.r[j][columns[later]] = r_new
            for i in range(ROWS):
                b[i][later] = sat24(rnd_shift(wide[i], COEF_FRAC + shifts[i]))
        self.r[j][j] = params["diag"]
        self.exp[j] = params["e_new"]
    return b


# SELECTION

def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ATTEMPTS:
        sys.exit("usage: block_fold_trials.py ATTEMPT [CASE ...], ATTEMPT one of "
                 + ", ".join(f"{key} ({text})" for key, text in ATTEMPTS.items()))
    attempt = sys.argv[1]
    print(f"attempt {attempt}: {ATTEMPTS[attempt]}")
    if attempt in ("0", "1"):
        srif_array.Factor.fold_block = fold_block_exponent
    if attempt == "1":
        BLOCK_PARAMS[0] = hh_params_fit
    if attempt in ("2", "3"):
        srif_array.Factor.fold_block = fold_block_as_rows
    if attempt == "3":
        srif_array.givens = givens_falling
    if attempt.startswith(("4", "5", "6", "7")):
        renormalize = attempt in ("5", "6", "6b", "7")
        g_exponent = attempt.startswith(("6", "7"))
        pivoting = attempt != "6b"
        refined = attempt == "7"
        srif_array.Factor.fold_block = (
            lambda self, block, e_b, slot, trace=None:
            fold_block_pivoting(self, block, e_b, slot, trace, renormalize, g_exponent, pivoting,
                                refined))
    sys.argv = [sys.argv[0]] + sys.argv[2:]
    status = check_accuracy.main()
    if G_SHIFTS:
        counts = ", ".join(f"{shift}: {count}" for shift, count in sorted(G_SHIFTS.items()))
        print(f"column updates by the shift of G: {counts}")
    return status


if __name__ == "__main__":
    sys.exit(main())
