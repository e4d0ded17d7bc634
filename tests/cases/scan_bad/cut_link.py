#!/usr/bin/env python3
# Deliberate test bug: writes a copy of a scan-stitched netlist in which one
# flop's scan input is left open, cutting its chain at that link.
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path, help="chain order file")
    parser.add_argument("output", type=Path)
    parser.add_argument("--chain", type=int, default=1)
    args = parser.parse_args()

    members = []
    for line in args.chains.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and int(fields[0]) == args.chain:
            members.append((int(fields[1]), fields[3]))
    if not members:
        sys.exit(f"chain {args.chain} is not in {args.chains}")
    members.sort()
    position, name = members[len(members) // 2]

    # The order file keeps Tcl's escaped brackets, the netlist an escaped identifier.
    name = name.replace("\\[", "[").replace("\\]", "]")
    identifier = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    text = args.netlist.read_text()
    start = text.find(f" {identifier} (")
    if start < 0:
        sys.exit(f"instance {name} is not in {args.netlist}")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SCD\([^()]*\)", ".SCD()", text[start:end])
    if count != 1:
        sys.exit(f"instance {name} has {count} SCD connections")

    args.output.write_text(text[:start] + statement + text[end:])
    print(f"chain {args.chain} cut before position {position} of {len(members)}: {name}")


if __name__ == "__main__":
    main()
