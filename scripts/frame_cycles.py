import argparse
import re
import sys

MARKS = ("keyframe", "first_row", "rows", "solve")
PARTS = (("keyframe to first row folded", "keyframe", "first_row"),
         ("rows after the first", "first_row", "rows"),
         ("solve", "rows", "solve"))


def read_marks(path):
    marks = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("MARK"):
                continue
            match = re.fullmatch(r"MARK (\w+) cycle (\d+)", line.strip())
            if not match:
                raise ValueError("unparsed line: " + line.strip())
            name, cycle = match.group(1), int(match.group(2))
            if name in marks:
                raise ValueError("MARK {} appears twice".format(name))
            marks[name] = cycle
    return marks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, required=True, help="rows of the measured frame")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--limit", type=int, required=True, help="most clk_core cycles for the frame")
    parser.add_argument("log")
    args = parser.parse_args()

    try:
        marks = read_marks(args.log)
    except (OSError, ValueError) as error:
        print("FAIL frame: {}".format(error))
        return 1
    missing = [name for name in MARKS if name not in marks]
    if missing:
        print("FAIL frame: no MARK {} in {}".format(", ".join(missing), args.log))
        return 1
    cycles = [marks[name] for name in MARKS]
    if any(later <= earlier for earlier, later in zip(cycles, cycles[1:])):
        print("FAIL frame: MARK cycles out of order: {}".format(cycles))
        return 1

    # PARTS
    for label, start, end in PARTS:
        span = marks[end] - marks[start]
        note = ""
        if start == "first_row":
            note = "  ({:,.0f} a row)".format(span / (args.rows - 1))
        print("{:<30} {:>11,}{}".format(label, span, note))

    # WHOLE FRAME
    total = marks["solve"] - marks["keyframe"]
    time_ms = total * args.period_ns * 1e-6
    print("{:<30} {:>11,}  ({:.3f} ms at {} ns)".format("keyframe write to last beat", total, time_ms,
                                                        args.period_ns))
    if total >= args.limit:
        print("FAIL frame: {:,} cycles, the limit is {:,}".format(total, args.limit))
        return 1
    print("PASS frame: {:,} cycles, {:,} under the limit of {:,}".format(total, args.limit - total, args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
