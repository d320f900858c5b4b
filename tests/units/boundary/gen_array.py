import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from srif_arith import (EXP_MAX, HH_ENTRIES, MANT_MAX, block_column, hh_length_field, hh_row_shift,  # noqa: E402
                        hh_shift_field, pivot_rank, row_headroom, sat24, to_bits)
from srif_array import BLOCK_COLUMNS, COLUMNS, Factor  # noqa: E402

BLOCK_BASE = 126
LAST_PIVOT = BLOCK_COLUMNS - 2

# Start of a block case in the bench
KEEP = 0
RESET = 1
LOAD = 2


def random_row(rng, dense):
    exponent = rng.randint(-2, 3)
    entries = [0] * COLUMNS
    if dense:
        first = 0
        for k in range(COLUMNS):
            entries[k] = rng.randint(-(1 << 21), 1 << 21)
    elif rng.random() < 0.5:
        first = rng.randint(0, 70)
        for k in range(first, COLUMNS):
            entries[k] = rng.randint(-(1 << 21), 1 << 21)
    else:
        columns = sorted(rng.sample(range(COLUMNS - 1), rng.randint(1, 6)))
        first = columns[0]
        for k in columns + [COLUMNS - 1]:
            entries[k] = rng.randint(-(1 << 21), 1 << 21)
    if entries[first] == 0:
        entries[first] = 1 << 20
    return entries, exponent, first


def short_row(rng):
    # Mantissas of 2 to 8 bits at exponent 20 lie far below their grid.
    bits = rng.randint(2, 8)
    return [rng.randint(-(1 << bits), 1 << bits) for _ in range(COLUMNS)], 20, 0


def fill_prior(rng, factor, exponent):
    for j in range(COLUMNS - 1):
        factor.exp[j] = exponent
        factor.r[j][j] = rng.randint(1 << 21, (1 << 22) - 1)
        for k in range(j + 1, COLUMNS):
            factor.r[j][k] = rng.randint(-(1 << 19), 1 << 19)


def random_block(rng, bits):
    return [[rng.randint(-(1 << bits), 1 << bits) for _ in range(BLOCK_COLUMNS)] for _ in range(HH_ENTRIES)]


def write_image(path, factor):
    with open(path, "w") as out:
        for image in factor.bank_images():
            for word in image:
                out.write(f"{word:032x}\n")


def write_headroom(path, factor):
    """Headroom of every factor row, 20 less the bit length of its largest entry, before the
    cut by its exponent. A solve writes these into the boundary's table, and the table must
    hold them after every fold."""
    with open(path, "w") as out:
        for row in factor.r:
            out.write(f"{row_headroom(row, EXP_MAX):02x}\n")


def block_words(block, e_b):
    words = []
    for q in range(BLOCK_COLUMNS):
        for w in range(3):
            word = to_bits(e_b, 8) << 120
            for lane in range(5):
                word |= to_bits(block[5 * w + lane][q], 24) << (24 * lane)
            words.append(word)
    return words


def folded(trace):
    return [record for record in trace if record["params"]["op"] != "skip"]


def cuts(record):
    """Rows whose shift the exponent range cut at this pivot."""
    rows = record["params"]["e_rows"]
    return [i for i in range(HH_ENTRIES) if hh_row_shift(record["lengths"][i], rows[i])[1]]


def length_fields(record, num_cells):
    """Measure packet of every cell: the bit lengths over the later block columns it holds."""
    fields = []
    for cell in range(num_cells):
        held = [lengths for k, lengths in record["lengths_by_column"].items() if k % num_cells == cell]
        fields.append(hh_length_field([max([0] + [lengths[i] for lengths in held]) for i in range(HH_ENTRIES)]))
    return fields


def require(condition, case, text):
    if not condition:
        sys.exit(f"gen_array.py: block case {case} does not give {text}")


# BLOCK CASES
# Each case sets up its factor and returns (start, slot, e_b, block); its check reads the
# model's trace and stops the generator when the case no longer shows what it is named for.

def case_exchange(rng, factor):
    slot = rng.randint(0, 3)
    fill_prior(rng, factor, 2)
    for q in (0, LAST_PIVOT):
        p = block_column(q, slot)
        factor.r[p][p] = rng.randint(1 << 6, 1 << 8)
    return LOAD, slot, 0, random_block(rng, 21)


def check_exchange(trace, block):
    for q in (0, LAST_PIVOT):
        require(trace[q]["params"]["swap"] is not None, "exchange", f"an exchange at block column {q}")


def case_reset(rng, factor):
    factor.clear()
    return RESET, rng.randint(0, 3), rng.randint(-1, 2), random_block(rng, 21)


def check_reset(trace, block):
    require(all(record["diag_in"] == 0 for record in folded(trace)), "reset", "d = 0 at every pivot")
    require(any(record["params"]["swap"] is not None and not record["params"]["live"] for record in folded(trace)),
            "reset", "an exchange that leaves no live row")


