#!/usr/bin/env python3
"""Copy the design's RTL with one line changed, as a fault file describes it.

A fault file (tests/cases/faults/NAME.txt) holds lines of KEY VALUE:

    file        the RTL file to change, as design.json names it
    occurrence  which match of the old line to change, counted from 1
    old         the line as it stands, without its indentation
    new         what replaces it, without its indentation

The copy goes to OUT/rtl/ and the list of its files, in design.json's order,
to OUT/files.txt. A fault whose old line is not found at that occurrence is
an error, so a fault that no longer applies can't pass unnoticed.
"""
import argparse
import json
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KEYS = ("file", "occurrence", "old", "new")


def read_fault(path):
    fault = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            key, _, value = text.partition(" ")
            if key not in KEYS or key in fault:
                sys.exit("%s:%d: unexpected line: %s" % (path, number, text))
            fault[key] = value.strip()
    missing = [key for key in KEYS if key not in fault]
    if missing:
        sys.exit("%s: missing %s" % (path, ", ".join(missing)))
    try:
        fault["occurrence"] = int(fault["occurrence"])
    except ValueError:
        sys.exit("%s: occurrence is not a number" % path)
    if fault["occurrence"] < 1:
        sys.exit("%s: occurrence counts from 1" % path)
    return fault


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fault")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    fault = read_fault(args.fault)
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    if fault["file"] not in files:
        sys.exit("%s: %s is not a file of design.json" % (args.fault, fault["file"]))

    rtl_dir = os.path.join(args.out, "rtl")
    if os.path.exists(rtl_dir):
        shutil.rmtree(rtl_dir)
    os.makedirs(rtl_dir)
    copies = []
    for name in files:
        target = os.path.join(rtl_dir, os.path.basename(name))
        if os.path.exists(target):
            sys.exit("two design files are named %s" % os.path.basename(name))
        with open(os.path.join(ROOT, name)) as handle:
            lines = handle.readlines()
        if name == fault["file"]:
            seen = 0
            changed = None
            for index, line in enumerate(lines):
                if line.strip() == fault["old"]:
                    seen += 1
                    if seen == fault["occurrence"]:
                        indent = line[:len(line) - len(line.lstrip())]
                        lines[index] = indent + fault["new"] + "\n"
                        changed = index + 1
            if changed is None:
                sys.exit("%s: %s has %d line(s) '%s', not occurrence %d"
                         % (args.fault, name, seen, fault["old"], fault["occurrence"]))
            print("%s line %d: %s" % (name, changed, fault["new"]))
        with open(target, "w") as handle:
            handle.writelines(lines)
        copies.append(target)
    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.write("\n".join(copies) + "\n")


if __name__ == "__main__":
    main()
