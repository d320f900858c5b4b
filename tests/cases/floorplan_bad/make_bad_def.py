import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--settings", required=True)
parser.add_argument("placed")
args = parser.parse_args()

shares = {}
for line in open(args.settings):
    match = re.match(r"^set (keepout_width_share|keepout_height_share) (\S+)", line)
    if match:
        shares[match.group(1)] = float(match.group(2))

text = open(args.placed).read()
width, height = (int(v) for v in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
x = int(width * (1.0 - shares["keepout_width_share"])) + 2000
y = int(height * (1.0 - shares["keepout_height_share"])) + 2000

# MOVE
pattern = r"(- gen_cells\\\[3\\\]\.u_cell\.u_bank\.u_macro fakeram_256x128 \+ FIXED \( )\d+ \d+( \) \w+ ;)"
text, count = re.subn(pattern, r"\g<1>{} {}\g<2>".format(x, y), text)
if count != 1:
    sys.exit("bank 3 not found in " + args.placed)
sys.stdout.write(text)