def case_zero(rng, factor):
    # Row z is zero in the first pivot columns and full after them, so it keeps e_b while
    # the small rows drop about 18 exponents at their first pivot. Column 0 is zero in
    # every row, so the first pivot is skipped.
    slot = rng.randint(0, 3)
    fill_prior(rng, factor, -20)
    block = [[rng.choice([-1, 1]) * rng.randint(1, 7) for _ in range(BLOCK_COLUMNS)] for _ in range(HH_ENTRIES)]
    z = rng.randrange(HH_ENTRIES)
    for q in range(BLOCK_COLUMNS):
        block[z][q] = 0 if q < 4 else rng.randint(-(1 << 21), 1 << 21)
    for i in range(HH_ENTRIES):
        block[i][0] = 0
    return LOAD, slot, 0, block


def check_zero(trace, block):
    require(trace[0]["params"]["op"] == "skip", "zero", "a skipped first column")
    found = False
    for record in folded(trace):
        params = record["params"]
        idle = [i for i in range(HH_ENTRIES) if i not in params["live"]]
        if params["live"] and any(params["e_rows"][i] >= params["e_new"] + 12 for i in idle):
            found = True
    require(found, "zero", "a zero pivot entry in a row 12 or more exponents above e_new")


def case_floor(rng, factor):
    # d = 5 and one block entry of 3 at the same exponent: the floor keeps e_new at 0 while
    # the root sits about 19 exponents lower.
    slot = rng.randint(0, 3)
    fill_prior(rng, factor, 0)
    p = block_column(0, slot)
    factor.r[p][p] = 5
    block = random_block(rng, 21)
    row = rng.randrange(HH_ENTRIES)
    for i in range(HH_ENTRIES):
        block[i][0] = 0
    block[row][0] = 3
    block[row][1] = 1 << 22
    block[row][2] = -(1 << 21)
    return LOAD, slot, 0, block


def check_floor(trace, block):
    params = trace[0]["params"]
    require(params["swap"] is None and params["live"], "floor", "d kept as the pivot with a live row")
    require(params["e_new"] == max(params["e_d"], params["e_rest"]) > params["e_root"], "floor",
            "e_new set by the floor above e_root")


def case_spread(rng, factor):
    # A full factor 30 exponents below the block and block pivot entries of 2 or 3: a block
    # row wins, the factor row enters the block with 22 bits at its own exponent, and G of
    # the later columns needs h of 16 or more.
    slot = rng.randint(0, 3)
    fill_prior(rng, factor, -30)
    block = random_block(rng, 21)
    for i in range(HH_ENTRIES):
        block[i][0] = rng.choice([-1, 1]) * rng.randint(2, 3)
    return LOAD, slot, 0, block


def check_spread(trace, block):
    found = False
    for record in folded(trace):
        params = record["params"]
        rows = {params["e_rows"][i] for i in params["live"]}
        if len(rows) > 1 and max(params["u_shifts"]) > 0 and max(record["g_exponents"].values()) >= 16:
            found = True
    require(found, "spread", "live rows at two exponents, a u shift and h of 16 or more at one pivot")


def case_tie(rng, factor):
    # 2^23 - 1 in the lower row and -2^23 in the higher: read as -(2^23 - 1), both rank
    # the same, and the lower row must win.
    slot = rng.randint(0, 3)
    fill_prior(rng, factor, 2)
    block = random_block(rng, 21)
    low, high = sorted(rng.sample(range(HH_ENTRIES), 2))
    block[low][0] = MANT_MAX
    block[high][0] = -(1 << 23)
    return LOAD, slot, 3, block


def check_tie(trace, block):
    column = [block[i][0] for i in range(HH_ENTRIES)]
    low = column.index(MANT_MAX)
    high = column.index(-(1 << 23))
    record = trace[0]
    e_rows = record["e_rows_in"]
    top = pivot_rank(MANT_MAX, e_rows[low])
    require(pivot_rank(sat24(column[high]), e_rows[high]) == top, "tie", "equal ranks of the two rows")
    require(pivot_rank(record["diag_in"], record["exp_in"]) < top, "tie", "d below the two rows")
    require(record["params"]["swap"] == low, "tie", "the lower row as the pivot")


def case_cut(rng, factor):
    # Every row at 127. Row z holds a 23-bit entry in column 1 and is zero in column 0, so
    # its shift of +1 at pivot 0 is cut. The other rows have 20 bits and fall below 127.
    slot = rng.randint(0, 3)
    fill_prior(rng, factor, 100)
    block = random_block(rng, 19)
    z = rng.randrange(HH_ENTRIES)
    block[z][0] = 0
    block[z][1] = (1 << 22) + rng.randint(0, 1 << 20)
    for q in range(2, BLOCK_COLUMNS):
        block[z][q] = rng.choice([-1, 1]) * rng.randint(1 << 21, (1 << 22) - 1)
    return LOAD, slot, 127, block


