import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from cell_counts import PHYSICAL, flavour_of  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--share", type=float, default=30.0, help="SLVT share of cells to reach, percent")
parser.add_argument("def_file")
args = parser.parse_args()

text = open(args.def_file).read()
start = text.index("\nCOMPONENTS")
end = text.index("END COMPONENTS")
lines = text[start:end].split("\n")

# COUNT
component = re.compile(r"^(\s*-\s+\S+\s+)(\S+)(.*)$")
flavours = {"LVT": 0, "SLVT": 0, "RVT": 0}
for line in lines:
    match = component.match(line)
    if match and not PHYSICAL.match(match.group(2)) and flavour_of(match.group(2)) != "macro":
        flavours[flavour_of(match.group(2))] += 1
needed = math.ceil(args.share / 100.0 * sum(flavours.values())) - flavours["SLVT"]

# RENAME
# LVT and RVT masters are renamed in file order until the share is reached.
renamed = 0
for index, line in enumerate(lines):
    if renamed >= needed:
        break
    match = component.match(line)
    if not match or PHYSICAL.match(match.group(2)):
        continue
    master = match.group(2)
    if flavour_of(master) in ("LVT", "RVT"):
        master = re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", master)
        lines[index] = match.group(1) + master + match.group(3)
        renamed += 1

if renamed < needed:
    sys.exit("only {} of {} cells could be renamed".format(renamed, needed))
print("renamed {} cells to SLVT".format(renamed), file=sys.stderr)
sys.stdout.write(text[:start] + "\n".join(lines) + text[end:])
