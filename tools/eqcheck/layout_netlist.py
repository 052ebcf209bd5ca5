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
    parser.add_argument("--tie-chain-end", action="append", default=[])
    parser.add_argument("--block", action="append", default=[])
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
    # A chain stitched at this level reaches its bit of the scan output
    # through buffers from a flop, while a partition's chain comes from the
    # partition's pin. Each bit of the first kind is cut from its driver and
    # tied low, as the RTL ties it.
    if args.tie_chain_end:
        text = "\n".join(written)
        drivers = {}
        pins_of = collections.defaultdict(list)
        for match in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, connections = match.groups()
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
                net = net.strip()
                for part in net.strip("{}").split(","):
                    pins_of[part.strip()].append(master)
                if pin in ("Y", "Q", "QN"):
                    drivers[net] = (master, dict(re.findall(r"\.(\w+)\(([^()]*)\)", connections)))
        for port in args.tie_chain_end:
            width = len(re.findall(rf"\b{re.escape(port)}\[\d+\]", header)) or 16
            for bit in range(width):
                net = f"{port}[{bit}]"
                for _ in range(32):
                    driver = drivers.get(net)
                    if driver is None or not driver[0].startswith("BUF"):
                        break
                    net = driver[1]["A"].strip()
                if any(master in args.block for master in pins_of[net]):
                    continue
                target = f".Y({port}[{bit}])"
                if text.count(target) != 1:
                    sys.exit(f"{args.netlist}: {text.count(target)} drivers of {port}[{bit}]")
                text = text.replace(target, f".Y({port}_{bit}_cut)")
                text = f" wire {port}_{bit}_cut;\n" + text
                tie = f"assign {port}[{bit}] = 1'b0;"
                text = re.sub(r"\bendmodule\s*$", f" {tie}\nendmodule\n", text)
                tied.append(tie)
        written = text.split("\n")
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
