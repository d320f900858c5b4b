#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import srif_arith  # noqa: E402
import srif_array  # noqa: E402
from srif_arith import (EXP_MAX, EXP_MIN, HH_ENTRIES, MANT_MAX, SHIFT_BIAS, UPDATE_LIMIT,  # noqa: E402
                        block_column, hh_length_field, hh_shape_field, hh_shift_field, hh_update,
                        hh_write, read24, rnd_shift, row_headroom, to_bits)
from srif_array import BLOCK_COLUMNS, COLUMNS, Factor, coefficient_lanes  # noqa: E402

OP_CODE = {"rotate": 0, "skip": 1, "start": 2, "vector": 3, "update": 4, "done": 5, "measure": 6}
BLOCK_BASE = 126
BOUNDARY_LATENCY = 12
MEASURE_LATENCY = 4


class UpdateLog:
    """Operands of every column update of the model's block folds, in order."""

    def __enter__(self):
        self.calls = []
        self.update = srif_array.hh_update

        def record(params, r, bcol):
            self.calls.append((params, r, list(bcol)))
            return self.update(params, r, bcol)

        srif_array.hh_update = record
        return self

    def __exit__(self, *exc):
        srif_array.hh_update = self.update


class SizeLog:
    """Size bits of the row in flight at every pivot of the model's row folds, in order.

    Bit i is set when some entry v of the row has f(v) >= 2^i, for i below 20. The bits are
    taken from row_headroom itself, which gives 20 less their count when the exponent does
    not stop the shift. The same function sizes the factor row, so calls on a row of the
    factor are left out.
    """

    def __init__(self, factor):
        self.factor = factor

    def __enter__(self):
        self.sizes = []
        self.headroom = srif_array.row_headroom

        def record(entries, e_x=0):
            if not any(entries is row for row in self.factor.r):
                self.sizes.append((1 << (20 - self.headroom(entries, EXP_MAX))) - 1)
            return self.headroom(entries, e_x)

        srif_array.row_headroom = record
        return self

    def __exit__(self, *exc):
        srif_array.row_headroom = self.headroom


class CraftedPivots:
    """Pivot columns of the next block fold take the given parameters instead of hh_params.

    pivots maps a pivot column to its parameters, or to None for a skip (no packets, as for a
    column without a block entry). The array model folds the block as usual: every other
    pivot column comes from hh_params, and hh_update, hh_row_shift and hh_write run on the
    given parameters as on any others, so every expected value still comes from the model.
    """

    def __init__(self, pivots):
        self.pivots = pivots

    def __enter__(self):
        self.hh_params = srif_array.hh_params
        self.calls = 0

        def choose(d, e_d, b, e_rows, factor_headroom=0):
            pivot = self.calls
            self.calls += 1
            if pivot not in self.pivots:
                return self.hh_params(d, e_d, b, e_rows, factor_headroom)
            if self.pivots[pivot] is None:
                return {"op": "skip", "diag": d, "e_new": e_d, "e_rows": list(e_rows), "swap": None}
            return dict(self.pivots[pivot], e_rows=list(e_rows))

        srif_array.hh_params = choose
        return self

    def __exit__(self, *exc):
        srif_array.hh_params = self.hh_params


def crafted_params(c0, coefs, g0, updates, u_shifts, g_shift, diag, e_new):
    """Fields of a pivot without an exchange, as hh_params gives them, each in its packet range.

    The vector entries are 24-bit mantissas, g_shift is 0 to 63, u_shift_i is W - W_i (0 to
    22, and 0 for a zero u_i), the diagonal is positive and e_new is an 8-bit exponent.
    """
    vector = [c0] + list(coefs) + [g0] + list(updates) + [g_shift, 0, 0]
    if (len(coefs) != HH_ENTRIES or len(updates) != HH_ENTRIES or len(u_shifts) != HH_ENTRIES
            or any(abs(v) > MANT_MAX for v in vector + [diag]) or not 0 <= g_shift <= 63
            or any(not 0 <= s <= 22 or (s and not u) for s, u in zip(u_shifts, updates))
            or diag <= 0 or not EXP_MIN <= e_new <= EXP_MAX):
        sys.exit("crafted pivot: a field is out of its packet range")
    return {"op": "hh", "diag": diag, "e_new": e_new, "swap": None, "c0": c0, "g0": g0,
            "coefs": list(coefs), "updates": list(updates), "u_shifts": list(u_shifts),
            "g_shift": g_shift, "live": [i for i, u in enumerate(updates) if u],
            "vector": vector, "shape": hh_shape_field(u_shifts, None)}


