# ==============================================================================
# macro_edge_drc.py  -  kit's DRC decks along every SRAM macro's edges
# ==============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

MACRO_CELL = re.compile(r"^RM_IHPSG13_")
DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"


# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

# Four strips a macro, each reaching BAND um to both sides of one edge and
# BAND um past its ends
def edge_windows(box, band):
    return {
        "south": db.DBox(box.left - band, box.bottom - band, box.right + band, box.bottom + band),
        "north": db.DBox(box.left - band, box.top - band, box.right + band, box.top + band),
        "west": db.DBox(box.left - band, box.bottom - band, box.left + band, box.top + band),
        "east": db.DBox(box.right - band, box.bottom - band, box.right + band, box.top + band),
    }


def find_macros(layout, top):
    macros = []
    for inst in top.each_inst():
        cell = inst.cell
        if MACRO_CELL.match(cell.name):
            macros.append((cell.name, inst.dcplx_trans, inst.dbbox()))
    return macros


def write_clip(layout, cell_index, box, name, path):
    clip = layout.clip(cell_index, box)
    layout.cell(clip).name = name
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(str(path), options)
    return name


# ------------------------------------------------------------------------------
# Deck runs
# ------------------------------------------------------------------------------

# One process and one thread a run, since the runs go side by side
def run_deck(gds, topcell, folder):
    command = [sys.executable, str(DECK_DIR / "run_drc.py"), f"--path={gds}", f"--topcell={topcell}",
               f"--run_dir={folder}", "--run_mode=flat", "--no_density", "--mp=1", "--density_thr=1"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (Path(folder) / "run.out").write_text(result.stdout)
    return result.returncode


# Both rule sets must have run to the end, whatever the return code
def read_markers(folder):
    logs = "".join(path.read_text(errors="replace") for path in Path(folder).glob("drc_run_*.log"))
    finished = ("Running IHP-SG13G2 main checks" in logs
                and "Completed running Sg13g2_maximal checks" in logs
                and "Total DRC Run time" in logs
                and "exception" not in logs
                and "Traceback" not in logs)
    reports = sorted(Path(folder).glob("*.lyrdb"))
    if not finished or not reports:
        raise RuntimeError(f"deck run in {folder} did not finish (see its run.out)")
    markers = []
    for report in reports:
        database = rdb.ReportDatabase("")
        database.load(str(report))
        for item in database.each_item():
            rule = database.category_by_id(item.category_id()).name()
            for value in item.each_value():
                if value.is_box():
                    box = value.box()
                elif value.is_polygon():
                    box = value.polygon().bbox()
                elif value.is_edge_pair():
                    box = value.edge_pair().bbox()
                elif value.is_edge():
                    box = value.edge().bbox()
                else:
                    raise RuntimeError(f"{report}: marker of rule {rule} has no shape ({value})")
                markers.append((rule, box))
    return markers


# A marker within MARGIN um of a window's cut is an artefact of the cut, so
# only the inner part of each window is judged
def inner_markers(markers, window, margin):
    inner = db.DBox(window.left + margin, window.bottom + margin, window.right - margin, window.top - margin)
    kept = set()
    for rule, box in markers:
        if inner.contains(box.p1) and inner.contains(box.p2):
            kept.add((rule, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
    return kept


def shifted(markers, dx, dy):
    return {(rule, round(x0 + dx, 3), round(y0 + dy, 3), round(x1 + dx, 3), round(y1 + dy, 3))
            for rule, x0, y0, x1, y1 in markers}


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--topcell")
    parser.add_argument("--jobs", type=int, default=7)
    parser.add_argument("--band", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=3.0)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not (DECK_DIR / "run_drc.py").is_file():
        print(f"FAIL macro-edges: no deck runner at {DECK_DIR}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.topcell) if args.topcell else layout.top_cell()
    if top is None:
        print(f"FAIL macro-edges: {args.gds} has no cell {args.topcell}")
        return 1
    macros = find_macros(layout, top)
    if not macros:
        print(f"FAIL macro-edges: no macro instance in {top.name}")
        return 1

    # Each macro alone in a top cell of its own, for the markers that its own
    # layout gives
    alone = []
    for index, (name, trans, box) in enumerate(macros):
        cell = layout.create_cell(f"MACRO_ALONE_{index}")
        cell.insert(db.DCellInstArray(layout.cell(name).cell_index(), trans))
        alone.append(cell)

    # Jobs: each window with the whole layout, and each macro alone in every
    # window that it reaches. Runs of the same macro in the same place within
    # a window are made once.
    jobs = {}
    reference_labels = {}
    windows = []
    for index, (name, trans, box) in enumerate(macros):
        for edge, window in edge_windows(box, args.band).items():
            label = f"m{index}_{edge}"
            gds = out / f"{label}.gds"
            jobs[label] = (gds, write_clip(layout, top.cell_index(), window, label.upper(), gds))
            references = []
            for other, (other_name, other_trans, other_box) in enumerate(macros):
                if not other_box.overlaps(window):
                    continue
                key = (other_name, other_trans.angle, other_trans.is_mirror(),
                       round(other_trans.disp.x - window.left, 3), round(other_trans.disp.y - window.bottom, 3),
                       round(window.width(), 3), round(window.height(), 3))
                if key not in reference_labels:
                    reference = f"alone{len(reference_labels)}"
                    reference_labels[key] = reference
                    reference_gds = out / f"{reference}.gds"
                    clip_name = write_clip(layout, alone[other].cell_index(), window, reference.upper(), reference_gds)
                    jobs[reference] = (reference_gds, clip_name, window)
                references.append(reference_labels[key])
            windows.append((label, f"{name} {edge} edge", window, references))

    print(f"macro-edges: {len(macros)} macros, {len(windows)} windows, "
          f"{len(jobs) - len(windows)} runs of a macro alone, {args.jobs} at a time", flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {label: pool.submit(run_deck, gds, topcell, out / label)
                   for label, (gds, topcell, *rest) in jobs.items()}
        concurrent.futures.wait(futures.values())

    # Markers of each run, the references' moved to the window that asked
    found = {}
    failed = []
    for label in jobs:
        try:
            found[label] = read_markers(out / label)
        except RuntimeError as error:
            failed.append(str(error))
    if failed:
        for line in failed:
            print(f"FAIL macro-edges: {line}")
        return 1

    new = {}
    kit = set()
    for label, title, window, references in windows:
        own = inner_markers(found[label], window, args.margin)
        explained = set()
        for reference in references:
            reference_window = jobs[reference][2]
            markers = inner_markers(found[reference], reference_window, args.margin)
            explained |= shifted(markers, window.left - reference_window.left, window.bottom - reference_window.bottom)
        kit |= own & explained
        for marker in own - explained:
            new.setdefault(marker, title)

    by_rule = {}
    for marker, title in sorted(new.items()):
        by_rule.setdefault(marker[0], []).append((marker, title))
    kit_rules = {}
    for marker in kit:
        kit_rules[marker[0]] = kit_rules.get(marker[0], 0) + 1

    lines = []
    for rule, entries in sorted(by_rule.items()):
        places = "; ".join(f"({m[1]:.3f}, {m[2]:.3f}) at the {title}" for m, title in entries[:3])
        lines.append(f"FAIL rule/{rule}: {len(entries)} markers, first {places}")
    if kit_rules:
        listed = ", ".join(f"{rule} {count}" for rule, count in sorted(kit_rules.items()))
        lines.append(f"note: markers that the kit's macro layouts give alone, not counted: {listed}")
    total = sum(len(entries) for entries in by_rule.values())
    verdict = "FAIL" if total else "PASS"
    lines.append(f"{verdict} macro-edges: {total} markers in {len(windows)} windows along {len(macros)} macros "
                 f"of {args.gds}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
