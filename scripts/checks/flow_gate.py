#!/usr/bin/env python3
"""Hand-off gate of a layout run: what CI holds each routed level to."""
import argparse
import os
import re
import sys
from pathlib import Path

from checklib import CannotRun, need, run

NAME = "flow_gate"

# Warnings of a constraint or command that matched no object
UNMATCHED = re.compile(r"^\[WARNING STA-\d+\].*(not found|does nothing|names nothing)")
GATE_KEYS = ("illegal_macros", "open_supply_pins", "unrouted_nets", "unconstrained_endpoints",
             "setup_wns", "hold_wns")


def read_gate(path):
    figures = {}
    for line in need(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in GATE_KEYS:
            raise CannotRun(f"{path}: unread line {line!r}")
        figures[words[0]] = float(words[1])
    missing = [key for key in GATE_KEYS if key not in figures]
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)}")
    return figures


def router_violations(paths):
    """The router's last count, from the last of the logs that ran it."""
    found = None
    for path in paths.split(","):
        counts = re.findall(r"Number of violations = (\d+)\.", need(path).read_text())
        if counts:
            found = int(counts[-1])
    if found is None:
        raise CannotRun(f"{paths}: no violation count from the router")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "GATE", "ROUTE_LOGS"),
                        required=True)
    parser.add_argument("--log", action="append", default=[], nargs=2, metavar=("NAME", "STAGE_LOG"))
    args = parser.parse_args()

    misses = []
    figures = []
    for name, gate_path, route_log in args.level:
        gate = read_gate(gate_path)
        violations = router_violations(route_log)
        unmatched = 0
        for level, log in args.log:
            if level == name:
                unmatched += sum(1 for line in need(log).read_text().splitlines() if UNMATCHED.match(line))
        counts = {
            "illegal_macros": gate["illegal_macros"],
            "open_supply_pins": gate["open_supply_pins"],
            "unrouted_nets": gate["unrouted_nets"],
            "unconstrained_endpoints": gate["unconstrained_endpoints"],
            "unmatched_constraints": unmatched,
            "router_violations": violations,
        }
        for key, value in counts.items():
            if value:
                misses.append(f"{name}:{key}")
        if gate["setup_wns"] < 0:
            misses.append(f"{name}:slack")
        if gate["hold_wns"] < 0 and f"{name}:slack" not in misses:
            misses.append(f"{name}:slack")
        figures.append(f"{name} setup {gate['setup_wns']:+.1f} ps hold {gate['hold_wns']:+.1f} ps "
                       + " ".join(f"{key} {int(value)}" for key, value in counts.items()))
    for line in figures:
        print(f"{NAME}: {line}")
    listed = pending_keys()
    open_items = [item for item in misses if item in listed]
    failed = [item for item in misses if item not in listed]
    verdict = "FAIL" if failed else "OPEN" if open_items else "PASS"
    print(f"{NAME}: {verdict} {len(args.level)} levels")
    if failed:
        print(f"{NAME}: missed {', '.join(failed)}")
    if open_items:
        print(f"{NAME}: pending {', '.join(open_items)}")
    sys.exit(1 if failed else 0)


def pending_keys():
    """Keys of signoff/pending: LEVEL:slack rows stand for the flow's slack as well."""
    path = Path(os.environ.get("CHECK_PENDING", "signoff/pending"))
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


if __name__ == "__main__":
    run(NAME, main)
