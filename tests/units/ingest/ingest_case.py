"""Stimulus and check for the ingest unit testbench."""
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import srif_ingest  # noqa: E402


def make_beat(entries, exp, col, fs, fe):
    tdata = 0
    for i, value in enumerate(entries):
        tdata |= (value & 0xFFFFFF) << (24 * i)
    return tdata | (exp << 96) | (col << 104) | (fs << 111) | (fe << 112)


def random_entry(rng):
    pick = rng.random()
    if pick < 0.3:
        return 0
    if pick < 0.33:
        return 0x800000
    return rng.getrandbits(24)


def random_row(rng, kind):
    exp = rng.getrandbits(8)
    fs = int(rng.random() < 0.2)
    fe = int(rng.random() < 0.2)
    track = rng.getrandbits(16)
    cols = []
    col = rng.randrange(0, 40)
    while col <= 84:
        cols.append(col)
        col += 4 + (0 if rng.random() < 0.6 else rng.randrange(1, 20))
    beats = []
    for n, col in enumerate(cols):
        if kind == "zero" and col < 84:
            entries = [0, 0, 0, 0]
            if col + 3 >= 84:
                entries[84 - col] = rng.getrandbits(24)
        else:
            entries = [random_entry(rng) for _ in range(4)]
        beats.append([make_beat(entries, exp if n == 0 else rng.getrandbits(8), col,
                                fs if n == 0 else rng.getrandbits(1),
                                fe if n == 0 else rng.getrandbits(1)), track, 0])
    if kind == "far" and beats:
        beats[-1][0] = (beats[-1][0] & ~(0x7F << 104)) | (rng.randrange(85, 128) << 104)
    if kind == "close" and len(beats) > 1:
        n = rng.randrange(1, len(beats))
        prev = (beats[n - 1][0] >> 104) & 0x7F
        beats[n][0] = (beats[n][0] & ~(0x7F << 104)) | ((prev + rng.randrange(0, 4)) << 104)
    beats[-1][2] = 1
    return beats


def generate(path, seed, rows):
    rng = random.Random(seed)
    beats = []
    # Cut rows before the first frame start
    for _ in range(3):
        for n in range(rng.randrange(1, 4)):
            beats.append([make_beat([rng.getrandbits(24)] * 4, 1, 4 * n, 0, 0), 0x1234, 0])
        beats[-1][2] = 1
    first = random_row(rng, "dense")
    first[0][0] |= 1 << 111
    beats += first
    kinds = ["dense"] * 8 + ["zero", "far", "close"]
    for _ in range(rows):
        beats += random_row(rng, rng.choice(kinds))
    with open(path, "w") as handle:
        for tdata, tuser, tlast in beats:
            handle.write("%032x %04x %x\n" % (tdata, tuser, tlast))
    return beats


def load(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            tdata, tuser, tlast = line.split()
            beats.append((int(tdata, 16), int(tuser, 16), int(tlast, 16)))
    return beats


def compare(beat_path, out_path):
    model = srif_ingest.run(load(beat_path))
    expected = [srif_ingest.row_words(row) for row in model.staged]
    got = []
    counts = None
    errors = 0
    with open(out_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "ROW":
                got.append([int(x, 16) for x in fields[1:]])
            elif fields[0] == "COUNTS":
                counts = (int(fields[1]), int(fields[2]))
            elif fields[0] == "FAIL":
                print(line.strip())
                errors += 1
    if len(got) != len(expected):
        print("FAIL rows: expected %d, got %d" % (len(expected), len(got)))
        errors += 1
    for n, (want, have) in enumerate(zip(expected, got)):
        for w, (a, b) in enumerate(zip(want, have)):
            if a != b:
                print("FAIL row %d word %d: expected %032x, got %032x" % (n, w, a, b))
                errors += 1
    if counts != (model.format_errors, model.zero_rows):
        print("FAIL counts: expected %s, got %s" % ((model.format_errors, model.zero_rows), counts))
        errors += 1
    print("ingest: %d rows staged, %d format errors, %d zero rows, %d beats hunted, %d mismatches"
          % (len(expected), model.format_errors, model.zero_rows, model.hunted_beats, errors))
    return 1 if errors else 0


if __name__ == "__main__":
    if sys.argv[1] == "gen":
        generate(sys.argv[2], int(sys.argv[3]), int(sys.argv[4]))
    else:
        sys.exit(compare(sys.argv[2], sys.argv[3]))
