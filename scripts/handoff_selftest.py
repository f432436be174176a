#!/usr/bin/env python3
# ==============================================================================
# handoff_selftest.py  -  hand-off check run on damaged views
# ==============================================================================

import re
import shutil
import subprocess
import sys
from pathlib import Path

BLOCK = "flinders_cov"
CHECK = Path(__file__).with_name("handoff_check.py")


def swap(text, first, second):
    pattern = re.compile(rf"(?<![\w\[]){re.escape(first)}(?![\w\[])|(?<![\w\[]){re.escape(second)}(?![\w\[])")
    return pattern.sub(lambda match: second if match.group(0) == first else first, text)


def without_group(text, start, end):
    # Drops the lines from the first that matches start to the next that matches end
    lines = text.splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if re.search(start, line))
    last = next(index for index in range(first, len(lines)) if re.search(end, lines[index]))
    return "".join(lines[:first] + lines[last + 1:])


def liberty_pin(text, pin, change):
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    }\n", start)
    return text[:start] + change(text[start:end]) + text[end:]


def lef_pin(text, pin, change):
    start = text.index(f"\n  PIN {pin}\n")
    end = text.index(f"\n  END {pin}\n", start)
    return text[:start] + change(text[start:end]) + text[end:]


def without_antenna(pin):
    return "\n".join(line for line in pin.split("\n") if "ANTENNA" not in line)


def doubled_gate(pin):
    return re.sub(r"ANTENNAGATEAREA (\S+)", lambda match: f"ANTENNAGATEAREA {2 * float(match.group(1)):.4f}", pin)


def pin_without_arcs(text):
    return re.sub(r"\n      timing\(\) \{.*?\n      \}(?=\n|$)", "", text, flags=re.S)


def first_spare_in_use(text, change):
    row = re.search(r"^(g\d+,spare_\w+(?:,[^,\n]*){4}),used,(.*)$", text, flags=re.M)
    if not row:
        raise ValueError("no spare in use in the spare list")
    return text[:row.start()] + change(row) + text[row.end():]


def swap_first_nets(row):
    nets = row.group(2).split()
    if len(nets) < 2:
        raise ValueError(f"{row.group(1)} lists fewer than two nets")
    pins = [item.split("=", 1) for item in nets[:2]]
    nets[:2] = [f"{pins[0][0]}={pins[1][1]}", f"{pins[1][0]}={pins[0][1]}"]
    return f"{row.group(1)},used,{' '.join(nets)}"


def gds_without_macro(source, target):
    import klayout.db

    stream = klayout.db.Layout()
    stream.read(str(source))
    top = stream.cell(BLOCK)
    macro = next(instance for instance in top.each_inst() if stream.cell(instance.cell_index).name.startswith("RM_"))
    macro.delete()
    stream.write(str(target))