# The least lowering of the update term limit that a written block entry shows. A cut w_i
# lies within 2^43 of 2^62, so it is written with a shift of at least 40, and a_i 2^20 moves
# it in steps of 2^20.
LIMIT_STEP = 1 << 20


def wide_at_limit(limit, params, r, bcol):
    """The w_i of hh_update with the update term limited to +-limit instead of UPDATE_LIMIT."""
    saved = srif_arith.UPDATE_LIMIT
    srif_arith.UPDATE_LIMIT = limit
    try:
        return hh_update(params, r, bcol)[1]
    finally:
        srif_arith.UPDATE_LIMIT = saved


def limit_terms(record, calls):
    """Update terms of one pivot at the limit, by sign of the term, from the model alone.

    Each column update of the pivot is run again with the limit lifted, which shows the
    entries that the limit cuts and the sign of their term, and with the limit lowered by
    LIMIT_STEP, which shows the cut entries whose written value depends on the limit. A term
    just past the limit leaves a w_i of at most 63 bits without it, a term far past it more.
    A term just inside is not cut and leaves a w_i of 62 bits, of the opposite sign, since
    a_i 2^20 is below 2^43.
    """
    seen = {sign: {"cut": 0, "just past": 0, "far past": 0, "just inside": 0, "written": 0}
            for sign in "+-"}
    for params, r, bcol in calls:
        if params is not record["params"]:
            continue
        wide = hh_update(params, r, bcol)[1]
        lifted = wide_at_limit(1 << 100, params, r, bcol)
        lowered = wide_at_limit(UPDATE_LIMIT - LIMIT_STEP, params, r, bcol)
        for i, delta in enumerate(record["deltas"]):
            if lifted[i] == wide[i]:
                if abs(wide[i]).bit_length() == 62:
                    seen["+" if wide[i] < 0 else "-"]["just inside"] += 1
                continue
            count = seen["+" if lifted[i] < wide[i] else "-"]
            count["cut"] += 1
            count["just past" if abs(lifted[i]).bit_length() <= 63 else "far past"] += 1
            if hh_write(lowered[i], delta) != hh_write(wide[i], delta):
                count["written"] += 1
    return seen


def g_wide(params, r, bcol):
    """g0 r + P of one column, after the exchange, with r on the factor row's grid."""
    r = read24(r) << params.get("r_shift", 0)
    bcol = [read24(v) for v in bcol]
    if params["swap"] is not None:
        t = params["swap"]
        r, bcol[t] = bcol[t], r
    return params["g0"] * r + sum(c * a for c, a in zip(params["coefs"], bcol))


def g_carry(params, r, bcol):
    """G rounds up to 2^23 at the shift given by the bit length of g0 r + P.

    Only a positive G can do so in a way that shows. A G of -2^23 still fits 24 bits and
    gives the same products as -2^22 one bit lower.
    """
    value = g_wide(params, r, bcol)
    shift = max(params["g_shift"], abs(value).bit_length() - 23)
    return rnd_shift(value, shift) == 1 << 23


def dense_row(rng, exponent=2):
    return [rng.randint(-(1 << 22), 1 << 22) for _ in range(COLUMNS)], exponent, 0


def short_row(rng, bits, exponent=20):
    return [rng.randint(-(1 << bits), 1 << bits) for _ in range(COLUMNS)], exponent, 0


