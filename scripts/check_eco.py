import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
STANDARD = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class CheckError(Exception):
    pass


def read_def(path):
    """Masters and places of every component, checked against the section's count."""
    header = None
    components = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if header is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    header = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                current = match.group(1)
                components[current] = [match.group(2), None]
                rest = match.group(3)
            elif current is not None:
                rest = line
            else:
                raise CheckError("{}: unparsed line in COMPONENTS: {}".format(path, line.strip()))
            place = PLACE.search(rest)
            if place:
                components[current][1] = (int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            raise CheckError("{}: no COMPONENTS section or no end to it".format(path))
    if header != len(components):
        raise CheckError("{}: COMPONENTS gives {} but {} were read".format(path, header, len(components)))
    return components


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"^module\s+\w+", text, re.M):
        raise CheckError("{}: no module".format(path))
    cells = [(master, name) for master, name in INSTANCE.findall(text)
             if master not in ("module", "input", "output", "inout", "wire", "assign")]
    if not cells:
        raise CheckError("{}: no instances".format(path))
    return cells


def read_list(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line and not line.startswith("#"):
                names.add(line)
    if not names:
        raise CheckError("{}: empty list".format(path))
    return names


# BANNED MASTERS
def check_banned(args):
    banned = read_list(args.banned)
    sources = []
    if args.def_file:
        sources.append((args.def_file, [master for master, place in read_def(args.def_file).values()]))
    if args.netlist:
        sources.append((args.netlist, [master for master, name in read_netlist(args.netlist)]))
    if not sources:
        raise CheckError("give --def, --netlist or both")
    failed = False
    for path, masters in sources:
        found = collections.Counter(master for master in masters if master in banned)
        for master, count in sorted(found.items()):
            print("  {:32s} {:7d}".format(master, count))
        verdict = "FAIL" if found else "PASS"
        failed = failed or bool(found)
        print("{} banned masters: {} instances of {} masters among {} in {}".format(
            verdict, sum(found.values()), len(found), len(masters), path))
    return 1 if failed else 0


# MACROS
def check_macros(args):
    start = read_def(args.start)
    final = read_def(args.def_file)
    macros = {name: value for name, value in start.items() if not STANDARD.search(value[0])
              and not value[0].startswith(("FILLER", "TAPCELL", "DECAP"))}
    if not macros:
        raise CheckError("{}: no macro found".format(args.start))
    faults = []
    for name, (master, place) in sorted(macros.items()):
        if place is None:
            faults.append("{} has no place in the start".format(name))
        elif name not in final:
            faults.append("{} is missing".format(name))
        elif final[name][0] != master:
            faults.append("{} is now {}, was {}".format(name, final[name][0], master))
        elif final[name][1] != place:
            faults.append("{} stands at {}, was {}".format(name, final[name][1], place))
    added = sorted(name for name, (master, place) in final.items() if name not in start
                   and not STANDARD.search(master) and not master.startswith(("FILLER", "TAPCELL", "DECAP")))
    faults += ["{} ({}) is new".format(name, final[name][0]) for name in added]
    for fault in faults:
        print("  " + fault)
    verdict = "FAIL" if faults else "PASS"
    print("{} macros: {} of {} as in the start".format(verdict, len(macros) - len(faults), len(macros)))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    banned = commands.add_parser("banned", help="no instance of a banned master")
    banned.add_argument("--list", dest="banned", required=True, help="banned masters, one a line")
    banned.add_argument("--def", dest="def_file")
    banned.add_argument("--netlist")
    macros = commands.add_parser("macros", help="macro masters, places and orientations as in the start")
    macros.add_argument("--start", required=True, help="DEF of the signed-off layout")
    macros.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    try:
        return check_banned(args) if args.command == "banned" else check_macros(args)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print("FAIL {}".format(error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
