import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True)
parser.add_argument("netlist")
args = parser.parse_args()

text = open(args.netlist).read()
name = re.escape(args.port)

# PORT LIST
header_end = text.index(");")
header = re.sub(r"\s*\b" + name + r"\b\s*,", "", text[:header_end], count=1)
header = re.sub(r",\s*\b" + name + r"\b\s*$", "", header, count=1)
body = text[header_end:]

# DECLARATION
body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", r"wire\1" + args.port + ";", body, count=1)
if count != 1:
    sys.exit("no output declaration of {} in {}".format(args.port, args.netlist))
sys.stdout.write(header + body)
