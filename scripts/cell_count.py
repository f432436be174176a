#!/usr/bin/env python3
# ==============================================================================
# cell_count.py  -  cells of a netlist or database by kind
# ==============================================================================

import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

KINDS = [
    ("flip-flops", r"sg13g2_s?df\w+"),
    ("latches", r"sg13g2_dl[hl]\w+"),
    ("clock gates", r"sg13g2_s?lgcp_\d+"),
    ("ties", r"sg13g2_tie(hi|lo)"),
    ("buffers", r"sg13g2_buf_\d+"),
    ("delay cells", r"sg13g2_dlygate\w+"),
    ("fill cells", r"sg13g2_fill_\d+"),
    ("decap cells", r"sg13g2_decap_\d+"),
    ("antenna cells", r"sg13g2_antennanp"),
    ("macros", r"RM_IHPSG13_\w+"),
    ("logic", r"sg13g2_\w+"),
]

# Cells without a logic function, kept out of the totals
PHYSICAL = {"fill cells", "decap cells", "antenna cells"}

# Rows of the stage table even when empty, the other kinds only when found
ALWAYS_SHOWN = {"flip-flops", "clock gates", "ties", "buffers", "delay cells", "logic"}

# ------------------------------------------------------------------------------
# Stages of the table
# ------------------------------------------------------------------------------

STAGES = [
    ("synth", "Synthesis"),
    ("floorplan", "Scan replacement"),
    ("place", "Placement"),
    ("cts", "Clock tree"),
    ("route", "Routing"),
    ("eco", "ECO"),
]


def fail(message):
    sys.exit(f"cell_count: {message}")


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


