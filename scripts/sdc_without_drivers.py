import argparse
import sys

parser = argparse.ArgumentParser(description="Copy an SDC file without its set_driving_cell commands.")
parser.add_argument("sdc")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# COMMANDS
# A command runs on over lines that end in a backslash, so the file is
# split into whole commands before any is dropped.
commands = []
lines = []
for line in open(args.sdc).read().splitlines(keepends=True):
    lines.append(line)
    if not line.rstrip("\n").endswith("\\"):
        commands.append(lines)
        lines = []
if lines:
    commands.append(lines)

kept = []
dropped = 0
for command in commands:
    words = command[0].split()
    if words and words[0] == "set_driving_cell":
        dropped += 1
    else:
        kept.extend(command)

# A constraints file with no driver left means the rule above names the
# wrong command, and the views would then carry the driver in every arc.
if not dropped:
    sys.exit("no set_driving_cell command in {}".format(args.sdc))
for line in kept:
    if "set_driving_cell" in line.split("#")[0]:
        sys.exit("set_driving_cell inside another command in {}: {}".format(args.sdc, line.strip()))

with open(args.out, "w") as out:
    out.writelines(kept)
print("{}: {} set_driving_cell commands dropped".format(args.out, dropped))
