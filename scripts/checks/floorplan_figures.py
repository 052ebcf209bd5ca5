#!/usr/bin/env python3
"""Starting utilization of each partition and the plain channels between partitions at the top.

A gap between partitions whose cells cover a tenth of it or more holds logic,
so it is no plain channel and has no width limit; it is listed as a strip.
"""
import argparse
import re
from pathlib import Path

from checklib import CannotRun, finish, need, run

PLATFORM_LEF = Path("/opt/orfs/flow/platforms/asap7/lef")
TARGETS = {"dir_bank": 0.62, "txn_tracker": 0.64}
# The outline is snapped to whole rows (0.27 um) and sites (0.054 um), which
# moves the start by well under a point on either partition.
TOLERANCE = 0.01
CHANNEL_LIMIT_UM = 12.0
STRIP_CELL_SHARE = 0.10
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in need(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path, sizes, placed=True):
        text = need(path).read_text(errors="replace")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        if not units or not design:
            raise CannotRun(f"{path}: no DESIGN or UNITS")
        self.name = design.group(1)
        dbu = float(units.group(1))
        rows = [(int(x), int(y), int(count) * int(step))
                for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        if not rows:
            raise CannotRun(f"{path}: no rows")
        sites = re.findall(r"^ROW \S+ (\S+) ", text, re.M)
        height = {"asap7sc7p5t": 270}.get(sites[0])
        if height is None:
            raise CannotRun(f"{path}: unknown site {sites[0]}")
        x0 = min(x for x, _, _ in rows)
        x1 = max(x + width for x, _, width in rows)
        y0 = min(y for _, y, _ in rows)
        y1 = max(y for _, y, _ in rows) + height
        self.core_area = (x1 - x0) * (y1 - y0) / dbu / dbu
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise CannotRun(f"{path}: no COMPONENTS")
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section.group(2), re.M):
            name, master, rest = match.groups()
            if master not in sizes:
                raise CannotRun(f"{path}: no LEF size for {master}")
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
            if not place:
                if placed:
                    raise CannotRun(f"{path}: {name} is not placed")
                self.components[name] = (master, None)
                continue
            _, x, y, orient = place.groups()
            width, height_um = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height_um = height_um, width
            left, bottom = int(x) / dbu, int(y) / dbu
            self.components[name] = (master, (left, bottom, left + width, bottom + height_um))
        if len(self.components) != int(section.group(1)):
            raise CannotRun(f"{path}: read {len(self.components)} of {section.group(1)} components")


def area(layout, sizes, keep):
    return sum(sizes[master][0] * sizes[master][1] for master, _ in layout.components.values() if keep(master))


def utilization(start_layout, placed_layout, sizes):
    """Cells, taps and macros over the core, as read in at the floorplan and as placed."""
    if abs(start_layout.core_area - placed_layout.core_area) > 1e-3 * placed_layout.core_area:
        raise CannotRun("the floorplan and the placed layout have different cores")
    logic = lambda master: not PHYSICAL.match(master) or master.startswith("TAPCELL")
    return (area(start_layout, sizes, logic) / start_layout.core_area,
            area(placed_layout, sizes, logic) / placed_layout.core_area)


def channels(layout):
    """Gaps between facing partitions with no other partition between them."""
    blocks = {name: box for name, (master, box) in layout.components.items() if master in TARGETS}
    found = []
    names = sorted(blocks)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = blocks[first], blocks[second]
            for axis in (0, 1):
                other = 1 - axis
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                near, far = (a, b) if a[axis + 2] <= b[axis] else (b, a)
                gap = far[axis] - near[axis + 2]
                if gap <= 0:
                    continue
                between = [0.0] * 4
                between[axis], between[axis + 2] = near[axis + 2], far[axis]
                between[other], between[other + 2] = low, high
                blocked = any(box[0] < between[2] and between[0] < box[2] and box[1] < between[3] and between[1] < box[3]
                              for name, box in blocks.items() if name not in (first, second))
                if not blocked:
                    found.append((first, second, "east-west" if axis == 0 else "north-south", gap, between))
    return found


def cell_share(layout, sizes, box):
    """Share of a region that logic cells cover; taps, fill and decap do not count."""
    covered = 0.0
    for master, place in layout.components.values():
        if place is None or master in TARGETS or PHYSICAL.match(master):
            continue
        width = min(place[2], box[2]) - max(place[0], box[0])
        height = min(place[3], box[3]) - max(place[1], box[1])
        if width > 0 and height > 0:
            covered += width * height
    return covered / ((box[2] - box[0]) * (box[3] - box[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("FLOORPLAN_DEF", "PLACED_DEF"),
                        help="a partition's DEF from the floorplan, with the netlist as read in, and its placed DEF")
    parser.add_argument("--top", help="the top's placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="a partition's abstract LEF")
    args = parser.parse_args()
    if not args.partition and not args.top:
        raise CannotRun("no layout given")

    lefs = sorted(PLATFORM_LEF.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(PLATFORM_LEF.glob("fakeram*.lef"))
    sizes = lef_sizes(lefs + [Path(path) for path in args.lef])
    misses = []
    figures = []
    for floorplan_path, def_path in args.partition:
        layout = Layout(def_path, sizes)
        if layout.name not in TARGETS:
            raise CannotRun(f"{def_path}: {layout.name} has no utilization target")
        if Path(floorplan_path).stat().st_mtime > Path(def_path).stat().st_mtime:
            raise CannotRun(f"{floorplan_path} is newer than {def_path}, so the two are from different runs")
        start, placed = utilization(Layout(floorplan_path, sizes, placed=False), layout, sizes)
        target = TARGETS[layout.name]
        print(f"{layout.name}: start utilization {100 * start:.1f}% (target {100 * target:.0f}%, "
              f"tolerance {100 * TOLERANCE:.0f} point), placed {100 * placed:.1f}%")
        figures.append(f"{layout.name} {100 * start:.1f}%")
        if abs(start - target) > TOLERANCE:
            misses.append(f"floorplan_figures_{layout.name}")
    if args.top:
        layout = Layout(args.top, sizes)
        found = channels(layout)
        expected = sum(1 for master, _ in layout.components.values() if master in TARGETS)
        if expected < 2:
            raise CannotRun(f"{args.top}: {expected} partitions placed")
        if not found:
            raise CannotRun(f"{args.top}: no channel between partitions")
        plain = []
        for first, second, direction, gap, box in found:
            share = cell_share(layout, sizes, box)
            kind = "strip" if share >= STRIP_CELL_SHARE else "channel"
            print(f"{layout.name}: {kind} {first} to {second} ({direction}) {gap:.2f} um, "
                  f"{100 * share:.0f}% covered by cells")
            if kind == "channel":
                plain.append(gap)
        if not plain:
            raise CannotRun(f"{args.top}: no plain channel between partitions")
        widest = max(plain)
        figures.append(f"widest plain channel {widest:.2f} um of {len(plain)} (limit {CHANNEL_LIMIT_UM:.0f} um)")
        if widest > CHANNEL_LIMIT_UM:
            misses.append("floorplan_figures_channels")
    finish("floorplan_figures", "; ".join(figures), misses)


if __name__ == "__main__":
    run("floorplan_figures", main)
