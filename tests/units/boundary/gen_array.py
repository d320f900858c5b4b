import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from srif_arith import HH_ENTRIES, to_bits  # noqa: E402
from srif_array import BLOCK_COLUMNS, COLUMNS, Factor  # noqa: E402

BLOCK_BASE = 126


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


def write_image(path, factor):
    with open(path, "w") as out:
        for image in factor.bank_images():
            for word in image:
                out.write(f"{word:032x}\n")


def block_words(block, e_b):
    words = []
    for q in range(BLOCK_COLUMNS):
        for w in range(3):
            word = to_bits(e_b, 8) << 120
            for lane in range(5):
                word |= to_bits(block[5 * w + lane][q], 24) << (24 * lane)
            words.append(word)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--dense", action="store_true", help="dense rows from column 0 only")
    parser.add_argument("--prior", action="store_true", help="start from a full factor loaded into the banks")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    factor = Factor(4)
    if args.prior:
        for j in range(COLUMNS - 1):
            factor.exp[j] = 2
            factor.r[j][j] = rng.randint(1 << 21, (1 << 22) - 1)
            for k in range(j + 1, COLUMNS):
                factor.r[j][k] = rng.randint(-(1 << 19), 1 << 19)
    write_image(os.path.join(args.out, "array_prior.hex"), factor)

    # ROWS
    with open(os.path.join(args.out, "array_rows.hex"), "w") as out:
        out.write(f"{args.rows:x}\n")
        for _ in range(args.rows):
            entries, exponent, first = random_row(rng, args.dense)
            factor.fold_row(entries, exponent, first)
            out.write(f"{first:x} {to_bits(exponent, 8):02x}\n")
            for w in range(17):
                data = 0
                for lane, value in enumerate(entries[5 * w:5 * w + 5]):
                    data |= to_bits(value, 24) << (24 * lane)
                out.write(f"{data:030x}\n")
    write_image(os.path.join(args.out, "array_after_rows.hex"), factor)

    # IMU BLOCK
    slot = rng.randint(0, 3)
    e_b = rng.randint(-1, 2)
    block = [[rng.randint(-(1 << 21), 1 << 21) for _ in range(BLOCK_COLUMNS)] for _ in range(HH_ENTRIES)]
    for q in (4, 9):
        for i in range(HH_ENTRIES):
            block[i][q] = 0
    before = block_words(block, e_b)
    left = factor.fold_block(block, e_b, slot)
    after = block_words(left, e_b)
    with open(os.path.join(args.out, "array_block.hex"), "w") as out:
        out.write(f"{slot:x}\n")
        for first_word, last_word in zip(before, after):
            out.write(f"{first_word:032x} {last_word:032x}\n")
    write_image(os.path.join(args.out, "array_after_block.hex"), factor)


if __name__ == "__main__":
    main()
