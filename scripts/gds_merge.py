"""Stream the final DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells with no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options

    # LEF PATHS
    # The technology file names its LEF relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with a warning only. The
    # LEFs are therefore given by absolute path.
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = args.gds
    lefdef.macro_resolution_mode = 0
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELLS WITHOUT A LAYOUT
    # A master that no GDS holds keeps only its LEF abstract, which is no
    # layout. The macros are allowed to stay so, as empty cells; any other
    # such master is an error. Vias of the DEF are cells of their own.
    held = set()
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        held.update(cell.name for cell in cells.each_cell())
    empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        name = cell.name
        if cell.cell_index() == top.cell_index() or name in held or name.startswith("VIA"):
            continue
        if empty and empty.fullmatch(name):
            cell.clear()
        else:
            missing.append(name)
    if missing:
        print("no layout for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"{args.out}: top {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
