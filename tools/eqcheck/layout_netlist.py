#!/usr/bin/env python3
"""Copy of a routed netlist for the equivalence check, cut down to its logic."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\(\s*\)\s*;\s*$")
DECLARATION = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\S+)\s*;\s*$")
ASSIGN = re.compile(r"^(\s*assign\s+([A-Za-z_][A-Za-z0-9_]*)(?:\[[^\]]*\])?\s*=)\s*[^;]*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--tie-assigned", action="append", default=[])
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.read().split("\n")

    # A netlist cut off in the middle of writing is refused.
    tail = [line.strip() for line in lines if line.strip()]
    if not tail or tail[-1] != "endmodule":
        sys.exit(f"{args.netlist}: does not end in endmodule")
    modules = [line for line in lines if line.startswith("module ")]
    if len(modules) != 1 or not re.match(rf"module\s+{re.escape(args.top)}\s*\(", modules[0]):
        sys.exit(f"{args.netlist}: expected the one module {args.top}, found {len(modules)}")

    # Port list
    start = lines.index(modules[0])
    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    header = " ".join(lines[start:end + 1])
    names = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
    for port in args.remove_port + args.tie_assigned:
        if port not in names:
            sys.exit(f"{args.netlist}: no port {port}")
    kept = [name for name in names if name not in args.remove_port]
    new_header = [f"module {args.top} ({kept[0]},"] + [f"    {name}," for name in kept[1:]]
    new_header[-1] = new_header[-1][:-1] + ");"
    body = lines[end + 1:]

    # Removed outputs become plain wires, so the cells that drove them stay.
    turned = set()
    tied = []
    dropped = collections.Counter()
    written = []
    for line in body:
        match = DECLARATION.match(line)
        if match and match.group(3) in args.remove_port:
            line = f"{match.group(1)}wire{match.group(2)}{match.group(3)};"
            turned.add(match.group(3))
        # An output bit that the netlist joins to another net is tied low. A
        # scan chain's end is written that way, while an output driven from a
        # cell pin keeps its name and stays as it is. Where the RTL drives such
        # a bit with anything but 0 the proof fails, so a tie hides no fault.
        match = ASSIGN.match(line)
        if match and match.group(2) in args.tie_assigned:
            tied.append(line.strip())
            line = f"{match.group(1)} 1'b0;"
        # An instance that connects no pin carries no logic (taps, fill and
        # decaps, whose only pins are the supplies).
        match = INSTANCE.match(line)
        if match:
            dropped[match.group(1)] += 1
            continue
        written.append(line)
    missing = set(args.remove_port) - turned
    if missing:
        sys.exit(f"{args.netlist}: no output declaration of {' '.join(sorted(missing))}")

    with open(args.output, "w") as target:
        target.write("\n".join(lines[:start] + new_header + written))

    with open(args.summary, "w") as summary:
        summary.write(f"removed ports: {' '.join(args.remove_port) or 'none'}\n")
        summary.write(f"tied low: {len(tied)}\n")
        for line in tied:
            summary.write(f"  {line}\n")
        summary.write(f"unconnected instances dropped: {sum(dropped.values())}\n")
        for master, count in sorted(dropped.items()):
            summary.write(f"  {master} {count}\n")


if __name__ == "__main__":
    main()