def check_cut(trace, block):
    found = [record for record in folded(trace) if cuts(record)]
    require(len(found) == 1 and len(cuts(found[0])) == 1, "cut", "exactly one row cut at exactly one pivot")
    row = cuts(found[0])[0]
    require(found[0]["params"]["e_rows"][row] + found[0]["deltas"][row] == 127, "cut", "the cut at 127")


CASES = (("exchange", case_exchange, check_exchange),
         ("reset", case_reset, check_reset),
         ("zero", case_zero, check_zero),
         ("floor", case_floor, check_floor),
         ("spread", case_spread, check_spread),
         ("tie", case_tie, check_tie),
         ("cut", case_cut, check_cut))


def write_block(out, folder, index, name, factor, case, check):
    start, slot, e_b, block = case
    if start == LOAD:
        write_image(os.path.join(folder, f"array_start_{index}.hex"), factor)
        write_headroom(os.path.join(folder, f"array_start_{index}_headroom.hex"), factor)
    trace = []
    left = factor.fold_block(block, e_b, slot, trace)
    if check is not None:
        check(trace, block)

    # One blk_cut pulse for each pivot that cuts a row, and no case cuts two rows at one pivot
    pulses = [record for record in folded(trace) if cuts(record)]
    require(all(len(cuts(record)) == 1 for record in pulses), name, "at most one row cut a pivot")
    require(name == "cut" or not pulses, name, "no cut")
    require(factor.block_cut == bool(pulses), name, "Factor.block_cut as the trace gives it")

    out.write(f"{start:x} {slot:x} {len(folded(trace)):x} {len(pulses):x} {name}\n")
    for first_word, last_word in zip(block_words(block, e_b), block_words(left, e_b)):
        out.write(f"{first_word:032x} {last_word:032x}\n")
    for record in folded(trace):
        fields = [hh_shift_field(record["deltas"])] + length_fields(record, factor.num_cells)
        out.write(f"{record['pivot']:x} " + " ".join(f"{field:023x}" for field in fields) + "\n")
    write_image(os.path.join(folder, f"array_after_{index}.hex"), factor)
    write_headroom(os.path.join(folder, f"array_after_{index}_headroom.hex"), factor)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--dense", action="store_true", help="dense rows from column 0 only")
    parser.add_argument("--prior", action="store_true", help="start from a full factor loaded into the banks")
    parser.add_argument("--short", type=int, default=0,
                        help="rows of short mantissas, half before the others and half after them")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    factor = Factor(4)
    if args.prior:
        fill_prior(rng, factor, 2)
    write_image(os.path.join(args.out, "array_prior.hex"), factor)
    write_headroom(os.path.join(args.out, "array_prior_headroom.hex"), factor)

    # ROWS
    # Short rows into empty factor rows swap with x shifted up, and after the others they
    # rotate with it.
    shifted = {"rotate": 0, "swap": 0}
    lead = args.short // 2
    with open(os.path.join(args.out, "array_rows.hex"), "w") as out:
        out.write(f"{args.rows + args.short:x}\n")
        for index in range(args.rows + args.short):
            if lead <= index < lead + args.rows:
                entries, exponent, first = random_row(rng, args.dense)
            else:
                entries, exponent, first = short_row(rng)
            trace = []
            factor.fold_row(entries, exponent, first, trace)
            for record in trace:
                coef = record.get("coef")
                if record["op"] == "rotate" and coef["x_shift"]:
                    shifted["swap" if coef["cR"] == coef["cX"] == coef["sX"] == 0 else "rotate"] += 1
            out.write(f"{first:x} {to_bits(exponent, 8):02x}\n")
            for w in range(17):
                data = 0
                for lane, value in enumerate(entries[5 * w:5 * w + 5]):
                    data |= to_bits(value, 24) << (24 * lane)
                out.write(f"{data:030x}\n")
    write_image(os.path.join(args.out, "array_after_rows.hex"), factor)
    write_headroom(os.path.join(args.out, "array_after_rows_headroom.hex"), factor)
    print(f"rows: {shifted['rotate']} rotations and {shifted['swap']} swaps shift x up")
    if args.short > 1 and not (shifted["rotate"] and shifted["swap"]):
        sys.exit("gen_array.py: the short rows give no rotation or no swap that shifts x up")

    # IMU BLOCKS
    # The first block follows the rows, the others start from a factor of their own.
    slot = rng.randint(0, 3)
    e_b = rng.randint(-1, 2)
    block = [[rng.randint(-(1 << 21), 1 << 21) for _ in range(BLOCK_COLUMNS)] for _ in range(HH_ENTRIES)]
    for q in (4, 9):
        for i in range(HH_ENTRIES):
            block[i][q] = 0
    with open(os.path.join(args.out, "array_blocks.hex"), "w") as out:
        out.write(f"{len(CASES) + 1:x}\n")
        write_block(out, args.out, 0, "rows", factor, (KEEP, slot, e_b, block), None)
        for index, (name, setup, check) in enumerate(CASES, 1):
            factor = Factor(4)
            write_block(out, args.out, index, name, factor, setup(rng, factor), check)


if __name__ == "__main__":
    main()