# The mapper keeps the banks as modules of their own, so the cells of every
# module are added in once for each instance of it below the top.
def netlist_masters(netlist, top):
    text = Path(netlist).read_text()
    modules = {}
    for found in re.finditer(r"^module\s+(\\\S+|\w+)", text, re.M):
        end = text.index("endmodule", found.end())
        modules[found.group(1)] = text[found.end():end]
    if top not in modules:
        fail(f"module {top} not found in {netlist}")

    def expand(module, seen):
        if module in seen:
            fail(f"module {module} instantiates itself in {netlist}")
        cells = Counter()
        body = modules[module]
        for master in re.findall(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(", body, re.M):
            cells[master] += 1
        for child in re.findall(r"^\s*(\\\S+|\w+)\s+\S+\s*\(", body, re.M):
            if child in modules:
                cells.update(expand(child, seen | {module}))
        return cells

    return expand(top, set())


def database_masters(path):
    cells = Counter()
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != ["master", "count"]:
        fail(f"{path} does not start with the line master,count")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 2 or not row[1].isdigit():
            fail(f"{path} line {number} cannot be read: {','.join(row)}")
        cells[row[0]] += int(row[1])
    if not cells:
        fail(f"{path} lists no cells")
    return cells


def kind_of(master):
    for kind, pattern in KINDS:
        if re.fullmatch(pattern, master):
            return kind
    return "other"


# Counts and areas by kind, with the totals. A standard cell that the Liberty
# lacks stops the count, because its area would otherwise read as zero.
def tally(masters, areas, source):
    counts = Counter()
    area = Counter()
    for master, number in masters.items():
        kind = kind_of(master)
        if kind != "macros" and master not in areas:
            fail(f"{master} of {source} has no area in the Liberty")
        counts[kind] += number
        area[kind] += number * areas.get(master, 0.0)
    logical = [kind for kind in counts if kind != "macros" and kind not in PHYSICAL]
    counts["all cells"] = sum(counts[kind] for kind in logical)
    area["all cells"] = sum(area[kind] for kind in logical)
    counts["without buffers"] = counts["all cells"] - counts["buffers"]
    area["without buffers"] = area["all cells"] - area["buffers"]
    return counts, area


# ------------------------------------------------------------------------------
# Stage table
# ------------------------------------------------------------------------------

def stage_table(built, absent):
    kinds = [kind for kind, _ in KINDS if kind != "macros"] + ["other"]
    present = [kind for kind in kinds
               if kind in ALWAYS_SHOWN or any(counts[kind] for counts, _ in built.values())]
    rows = present + ["all cells", "without buffers", "macros"]

    width = max(len(kind) for kind in rows + ["Kind"])
    count_width, area_width = 8, 10
    span = count_width + 2 + area_width
    top = "  ".join(["=" * width] + ["=" * count_width, "=" * area_width] * len(STAGES))
    underline = "  ".join(["-" * width] + ["-" * span] * len(STAGES))
    titles = "  ".join([f"{'Stage':<{width}}"] + [f"{title:^{span}}" for _, title in STAGES])
    units = "  ".join([f"{'Kind':<{width}}"] + [f"{'Cells':>{count_width}}  {'Area (um2)':>{area_width}}"] * len(STAGES))

    lines = [top, titles, underline, units, top]
    for kind in rows:
        fields = [f"{kind:<{width}}"]
        for name, _ in STAGES:
            if name in absent:
                fields += [" " * count_width, " " * area_width]
                continue
            counts, area = built[name]
            shown = f"{area[kind]:.0f}" if kind != "macros" else ""
            fields += [f"{counts[kind]:>{count_width}}", f"{shown:>{area_width}}"]
        lines.append("  ".join(fields))
    lines.append(top)
    return lines


def write_rst(path, built, absent):
    lines = [
        ".. Generated by scripts/cell_count.py from the netlist and databases of one run.",
        "",
        "Cells by stage",
        "==============",
        "",
        "The table below gives the cells of every stage of one run by kind, with their",
        "area from the slow corner Liberty. The synthesis column counts the mapper's",
        "netlist (1_2_yosys.v). The others count the databases after scan replacement",
        "(2_floorplan.odb), placement (3_place.odb), the clock tree (4_cts.odb), routing",
        "(6_final.odb) and the ECO (6_final.odb of the ECO variant). The totals leave out",
        "the fill, decap and antenna cells and the macros, which are given by count only.",
    ]
    if absent:
        titles = [title for name, title in STAGES if name in absent]
        lines += [
            "",
            "The run has no database for %s, so %s left empty."
            % (", ".join(titles), "that column is" if len(titles) == 1 else "those columns are"),
        ]
    lines.append("")
    lines += stage_table(built, absent)
    Path(path).write_text("\n".join(line.rstrip() for line in lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a netlist or of a run's stages by kind.")
    parser.add_argument("netlist", nargs="?", help="count this netlist alone")
    parser.add_argument("--top", default="flinders_cov")
    parser.add_argument("--liberty", required=True, help="cell Liberty, for areas")
    parser.add_argument("--json", help="write the netlist's counts here")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="netlist (synth) or master,count table of a stage")
    parser.add_argument("--absent", action="append", default=[], metavar="NAME",
                        help="stage that was not built")
    parser.add_argument("--rst", help="write the stage table here")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    if not areas:
        fail(f"no cell areas in {args.liberty}")

    if args.netlist:
        counts, area = tally(netlist_masters(args.netlist, args.top), areas, args.netlist)
        kinds = [kind for kind, _ in KINDS] + ["other"]
        rows = [(kind, counts[kind], area[kind]) for kind in kinds if counts[kind]]
        for kind, number, um2 in rows:
            print(f"{kind:<15} {number:>8} {um2:>12.0f} um2")
        print(f"{'all cells':<15} {counts['all cells']:>8} {area['all cells']:>12.0f} um2")
        print(f"{'without buffers':<15} {counts['without buffers']:>8}")
        if args.json:
            Path(args.json).parent.mkdir(parents=True, exist_ok=True)
            Path(args.json).write_text(json.dumps({
                "netlist": args.netlist,
                "kinds": {kind: {"cells": number, "area_um2": round(um2, 1)} for kind, number, um2 in rows},
                "cells": counts["all cells"],
                "cells_without_buffers": counts["without buffers"],
            }, indent=2) + "\n")
        return

    if not args.rst:
        fail("give a netlist, or --stage and --absent for every stage with --rst")

    names = [name for name, _ in STAGES]
    given = {}
    for item in args.stage:
        name, _, path = item.partition("=")
        if name not in names or not path:
            fail(f"--stage {item} is not one of {', '.join(names)} with a file")
        given[name] = path
    absent = set(args.absent)
    for name in absent:
        if name not in names:
            fail(f"--absent {name} is not one of {', '.join(names)}")
    both = set(given) & absent
    if both:
        fail(f"stage {', '.join(sorted(both))} is given both as built and as absent")
    missing = [name for name in names if name not in given and name not in absent]
    if missing:
        fail(f"no input and no --absent for stage {', '.join(missing)}")
    if len(absent) == len(names):
        fail("every stage is absent")

    built = {}
    for name, path in given.items():
        if not Path(path).is_file():
            fail(f"stage {name}: {path} does not exist")
        masters = netlist_masters(path, args.top) if name == "synth" else database_masters(path)
        built[name] = tally(masters, areas, path)
        counts, area = built[name]
        print(f"{name:<10} {counts['all cells']:>8} cells {area['all cells']:>10.0f} um2 {counts['macros']:>3} macros")
    for name in names:
        if name in absent:
            print(f"{name:<10} not built")

    write_rst(args.rst, built, absent)


if __name__ == "__main__":
    main()
