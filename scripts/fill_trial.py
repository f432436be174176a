#!/usr/bin/env python3
# ==============================================================================
# fill_trial.py  -  kit fill on a copy of the block's stream
# ==============================================================================

import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

DRAWN = {
    "Activ":     1,
    "GatPoly":   5,
    "Metal1":    8,
    "Metal2":    10,
    "Metal3":    30,
    "Metal4":    50,
    "Metal5":    67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILL_TYPE   = 22
NOFILL_TYPE = 23
EDGE_SEAL   = (39, 0)
PR_BOUNDARY = (189, 4)

# Metal5 and TopMetal1 are left open over the macros, where the block's own
# straps already run
SRAM_CLEAR = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"]
SRAM_PREFIX = "RM_IHPSG13_"

# Chip wires meet the block's edge, so fill keeps this far inside the die
EDGE_MARGIN = 1.0

# ------------------------------------------------------------------------------
# Filler steps
# ------------------------------------------------------------------------------

# Each step is one run of the kit's filler.py with the other two macros
# switched off, so the three can run side by side
STEPS = {
    "ActGatP":  {"skip": ["no_metal", "no_topmetal"], "layers": ["Activ", "GatPoly"]},
    "Metal":    {"skip": ["no_activ", "no_topmetal"], "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]},
    "TopMetal": {"skip": ["no_activ", "no_metal"],    "layers": ["TopMetal1"]},
}
UNFILLED = ["TopMetal2"]


def layer_of(layout, name, datatype):
    return layout.layer(DRAWN[name], datatype)


def die_box(layout, top):
    boundary = top.bbox_per_layer(layout.layer(*PR_BOUNDARY))
    return boundary if not boundary.empty() else top.bbox()


def shape_count(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return 0 if index is None else db.Region(layout.top_cell().begin_shapes_rec(index)).count()


def corners(box, dbu):
    box = box.to_dtype(dbu)
    return [box.left, box.bottom, box.right, box.top]


def sram_boxes(top):
    return [(inst.cell.name, inst.bbox()) for inst in top.each_inst() if inst.cell.name.startswith(SRAM_PREFIX)]


# ------------------------------------------------------------------------------
# Marked copy
# ------------------------------------------------------------------------------

def write_marked(source, marked):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    die = die_box(layout, top)
    margin = int(round(EDGE_MARGIN / layout.dbu))

    # The kit's macros fill EdgeSeal.holes alone. The ring's hole is the die
    # less the edge margin, so it sets both the region and the margin.
    ring = db.Region(die.enlarged(2 * margin, 2 * margin)) - db.Region(die.enlarged(-margin, -margin))
    top.shapes(layout.layer(*EDGE_SEAL)).insert(ring)

    # no_topmetal would drop TopMetal1 as well, so TopMetal2 is kept empty by
    # its own no-fill layer
    top.shapes(layer_of(layout, "TopMetal2", NOFILL_TYPE)).insert(die)

    srams = sram_boxes(top)
    for name in SRAM_CLEAR:
        shapes = top.shapes(layer_of(layout, name, NOFILL_TYPE))
        for _, box in srams:
            shapes.insert(box)

    layout.write(str(marked))
    return layout.dbu, die, srams


# ------------------------------------------------------------------------------
# Filler runs
# ------------------------------------------------------------------------------

def run_steps(marked, folder):
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout"
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(kit))
    filler = kit / "tech/scripts/filler.py"

    running = {}
    for step in STEPS:
        output = folder / f"fill_{step}.gds"
        output.unlink(missing_ok=True)
        command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(filler), "-rd", f"output_file={output}"]
        for flag in STEPS[step]["skip"]:
            command += ["-rd", flag]
        command.append(str(marked))
        log = open(folder / f"fill_{step}.log", "w")
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
        running[process.pid] = (step, output, log, time.time())
        print(f"{step}: started, pid {process.pid}", flush=True)

    # wait4 gives each run's own peak resident memory
    results = {}
    while running:
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        step, output, log, start = running.pop(pid)
        log.close()
        seconds = time.time() - start
        code = os.waitstatus_to_exitcode(status)
        results[step] = {"seconds": round(seconds, 1), "peak_mb": round(usage.ru_maxrss / 1024),
                         "exit": code, "output": str(output)}
        print(f"{step}: exit {code}, {seconds / 60:.1f} min, peak {usage.ru_maxrss / 1048576:.2f} GB", flush=True)
    return results


# ------------------------------------------------------------------------------
# Merge into the top cell
# ------------------------------------------------------------------------------

def merge(source, results, filled):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()

    # The macros place fill cells under the top cell. Their shapes are copied
    # flat into the top cell of the untouched stream, so the ring and the
    # no-fill boxes of the marked copy never reach the result.
    for step, result in results.items():
        step_layout = db.Layout()
        step_layout.read(result["output"])
        if step_layout.top_cell().name != top.name:
            sys.exit(f"{step}: top cell {step_layout.top_cell().name}, expected {top.name}")
        step_top = step_layout.top_cell()
        for name in DRAWN:
            index = step_layout.find_layer(DRAWN[name], FILL_TYPE)
            if index is None:
                continue
            shapes = db.Region(step_top.begin_shapes_rec(index))
            top.shapes(layer_of(layout, name, FILL_TYPE)).insert(shapes)

    layout.write(str(filled))


# ------------------------------------------------------------------------------
# Counts and checks
# ------------------------------------------------------------------------------

def count(filled, die, srams, source):
    layout = db.Layout()
    layout.read(str(filled))
    top = layout.top_cell()
    margin = int(round(EDGE_MARGIN / layout.dbu))
    inner = db.Region(die.enlarged(-margin, -margin))
    outlines = db.Region()
    for _, box in srams:
        outlines.insert(box)

    layers = {}
    for name in DRAWN:
        fill = db.Region(top.begin_shapes_rec(layer_of(layout, name, FILL_TYPE)))
        layers[name] = {
            "shapes":       fill.count(),
            "area_um2":     round(fill.area() * layout.dbu ** 2, 1),
            "in_srams":     fill.overlapping(outlines).count(),
            "outside_edge": fill.not_inside(inner).count(),
        }

    # Markers that exist only in the marked copy
    original = db.Layout()
    original.read(str(source))
    leftover = {}
    for layer, datatype in [EDGE_SEAL] + [(number, NOFILL_TYPE) for number in DRAWN.values()]:
        extra = shape_count(layout, layer, datatype) - shape_count(original, layer, datatype)
        if extra:
            leftover[f"{layer}/{datatype}"] = extra

    names = [top.name] + [cell.name for cell in layout.each_cell() if cell.name.endswith("_FILL_CELL")]
    return layers, leftover, names


def judge(layers, leftover, names):
    failures = []
    for step in STEPS.values():
        for name in step["layers"]:
            if layers[name]["shapes"] == 0:
                failures.append(f"{name}: no fill shapes")
    for name in UNFILLED:
        if layers[name]["shapes"]:
            failures.append(f"{name}: {layers[name]['shapes']} fill shapes, none allowed")
    for name in SRAM_CLEAR:
        if layers[name]["in_srams"]:
            failures.append(f"{name}: {layers[name]['in_srams']} fill shapes inside the SRAM outlines")
    for name, figures in layers.items():
        if figures["outside_edge"]:
            failures.append(f"{name}: {figures['outside_edge']} fill shapes within {EDGE_MARGIN} um of the die edge")
    for marker, extra in leftover.items():
        failures.append(f"{marker}: {extra} marker shapes left in the result")
    if len(names) > 1:
        failures.append(f"fill cells left in the result: {', '.join(names[1:])}")
    return failures


# ------------------------------------------------------------------------------
# Fill in a copy of the database
# ------------------------------------------------------------------------------

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# OpenRCX gives the same parasitics with and without dbFill shapes, so the
# sign-off copy carries the fill as special wires of VSS instead. Grounded
# fill is pessimistic for setup and no bound for hold.
ODB_TCL = """
read_db $::env(FILL_ODB_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]

if {$::env(FILL_KIND) eq "ground"} {
  set ground [$block findNet VSS]
  if {$ground eq "NULL"} { utl::error FLW 950 "no net VSS in the database" }
  set wire [odb::dbSWire_create $ground ROUTED]
}

set layers {}
set count 0
set boxes [open $::env(FILL_BOXES)]
while {[gets $boxes line] >= 0} {
  lassign $line name x1 y1 x2 y2
  if {![dict exists $layers $name]} { dict set layers $name [$tech findLayer $name] }
  set layer [dict get $layers $name]
  lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }] x1 y1 x2 y2
  if {$::env(FILL_KIND) eq "ground"} {
    odb::dbSBox_create $wire $layer $x1 $y1 $x2 $y2 FILLWIRE
  } else {
    odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  }
  incr count
}
close $boxes

puts "FILL BOXES $count"
write_db $::env(FILL_ODB_OUT)
"""


def write_boxes(filled, path):
    layout = db.Layout()
    layout.read(str(filled))
    top = layout.top_cell()
    counts = {}
    with open(path, "w") as output:
        for name in METALS:
            counts[name] = 0
            index = layout.find_layer(DRAWN[name], FILL_TYPE)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if not (shape.is_box() or shape.polygon.is_box()):
                    sys.exit(f"{name}: fill shape {shape.dbbox()} is not a box")
                box = shape.dbbox()
                output.write(f"{name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
                counts[name] += 1
    return counts


def fill_database(arguments):
    folder = arguments.out.parent
    folder.mkdir(parents=True, exist_ok=True)
    boxes = folder / f"{arguments.out.stem}_boxes.txt"
    counts = write_boxes(arguments.gds, boxes)

    script = folder / f"{arguments.out.stem}.tcl"
    script.write_text(ODB_TCL.lstrip())
    environment = dict(os.environ, FILL_ODB_IN=str(arguments.odb), FILL_BOXES=str(boxes),
                       FILL_KIND=arguments.kind, FILL_ODB_OUT=str(arguments.out))
    log = folder / f"{arguments.out.stem}.log"
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_splash", "-exit", str(script)],
                                stdout=output, stderr=subprocess.STDOUT, env=environment).returncode

    added = [line.split()[-1] for line in log.read_text().splitlines() if line.startswith("FILL BOXES")]
    for name, number in counts.items():
        print(f"{name:<10} {number:>8}")
    print(f"{'total':<10} {sum(counts.values()):>8}")
    if status or not added or int(added[0]) != sum(counts.values()):
        print(f"database not written as expected; see {log}")
        return 1
    print(f"{added[0]} fill boxes in {arguments.out} as {arguments.kind}")
    return 0


# ------------------------------------------------------------------------------
# Fill trial
# ------------------------------------------------------------------------------

def fill_trial(arguments):
    folder = arguments.out
    folder.mkdir(parents=True, exist_ok=True)

    timings = {}
    start = time.time()
    marked = folder / "marked.gds"
    dbu, die, srams = write_marked(arguments.gds, marked)
    timings["marked copy"] = {"seconds": round(time.time() - start, 1)}
    print(f"marked copy: {len(srams)} SRAM outlines, die {die.to_dtype(dbu)}", flush=True)

    results = run_steps(marked, folder)
    timings.update(results)
    failed = [step for step, result in results.items() if result["exit"] or not pathlib.Path(result["output"]).exists()]
    if failed:
        print(f"filler failed: {', '.join(failed)}; see {folder}/fill_STEP.log")
        return 1

    start = time.time()
    filled = folder / arguments.name
    merge(arguments.gds, results, filled)
    timings["merge"] = {"seconds": round(time.time() - start, 1)}

    start = time.time()
    layers, leftover, names = count(filled, die, srams, arguments.gds)
    timings["count"] = {"seconds": round(time.time() - start, 1)}
    failures = judge(layers, leftover, names)

    summary = {
        "source": str(arguments.gds), "filled": str(filled), "die_um": corners(die, dbu),
        "edge_margin_um": EDGE_MARGIN,
        "srams": [{"cell": name, "box_um": corners(box, dbu)} for name, box in srams],
        "steps": timings, "layers": layers, "failures": failures,
    }
    (folder / "fill_summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    print(f"{'layer':<10} {'shapes':>9} {'area um2':>12} {'in SRAMs':>9} {'at edge':>8}")
    for name, figures in layers.items():
        print(f"{name:<10} {figures['shapes']:>9} {figures['area_um2']:>12.1f} "
              f"{figures['in_srams']:>9} {figures['outside_edge']:>8}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("fill trial " + ("failed" if failures else "passed"))
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Kit fill on a copy of the block's stream.")
    commands = parser.add_subparsers(dest="command", required=True)

    trial = commands.add_parser("fill", help="fill a copy of the stream and check it")
    trial.add_argument("--gds", required=True, type=pathlib.Path, help="stream to fill, left untouched")
    trial.add_argument("--out", required=True, type=pathlib.Path, help="folder of the trial")
    trial.add_argument("--name", default="flinders_cov_filled.gds", help="file name of the filled stream")
    trial.set_defaults(run=fill_trial)

    database = commands.add_parser("odb", help="copy a database with the metal fill of a filled stream")
    database.add_argument("--gds", required=True, type=pathlib.Path, help="filled stream")
    database.add_argument("--odb", required=True, type=pathlib.Path, help="database to copy, left untouched")
    database.add_argument("--out", required=True, type=pathlib.Path, help="database to write")
    database.add_argument("--kind", choices=["ground", "fill"], default="ground",
                          help="special wires of VSS, or dbFill shapes")
    database.set_defaults(run=fill_database)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
