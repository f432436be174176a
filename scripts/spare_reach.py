#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py  -  distance of every standard cell to a spare group
# ==============================================================================
"""Fail when a standard cell lies farther than the reach (Manhattan) from
the centre of a complete spare group, or when a group is incomplete.

Run as: python3 scripts/spare_reach.py CELLS.csv [--mix eco/spares/mix.tcl]
        [--spare-list flinders_cov_spares.csv [--report]]
CELLS.csv is written by scripts/cell_places.py. With the spare list, a group
with a cell in use is no longer complete, and its cells in use count as
standard cells. With --report the reach is printed and not checked.
"""

import argparse
import collections
import csv
import re
import sys

import numpy as np


def read_mix(path):
    text = open(path).read()
    block = re.search(r"set ::spare_mix \{([^}]*)\}", text)
    prefix = re.search(r"set ::spare_prefix\s+(\S+)", text)
    tie = re.search(r"set ::spare_tie\s+(\S+)", text)
    fanout = re.search(r"set ::spare_tie_fanout\s+(\d+)", text)
    reach = re.search(r"set ::spare_reach_um\s+(\d+)", text)
    if not (block and prefix and tie and fanout and reach):
        sys.exit(f"spare_reach: {path} lacks the mix, prefix, tie, fanout or reach")
    mix = {}
    for line in block.group(1).splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 3:
            sys.exit(f"spare_reach: unparsed mix line '{line.strip()}'")
        kind, cell, count = fields
        mix[kind] = (cell, int(count))
    return mix, prefix.group(1), tie.group(1), int(fanout.group(1)), float(reach.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("--mix", default="eco/spares/mix.tcl")
    parser.add_argument("--spare-list", help="spare list of the hand-off, with the state of each cell")
    parser.add_argument("--report", action="store_true", help="report the reach without checking it")
    args = parser.parse_args()

    mix, prefix, tie_cell, _, reach = read_mix(args.mix)
    pattern = re.compile(re.escape(prefix) + r"(g\d+)_([a-z]+)(\d+)$")
    groups = collections.defaultdict(list)
    places = []
    with open(args.cells) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"spare_reach: no cells in {args.cells}")
    states = {}
    if args.spare_list:
        with open(args.spare_list) as handle:
            states = {row["name"]: row["state"] for row in csv.DictReader(handle)}
        unlisted = [row["name"] for row in rows if pattern.match(row["name"]) and row["name"] not in states]
        if unlisted:
            sys.exit(f"spare_reach: {len(unlisted)} spares missing from {args.spare_list}, first {unlisted[0]}")

    in_use = set()
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        found = pattern.match(row["name"])
        if found:
            groups[found.group(1)].append((found.group(2), row["cell"], x, y))
            if states.get(row["name"]) == "used":
                in_use.add(found.group(1))
                places.append((x, y))
        elif row["name"].startswith(prefix):
            sys.exit(f"spare_reach: unparsed spare name {row['name']}")
        else:
            places.append((x, y))

    status = 0
    complete = []
    spreads = []
    for name in sorted(groups):
        cells = groups[name]
        kinds = collections.Counter((kind, cell) for kind, cell, _, _ in cells)
        wanted = collections.Counter({(kind, cell): count for kind, (cell, count) in mix.items()})
        ties = kinds.pop(("tie", tie_cell), 0)
        if kinds != wanted or ties == 0:
            print(f"FAIL {name}: incomplete, holds {dict(kinds)} and {ties} tie cells")
            status = 1
            continue
        if name in in_use:
            continue
        xs = [x for _, _, x, _ in cells]
        ys = [y for _, _, _, y in cells]
        cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        spread = max(abs(x - cx) + abs(y - cy) for x, y in zip(xs, ys))
        spreads.append((spread, name))
        complete.append((name, cx, cy))
    if not complete:
        print("FAIL no complete spare group")
        return 1
    if not places:
        print("FAIL no standard cell outside the spare groups")
        return 1

    cells = np.array(places)
    centres = np.array([(cx, cy) for _, cx, cy in complete])
    best = np.full(len(cells), np.inf)
    nearest = np.zeros(len(cells), dtype=int)
    for index, (cx, cy) in enumerate(centres):
        distance = np.abs(cells[:, 0] - cx) + np.abs(cells[:, 1] - cy)
        closer = distance < best
        best[closer] = distance[closer]
        nearest[closer] = index
    far = best > reach
    worst = int(np.argmax(best))
    spreads.sort()
    print(f"spare_reach: {len(complete)} complete groups of {len(groups)}, {len(cells)} other standard cells")
    if args.spare_list:
        print(f"spare_reach: {len(in_use)} groups with cells in use: {' '.join(sorted(in_use)) or 'none'}")
    print(f"spare_reach: group spread (farthest cell from its group's centre) {spreads[0][0]:.1f} to "
          f"{spreads[-1][0]:.1f} um, widest {spreads[-1][1]}")
    print(f"spare_reach: distance to the nearest complete group, mean {best.mean():.1f} um, "
          f"99th percentile {np.percentile(best, 99):.1f} um, largest {best[worst]:.1f} um "
          f"at ({cells[worst][0]:.1f}, {cells[worst][1]:.1f}) to {complete[nearest[worst]][0]}")
    if args.report:
        print(f"spare_reach: {int(far.sum())} standard cells lie farther than {reach:.0f} um from a complete group"
              f" (reported, not checked)")
    elif far.any():
        print(f"FAIL {int(far.sum())} standard cells lie farther than {reach:.0f} um from a complete group")
        status = 1
    else:
        print(f"PASS every standard cell lies within {reach:.0f} um of a complete group")
    return status


if __name__ == "__main__":
    sys.exit(main())
