#!/usr/bin/env python3
# ==============================================================================
# path_excerpts.py  -  worst setup and hold paths of a sign-off run
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
KEEP = 14


def worst_path(report):
    """The path of least slack in a report of several groups."""
    text = report.read_text()
    worst = None
    for chunk in text.split("Startpoint:")[1:]:
        found = re.search(r"^\s*(-?[\d.]+)\s+slack \(", chunk, re.M)
        if not found:
            sys.exit(f"path_excerpts: a path without a slack line in {report}")
        slack = float(found.group(1))
        line_end = chunk.find("\n", found.end())
        lines = ("Startpoint:" + chunk[:line_end if line_end >= 0 else len(chunk)]).splitlines()
        if worst is None or slack < worst[0]:
            worst = (slack, lines)
    return worst[1] if worst else None


def excerpt(lines):
    """Start, end, the data path's cells with their arrival, and the slack."""
    kept = [line for line in lines if line.startswith(("Startpoint", "Endpoint", "Path Type"))]
    arrivals = []
    in_data = False
    for line in lines:
        if re.search(r"/CLK \(|/CLK_\w* \(|clock network delay", line) and not in_data:
            in_data = True
        if "data arrival time" in line:
            break
        if in_data and re.search(r"[\^v] \S+/\S+ \(", line):
            fields = line.split()
            arrivals.append(f"{fields[-4]:>9} {fields[-3]} {fields[-2]} {fields[-1]}")
    if len(arrivals) > KEEP:
        arrivals = arrivals[:KEEP // 2] + ["      ..."] + arrivals[-KEEP // 2:]
    kept += arrivals
    kept += [line.strip() for line in lines if re.search(r"data (arrival|required) time|slack \(", line)][-3:]
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="folder of a signoff run, such as build/signoff/flinders_cov")
    parser.add_argument("--run", required=True, help="run name for the title, such as r25")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    timing = Path(args.signoff_out) / "timing"
    title = f"{args.run}: worst paths at sign-off"
    lines = [title, "=" * len(title), "",
             f"Written by scripts/path_excerpts.py from the timing reports of the sign-off",
             f"command's run on {args.run}. Each excerpt keeps the start, the end, the data",
             "path's pins with their arrival in ns (the middle cut where long) and the",
             "slack.", ""]
    found = 0
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                report = timing / mode / corner / f"{check}.rpt"
                if not report.exists():
                    sys.exit(f"path_excerpts: no report {report}")
                path = worst_path(report)
                heading = f"{check.capitalize()}, {mode}, {corner}"
                lines += [heading, "-" * len(heading), ""]
                if path is None:
                    lines += ["No path in the report.", ""]
                    continue
                found += 1
                lines += ["::", ""] + ["    " + line for line in excerpt(path)] + [""]
    if found == 0:
        sys.exit("path_excerpts: no path in any report")
    Path(args.out).write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
