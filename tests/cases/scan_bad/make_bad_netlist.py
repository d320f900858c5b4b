import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--mode", choices=["swap", "tie", "enable"], default="swap",
                    help="swap the SI nets of the chain's first and last flops, tie the last SI low, "
                         "or tie the last SE low")
parser.add_argument("netlist")
args = parser.parse_args()

flops = None
for line in open(args.chains):
    fields = line.split()
    if len(fields) == 5 and fields[0] == str(args.chain):
        flops = [fields[3].replace("\\", ""), fields[4].replace("\\", "")]
if flops is None:
    sys.exit("chain {} not in {}".format(args.chain, args.chains))

text = open(args.netlist).read()


# PIN SPANS
def pin_span(name, pin):
    header = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not header:
        sys.exit("flop {} not in {}".format(name, args.netlist))
    end = text.index(");", header.end())
    connection = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, header.end(), end)
    if not connection:
        sys.exit("no {} pin on {}".format(pin, name))
    return connection.start(1), connection.end(1)


# BREAK
first, last = flops
if args.mode == "swap":
    edits = [(pin_span(first, "SI"), text[slice(*pin_span(last, "SI"))]),
             (pin_span(last, "SI"), text[slice(*pin_span(first, "SI"))])]
elif args.mode == "tie":
    edits = [(pin_span(last, "SI"), "1'b0")]
else:
    edits = [(pin_span(last, "SE"), "1'b0")]

for (start, end), value in sorted(edits, reverse=True):
    text = text[:start] + value + text[end:]
sys.stdout.write(text)
