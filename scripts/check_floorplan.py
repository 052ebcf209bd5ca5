#!/usr/bin/env python3
"""Hold placed layouts to the floorplan and scan targets.

Each DEF is judged with the floorplan record and scan record that the flow
wrote beside it (floorplan.json, scan_chains.json) and the flow's settings.
Exit status 1 on any failure, including a file, section or setting that
cannot be read.
"""
import argparse
import json
import os
import re
import sys
from pathlib import Path

# Start utilization may differ from the target by the outline's snapping.
UTILIZATION_TOLERANCE = 0.01
# Scan, tree and repair may add this much utilization after the floorplan.
UTILIZATION_GROWTH = 0.15
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
PARTITIONS = ("dir_bank", "txn_tracker")


class Failure(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(flow_dir):
    text = (Path(flow_dir) / "settings.tcl").read_text()
    settings = {}
    for key in ("max_layer", "macro_halo", "scan_chains", "utilization", "sync_first_stage"):
        if key == "max_layer":
            found = re.findall(r"set max_layer (\S+)", text)
            if len(found) != 2:
                raise Failure("settings.tcl: max_layer is not set for partitions and top")
            settings["max_layer"] = {"partition": found[0], "top": found[1]}
            continue
        match = re.search(rf"^set {key} (.+)$", text, re.M)
        if not match:
            raise Failure(f"settings.tcl: no setting {key}")
        value = match.group(1).strip()
        dict_match = re.match(r"\[dict create (.+)\]", value)
        if dict_match:
            words = dict_match.group(1).split()
            settings[key] = {words[i]: words[i + 1] for i in range(0, len(words), 2)}
        else:
            settings[key] = value.strip("{}")
    return settings


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise Failure(f"{path}: no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        if not self.rows:
            raise Failure(f"{path}: no ROW statements")
        self.components = {}
        section = self.section(text, "COMPONENTS", path)
        for match in re.finditer(r"- (\S+) (\S+)((?:\s+\+ (?:SOURCE|WEIGHT) \S+)*)\s+\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)"
                                 r"(?: \( (-?\d+) (-?\d+) \) (\S+))?", section):
            name, master, _, status, x, y, orient = match.groups()
            if status == "UNPLACED":
                raise Failure(f"{path}: {name} is not placed")
            self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.pins = {}
        section = self.section(text, "PINS", path)
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            use = re.search(r"\+ USE (\S+)", block)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if not layer or not place:
                raise Failure(f"{path}: pin {name} has no layer or place")
            self.pins[name] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        self.nets = {}
        section = self.section(text, "NETS", path)
        for block in re.split(r"\n\s*- ", section)[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        self.special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHAPE \S+)?\s*(M\d+) \d+", self.section(text, "SPECIALNETS", path, True)))

    @staticmethod
    def section(text, name, path, optional=False):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            if optional:
                return ""
            raise Failure(f"{path}: no {name} section")
        return match.group(1)

    def core(self):
        x0 = min(row[0] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + 0.27
        return x0, y0, x1, y1


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def check_utilization(layout, record, sizes, level, errors):
    x0, y0, x1, y1 = layout.core()
    core_area = (x1 - x0) * (y1 - y0)
    macro_area = 0.0
    cell_area = 0.0
    for name, component in layout.components.items():
        master = component[0]
        if master not in sizes:
            raise Failure(f"{name}: no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith(("fakeram", "dir_bank", "txn_tracker")):
            macro_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    placed = (cell_area + macro_area) / core_area
    print(f"{level}: core {x1 - x0:.2f} x {y1 - y0:.2f} um, placed utilization {100 * placed:.1f}%")
    if level not in PARTITIONS:
        return
    target = float(record["utilization_target"])
    start = (float(record["cell_area_um2"]) + macro_area) / core_area
    print(f"{level}: start utilization {100 * start:.1f}% against {100 * target:.0f}%")
    if record.get("cell_area_estimated"):
        errors.append(f"{level}: the outline rests on an estimated cell area, not on a netlist")
    if abs(start - target) > UTILIZATION_TOLERANCE:
        errors.append(f"{level}: start utilization {100 * start:.1f}% is not within 1 point of {100 * target:.0f}%")
    if placed > start + UTILIZATION_GROWTH:
        errors.append(f"{level}: placed utilization {100 * placed:.1f}% grew more than 15 points from the start")


def check_keepouts(layout, sizes, halo, errors):
    macros = {name: box(c, sizes) for name, c in layout.components.items()
              if c[0].startswith(("fakeram", "dir_bank", "txn_tracker"))}
    die = layout.die
    for name, (x0, y0, x1, y1) in macros.items():
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            errors.append(f"macro {name} leaves the die")
    names = sorted(macros)
    for i, first in enumerate(names):
        a = macros[first]
        for second in names[i + 1:]:
            b = macros[second]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                errors.append(f"macros {first} and {second} overlap")
    intruders = 0
    for name, component in layout.components.items():
        if name in macros or component[0] not in sizes:
            continue
        x0, y0, x1, y1 = box(component, sizes)
        for macro, (mx0, my0, mx1, my1) in macros.items():
            if x0 < mx1 + halo - 1e-3 and mx0 - halo < x1 - 1e-3 and y0 < my1 + halo - 1e-3 and my0 - halo < y1 - 1e-3:
                intruders += 1
                if intruders <= 5:
                    errors.append(f"cell {name} lies within {halo} um of macro {macro}")
                break
    if intruders > 5:
        errors.append(f"{intruders} cells in all lie within macro keep-outs")


def edge_of(layout, x, y):
    x0, y0, x1, y1 = layout.die
    distances = {"west": abs(x - x0), "east": abs(x - x1), "south": abs(y - y0), "north": abs(y - y1)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 0.5 else None


def bank_index(name, widths):
    match = re.match(r"(\w+?)\[(\d+)\]$", name)
    if not match:
        return None
    base, bit = match.group(1), int(match.group(2))
    if base in ("token_valid", "alloc_valid", "cpl_valid", "cpl_credit", "sweep_step"):
        return bit
    if base in widths:
        return bit // (widths[base] // 4)
    return None


def expected_pin_side(level, name, widths):
    if level == "dir_bank":
        return "east", {"M4"}
    if level == "txn_tracker":
        if name.startswith(("bisnp", "birsp")):
            return "west", {"M4"}
        bank = bank_index(name, widths)
        if bank is not None and name.split("[")[0] in widths.keys() | {"token_valid", "alloc_valid", "cpl_valid", "cpl_credit", "sweep_step"}:
            return ("west" if bank in (0, 2) else "east"), {"M4"}
        return "south", {"M5"}
    if name.startswith(("req", "bisnp", "birsp")):
        return "west", {"M2", "M4", "M6"}
    if name.startswith("res"):
        return "east", {"M2", "M4", "M6"}
    return "north", {"M5"}


def check_pins(layout, level, errors):
    widths = {}
    for name in layout.pins:
        match = re.match(r"(token_id|alloc_data|cpl_data)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    wrong = []
    for name, (layer, x, y) in sorted(layout.pins.items()):
        side, layers = expected_pin_side(level, name, widths)
        edge = edge_of(layout, x, y)
        if edge != side or layer not in layers:
            wrong.append(f"{name} on {edge} {layer}, wanted {side} {'/'.join(sorted(layers))}")
    print(f"{level}: {len(layout.pins)} pins, {len(wrong)} on a wrong side or layer")
    errors.extend(f"pin {text}" for text in wrong[:10])
    if len(wrong) > 10:
        errors.append(f"{len(wrong) - 10} more pins on a wrong side or layer")


def check_orientation(layout, sizes, level, errors):
    by_master = {}
    for name, component in layout.components.items():
        by_master.setdefault(component[0], []).append(name)
    def natural(name):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]
    if level == "dir_bank":
        data = sorted(by_master.get("fakeram_256x128", []), key=natural)
        plru = by_master.get("fakeram7_256x32", [])
        if len(data) != 8 or len(plru) != 1:
            errors.append(f"bank has {len(data)} data and {len(plru)} replacement macros")
            return
        for index, name in enumerate(data):
            wanted = "FN" if index % 2 == 0 else "N"
            if layout.components[name][3] != wanted:
                errors.append(f"{name} is {layout.components[name][3]}, wanted {wanted}")
        for pair in range(4):
            west, east = (box(layout.components[data[2 * pair + k]], sizes) for k in (0, 1))
            channel = east[0] - west[2]
            if not 10.0 <= channel <= 20.0:
                errors.append(f"pair {pair} channel is {channel:.2f} um, outside 10 to 20 um")
        if layout.components[plru[0]][3] != "FN":
            errors.append(f"{plru[0]} is {layout.components[plru[0]][3]}, wanted FN")
    elif level == "txn_tracker":
        for name in by_master.get("fakeram_256x64", []):
            if layout.components[name][3] != "N":
                errors.append(f"{name} is {layout.components[name][3]}, wanted N")
    else:
        wanted = {"u_bank0": "N", "u_bank1": "FN", "u_bank2": "FS", "u_bank3": "S", "u_tracker": "FS"}
        for name, orient in wanted.items():
            if name not in layout.components:
                errors.append(f"top has no {name}")
            elif layout.components[name][3] != orient:
                errors.append(f"{name} is {layout.components[name][3]}, wanted {orient}")


def check_chains(layout, record, level, chains_wanted, sync_pattern, errors):
    loads = {}
    outputs = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
            master = layout.components.get(inst, ("",))[0]
            if (master.startswith("SDFH") and pin == "QN") or (PASS_THROUGH.match(master) and pin == "Y"):
                outputs[(inst, pin)] = net
    first = {"dir_bank": 0, "txn_tracker": 0}.get(level, 12)
    lengths = []
    for chain in range(chains_wanted):
        port = f"scan_in[{first + chain}]"
        net = next((n for n, pins in layout.nets.items() if ("PIN", port) in pins), None)
        if net is None:
            errors.append(f"chain {chain}: no net on {port}")
            continue
        length = 0
        last = None
        seen = set()
        while True:
            frontier = [net]
            next_flop = None
            end_port = None
            while frontier:
                current = frontier.pop()
                for inst, pin in loads.get(current, []):
                    master = layout.components.get(inst, ("",))[0]
                    if inst == "PIN" and pin.startswith("scan_out"):
                        end_port = pin
                    elif master.startswith("SDFH") and pin == "SI":
                        next_flop = inst
                    elif PASS_THROUGH.match(master) and pin == "A" and (inst, "Y") in outputs:
                        frontier.append(outputs[(inst, "Y")])
            if end_port and length > 0:
                break
            if next_flop is None or next_flop in seen:
                errors.append(f"chain {chain}: broken after {length} flops")
                break
            seen.add(next_flop)
            length += 1
            last = next_flop
            net = outputs.get((next_flop, "QN"))
            if net is None:
                errors.append(f"chain {chain}: {next_flop} drives nothing")
                break
        if last and re.fullmatch(sync_pattern.replace("*", ".*"), last):
            errors.append(f"chain {chain} ends on a synchronizer's first stage, {last}")
        lengths.append(length)
    scan_flops = sum(1 for c in layout.components.values() if c[0].startswith("SDFH"))
    print(f"{level}: {len(lengths)} chains traced, lengths {lengths}, {scan_flops} scan flops")
    if len(lengths) != chains_wanted:
        errors.append(f"{level}: {len(lengths)} chains, wanted {chains_wanted}")
    elif lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"{level}: chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    if lengths and sum(lengths) != scan_flops:
        errors.append(f"{level}: chains hold {sum(lengths)} of {scan_flops} scan flops")
    if int(record["scan_chains"]) != chains_wanted:
        errors.append(f"{level}: floorplan record has {record['scan_chains']} chains, settings {chains_wanted}")


def check_layers(layout, record, level, settings, errors):
    wanted = settings["max_layer"]["partition" if level in PARTITIONS else "top"]
    expected = "M6" if level in PARTITIONS else "M7"
    if wanted != expected:
        errors.append(f"{level}: settings route up to {wanted}, the level allows {expected}")
    if record["max_routing_layer"] != expected:
        errors.append(f"{level}: floorplan record routes up to {record['max_routing_layer']}, wanted {expected}")
    top = int(expected[1:])
    for name, (layer, _, _) in layout.pins.items():
        if int(layer[1:]) > top:
            errors.append(f"pin {name} on {layer}, above {expected}")
    high = sorted(layer for layer in layout.special_layers if int(layer[1:]) > top)
    if high:
        errors.append(f"{level}: supply wires on {', '.join(high)}, above {expected}")


def check(def_path, flow_dir, lefs):
    errors = []
    directory = Path(def_path).parent
    level = directory.name
    settings = read_settings(flow_dir)
    record = json.loads((directory / "floorplan.json").read_text())
    if record["level"] != level:
        raise Failure(f"{def_path}: floorplan record is for {record['level']}")
    scan = json.loads((directory / "scan_chains.json").read_text())
    layout = Def(def_path)
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    paths = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("fakeram*.lef"))
    paths += [Path(path) for path in lefs]
    if level not in PARTITIONS:
        for block in PARTITIONS:
            paths.append(directory.parent / block / "views" / f"{block}.lef")
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        raise Failure(f"missing LEF: {', '.join(missing)}")
    sizes = read_lef_sizes(paths)
    chains_wanted = int(settings["scan_chains"][level])
    if scan["chains"] != chains_wanted:
        errors.append(f"{level}: scan record has {scan['chains']} chains, wanted {chains_wanted}")
    check_utilization(layout, record, sizes, level, errors)
    check_keepouts(layout, sizes, float(settings["macro_halo"]), errors)
    check_pins(layout, level, errors)
    check_orientation(layout, sizes, level, errors)
    check_chains(layout, record, level, chains_wanted, settings["sync_first_stage"], errors)
    check_layers(layout, record, level, settings, errors)
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("defs", nargs="+", help="placed DEF, in a folder named after its level")
    parser.add_argument("--flow", default=str(Path(__file__).resolve().parent.parent / "flow"))
    parser.add_argument("--lef", action="append", default=[], help="further LEF for sizes")
    args = parser.parse_args()
    failed = 0
    for path in args.defs:
        try:
            errors = check(path, args.flow, args.lef)
        except (Failure, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
            errors = [f"cannot check: {error}"]
        for error in errors:
            print(f"FAIL {path}: {error}")
        print(f"{'FAIL' if errors else 'PASS'} {path}")
        failed += bool(errors)
    print(f"{len(args.defs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
