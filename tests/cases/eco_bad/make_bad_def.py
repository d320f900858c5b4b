import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--mode", choices=["move", "turn"], required=True)
parser.add_argument("--macro", default=r"u_preint.u_term1.u_macro")
parser.add_argument("def_file")
args = parser.parse_args()

text = open(args.def_file).read()
pattern = r"(- {} \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) )(\w+)( ;)".format(re.escape(args.macro))
match = re.search(pattern, text)
if not match:
    sys.exit("macro {} not found in {}".format(args.macro, args.def_file))

# MOVE OR TURN
# The move is one placement site to the east, the smallest step that the
# layout could take. The turn mirrors the macro about its own vertical axis.
x, y, orient = int(match.group(2)), int(match.group(3)), match.group(5)
if args.mode == "move":
    x += 54
else:
    orient = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[orient]
line = "{}{} {}{}{}{}".format(match.group(1), x, y, match.group(4), orient, match.group(6))
sys.stdout.write(text[:match.start()] + line + text[match.end():])
print("{} {}: {} {} {} -> {}".format(args.mode, args.macro, match.group(2), match.group(3), match.group(5), line),
      file=sys.stderr)
