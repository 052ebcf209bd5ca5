#!/usr/bin/env python3
"""Standard cells of each level at synthesis and routed, and of the die with four banks."""
import re
import sys
from pathlib import Path

MACRO = re.compile(r'fakeram')
PARTITION = re.compile(r'^(dir_bank|txn_tracker)$')
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def synthesized(report):
    # standard cells in a synthesis report of cell counts
    cells = 0
    for line in Path(report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0].isdigit() and re.match(r'^[\d.]+$', fields[1]):
            if fields[2] == 'cells':
                continue
            if MACRO.search(fields[2]) or PARTITION.match(fields[2]):
                continue
            cells += int(fields[0])
    return cells


def routed(def_file):
    # standard cells placed in a layout, fill, decap and tap cells left out
    text = Path(def_file).read_text()
    start = text.index('\nCOMPONENTS ')
    end = text.index('END COMPONENTS', start)
    cells = 0
    for match in re.finditer(r'^\s*-\s+\S+\s+(\S+)', text[start:end], re.M):
        master = match.group(1)
        if PHYSICAL.match(master) or MACRO.search(master) or PARTITION.match(master):
            continue
        cells += 1
    return cells


build = Path(sys.argv[1] if len(sys.argv) > 1 else 'build')
revisions = {
    'base': {'dir_bank': ('synth/dir_bank', 'pnr/dir_bank'),
             'txn_tracker': ('synth/txn_tracker', 'pnr/txn_tracker'),
             'ailanthus_dir': ('synth/ailanthus_dir', 'pnr/ailanthus_dir')},
    'second': {'dir_bank': ('eco/synth/dir_bank', 'eco/pnr/dir_bank'),
               'txn_tracker': ('synth/txn_tracker', 'pnr/txn_tracker'),
               'ailanthus_dir': ('synth/ailanthus_dir', 'eco/pnr/ailanthus_dir')},
}
copies = {'dir_bank': 4, 'txn_tracker': 1, 'ailanthus_dir': 1}
print(f"{'revision':8} {'level':14} {'synthesized':>11} {'routed':>8}")
for revision, levels in revisions.items():
    totals = [0, 0]
    for level, (synth, layout) in levels.items():
        counts = (synthesized(build / synth / 'reports/cells.txt'), routed(build / layout / 'final.def'))
        print(f"{revision:8} {level:14} {counts[0]:>11,} {counts[1]:>8,}")
        for i in range(2):
            totals[i] += copies[level] * counts[i]
    print(f"{revision:8} {'die':14} {totals[0]:>11,} {totals[1]:>8,}")
