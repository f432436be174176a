#!/usr/bin/env python3
# ==============================================================================
# outline.py  -  core and die size from the netlist
# ==============================================================================
"""Size the core for the netlist as it will stand after scan replacement.

The floorplan stage removes the synthesis buffers and swaps each flip-flop
for its scan twin, and global placement shares each tie cell among as many
loads as its Liberty fanout limit allows. The area is counted here as it will
be after those steps, the eight macros are added, and the core is set to the
starting utilization at the given aspect ratio.
"""

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def liberty_areas(paths):
    areas = {}
    cell = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def liberty_fanouts(paths):
    """Fanout limit of each cell: its own max_fanout, else the library default."""
    limits = {}
    for path in paths:
        default = None
        cell = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*default_max_fanout\s*:\s*([\d.]+)", line)
            if found:
                default = float(found.group(1))
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                limits.setdefault(cell, default)
                continue
            found = re.match(r"\s*max_fanout\s*:\s*([\d.]+)", line)
            if found and cell:
                limits[cell] = float(found.group(1))
    return limits


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_module(text, name):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(name), text, re.M)
    if not start:
        sys.exit(f"outline: module {name} not found")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = []
    pattern = re.compile(r"^\s*(\w+|\\\S+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, _name, ports in pattern.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports):
            pins[pin] = [net.strip() for net in nets.strip("{} ").split(",") if net.strip()]
        instances.append((master.lstrip("\\"), pins))
    return instances


def read_netlist(path, top):
    """Leaf instances under the top module as (master, {pin: net}).

    Modules that synthesis kept are opened in place. Their nets are counted
    apart from the parent's, which only matters for tie loads, and a tie
    inside a kept module serves that module alone."""
    text = Path(path).read_text()
    defined = set(name.lstrip("\\") for name in re.findall(r"^module\s+(\\\S+|\w+)", text, re.M))
    instances = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for master, pins in read_module(text, module if module == top else "\\" + module):
            if master in defined:
                stack.append((master, prefix + master + "/"))
            else:
                instances.append((master, {pin: [prefix + net for net in nets] for pin, nets in pins.items()}))
    return instances


def scan_twin(master, areas):
    """Scan flip-flop that scan_replace puts in place of a plain one."""
    found = re.match(r"sg13g2_(dfrbpq?|dfrbp)_(\d)$", master)
    if not found:
        return None
    twin = f"sg13g2_s{found.group(1)}_{found.group(2)}"
    return twin if twin in areas else f"sg13g2_s{found.group(1)}_1"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="flinders_cov")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--margin", type=float, default=10.0,
                        help="least space between core and die, rounded up to sites and rows")
    parser.add_argument("--cell-area", type=float,
                        help="standard-cell area that sizes the core in place of the netlist's")
    parser.add_argument("--tie-cells", nargs="+", default=["sg13g2_tiehi", "sg13g2_tielo"])
    parser.add_argument("--out", required=True, help="folder for outline.mk and outline.json")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    fanouts = liberty_fanouts(args.liberty)
    sizes = lef_sizes(args.lef)
    instances = read_netlist(args.netlist, args.top)

    # Loads of every net, and the nets behind the buffers that the floorplan
    # removes
    loads = Counter()
    buffered = {}
    for master, pins in instances:
        for nets in pins.values():
            for net in nets:
                loads[net] += 1
        if re.match(r"sg13g2_buf_\d+$", master):
            buffered.setdefault(pins["A"][0], []).append(pins["X"][0])

    def sinks(net):
        """Cell inputs on a net once the buffers are gone; ports count none."""
        count = loads[net] - 1
        for output in buffered.get(net, []):
            count += sinks(output) - 1
        return count

    kinds = Counter()
    masters = Counter()
    tie_loads = Counter()
    cell_area = 0.0
    macro_area = 0.0
    for master, pins in instances:
        if master in sizes:
            width, height = sizes[master]
            macro_area += width * height
            kinds["macro"] += 1
            continue
        if master not in areas:
            sys.exit(f"outline: no Liberty area for {master}")
        if re.match(r"sg13g2_buf_\d+$", master):
            kinds["removed buffer"] += 1
            continue
        if master in args.tie_cells:
            net = next(iter(pins.values()))[0]
            tie_loads[master] += sinks(net)
            continue
        twin = scan_twin(master, areas)
        if twin:
            cell_area += areas[twin]
            kinds["scan flip-flop"] += 1
            masters[twin] += 1
            continue
        cell_area += areas[master]
        kinds["other"] += 1
        masters[master] += 1

    # Ties shared up to the fanout limit, as placement leaves them
    for master, count in tie_loads.items():
        if not fanouts.get(master):
            sys.exit(f"outline: no fanout limit for {master}")
        ties = math.ceil(count / fanouts[master])
        cell_area += ties * areas[master]
        kinds["tie"] += ties
        masters[master] += ties

    # Core at the starting utilization, long edges north and south
    netlist_cell_area = cell_area
    if args.cell_area:
        cell_area = args.cell_area
    core_area = (cell_area + macro_area) / (args.utilization / 100.0)
    width = math.sqrt(core_area * args.aspect)
    height = width / args.aspect
    width = math.ceil(width / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT
    margin_x = math.ceil(args.margin / SITE_WIDTH) * SITE_WIDTH
    margin_y = math.ceil(args.margin / ROW_HEIGHT) * ROW_HEIGHT
    core = [margin_x, margin_y, margin_x + width, margin_y + height]
    die = [0.0, 0.0, width + 2 * margin_x, height + 2 * margin_y]
    utilization = 100.0 * (cell_area + macro_area) / (width * height)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    figures = {
        "netlist": str(args.netlist),
        "cell_area_um2": round(cell_area, 1),
        "netlist_cell_area_um2": round(netlist_cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_um": [round(value, 3) for value in core],
        "die_um": [round(value, 3) for value in die],
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "utilization_pct": round(utilization, 3),
        "target_utilization_pct": args.utilization,
        "aspect": args.aspect,
        "instances": dict(kinds),
        "tie_loads": dict(sorted(tie_loads.items())),
        "masters": dict(sorted(masters.items())),
    }
    (out / "outline.json").write_text(json.dumps(figures, indent=2) + "\n")
    (out / "outline.mk").write_text(
        "# Generated by flow/outline.py from %s\n"
        "export DIE_AREA  = %s\n"
        "export CORE_AREA = %s\n"
        % (args.netlist, " ".join("%.3f" % v for v in die), " ".join("%.3f" % v for v in core)))
    print("outline: cells %.0f um2 (netlist %.0f um2), macros %.0f um2, core %.2f x %.2f um, %.2f%%"
          % (cell_area, netlist_cell_area, macro_area, width, height, utilization))
    # Placement ends a group early where loads are sparse, so this is the least
    print("outline: at least %d tie cells shared by %d tie loads" % (kinds["tie"], sum(tie_loads.values())))


if __name__ == "__main__":
    main()