def low_row(rng, first, exponent=4):
    """Short mantissas from column first on, with a 21-bit z that the row loses when z is cleared."""
    entries = [0] * COLUMNS
    for k in range(first, COLUMNS - 1):
        entries[k] = rng.choice([-1, 1]) * rng.randint(1, 1 << rng.randint(3, 9))
    entries[COLUMNS - 1] = rng.choice([-1, 1]) * rng.randint(1 << 20, (1 << 21) - 1)
    return entries, exponent, first


def sparse_row(rng, columns, exponent=1):
    entries = [0] * COLUMNS
    for k in columns:
        entries[k] = rng.randint(-(1 << 22), 1 << 22)
    return entries, exponent, min(columns)


class Writer:
    def __init__(self, folder, num_cells):
        self.folder = folder
        self.num_cells = num_cells
        self.factor = Factor(num_cells)
        self.events = []
        self.pairs = []
        self.pair_count = [0, 0]
        self.measures = []
        self.measure_count = 0
        self.seen = {"exchange": 0, "exchange_no_live": 0, "g_exponent": 0, "g_carry": 0, "row_shifts": 0,
                     "left_terms": 0, "lowest_shift": 0, "power_lengths": 0}
        self.shifts = {"rotate": 0, "swap": 0, "largest": 0, "factor": 0, "largest_factor": 0, "block_factor": 0}
        self.row_sizes = []
        self.images = 0
        self.stages = 0
        self.slot_next = 0
        self.stage = {}

    def clear(self):
        self.events.append("C")
        self.factor.clear()

    def move(self):
        self.events.append("M")
        self.factor.marginalize()

    def dump(self):
        name = os.path.join(self.folder, "image_%d.hex" % self.images)
        with open(name, "w") as handle:
            for image in self.factor.bank_images():
                for word in image:
                    handle.write("%032x\n" % word)
        self.events.append("D %d" % self.images)
        self.images += 1

    def clear_z(self):
        """Clear z in every factor row through the bank port of its cell, as SOLVE_APPLY does."""
        for j in range(len(self.factor.r)):
            if not self.factor.r[j][COLUMNS - 1]:
                continue
            self.factor.r[j][COLUMNS - 1] = 0
            bank, word, _ = srif_array.word_lane(j, COLUMNS - 1, self.num_cells)
            self.events.append("E %x %02x %032x" % (bank, word, self.factor.bank_images()[bank][word]))

    def ext_check(self, addresses):
        for address in addresses:
            self.events.append("X %02x" % address)

    def _loads(self, slot, entries, exponent, skip_zero_words):
        words = []
        for w in range(17):
            lanes = entries[5 * w:5 * w + 5]
            if skip_zero_words and not any(lanes) and w != 0:
                continue
            words.append((w, lanes))
        lines = []
        for index, (w, lanes) in enumerate(words):
            data = 0
            for lane, value in enumerate(lanes):
                data |= to_bits(value, 24) << (24 * lane)
            lines.append("L %x %x %02x %02x %030x" % (slot, int(index == 0), 5 * w,
                                                     to_bits(exponent, 8), data))
        return lines

    def _packets(self, slot, trace, sizes):
        """Packets of one row with their pivot pair dependency counts."""
        packets = []
        base_count = self.pair_count[slot]
        first = trace[0]["pivot"]
        for record in trace:
            if record["op"] == "start":
                line = (first - 1, "P %x %x %02x %02x %02x %030x %02x %02x %x %x %x" % (
                    OP_CODE["start"], slot, first, 0, 0, 0, 0, 0, slot, 0, 0))
            else:
                j = record["pivot"]
                coef = record["coef"]
                need = base_count + (j - first + 1)
                data = coefficient_lanes(coef) if record["op"] == "rotate" else 0
                line = (j, "P %x %x %02x %02x %02x %030x %02x %02x %x %x %x" % (
                    OP_CODE[record["op"]], slot, j, to_bits(coef["e_new"], 8), to_bits(coef["e_x_new"], 8),
                    data, coef["x_shift"], coef["r_shift"], slot, need, BOUNDARY_LATENCY))
                self._count_shift(coef)
                if record["op"] == "rotate":
                    self._row_size(slot, j)
            packets.append(line)

        # The pair of pivot j is answered at the size of the row as givens takes it there.
        for record in trace:
            pair = record["pair"]
            if pair is None:
                continue
            self._pair(slot, pair["pivot"], pair["diag"], pair["diag_exp"], pair["x"], pair["x_exp"], 1,
                       sizes[pair["pivot"] - first])
        return packets

    def _row_size(self, slot, row):
        """Size bits that each cell keeps for the words of factor row j it writes, as the row is now."""
        sizes = [0] * self.num_cells
        for k in range(row, COLUMNS):
            value = self.factor.r[row][k]
            magnitude = (value ^ (-1 if value < 0 else 0)) & ((1 << 23) - 1)
            sizes[k % self.num_cells] |= (1 << min(20, magnitude.bit_length())) - 1
        self.row_sizes.append("%x %02x " % (slot, row) + " ".join("%05x" % size for size in sizes))

    def _count_shift(self, coef):
        if coef["op"] == "rotate" and coef["r_shift"] and coef["cR"]:
            self.shifts["factor"] += 1
            self.shifts["largest_factor"] = max(self.shifts["largest_factor"], coef["r_shift"])
        if coef["op"] != "rotate" or not coef["x_shift"]:
            return
        self.shifts["swap" if coef["cR"] == 0 and coef["cX"] == 0 else "rotate"] += 1
        self.shifts["largest"] = max(self.shifts["largest"], coef["x_shift"])

    def _pair(self, slot, pivot, diag, diag_exp, x, x_exp, care, size=0):
        self.pairs.append("%x %02x %06x %02x %06x %02x %x %05x" % (
            slot, pivot, to_bits(diag, 24), to_bits(diag_exp, 8), to_bits(x, 24), to_bits(x_exp, 8), care, size))
        self.pair_count[slot] += 1

    def _packet(self, op, pivot, exp_value, data, need):
        latency = BOUNDARY_LATENCY if need else 0
        self.events.append("P %x 0 %02x %02x 00 %030x 00 00 0 %x %x" % (OP_CODE[op], pivot, to_bits(exp_value, 8),
                                                                       data, need, latency))

    def block(self, block, e_b, slot):
        """Householder fold of an IMU block kept in S1, with the packet order of the boundary."""
        self.events.append("B %x" % slot)
        for q in range(BLOCK_COLUMNS):
            for w in range(3):
                word = to_bits(e_b, 8) << 120
                for lane in range(5):
                    word |= to_bits(block[5 * w + lane][q], 24) << (24 * lane)
                self.stage[BLOCK_BASE + 3 * q + w] = word
                self.events.append("S %02x %032x" % (BLOCK_BASE + 3 * q + w, word))
        trace = []
        with UpdateLog() as log:
            result = self.factor.fold_block(block, e_b, slot, trace)
        self.trace = trace
        folded = [record["row"] for record in trace if record["params"]["op"] != "skip"]
        self.seen["g_carry"] += sum(1 for call in log.calls if g_carry(*call))
        self._count_powers(trace, log.calls)
        columns = [block_column(q, slot) for q in range(BLOCK_COLUMNS)]
        have_pair = False
        for q, record in enumerate(trace):
            params = record["params"]
            if params["op"] == "skip":
                # The boundary lets every cell finish before it reads the next column.
                have_pair = False
                self.events.append("I")
                continue
            if not have_pair:
                self._packet("start", columns[q], 0, 0, 0)
                self._pair(0, columns[q], record["diag_in"], record["exp_in"], 0, 0, 0)
            need = self.pair_count[0]
            vector = params["vector"]
            for packet in range(7):
                data = 0
                for lane in range(5):
                    data |= to_bits(vector[5 * packet + lane], 24) << (24 * lane)
                self._packet("vector", packet, 0, data, need if packet == 0 else 0)
            self._packet("vector", 7, 0, params["shape"], 0)

            # Every cell answers the measure with the lengths of its own columns.
            self._packet("measure", columns[q], params["e_new"], 0, 0)
            by_column = record["lengths_by_column"]
            for cell in range(self.num_cells):
                own = [by_column[k] for k in by_column if k % self.num_cells == cell]
                lengths = [max((column[i] for column in own), default=0) for i in range(15)]
                self.measures.append("%x %023x" % (cell, hh_length_field(lengths)))
            self.measure_count += 1
            self.events.append("A %x %x" % (self.measure_count, MEASURE_LATENCY))

            update = (to_bits(params["diag"], 24) << 96) | hh_shift_field(record["deltas"])
            self._packet("update", columns[q], params["e_new"], update, 0)
            self._row_size(0, folded.pop(0))
            if params.get("r_shift") and record["diag_in"]:
                self.shifts["block_factor"] += 1
            self._count(record)
            # The holder of the next pivot column answers the update on its own.
            have_pair = q + 1 < len(trace)
            if have_pair:
                following = trace[q + 1]
                self._pair(0, columns[q + 1], following["diag_in"], following["exp_in"], 0, 0, 0)
        self._packet("done", 0, 0, 0, self.pair_count[0])
        for q in range(BLOCK_COLUMNS):
            for w in range(3):
                word = to_bits(e_b, 8) << 120
                for lane in range(5):
                    word |= to_bits(result[5 * w + lane][q], 24) << (24 * lane)
                self.stage[BLOCK_BASE + 3 * q + w] = word
        name = os.path.join(self.folder, "stage_%d.hex" % self.stages)
        with open(name, "w") as handle:
            for address in range(BLOCK_BASE, BLOCK_BASE + 3 * BLOCK_COLUMNS):
                handle.write("%032x\n" % self.stage[address])
        self.events.append("T %d" % self.stages)
        self.stages += 1

    def _count(self, record):
        params = record["params"]
        if params["swap"] is not None:
            self.seen["exchange"] += 1
            if not params["live"]:
                self.seen["exchange_no_live"] += 1
        self.seen["g_exponent"] += sum(1 for h in record["g_exponents"].values() if h)
        if len(set(record["deltas"])) > 1:
            self.seen["row_shifts"] += 1
        # Update terms shifted left (u_shift_i below h), and rows written without rounding
        for h in record["g_exponents"].values():
            self.seen["left_terms"] += sum(1 for u, shift in zip(params["updates"], params["u_shifts"])
                                           if u and shift < h)
        self.seen["lowest_shift"] += sum(1 for delta, u in zip(record["deltas"], params["updates"])
                                         if delta == -SHIFT_BIAS and u)

    def _count_powers(self, trace, calls):
        """Row maxima L_i that come from a w_i of -2^k, which is one bit longer than its sign."""
        calls = iter(calls)
        for q, record in enumerate(trace):
            if record["params"]["op"] == "skip":
                continue
            for _ in range(q + 1, BLOCK_COLUMNS):
                _, wide, _ = hh_update(*next(calls))
                for w, length in zip(wide, record["lengths"]):
                    if w < 0 and (-w) & (-w - 1) == 0 and (-w).bit_length() == length:
                        self.seen["power_lengths"] += 1

    def rows(self, rows, skip_zero_words=False):
        """Fold rows two at a time in flight, interleaved by the ordering rule."""
        in_flight = []
        for entries, exponent, first in rows:
            slot = self.slot_next
            self.slot_next ^= 1
            trace = []
            with SizeLog(self.factor) as log:
                self.factor.fold_row(entries, exponent, first, trace)
            self.events.append("W %x" % slot)
            self.events.extend(self._loads(slot, entries, exponent, skip_zero_words))
            in_flight.append(self._packets(slot, trace, log.sizes))
            if len(in_flight) == 2:
                self._interleave(*in_flight)
                in_flight = []
        if in_flight:
            self.events.extend(line for _, line in in_flight[0])

    def _interleave(self, older, newer):
        # The newer row's packet for pivot p follows the older row's packet for p + 1.
        i = 0
        n = 0
        while i < len(older) or n < len(newer):
            if n < len(newer):
                pivot = newer[n][0]
                sent = older[i - 1][0] if i > 0 else -2
                if i == len(older) or sent >= pivot + 1:
                    self.events.append(newer[n][1])
                    n += 1
                    continue
            self.events.append(older[i][1])
            i += 1

    def tune_carry(self, entries, exponent, block, e_b, slot):
        """Move one later entry of a row so that G of its column rounds up to 2^23, if it can.

        The row is folded from its first non-zero entry into an empty factor row, which it
        takes exactly, and that row is a pivot row of the block fold. g0 r + P of each later
        column is affine in the row's entry there, so the entry of one column is set to bring
        it just below a power of two.
        """
        first = min(k for k in range(COLUMNS) if entries[k])
        probe = copy.deepcopy(self.factor)
        probe.fold_row(entries, exponent, first)
        trace = []
        with UpdateLog() as log:
            probe.fold_block(block, e_b, slot, trace)
        calls = iter(log.calls)
        columns = [block_column(q, slot) for q in range(BLOCK_COLUMNS)]
        for q, record in enumerate(trace):
            if record["params"]["op"] == "skip":
                continue
            for later in range(q + 1, BLOCK_COLUMNS):
                params, r, bcol = next(calls)
                column = columns[later]
                if record["row"] != first or not entries[column]:
                    continue
                weight = params["g0"] if params["swap"] is None else params["coefs"][params["swap"]]
                weight <<= params.get("r_shift", 0)
                base = g_wide(params, r, bcol) - weight * entries[column]
                for level in range(params["g_shift"], 30):
                    aim = round(((1 << (23 + level)) - (1 << (level - 2)) - base) / weight)
                    for moved in (aim - 1, aim, aim + 1):
                        if abs(moved) < 1 << 23 and g_carry(params, moved, bcol):
                            entries[column] = moved
                            return True
        return False

    def write(self):
        with open(os.path.join(self.folder, "events.txt"), "w") as handle:
            handle.write("\n".join(self.events + ["Q"]) + "\n")
        with open(os.path.join(self.folder, "pairs.txt"), "w") as handle:
            handle.write("\n".join(self.pairs) + "\n")
        with open(os.path.join(self.folder, "measures.txt"), "w") as handle:
            handle.write("".join(line + "\n" for line in self.measures))
        with open(os.path.join(self.folder, "row_sizes.txt"), "w") as handle:
            handle.write("".join(line + "\n" for line in self.row_sizes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", type=int, default=4)
    parser.add_argument("--dense", type=int, default=0, help="only this many dense rows")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    writer = Writer(args.out, args.cells)

    if args.dense:
        # A full factor first, then the measured rows, marked at both ends.
        writer.clear()
        writer.rows([dense_row(rng, 2) for _ in range(86)])
        writer.events.append("K")
        writer.rows([dense_row(rng, 2) for _ in range(args.dense)])
        writer.events.append("K")
        writer.dump()
        writer.write()
        return

    # CLEAR
    writer.clear()
    writer.dump()

    # FOLDS
    rows = [dense_row(rng, 3), dense_row(rng, 2), dense_row(rng, 2), sparse_row(rng, [10, 40, 84])]
    rows[3][0][40] = -(1 << 23)  # read as -(2^23 - 1)
    rows += [sparse_row(rng, [80, 81, 82, 83, 84]), dense_row(rng, 4)]
    rows += [sparse_row(rng, [83, 84], 0), sparse_row(rng, [1, 2, 30, 77])]
    writer.rows(rows)
    writer.dump()

    # A FULL FACTOR, SO THAT EVERY ENTRY MOVES
    writer.rows([dense_row(rng, 2) for _ in range(80)])
    writer.dump()

    # LATER ROWS STARTING AT A PIVOT OF THE EARLIER ROW
    # Each start packet follows the earlier row's packet for column 68 at once, so the holder of
    # column 68 reads R(68, 68) while its new diagonal is still on the way to the bank. At four
    # cells a repeat adds 55 word reads in that cell, which is not a multiple of three, so over
    # four repeats the word takes every place in the cell's three-entry write-back queue.
    rows = []
    for _ in range(4):
        rows += [sparse_row(rng, list(range(55, 85)), 2), sparse_row(rng, list(range(68, 85)), 2)]
    writer.rows(rows)
    writer.dump()

    # BLOCK FOLD, FIRST COLUMN ZERO
    # The block exponent lies above most factor rows, so block rows win pivots from full rows.
    # Rows 13 and 14 hold only -1, 0 and 1, so that at the first pivot their largest w_i stays
    # below 2^22 and they are written with the lowest row shift, 0. Row 13 is zero in that
    # pivot column, so its largest w_i is -2^20 exactly.
    block = [[rng.randint(-(1 << 21), 1 << 21) for _ in range(40)] for _ in range(15)]
    block[13] = [-1 if q % 2 == 0 else 0 for q in range(40)]
    block[14] = [((q + 1) % 3) - 1 for q in range(40)]
    for i in range(15):
        block[i][0] = 0
    writer.block(block, 6, 1)
    writer.dump()

    # MOVE
    writer.move()
    writer.dump()

    # BLOCK FOLD INTO THE EMPTY KEYFRAME
    # Rows 60 to 74 are empty after the move, so block rows take their pivots. Row 62 gets a
    # small diagonal under a heavy row, which pushes G past 24 bits. The row exponent is the
    # highest that lets one of its entries bring G to a carry.
    entries = [0] * COLUMNS
    entries[62] = rng.randint(1 << 7, 1 << 8)
    for k in range(63, 71):
        entries[k] = rng.randint(-(1 << 21), 1 << 21)
    block = [[rng.randint(-(1 << 21), 1 << 21) for _ in range(40)] for _ in range(14)]
    block.append([0] * 40)
    exponent = next(e for e in range(18, 9, -1) if writer.tune_carry(entries, e, block, 1, 3))
    writer.rows([(entries, exponent, 62)])
    writer.block(block, 1, 3)
    writer.dump()
    print("block folds: %(exchange)d exchanges, %(exchange_no_live)d without a live row, "
          "%(g_exponent)d columns with h > 0, %(g_carry)d with G rounded up to 2^23, "
          "%(row_shifts)d pivots with unequal row shifts, %(left_terms)d update terms shifted left, "
          "%(lowest_shift)d live rows at the lowest row shift, %(power_lengths)d row lengths from "
          "a w_i of -2^k" % writer.seen)
    for feature in writer.seen:
        assert writer.seen[feature], "no pivot of the block folds has " + feature

    # FOLDS AFTER THE MOVE, WITH PARTIAL LOADS
    rows = [sparse_row(rng, [5, 20, 50, 70, 84], 2), dense_row(rng, 1), sparse_row(rng, [62, 74, 76])]
    writer.rows(rows, skip_zero_words=True)
    writer.dump()

    # BLOCK FOLD WITH UPDATE TERMS PAST THE LIMIT
    # The folds above keep every w_i far from the limit of 2^62 - 1 (within 55 bits at seed 1),
    # so pivot column 35 (R column 80) takes packets given directly. Block columns 0 to 34 are
    # zero and skip, and pivots 36 to 38 send no packets, as for a skipped column, so the block
    # columns 36 to 39 that the bench compares in S1 are those this pivot writes, each in its
    # own cell. With c_0 = 1, g_shift = 0 and row 0 near 2^22 in every later column, G 2^h is
    # near 2^42, so in every column u_i = +-2^22 puts the term past the limit in both signs,
    # +-3 2^19 just past it (below 2^63) and +-(2^22 - 1) shifted by 1 near or past 2^63, while
    # rows 7 and 8 stay just inside it. Rows 1 and 2 are cut in every column and keep the shift
    # delta_i = 20, and their entries, +-(2^19 - 1) modulo 2^20, put each written value at a
    # rounding step, so a limit lowered by 2^20 changes it.
    block = [[0] * BLOCK_COLUMNS for _ in range(15)]
    for i in range(15):
        block[i][35] = rng.randint(-(1 << 21), 1 << 21)
    later = range(36, BLOCK_COLUMNS)
    fixed = {0: [(1 << 22) - 1, (3 << 20) + 7, (5 << 20) - 3, (1 << 22) + 12345],
             1: [(1 << 19) - 1, (3 << 19) - 1, (5 << 19) - 1, (7 << 19) - 1],
             2: [1 - (1 << 19), 1 - (3 << 19), 1 - (5 << 19), 1 - (7 << 19)]}
    for i in range(15):
        for n, q in enumerate(later):
            block[i][q] = fixed[i][n] if i in fixed else rng.randint(-(1 << 21), 1 << 21)
    updates = [0, 1 << 22, -(1 << 22), 3 << 19, -(3 << 19), (1 << 22) - 1, 1 - (1 << 22), 3 << 18,
               -(3 << 19), 0] + [rng.randint(-(1 << 12), 1 << 12) for _ in range(5)]
    u_shifts = [0, 0, 0, 0, 0, 1, 1, 0, 1, 0] + [rng.randint(0, 22) for _ in range(5)]
    coefs = [1 << 20] + [rng.randint(-255, 255) for _ in range(14)]
    params = crafted_params(c0=1 << 19, coefs=coefs, g0=1 << 10, updates=updates, u_shifts=u_shifts,
                            g_shift=0, diag=3 << 20, e_new=2)
    with CraftedPivots({35: params, 36: None, 37: None, 38: None}), UpdateLog() as log:
        writer.block(block, 0, 0)
    writer.dump()
    seen = limit_terms(writer.trace[35], log.calls)
    print("update term limit: " + ", ".join(
        "%s: %d cut (%d just past, %d far past), %d just inside, %d written values that show a "
        "limit lower by 2^20" % (sign, count["cut"], count["just past"], count["far past"],
                                 count["just inside"], count["written"])
        for sign, count in seen.items()))
    for sign, count in seen.items():
        for feature, value in count.items():
            if not value:
                sys.exit("limit case: no %s update term is %s" % (sign, feature))

    # SHORT ROWS
    # Dense rows of 2 to 8 bit mantissas at exponent 20 lie far below their grid, so their
    # rotations shift x up by many bits.
    writer.rows([short_row(rng, bits) for bits in (2, 3, 5, 8)])
    writer.dump()
    print("row folds: %(rotate)d rotations and %(swap)d swaps with x shifted up, by up to %(largest)d bits"
          % writer.shifts)
    if not writer.shifts["rotate"] or not writer.shifts["swap"]:
        sys.exit("no rotation or no swap of the row folds shifts x up")

    # FACTOR ROWS BELOW THEIR GRID
    # Each low row goes into its own empty factor row, whose largest entry is z until z is
    # cleared. The block fold and the rows after it then take those rows shifted up.
    writer.clear()
    writer.rows([low_row(rng, first) for first in range(42)])
    writer.clear_z()
    writer.dump()
    block = [[rng.randint(-(1 << 12), 1 << 12) for _ in range(40)] for _ in range(15)]
    writer.block(block, -4, 0)
    writer.dump()
    writer.rows([dense_row(rng, -2) for _ in range(2)] + [short_row(rng, 6, 2) for _ in range(2)])
    writer.dump()
    print("factor rows below their grid: %d rotations and %d block pivots with R shifted up, by up to %d bits"
          % (writer.shifts["factor"], writer.shifts["block_factor"], writer.shifts["largest_factor"]))
    if not writer.shifts["factor"] or not writer.shifts["block_factor"]:
        sys.exit("no rotation or no block pivot shifts the factor row up")

    writer.ext_check([0, 1, 37, 100, 223])
    writer.events.append("Y 25 %032x" % 0x7f0123456789abcdef0011223344556677)
    writer.events.append("Y ff %032x" % 0x80fedcba98765432100123456789abcdef)
    writer.ext_check([0x25, 0xff, 0x24])
    writer.write()


if __name__ == "__main__":
    main()
