import argparse
import collections
import re
import sys

from cell_counts import PHYSICAL, def_cells, flavour_of


def read_components(path):
    header = None
    closed = False
    with open(path) as stream:
        for line in stream:
            if header is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    header = int(match.group(1))
            elif line.startswith("END COMPONENTS"):
                closed = True
                break
    if header is None:
        raise ValueError("no COMPONENTS section")
    if not closed:
        raise ValueError("COMPONENTS section has no end")
    cells = list(def_cells(path))
    if len(cells) != header:
        raise ValueError("COMPONENTS gives {} cells but {} were read".format(header, len(cells)))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share of cells, percent")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        cells = read_components(args.def_file)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print("FAIL cannot read {}: {}".format(args.def_file, error))
        return 1

    # CLASSES
    flavours = collections.Counter()
    macros = collections.Counter()
    physical = 0
    unknown = collections.Counter()
    for master, name in cells:
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = flavour_of(master)
        if flavour != "macro":
            flavours[flavour] += 1
        elif "ASAP7" in master:
            unknown[master] += 1
        else:
            macros[master] += 1

    if unknown:
        for master, count in sorted(unknown.items()):
            print("FAIL unknown threshold flavour: {} ({} cells)".format(master, count))
        return 1

    standard = sum(flavours.values())
    if standard == 0:
        print("FAIL no standard cells in {}".format(args.def_file))
        return 1

    # REPORT
    print("{:24s} {:8d}".format("components", len(cells)))
    print("{:24s} {:8d}".format("taps, fillers, decaps", physical))
    for master, count in sorted(macros.items()):
        print("{:24s} {:8d}".format(master, count))
    for flavour in ("LVT", "SLVT", "RVT"):
        print("{:24s} {:8d} {:6.1f}%".format(flavour, flavours[flavour], 100.0 * flavours[flavour] / standard))

    share = 100.0 * flavours["SLVT"] / standard
    verdict = "PASS" if share <= args.limit else "FAIL"
    print("{} SLVT share {:.2f}% of {} standard cells, limit {:.1f}%".format(verdict, share, standard, args.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
