import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import srif_arith as arith  # noqa: E402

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


def review_pairs():
    # R = [[2,0,1],[0,2,0],[0,0,2]], x = [1,0,0] placed at pivots 81..83.
    mant = [[1 << 21, 0, 1 << 20, 0], [0, 1 << 21, 0, 0], [0, 0, 1 << 21, 0]]
    exps = [2, 2, 2]
    x = [1 << 21, 0, 0, 0]
    x_exp = 1
    pairs = []
    for j in range(3):
        pairs.append((mant[j][j], exps[j], x[j], x_exp))
        coefs = arith.givens(mant[j][j], exps[j], x[j], x_exp)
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
    return [(389704, 4, -3938773, -4), (529741, 3, 5384697, -4)]


def write_rows(path, rng, count):
    rows = []
    review = review_pairs()
    rows.append((81, review))
    rows.append((82, empty_start_pairs()))
    for index in range(count):
        if index % 4 == 0:
            first = rng.randint(0, 83)
        else:
            first = rng.randint(60, 83)
        pairs = []
        for _ in range(first, 84):
            d = pick_mantissa(rng)
            x = pick_mantissa(rng)
            pairs.append((d, pick_exponent(rng), x, pick_exponent(rng)))
        rows.append((first, pairs))
    with open(path, "w") as out:
        out.write(f"{len(rows):x}\n")
        for first, pairs in rows:
            out.write(f"{first:x}\n")
            for d, e_d, x, e_x in pairs:
                coefs = arith.givens(arith.read24(d), e_d, arith.read24(x), e_x)
                data = arith.pack_lanes([coefs["cR"], coefs["sR"], coefs["cX"], coefs["sX"], coefs["diag"]])
                out.write(f"{hex24(d)} {hex8(e_d)} {hex24(x)} {hex8(e_x)} "
                          f"{OPS[coefs['op']]:x} {data:030x} {hex8(coefs['e_new'])} {hex8(coefs['e_x_new'])}\n")


def write_reciprocals(path, rng, count):
    cases = [(0, 0), (1, 0), (-1, 5), (arith.MANT_MAX, 127), (-(1 << 23), -128), (1, -128), (1 << 21, 0), (-(1 << 22), 3)]
    while len(cases) < count:
        cases.append((pick_mantissa(rng), pick_exponent(rng)))
    with open(path, "w") as out:
        out.write(f"{len(cases):x}\n")
        for m, e in cases:
            m_inv, e_inv = arith.reciprocal(arith.read24(m), e)
            out.write(f"{hex24(m)} {hex8(e)} {hex24(m_inv)} {hex8(e_inv)}\n")


def block_entry(rng, scale):
    kind = rng.randrange(10)
    if kind == 0:
        return 0
    if kind == 1:
        return rng.randint(-arith.MANT_MAX, arith.MANT_MAX) >> rng.randint(0, 22)
    return rng.randint(-scale, scale)


def write_block(path, rng, slot):
    with open(path, "w") as out:
        out.write(f"{slot:x}\n")
        for q in range(39):
            pivot = arith.block_column(q, slot)
            e_b = rng.choice([rng.randint(-4, 4), rng.randint(-128, 127)])
            zero = q in (3, 17) or rng.random() < 0.05
            scale = (1 << 22) - 1 if rng.random() < 0.7 else (1 << rng.randint(1, 21))
            entries = [0] * 15 if zero else [block_entry(rng, scale) for _ in range(15)]
            if q == 5:
                d = 0
            elif q == 6:
                d = -rng.randint(1 << 21, (1 << 22) - 1)
            else:
                d = pick_mantissa(rng)
            e_d = rng.choice([e_b + rng.randint(-3, 3), pick_exponent(rng)])
            e_d = max(-128, min(127, e_d))
            out.write(f"{pivot:x} {hex24(d)} {hex8(e_d)} {hex8(e_b)} {int(zero):x}\n")
            for word in range(3):
                lanes = entries[5 * word:5 * word + 5]
                out.write(f"{(arith.to_bits(e_b, 8) << 120) | arith.pack_lanes(lanes):032x}\n")
            params = arith.hh_params(arith.read24(d), e_d, [arith.read24(v) for v in entries], e_b)
            if zero:
                continue
            vector = params["vector"]
            for packet in range(7):
                out.write(f"{arith.pack_lanes(vector[5 * packet:5 * packet + 5]):030x}\n")
            out.write(f"{hex24(params['diag'])} {hex8(params['e_new'])}\n")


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
    write_block(os.path.join(args.out, "block.hex"), rng, rng.randint(0, 3))


if __name__ == "__main__":
    main()
