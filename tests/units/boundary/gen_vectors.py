import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import srif_arith as arith  # noqa: E402
import srif_array  # noqa: E402

OPS = {"rotate": 0, "skip": 1}


def hex24(value):
    return f"{arith.to_bits(value, 24):06x}"


def hex8(value):
    return f"{arith.to_bits(value, 8):02x}"


def pick_mantissa(rng, allow_zero=True):
    kind = rng.randrange(8)
    if kind == 0 and allow_zero:
        return 0
    if kind == 1:
        return rng.choice([arith.MANT_MAX, -arith.MANT_MAX, -(1 << 23), 1, -1])
    if kind == 2:
        return rng.randint(-arith.MANT_MAX, arith.MANT_MAX) >> rng.randint(0, 22)
    if kind == 3:
        return -rng.randint(1 << 21, (1 << 22) - 1)
    return rng.randint(1 << 21, (1 << 22) - 1) * rng.choice([1, 1, 1, -1])


def pick_exponent(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return rng.choice([-128, 127, -127, 126])
    if kind == 1:
        return rng.randint(-128, 127)
    return rng.randint(-6, 6)


def pick_size_pair(rng):
    """A pair with a row in flight far below its grid: x and the row's largest entry.

    x is small, and half the time it is the row's largest entry. A quarter of the pairs
    sit near exponent -128, where the shift stops early.
    """
    width = rng.randint(0, 19)
    x = rng.choice([1, -1]) * rng.randint(1, 1 << width)
    d = 0 if rng.random() < 0.2 else pick_mantissa(rng, allow_zero=False)
    e_x = rng.randint(-128, -110) if rng.random() < 0.25 else pick_exponent(rng)
    largest = 0 if rng.random() < 0.5 else rng.choice([1, -1]) * rng.randint(0, 1 << rng.randint(width, 22))
    return (d, pick_exponent(rng), x, e_x, [x, largest])


def review_pairs():
    # R = [[2,0,1],[0,2,0],[0,0,2]], x = [1,0,0] placed at pivots 81..83.
    mant = [[1 << 21, 0, 1 << 20, 0], [0, 1 << 21, 0, 0], [0, 0, 1 << 21, 0]]
    exps = [2, 2, 2]
    x = [1 << 21, 0, 0, 0]
    x_exp = 1
    pairs = []
    for j in range(3):
        pairs.append((mant[j][j], exps[j], x[j], x_exp, list(x)))
        coefs = arith.givens(mant[j][j], exps[j], x[j], x_exp, arith.row_headroom(x, x_exp))
        if coefs["op"] == "skip":
            continue
        for k in range(j + 1, 4):
            mant[j][k], x[k] = arith.rotate(coefs, mant[j][k], x[k])
        mant[j][j] = coefs["diag"]
        exps[j] = coefs["e_new"]
        x[j] = 0
        x_exp = coefs["e_x_new"]
    return pairs


def empty_start_pairs():
    # Small diagonals left by swaps into a cleared factor, met by rows at a lower exponent.
    return [(389704, 4, -3938773, -4, [-3938773]), (529741, 3, 5384697, -4, [5384697])]


def size_bits(entries):
    """Size bits of a row in flight, from the headroom that the exponent does not stop."""
    return (1 << (20 - arith.row_headroom(entries, arith.EXP_MAX))) - 1


SIZE_CASES = ["rotation shifted", "swap shifted", "shift stopped at -128", "shift of 20",
              "factor row shifted", "factor shift stopped at -128"]

FACTOR_ROWS = 84
EMPTY_HEADROOM = 20


def headroom_in_range(headroom, exponent):
    """The boundary's cut of a factor row's headroom, so that e_d - g stays at -128 or above."""
    return min(headroom, exponent - arith.EXP_MIN)


def thermometer(headroom):
    """Size bits of a row with that headroom: bit i set for i below 20 - headroom."""
    return (1 << (EMPTY_HEADROOM - headroom)) - 1


def pick_recorded(rng):
    """Headroom that the cells report for a factor row after its rotation."""
    return 0 if rng.random() < 0.4 else rng.randint(0, EMPTY_HEADROOM)


def random_rows(rng, count, low_first):
    rows = []
    for index in range(count):
        if index % 4 == 0 or low_first:
            first = rng.randint(0, 83)
        else:
            first = rng.randint(60, 83)
        pairs = []
        for _ in range(first, 84):
            if rng.random() < 0.3:
                pairs.append(pick_size_pair(rng))
                continue
            d = pick_mantissa(rng)
            x = pick_mantissa(rng)
            pairs.append((d, pick_exponent(rng), x, pick_exponent(rng), [arith.from_bits(x, 24)]))
        rows.append((first, pairs))
    return rows


def write_table(out, table):
    out.write(" ".join(f"{value:02x}" for value in table) + "\n")


def fold_rows(out, rng, rows, table, seen):
    """Pairs and packets of rows in their order at every pivot.

    The boundary reads factor row j's headroom from its table as it takes the pair, and a
    rotation replaces it with what the cells then report, so the rows run in order here.
    """
    for first, pairs in rows:
        out.write(f"{first:x}\n")
        for pivot, (d, e_d, x, e_x, entries) in enumerate(pairs, first):
            headroom = arith.row_headroom(entries, e_x)
            stored = table[pivot]
            factor = headroom_in_range(stored, e_d)
            coefs = arith.givens(arith.read24(d), e_d, arith.read24(x), e_x, headroom, factor)
            recorded = pick_recorded(rng)
            if coefs["op"] == "rotate":
                table[pivot] = recorded
            data = arith.pack_lanes([coefs["cR"], coefs["sR"], coefs["cX"], coefs["sX"], coefs["diag"]])
            out.write(f"{hex24(d)} {hex8(e_d)} {hex24(x)} {hex8(e_x)} "
                      f"{OPS[coefs['op']]:x} {data:030x} {hex8(coefs['e_new'])} {hex8(coefs['e_x_new'])} "
                      f"{size_bits(entries):05x} {coefs['x_shift']:02x} {coefs['r_shift']:02x} "
                      f"{thermometer(recorded):05x}\n")
            if coefs["x_shift"]:
                seen["swap shifted" if arith.read24(d) == 0 else "rotation shifted"] += 1
                seen["shift of 20"] += coefs["x_shift"] == 20
            if headroom < arith.row_headroom(entries, arith.EXP_MAX) and arith.read24(x):
                seen["shift stopped at -128"] += 1
            if coefs["op"] == "rotate" and coefs["r_shift"] and arith.read24(d):
                seen["factor row shifted"] += 1
            if factor < stored and coefs["op"] == "rotate" and arith.read24(d):
                seen["factor shift stopped at -128"] += 1


def marginalize(table):
    return table[15:75] + [EMPTY_HEADROOM] * 15 + table[75:]


def write_rows(path, rng, count):
    """Rows, a marginalization, headroom writes of a solve, and more rows.

    The file holds the early rows, the expected table after them and after the move, the
    writes, the table after the writes, the late rows and the table after them. Every
    rotation records a new headroom, which the bench shows on cell_r_size.
    """
    early = [(81, review_pairs()), (82, empty_start_pairs())] + random_rows(rng, count, False)
    late = random_rows(rng, max(4, count // 3), True)
    writes = [(rng.randrange(FACTOR_ROWS), rng.randint(0, EMPTY_HEADROOM)) for _ in range(40)]
    table = [EMPTY_HEADROOM] * FACTOR_ROWS
    seen = {case: 0 for case in SIZE_CASES}
    with open(path, "w") as out:
        out.write(f"{len(early) + len(late):x} {len(early):x} {len(writes):x}\n")
        fold_rows(out, rng, early, table, seen)
        write_table(out, table)
        table = marginalize(table)
        write_table(out, table)
        for row, headroom in writes:
            out.write(f"{row:02x} {headroom:02x}\n")
            table[row] = headroom
        write_table(out, table)
        fold_rows(out, rng, late, table, seen)
        write_table(out, table)
    print("row pairs: " + ", ".join(f"{number} {case}" for case, number in seen.items()))
    missing = [case for case, number in seen.items() if not number]
    if missing:
        sys.exit(f"the row pairs never showed: {', '.join(missing)}")


def write_reciprocals(path, rng, count):
    cases = [(0, 0), (1, 0), (-1, 5), (arith.MANT_MAX, 127), (-(1 << 23), -128), (1, -128), (1 << 21, 0), (-(1 << 22), 3)]
    while len(cases) < count:
        cases.append((pick_mantissa(rng), pick_exponent(rng)))
    with open(path, "w") as out:
        out.write(f"{len(cases):x}\n")
        for m, e in cases:
            m_inv, e_inv = arith.reciprocal(arith.read24(m), e)
            out.write(f"{hex24(m)} {hex8(e)} {hex24(m_inv)} {hex8(e_inv)}\n")


# IMU BLOCKS

def block_entry(rng, scale):
    kind = rng.randrange(10)
    if kind == 0:
        return 0
    if kind == 1:
        return rng.randint(-arith.MANT_MAX, arith.MANT_MAX) >> rng.randint(0, 22)
    return rng.randint(-scale, scale)


def pivot_rank(value, exponent):
    shift = arith.lead_shift(value)
    return exponent - shift, abs(value) << shift


def random_factor(rng, base, empty_rows, scale):
    factor = srif_array.Factor()
    for j in range(srif_array.ROWS):
        if j in empty_rows:
            continue
        spread = 40 if rng.random() < 0.15 else 6
        factor.exp[j] = arith.sat_exp(base + rng.randint(-spread, spread))
        row_scale = 2 * scale + 1 if rng.random() < 0.3 else scale
        for k in range(j, srif_array.COLUMNS):
            factor.r[j][k] = block_entry(rng, row_scale)
    return factor


def block_case(rng, kind, slot):
    """Factor, block and e_b of one fold, each kind built for some of the cases.

    general: exponents near 0, an empty factor row and one block entry at column 0
    (the exchange leaves no live row), column 3 zero (skipped), and a row of entries
    -1, 0 and 1, whose step is held at -20.
    low: exponents near -120, two block rows tied at column 0 and a row of small
    entries, whose exponent is cut at -128.
    high: exponents near 127, d tied with a block row at column 0 and a block row
    at full scale, whose exponent is cut at 127.
    tiny: small entries at exponents near -128, so that the root's own exponent is
    cut at -128, an exchange without a live row at column 0 as in general, and the
    last two columns zero (skipped before hh_done).
    """
    columns = [arith.block_column(q, slot) for q in range(srif_array.BLOCK_COLUMNS)]
    base = {"general": 0, "low": -120, "high": 124, "tiny": -124}[kind]
    scale = (1 << 9) - 1 if kind == "tiny" else (1 << 22) - 1
    empty_rows = {j for j in columns if rng.random() < 0.25}
    if kind in ("general", "tiny"):
        empty_rows.add(columns[0])
    else:
        empty_rows.discard(columns[0])
    factor = random_factor(rng, base, empty_rows, scale)
    block = [[block_entry(rng, scale) for _ in columns] for _ in range(arith.HH_ENTRIES)]
    pivot = columns[0]
    if kind == "general":
        e_b = rng.randint(-3, 3)
        lone = rng.randrange(arith.HH_ENTRIES)
        block[(lone + 1) % arith.HH_ENTRIES] = [rng.choice([-1, 0, 1]) for _ in columns]
        for i in range(arith.HH_ENTRIES):
            block[i][0] = -(1 << 23) if i == lone else 0
            block[i][3] = 0
        for q in range(3):
            factor.r[columns[q]][columns[3]] = 0
    elif kind == "low":
        e_b = -118
        factor.exp[pivot] = e_b
        factor.r[pivot][pivot] = 1 << 18
        for i in range(arith.HH_ENTRIES):
            block[i][0] = rng.randint(-(1 << 18), 1 << 18)
        block[4][0] = 3 << 20
        block[9][0] = -(3 << 20)
        block[12] = [rng.randint(-255, 255) for _ in columns]
    elif kind == "tiny":
        e_b = -128
        lone = rng.randrange(arith.HH_ENTRIES)
        for i in range(arith.HH_ENTRIES):
            block[i][0] = rng.randint(1, scale) if i == lone else 0
        for q in (37, 38):
            for i in range(arith.HH_ENTRIES):
                block[i][q] = 0
            for row in columns[:q]:
                factor.r[row][columns[q]] = 0
    else:
        # 2^22 + 12344 at 125 and 2^20 + 3086 at 127 have the same rank.
        e_b = 127
        factor.exp[pivot] = 125
        factor.r[pivot][pivot] = (1 << 22) + 12344
        for i in range(arith.HH_ENTRIES):
            block[i][0] = rng.randint(-(1 << 20) + 1, (1 << 20) - 1)
        block[6][0] = (1 << 20) + 3086
        block[11] = [rng.choice([1, -1]) * rng.randint(1 << 22, (1 << 23) - 1) for _ in columns]
        block[11][0] = rng.randint(-255, 255)
    return factor, block, e_b


def cell_lengths(record, num_cells):
    lengths = [[0] * arith.HH_ENTRIES for _ in range(num_cells)]
    for column, values in record["lengths_by_column"].items():
        cell = lengths[column % num_cells]
        for i, value in enumerate(values):
            cell[i] = max(cell[i], value)
    return lengths


def column_cases(record, column):
    """Names of the cases that one pivot column shows."""
    params = record["params"]
    cases = set()
    if params["op"] == "skip":
        return {"skip"}
    d, e_d = record["diag_in"], record["exp_in"]
    e_rows = record["e_rows_in"]
    if params["swap"] is not None:
        cases.add("exchange")
        if not params["live"]:
            cases.add("exchange without live row")
    if d == 0:
        cases.add("d zero")
    ranks = [pivot_rank(v, e) for v, e in zip(column, e_rows) if v != 0]
    if d != 0 and pivot_rank(d, e_d) in ranks and pivot_rank(d, e_d) >= max(ranks):
        cases.add("d tied with a block row")
    best = max(ranks)
    if ranks.count(best) > 1 and (d == 0 or pivot_rank(d, e_d) < best):
        cases.add("block rows tied")
    if len({params["e_rows"][i] for i in params["live"]}) > 1:
        cases.add("live rows at different exponents")
    # The boundary finds e_rest from the largest and second largest candidate exponent.
    if params["live"]:
        if params["e_rest"] < params["e_d"]:
            cases.add("e_rest below the pivot row")
        elif params["e_rest"] > params["e_d"]:
            cases.add("e_rest above the pivot row")
        else:
            cases.add("e_rest at the pivot row")
    if params["big"] + 1 - params["core"]["k"] < arith.EXP_MIN:
        cases.add("root exponent cut at -128")
    if params["e_root"] < params["e_d"]:
        cases.add("d shifted left to the root exponent")
    for length, e_row in zip(record["lengths"], params["e_rows"]):
        if length == 0:
            cases.add("row with nothing left")
        elif length < 22:
            cases.add("row step held at -20")
        delta, cut = arith.hh_row_shift(length, e_row)
        if cut:
            cases.add("cut at 127" if e_row + delta == arith.EXP_MAX else "cut at -128")
    return cases


BLOCK_CASES = ["exchange", "exchange without live row", "d zero", "skip", "d tied with a block row",
               "block rows tied", "live rows at different exponents", "root exponent cut at -128",
               "d shifted left to the root exponent", "cut at 127", "cut at -128",
               "e_rest below the pivot row", "e_rest above the pivot row", "e_rest at the pivot row",
               "row with nothing left", "row step held at -20", "factor row shifted"]


def write_blocks(path, rng, num_cells):
    seen = set()
    with open(path, "w") as out:
        kinds = ["general", "low", "high", "tiny"]
        out.write(f"{len(kinds):x}\n")
        for kind, slot in zip(kinds, rng.sample(range(4), len(kinds))):
            factor, block, e_b = block_case(rng, kind, slot)
            trace = []
            fields = [[arith.to_bits(v, 24) for v in row] for row in block]
            table = [arith.row_headroom(row, arith.EXP_MAX) for row in factor.r[:FACTOR_ROWS]]
            left = factor.fold_block(fields, arith.to_bits(e_b, 8), slot, trace)
            out.write(f"{slot:x}\n")
            write_table(out, table)
            for q, record in enumerate(trace):
                params = record["params"]
                raw = [arith.to_bits(left[i][q], 24) for i in range(arith.HH_ENTRIES)]
                column = [arith.read24(v) for v in raw]
                seen |= column_cases(record, column)
                skip = params["op"] == "skip"
                cut = any(arith.hh_row_shift(length, e_row)[1]
                          for length, e_row in zip(record.get("lengths", []), params["e_rows"]))
                out.write(f"{record['row']:x} {hex24(record['diag_in'])} {hex8(record['exp_in'])} "
                          f"{int(skip):x} {int(cut):x}\n")
                # The first word of column 0 carries e_b. The other exponent bytes are stale, so
                # they are random here.
                for word in range(3):
                    exponent = e_b if (q, word) == (0, 0) else rng.randint(-128, 127)
                    data = 0
                    for lane in range(5):
                        data |= raw[5 * word + lane] << (24 * lane)
                    out.write(f"{(arith.to_bits(exponent, 8) << 120) | data:032x}\n")
                if skip:
                    continue
                vector = params["vector"]
                for packet in range(arith.HH_VECTOR_PACKETS - 1):
                    out.write(f"{arith.pack_lanes(vector[5 * packet:5 * packet + 5]):030x}\n")
                out.write(f"{params['shape']:030x}\n")
                lengths = cell_lengths(record, num_cells)
                if [max(cell[i] for cell in lengths) for i in range(arith.HH_ENTRIES)] != record["lengths"]:
                    sys.exit(f"{kind} block column {q}: the cells' lengths do not give the model's")
                out.write(" ".join(f"{arith.hh_length_field(cell):023x}" for cell in lengths) + "\n")
                update = (arith.to_bits(params["diag"], 24) << 96) | arith.hh_shift_field(record["deltas"])
                table[record["row"]] = arith.row_headroom(factor.r[record["row"]], arith.EXP_MAX)
                out.write(f"{update:030x} {hex8(params['e_new'])} {thermometer(table[record['row']]):05x}\n")
                if params["r_shift"] and record["diag_in"]:
                    seen.add("factor row shifted")
            write_table(out, table)
    missing = [case for case in BLOCK_CASES if case not in seen]
    if missing:
        sys.exit(f"the block folds never showed: {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=24)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    write_rows(os.path.join(args.out, "rows.hex"), rng, args.rows)
    write_reciprocals(os.path.join(args.out, "rcp.hex"), rng, 400)
    write_blocks(os.path.join(args.out, "block.hex"), rng, srif_array.NUM_CELLS)


if __name__ == "__main__":
    main()
