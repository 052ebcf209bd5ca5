#!/usr/bin/env python3
"""Clock insertion delay and skew of each level, and the skew across partition ports."""
import argparse
from collections import defaultdict

from checklib import CannotRun, finish, need, run

PARTITIONS = ("dir_bank", "txn_tracker")
# The port skew that each level is held to on its own: 5% of the period, at
# least 30 ps. Across a partition port both sides must agree as closely.
SKEW_SHARE = 0.05
SKEW_LEAST_PS = 30.0


def read_result(path):
    clocks = {}
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "clock":
                clocks[words[1]] = {"period": float(words[2]), "blocks": {}}
            elif words[0] in ("registers", "ports", "macros"):
                clocks[words[1]][words[0]] = group(words[2:6])
            elif words[0] == "block":
                clocks[words[1]]["blocks"][words[2]] = (words[3], float(words[4]), group(words[5:9]))
            else:
                raise ValueError(words[0])
        except (KeyError, ValueError, IndexError):
            raise CannotRun(f"{path}:{number}: unread line: {line}")
    if not clocks:
        raise CannotRun(f"{path}: no clock")
    return clocks


def group(words):
    if len(words) != 4:
        raise ValueError("group")
    count = int(words[0])
    if count == 0:
        return None
    return {"count": count, "min": float(words[1]), "max": float(words[2]), "mean": float(words[3])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--result", nargs=3, action="append", required=True, metavar=("LEVEL", "CORNER", "FILE"),
                        help="the result of clocks.tcl for one level at one corner")
    args = parser.parse_args()

    results = defaultdict(dict)
    for level, corner, path in args.result:
        results[corner][level] = read_result(path)

    misses = []
    worst = 0.0
    for corner, levels in sorted(results.items()):
        for level, clocks in sorted(levels.items()):
            for clock, facts in clocks.items():
                registers = facts.get("registers")
                if not registers:
                    continue
                if registers["min"] <= 0.0:
                    raise CannotRun(f"{level} {corner}: {clock} reaches registers at 0 ps, so no tree is built")
                ports = facts.get("ports")
                port_text = (f", {ports['count']} at ports {ports['min']:.1f} to {ports['max']:.1f} (mean {ports['mean']:.1f})"
                             if ports else "")
                print(f"{level} {corner} {clock}: {registers['count']} registers, insertion {registers['min']:.1f} to "
                      f"{registers['max']:.1f} ps (mean {registers['mean']:.1f}), skew "
                      f"{registers['max'] - registers['min']:.1f} ps{port_text}")
                macros = facts.get("macros")
                if macros:
                    print(f"{level} {corner} {clock}: {macros['count']} SRAM clock pins at {macros['min']:.1f} to "
                          f"{macros['max']:.1f} ps (mean {macros['mean']:.1f}), {macros['mean'] - registers['mean']:+.1f} ps "
                          f"from the registers' mean")
        tops = [level for level in levels if level not in PARTITIONS]
        if len(tops) != 1:
            raise CannotRun(f"{corner}: {len(tops)} top levels given, wanted one")
        top = levels[tops[0]]
        for clock, facts in top.items():
            bar = max(SKEW_SHARE * facts["period"], SKEW_LEAST_PS)
            effective = {}
            for instance, (master, pin_arrival, facing) in sorted(facts["blocks"].items()):
                if master not in levels:
                    raise CannotRun(f"{corner}: no result for {master}")
                inside = levels[master].get(clock, {}).get("ports")
                if not inside:
                    continue
                if not facing:
                    raise CannotRun(f"{corner}: no register of the top faces {instance} on {clock}")
                effective[instance] = pin_arrival + inside["mean"]
                offset = abs(effective[instance] - facing["mean"])
                worst = max(worst, offset)
                print(f"{tops[0]} {corner} {clock}: {instance} clock pin {pin_arrival:.1f} ps, its port registers "
                      f"{effective[instance]:.1f}, facing hub registers {facing['mean']:.1f}, apart {offset:.1f} "
                      f"(limit {bar:.1f})")
                if offset > bar:
                    misses.append(f"clock_figures_{corner}_{clock}_{instance}")
            trackers = [name for name, (master, _, _) in facts["blocks"].items() if master == "txn_tracker" and name in effective]
            for tracker in trackers:
                for bank in (name for name, (master, _, _) in facts["blocks"].items() if master == "dir_bank" and name in effective):
                    offset = abs(effective[tracker] - effective[bank])
                    worst = max(worst, offset)
                    print(f"{tops[0]} {corner} {clock}: {tracker} and {bank} port registers apart {offset:.1f} ps "
                          f"(limit {bar:.1f})")
                    if offset > bar:
                        misses.append(f"clock_figures_{corner}_{clock}_{tracker}_{bank}")
    finish("clock_figures", f"worst skew across partition ports {worst:.1f} ps", misses)


if __name__ == "__main__":
    run("clock_figures", main)