# Expected failure, damaged view, damage
CASES = [
    ("liberty_corners_apart", "_fast.lib", lambda folder: (folder / f"{BLOCK}_slow.lib").read_text()),
    ("lef_pin_count", ".lef", lambda folder: without_group((folder / f"{BLOCK}.lef").read_text(),
                                                           r"^  PIN ", r"^  END ")),
    ("pin_edges", ".lef", lambda folder: swap((folder / f"{BLOCK}.lef").read_text(), "snap_valid", "clk")),
    ("pin_order", "_pins.csv", lambda folder: swap((folder / f"{BLOCK}_pins.csv").read_text(),
                                                   "snap_valid", "snap_ready")),
    ("pin_edge_rule", "_pins.csv", lambda folder: (folder / f"{BLOCK}_pins.csv").read_text()
     .replace("snap_valid,north,Metal2", "snap_valid,west,Metal3")),
    ("lef_supply_layer", ".lef", lambda folder: re.sub(r"(PIN VDD\n(?:.*\n)*?\s*LAYER )TopMetal1", r"\1TopMetal2",
                                                       (folder / f"{BLOCK}.lef").read_text())),
    ("lef_obstructions", ".lef", lambda folder: without_group((folder / f"{BLOCK}.lef").read_text(),
                                                              r"^  OBS", r"^  END$")),
    ("lef_antenna", ".lef", lambda folder: lef_pin((folder / f"{BLOCK}.lef").read_text(), "snap_valid",
                                                   without_antenna)),
    ("lef_antenna_gate", ".lef", lambda folder: lef_pin((folder / f"{BLOCK}.lef").read_text(), "snap_valid",
                                                        doubled_gate)),
    ("gds_size", ".lef", lambda folder: re.sub(r"SIZE (\S+) BY", "SIZE 2500 BY", (folder / f"{BLOCK}.lef").read_text())),
    ("netlist_macros", ".v", lambda folder: without_group((folder / f"{BLOCK}.v").read_text(),
                                                          r"^\s*RM_IHPSG13_", r"\);\s*$")),
    ("gds_macros", ".gds", gds_without_macro),
    ("spare_list", "_spares.csv", lambda folder: re.sub(r"^(g\d+,spare_\w+,\w+,)([\d.]+)", lambda m: m.group(1) + str(float(m.group(2)) + 0.48),
                                                        (folder / f"{BLOCK}_spares.csv").read_text(), count=1, flags=re.M)),
    ("spare_use", "_spares.csv", lambda folder: first_spare_in_use(
        (folder / f"{BLOCK}_spares.csv").read_text(), lambda row: f"{row.group(1)},free,")),
    ("spare_nets", "_spares.csv", lambda folder: first_spare_in_use(
        (folder / f"{BLOCK}_spares.csv").read_text(), swap_first_nets)),
    ("gds", ".gds", lambda source, target: target.write_bytes(source.read_bytes()[:4096])),
    ("liberty_ports_fast", "_fast.lib", lambda folder: liberty_pin(
        (folder / f"{BLOCK}_fast.lib").read_text(), "mat_ready",
        lambda pin: pin.replace("direction : input", "direction : output"))),
    ("liberty_timing_slow", "_slow.lib", lambda folder: liberty_pin(
        (folder / f"{BLOCK}_slow.lib").read_text(), "mat_ready", pin_without_arcs)),
    ("liberty_clocks_fast", "_fast.lib", lambda folder: liberty_pin(
        (folder / f"{BLOCK}_fast.lib").read_text(), "clk", lambda pin: pin.replace("clock : true;", ""))),
    ("liberty_signoff_slow", "_slow.lib", lambda folder: (folder / f"{BLOCK}_fast.lib").read_text()),
]


# The cases that need only the abstract and the netlist
ANTENNA_CASES = ("lef_antenna", "lef_antenna_gate")


def main():
    antenna = sys.argv[1:2] == ["--antenna"]
    if antenna:
        views, work = (Path(argument) for argument in sys.argv[2:4])
        layout = None
    else:
        views, layout, work, arcs = (Path(argument) for argument in sys.argv[1:5])
    names = [path.name for path in sorted(views.glob(f"{BLOCK}*")) if path.is_file()]
    if len(names) < (2 if antenna else 11):
        print(f"FAIL handoff_selftest: {len(names)} views in {views} to start from")
        return 1

    cases = [case for case in CASES if case[0] in ANTENNA_CASES] if antenna else CASES
    missed = 0
    if antenna:
        run = subprocess.run([sys.executable, str(CHECK), str(views), "--antenna"], capture_output=True, text=True)
        if run.returncode != 0:
            missed += 1
            print(f"FAIL antenna: the check fails on the undamaged views in {views}\n{run.stdout}")
    for expected, suffix, damage in cases:
        folder = work / expected
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for name in names:
            (folder / name).symlink_to((views / name).resolve())

        view = folder / f"{BLOCK}{suffix}"
        view.unlink()
        try:
            if suffix == ".gds":
                damage(views / view.name, view)
            else:
                view.write_text(damage(views))
        except (ValueError, StopIteration) as error:
            missed += 1
            print(f"FAIL {expected}: {view.name} cannot be damaged: {error}")
            continue

        arguments = [str(folder), "--antenna"] if antenna else [str(folder), str(layout), "--arcs", str(arcs)]
        run = subprocess.run([sys.executable, str(CHECK)] + arguments, capture_output=True, text=True, timeout=600)
        (work / f"{expected}.log").write_text(run.stdout + run.stderr)
        caught = run.returncode != 0 and re.search(rf"^FAIL {expected}:", run.stdout, flags=re.M)
        if caught:
            print(f"PASS {expected}: the check fails on {view.name}")
        else:
            missed += 1
            print(f"FAIL {expected}: the check passed a damaged {view.name}, see {work / expected}.log")

    print(f"{len(cases) - missed} passed, {missed} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
