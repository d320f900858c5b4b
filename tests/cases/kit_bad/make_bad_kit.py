import argparse
import glob
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
parser.add_argument("--mode", choices=["missing_layer", "bad_row", "missing_rc", "cut_lef"], required=True)
parser.add_argument("--out", required=True, help="folder of the damaged platform, made afresh")
args = parser.parse_args()

if not os.path.isfile(os.path.join(args.platform, "rcx_patterns.rules")):
    sys.exit("no platform at " + args.platform)
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(os.path.join(args.out, "lef"))

# LINKS
# Every file is a link to the installed kit but the one that the mode damages.
os.symlink(os.path.join(args.platform, "lib"), os.path.join(args.out, "lib"))
for path in glob.glob(os.path.join(args.platform, "lef", "*.lef")):
    os.symlink(path, os.path.join(args.out, "lef", os.path.basename(path)))
rules = open(os.path.join(args.platform, "rcx_patterns.rules")).read()
set_rc = open(os.path.join(args.platform, "setRC.tcl")).read()

# DAMAGE
if args.mode == "missing_layer":
    # Every section of Metal 4 goes, with its tables.
    rules, count = re.subn(r"\nMetal 4 [^\n]*\n(?:(?!\nMetal )[\s\S])*?(?=\nMetal )", "", rules)
elif args.mode == "bad_row":
    # One capacitance row of a Metal 3 table loses its last value.
    rules, count = re.subn(r"(\nMetal 3 OVER 2\nDIST count \d+ width \S+\n\S+ \S+ \S+) \S+\n", r"\1\n", rules, count=1)
elif args.mode == "missing_rc":
    set_rc, count = re.subn(r"^set_layer_rc -layer M3 .*\n", "", set_rc, flags=re.M)
else:
    name = os.path.basename(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_L_1x_*.lef"))[0])
    text = open(os.path.join(args.platform, "lef", name)).read()
    end = text.index("END OAI22xp5_ASAP7_75t_L")
    os.remove(os.path.join(args.out, "lef", name))
    open(os.path.join(args.out, "lef", name), "w").write(text[:end])
    count = 1
if count == 0:
    sys.exit("the {} damage found nothing to change".format(args.mode))

with open(os.path.join(args.out, "rcx_patterns.rules"), "w") as stream:
    stream.write(rules)
with open(os.path.join(args.out, "setRC.tcl"), "w") as stream:
    stream.write(set_rc)
print("{}: platform with {} in {}".format(args.mode, args.mode.replace("_", " "), args.out))
